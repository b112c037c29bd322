# ces_top routing settings

# Global routing. Lower layers lose more of their tracks to pin access and
# the met1 rails. Heavier adjustments (0.45, 0.35, 0.2, 0.15, 0.15) left
# 18,000 overflow after 30 passes on the placed design, against 7,800 with
# these, nearly all of it where nets leave the channel between the
# jitter-buffer rows over the macros.
set route_adjustments {met1 0.2 met2 0.1 met3 0.1 met4 0.05 met5 0.05}
# Antenna repair after global routing reroutes its nets through the
# overflow each pass; on this database one pass ran over 45 minutes, so it is
# off until the overflow is gone
set diode_cell sky130_fd_sc_hd__diode_2
set antenna_margin 30
set antenna_iterations 0
