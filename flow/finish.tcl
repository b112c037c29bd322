# Fill, final database, netlist and extracted timing

source flow/lib.tcl
source flow/$::env(DESIGN)/setup.tcl
set input [expr {[info exists ::env(FINISH_INPUT)] ? $::env(FINISH_INPUT) : "$build_dir/5_2_route.odb"}]
set output_dir [expr {[info exists ::env(FINISH_DIR)] ? $::env(FINISH_DIR) : $build_dir}]
set report_dir $output_dir/reports

# Port budgets count from the built trees
set ::clock_tree_built 1
load_stage $input
set_propagated_clock [all_clocks]

# Fill cells only. A decap cell brings li1, mcon and met1 shapes that the
# router never saw, so placed after routing it can break spacing to wires.
filler_placement {
    sky130_fd_sc_hd__fill_8
    sky130_fd_sc_hd__fill_4
    sky130_fd_sc_hd__fill_2
    sky130_fd_sc_hd__fill_1
}
global_connect
check_placement -verbose

# Hold buffers of the final database: those that the clock and routing
# stages added and that later repair kept
set block [ord::get_db_block]
set handle [open $build_dir/reports/hold_buffers.txt]
set listed [split [string trim [read $handle]] \n]
close $handle
file mkdir $report_dir
set handle [open $report_dir/6_final_hold_buffers.txt w]
foreach name $listed {
    if {[$block findInst $name] ne "NULL"} {
        puts $handle $name
    }
}
close $handle

# Database and DEF before extraction, which drops the router's patches
file mkdir $output_dir
write_db $output_dir/6_final.odb
write_def $output_dir/6_final.def

# Netlist without fill, tap and decap cells, which have no signal pin
set physical_masters {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {!$signals} {
            lappend physical_masters [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_masters $output_dir/6_final.v

# Parasitics at each corner, extracted with the kit's maximum rules for the
# slow corner and its minimum rules for the fast one. The calibre-derived
# rules are used, since the spef_extractor set gives about half the
# capacitance. A trial on a database
# that has no wires yet estimates them from placement instead.
foreach corner $corners {
    file delete -force $output_dir/6_final_$corner.spef
}
if {[info exists ::env(FINISH_PARASITICS)] && $::env(FINISH_PARASITICS) eq "placement"} {
    estimate_parasitics -placement -spef_file $output_dir/6_final.spef
} else {
    set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
    set extraction_rules(slow) $rules_dir/rules.openrcx.sky130A.max.calibre
    set extraction_rules(fast) $rules_dir/rules.openrcx.sky130A.min.calibre
    foreach corner $corners {
        extract_parasitics -ext_model_file $extraction_rules($corner)
        write_spef $output_dir/6_final_$corner.spef
    }
}
foreach corner $corners {
    read_spef -corner $corner $output_dir/6_final_$corner.spef
}

report_stage_timing 6_final
report_design_area
