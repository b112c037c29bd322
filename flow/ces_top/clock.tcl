# ces_top clock trees and scheduled skew

# One tree for each root mux output, by clock
set clock_roots {core_clk u_clk_core hclk u_clk_h tdm_ref u_clk_tdm}
set clock_gate_pattern *dlclkp*

# Tree builder. The clock gates form a tree of their own, which is balanced
# against the free flops; small clusters of gates keep its buffers from
# carrying a dozen long branches each (0.55 ns a stage at ss, where a light
# clkbuf_16 takes 0.27).
set clock_buffers {
    sky130_fd_sc_hd__clkbuf_4
    sky130_fd_sc_hd__clkbuf_8
    sky130_fd_sc_hd__clkbuf_16
}
set clock_root_buffer sky130_fd_sc_hd__clkbuf_16
set clock_cluster_size 30
set clock_cluster_diameter 120
set clock_gate_cluster_size 3
set clock_gate_cluster_diameter 40

# The root mux drives a clkbuf_16 beside it, which drives the trunk to the
# tree's root buffer (about 1 mm from the south edge for core_clk)
set clock_drive_cell sky130_fd_sc_hd__clkbuf_16

# Skew trim after the tree, aiming at the latest flop and the flop skew at
# ss given here for each clock. They leave room below the specification's
# 3.5 ns and 0.7 ns for the routed wires.
set trim_goals {core_clk {3.3 0.6}}
set trim_rounds 4
set trim_cells {
    sky130_fd_sc_hd__clkbuf_4
    sky130_fd_sc_hd__clkbuf_2
    sky130_fd_sc_hd__clkbuf_1
    sky130_fd_sc_hd__clkdlybuf4s15_1
    sky130_fd_sc_hd__clkdlybuf4s25_1
    sky130_fd_sc_hd__clkdlybuf4s50_1
}

# Macro clock pins come off before the tree. Afterwards each plain one joins
# a leaf net near it. Each early group gets a leaf buffer and a tap fed from
# a branch of the tree, found in a few trials, and the tap takes the size
# that best trims the offset.
set early_trials 8
set early_leaf_cell sky130_fd_sc_hd__clkbuf_8
set early_tap_cells {
    sky130_fd_sc_hd__clkbuf_4
    sky130_fd_sc_hd__clkbuf_8
    sky130_fd_sc_hd__clkbuf_16
}

# OFS-1: port 1 clock of the state macros, with the latches on its read data
set early_offsets {OFS-1 {st_a st_b} 1.0}
set offset_paths {
    OFS-1 "st_a, st_b read data, latch, field select and 40-bit add into the row sum registers"
}
set early_clock_pin {clk1 dout1*}
set offset_tolerance 0.15

# Specification's limits at ss: latest sink of any kind, and skew among
# flops without an offset
set clock_limits {core_clk {3.5 0.7} tdm_ref {4.0 0.6} hclk {- -}}
set clock_kinds {core_clk {flop macro offset} tdm_ref flop hclk flop}

# The macro model drops its read data 1 ns after the rising port 1 clock.
# The latches or flops that take the data may be clocked at most half of that
# after the macro pin, which leaves room for their hold time and the model's
# spread at the corners.
set read_macros {jb0 jb1 jb2 jb3 pts st_a st_b}
set expiry_allowance 0.5

# Hold repair at ff, on top of the SDC's 50 ps uncertainty
set hold_margin 0.05
