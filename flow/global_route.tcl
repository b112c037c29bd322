# Global routing, antenna repair and repair against routed estimates

source flow/lib.tcl
source flow/$::env(DESIGN)/setup.tcl
source flow/$::env(DESIGN)/clock.tcl
source flow/$::env(DESIGN)/route.tcl
load_stage $build_dir/4_cts.odb
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe* */sky130_fd_sc_hd__lpflow_*}]
set ::clock_tree_built 1
read_sdc $sdc_file
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

# Every net of the clock trees, through buffers and clock gates, is a
# clock net, so that the router keeps it on the clock layers
set block [ord::get_db_block]
set visited {}
foreach {clock root} $clock_roots {
    set queue [list [[[$block findInst $root.u_mux] findITerm X] getNet]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $visited [$net getName]]} {
            continue
        }
        dict set visited [$net getName] 1
        $net setSigType CLOCK
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {![$iterm isInputSignal] || (![string match *clk*buf* [$master getName]]
                && ![string match *__clkinv* [$master getName]]
                && ![string match $clock_gate_pattern [$master getName]])} {
                continue
            }
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
}
puts "clock nets: [dict size $visited]"

foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
file mkdir $report_dir
# Timing-driven rerouting re-estimates every critical net at each maze pass,
# which took most of the run at this size; repair below works on the routed
# estimates instead
# Overflow that 30 passes leave is reported and left to the detailed
# router, so that every run reaches a routed database to judge
global_route -congestion_iterations 30 -critical_nets_percentage 0 -allow_congestion \
    -congestion_report_file $report_dir/5_1_congestion.rpt -verbose

# Repair with routed parasitics; hold buffers added here join the list
estimate_parasitics -global_routing
report_stage_timing 5_1_grt_before_repair
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin $setup_margin
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
repair_timing -hold -hold_margin $hold_margin

# The clock stage's list, less what repair removed, and the new buffers
set handle [open $report_dir/hold_buffers.txt]
set listed [split [string trim [read $handle]] \n]
close $handle
set handle [open $report_dir/hold_buffers.txt w]
foreach name $listed {
    if {[$block findInst $name] ne "NULL"} {
        puts $handle $name
    }
}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        puts $handle [$inst getName]
    }
}
close $handle
set_placement_padding -masters [lindex $tie_cell 0] -left 1 -right 1
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/5_1_congestion_repair.rpt

if {$antenna_iterations > 0} {
    repair_antennas $diode_cell -iterations $antenna_iterations -ratio_margin $antenna_margin
}
check_placement -verbose
estimate_parasitics -global_routing

save_stage 5_1_grt
report_stage_timing 5_1_grt
report_design_area
