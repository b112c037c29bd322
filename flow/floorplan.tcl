# Floorplan stage

source flow/lib.tcl
source flow/$::env(DESIGN)/setup.tcl
set_thread_count $threads

read_views
read_corners
read_verilog $build_dir/1_synth.v
link_design $top_module

source flow/$design/floorplan.tcl

tapcell -distance $tap_distance -tapcell_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Scan flops replace the plain ones now; chains are stitched after placement
scan_replace

source flow/pdn.tcl

report_design_area
save_stage 2_floorplan
