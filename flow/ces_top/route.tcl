# ces_top routing settings

# Global routing. Lower layers lose more of their tracks to pin access and
# the met1 rails. With the jitter-buffer rows on the core edges these leave
# 315 overflowed gcells after ten passes on the global placement, against
# 7,800 after 30 passes on the earlier floorplan with its inner channel.
set route_adjustments {met1 0.2 met2 0.1 met3 0.1 met4 0.05 met5 0.05}
# Antenna repair after global routing; the SRAM pins carry gate area in the
# run-time LEF, so the nets into the macros are repaired too
set diode_cell sky130_fd_sc_hd__diode_2
set antenna_margin 30
set antenna_iterations 5
