# ces_top ECO settings on the routed database

# Repair on extracted parasitics keeps a smaller share (%) of each slew and
# capacitance limit in hand than the estimates do
set eco_design_margin 5

# repair_timing -setup -max_iterations, to bound a run on a database that is
# far from closure
set eco_setup_iterations 200
set eco_antenna_margin 10
set eco_antenna_rounds 3

# Cells with shapes on the upper layers, which the power grid does not
# reach, are swapped for plain buffers
set eco_swaps {
    sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__buf_8
    sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__buf_8
}
