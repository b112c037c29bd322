# Scan stitching

source flow/lib.tcl
source flow/$::env(DESIGN)/setup.tcl
set_thread_count $threads
read_db $build_dir/3_1_global_place.odb

source flow/scan_chains.tcl

save_stage 3_2_scan
