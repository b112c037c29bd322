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
# 400 after three rounds
set eco_antenna_margin 20
set eco_antenna_rounds 3

# Cells with shapes on the upper layers, which the power grid does not
# reach, are swapped for plain buffers
set eco_swaps {
    sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__buf_8
    sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__buf_8
}

# Early tap sizes for the scheduled offsets (the trim cells are the clock
# stage's), and the slew (ns at ss) that the tap may leave at the trim
# cell's input
set eco_offset_tap_cells {
    sky130_fd_sc_hd__clkbuf_8
    sky130_fd_sc_hd__buf_12
    sky130_fd_sc_hd__clkbuf_16
}
set eco_offset_slew_limit 1.0
