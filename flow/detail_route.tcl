# Detailed routing

source flow/lib.tcl
source flow/$::env(DESIGN)/setup.tcl
source flow/$::env(DESIGN)/route.tcl
load_stage $build_dir/5_1_grt.odb

# The router stops after this many passes and reports what is left, which
# bounds a run that does not converge
set detail_route_iterations 30

file mkdir $report_dir
detailed_route -droute_end_iter $detail_route_iterations \
    -output_drc $report_dir/5_2_route_drc.rpt -save_guide_updates -verbose 1
check_antennas -report_file $report_dir/5_2_antenna.rpt

save_stage 5_2_route
