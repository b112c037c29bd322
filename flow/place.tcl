# Repair and detailed placement

source flow/lib.tcl
source flow/$::env(DESIGN)/setup.tcl
load_stage $build_dir/3_2_scan.odb

# The flow leaves the scan enable free. Under case analysis its net, which
# reaches every scan flop, would get no buffer tree, and the shift paths
# between neighbouring flops no hold repair. Sign-off's modes hold it.
unset_case_analysis [get_ports scan_en]
set buffer_cell [lindex $port_buffer 0]

estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell $buffer_cell

# buffer_ports skips the ports under case analysis
foreach port {test_mode scan_en} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    insert_buffer -buffer_cell $buffer_cell -net [$net getName] -buffer_name ${port}_input_buffer
}

repair_design
repair_timing -setup -setup_margin $setup_margin
global_connect

# A tie cell that abuts some cells breaks the npc.2 rule
set_placement_padding -masters [lindex $tie_cell 0] -left 1 -right 1
detailed_placement
check_placement -verbose
estimate_parasitics -placement

save_stage 3_place
report_stage_timing 3_place
report_design_area
