# Global placement

source flow/lib.tcl
source flow/$::env(DESIGN)/setup.tcl
load_stage $build_dir/2_floorplan.odb

global_placement -timing_driven -density $place_density

save_stage 3_1_global_place
report_stage_timing 3_1_global_place
