# ces_top ECO settings on the routed database

# Repair on extracted parasitics keeps a share (%) of each slew and
# capacitance limit in hand. The antenna rounds after it add diodes and
# detours, which took five nets of run r05 from under 1.5 ns to 2.3 ns at ss
# with a margin of 5.
set eco_design_margin 15

# repair_timing -setup -max_iterations, to bound a run on a database that is
# far from closure
set eco_setup_iterations 200
# A margin of 10% left one clock net of run r05 at a ratio of 408 against
# 400 after three rounds. Rounds stop once no net is over the rule; in run
# r07 the third round's routes left one new net over it on met5
set eco_antenna_margin 20
set eco_antenna_rounds 5

# Cells with shapes on the upper layers, which the power grid does not
# reach, are swapped for plain buffers
set eco_swaps {
    sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__buf_8
    sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__buf_8
}

# Early tap and trim cell sizes for the scheduled offsets, and the slew (ns
# at ss) that the tap may leave at the trim cell's input. The trim cells are
# the clock stage's and one slower delay cell, because an upsized early leaf
# brings the offset pins earlier.
set eco_offset_tap_cells {
    sky130_fd_sc_hd__clkbuf_8
    sky130_fd_sc_hd__buf_12
    sky130_fd_sc_hd__clkbuf_16
}
set eco_offset_trim_cells [concat $early_trim_cells sky130_fd_sc_hd__clkdlybuf4s50_2]
set eco_offset_slew_limit 1.0
# Offset error (ns) beyond which an electrical round sizes a group again,
# with room inside the 0.15 ns tolerance for that round's own route
set eco_offset_round_error 0.1

# Clock leaf sizes, smallest first, and the clock-pin slew (ns at ss) above
# which a leaf is upsized. Sign-off holds clock pins to 150 ps at tt, and
# 0.22 ns at ss covered every pin of run r06 that was over it.
set eco_leaf_cells {
    sky130_fd_sc_hd__clkbuf_4
    sky130_fd_sc_hd__clkbuf_8
    sky130_fd_sc_hd__clkbuf_16
}
set eco_clock_pin_slew 0.22

# Port 1 clock leaves of the read macros, fastest first, and the margin (ns at ss) kept under the expiry allowance for
# the routes and repairs that follow
set eco_read_leaf_cells {
    sky130_fd_sc_hd__clkbuf_8
    sky130_fd_sc_hd__clkbuf_4
    sky130_fd_sc_hd__clkbuf_2
    sky130_fd_sc_hd__clkdlybuf4s15_2
    sky130_fd_sc_hd__clkdlybuf4s18_2
    sky130_fd_sc_hd__clkdlybuf4s25_2
}
set eco_read_margin 0.1
