# Procedures shared by the OpenROAD stages

proc read_views {} {
    global tech_lef cell_lef sram_lefs
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $sram_lefs {
        read_lef $lef
    }
}

# Both corners in one session; the SRAMs have a typical view only, which the
# SDC derates by 10% at each corner
proc read_corners {} {
    global corners corner_lib sram_libs
    define_corners {*}$corners
    foreach corner $corners {
        read_liberty -corner $corner $corner_lib($corner)
        foreach lib $sram_libs($corner) {
            read_liberty -corner $corner $lib
        }
    }
}

proc set_wire_parasitics {} {
    global min_routing_layer max_routing_layer min_clock_layer corners layer_capacitance layer_resistance
    foreach corner $corners {
        foreach {layer capacitance} $layer_capacitance($corner) {
            set resistance [expr {[dict get $layer_resistance($corner) $layer] / 1000.0}]
            set_layer_rc -corner $corner -layer $layer -capacitance $capacitance -resistance $resistance
        }
        set_wire_rc -corner $corner -signal -layer met2
        set_wire_rc -corner $corner -clock -layer met4
    }
    set_routing_layers -signal $min_routing_layer-$max_routing_layer \
        -clock $min_clock_layer-$max_routing_layer
}

proc load_stage {odb} {
    global threads sdc_file
    set_thread_count $threads
    read_db $odb
    read_corners
    read_sdc $sdc_file
    set_wire_parasitics
}

proc save_stage {name} {
    global build_dir
    write_db $build_dir/$name.odb
}

# Worst and total negative slack of each clock at one corner
proc clock_slack_table {corner} {
    set rows {}
    set names {}
    foreach clock [all_clocks] {
        lappend names [get_property $clock name]
    }
    foreach clock [lsort -dictionary $names] {
        set worst ""
        set total 0.0
        set endpoints 0
        set paths [find_timing_paths -path_group $clock -corner $corner \
            -path_delay max -group_path_count 100000 -endpoint_path_count 1]
        foreach path $paths {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
            if {$slack < 0} {
                set total [expr {$total + $slack}]
            }
            incr endpoints
        }
        if {$worst eq ""} {
            continue
        }
        lappend rows [format "%-12s %-6s %9.3f %11.3f %8d" $clock $corner \
            $worst $total $endpoints]
    }
    return $rows
}

proc report_stage_timing {stage} {
    global report_dir corners
    file mkdir $report_dir
    set handle [open $report_dir/${stage}_timing.txt w]
    puts $handle [format "%-12s %-6s %9s %11s %8s" clock corner wns_ns tns_ns paths]
    foreach corner $corners {
        foreach row [clock_slack_table $corner] {
            puts $handle $row
            puts $row
        }
    }
    close $handle
    report_checks -corner [lindex $corners 0] -path_delay max -group_path_count 5 \
        -format full_clock_expanded -fields {slew cap fanout} -digits 3 \
        > $report_dir/${stage}_paths.txt
}
