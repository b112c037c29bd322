# ces_top release 1.1 (lock hysteresis ECO): the settings of ces_top, with a
# build folder of its own
source flow/ces_top/setup.tcl
set build_dir build/ces_top_lock_hysteresis
set report_dir $build_dir/reports

# ECO hold repair at ff. Release 1.0's worst hold slacks at sign-off are
# +0.087 ns in func and +0.059 ns in shift at ff, so a margin of 0.05 ns
# leaves every start endpoint out of the repair and gives the new ones room
# for the difference between the flow's extraction and sign-off's.
set lh_hold_margin 0.05

# Farthest that legalization may take a new cell from its place (um) before
# the filler window around the new cells is widened
set lh_displacement 40.0

# Setup paths under 0 ns on the extracted wires that a round looks at, and
# the wire (fF) a start cell on such a path must drive to get a buffer. New
# wires beside release 1.0's tightest path (20 ps at ss) add coupling to its
# launch clock and data nets, which start cells, never sized, cannot answer.
set lh_setup_paths 20
set lh_setup_wire 15.0
