# ces_top clock trees and scheduled skew

# One tree for each root mux output, by clock
set clock_roots {core_clk u_clk_core hclk u_clk_h tdm_ref u_clk_tdm}
set clock_gate_pattern *dlclkp*

# Trees of fixed depth, built by flow/clock_tree.tcl. Quad levels below the
# root buffer reach the clock gates, and the free flops sit under a matching
# cell at the gates' level. Leaf buffers take up to 16 flops within 200 um
# (width plus height), sized by their count. On run r05's extracted leaves
# at tt, a clkbuf_16 with 16 flops over 200 um gave about 85 ps of clock-pin
# slew, and 32 flops over 650 um up to 390 ps. Leaf nets are routed on the
# signal layers.
#
# Each gate drives at most two leaves within 250 um, and a gate with more
# gets a copy for each further group, on the same clock, enable and test
# enable. No gate is then lifted and no branch buffer sits below a gate,
# which in run r06 took 0.25 to 1.3 ns. The core_clk levels are clkinv_16,
# about half the delay of a clkbuf_16 at ss with the same load, and four of
# them keep the clock uninverted. At the clock stage on the placement of the
# 32-entry queue this gave a mean flop insertion of 3.21 ns at ss and a
# latest flop of 3.49 ns (placement estimates, before repair), against
# 3.99 ns and about 4.5 ns for buffer levels with branch buffers and lifted
# gates (gate_leaves 0, three clkbuf_16 levels).
set tree_levels {core_clk 4 hclk 3 tdm_ref 3}
set tree_cells {
    core_clk sky130_fd_sc_hd__clkinv_16
    hclk sky130_fd_sc_hd__clkbuf_16
    tdm_ref sky130_fd_sc_hd__clkbuf_16
}
# A gate or matching cell's clock pin (about 4 fF) in um of clock wire at
# 0.175 fF/um, for the tree's load-balanced splits
set tree_pin_um 23.0
set branch_cell sky130_fd_sc_hd__clkbuf_16
set branch_lower_cell sky130_fd_sc_hd__clkbuf_16
# In an inverter tree, hang each lifted gate at the even depth (0, 2, ...)
# whose flops come nearest the clock's mean, measured gate by gate. A trial
# with the inverter settings above put the configuration gate at depth 0,
# 0.34 ns early, and raised the flop skew to 1.24 ns: steps of two inverter
# levels are too coarse, so it stays off.
set balance_lifted_gates 0
set leaf_size 16
set leaf_span 200.0
set leaf_cells {
    5 sky130_fd_sc_hd__clkbuf_4
    10 sky130_fd_sc_hd__clkbuf_8
    16 sky130_fd_sc_hd__clkbuf_16
}
set branch_leaves 8
set gate_leaves 2
set gate_leaf_span 250.0

# Gates and matching cells drive their flops directly, without a leaf stage:
# up to six flops within 120 um, with a gate copy or a matching cell for each
# group. At the clock stage on run r11's placement (estimates, ss) this took
# the latest core_clk flop from 3.495 to 3.296 ns and the flop skew from
# 0.735 to 0.540 ns. Eight flops within 150 um gave 3.267 and 0.557 ns, but
# left 291 flops under gates over 0.22 ns of clock-pin slew, which no larger
# gate cell can fix. A setting of 0 keeps the leaf stage.
set gate_flops 6
set gate_flop_span 120.0
set branch_span 500.0
# Lifting a gate loads the level above it with a long wire, so only the
# widest spread gates are lifted for their span
set gate_span 1000.0
# Matching cells drive flops directly, so no delay cell is among them. In
# run r12 hclk's free flops hung on clkdlybuf4s18_2 cells, and six of their
# clock pins were over the 150 ps clock slew limit at tt.
set match_cells {
    sky130_fd_sc_hd__clkbuf_8
    sky130_fd_sc_hd__clkbuf_4
}


# The root mux drives a clkbuf_16 beside it, which drives the trunk to the
# top of the tree. Without it the mux alone takes 0.3 ns longer at ss.
set clock_drive_cell sky130_fd_sc_hd__clkbuf_16

# Delay cells on the scan_clk legs of the earlier trees, largest first
set scan_leg_cells {
    sky130_fd_sc_hd__clkdlybuf4s50_2
    sky130_fd_sc_hd__clkdlybuf4s25_2
    sky130_fd_sc_hd__clkdlybuf4s15_2
    sky130_fd_sc_hd__clkbuf_2
}
set scan_leg_tolerance 0.05

# The early macro clock pins and their read latches come off before the
# tree, and every other macro clock pin gets a leaf of its own. Each early
# group gets a leaf buffer, a trim cell and a tap fed from a branch of the
# tree, found in a few trials. The tap and the trim cell take the sizes
# that best meet the offset.
set early_trials 8
set early_leaf_cell sky130_fd_sc_hd__clkbuf_8
# Trim cells ahead of each early leaf, the first as a start
set early_trim_cells {
    sky130_fd_sc_hd__clkbuf_2
    sky130_fd_sc_hd__clkbuf_4
    sky130_fd_sc_hd__clkbuf_8
    sky130_fd_sc_hd__clkdlybuf4s15_2
    sky130_fd_sc_hd__clkdlybuf4s18_2
    sky130_fd_sc_hd__clkdlybuf4s25_2
}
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

# Hold repair at ff, on top of the SDC's 50 ps uncertainty. Extraction put
# the 50 worst hold endpoints of run r04 up to 40 ps below the global-route
# estimate, so the margin covers that too.
set hold_margin 0.09
