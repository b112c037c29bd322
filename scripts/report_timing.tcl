# Timing summary of a stage's database for the run records

source flow/lib.tcl
source flow/$::env(DESIGN)/setup.tcl
load_stage $::env(ODB)

# Once the trees are built, port budgets count from them and clocks are
# propagated
if {[info exists ::env(PROPAGATED)] && $::env(PROPAGATED)} {
    set ::clock_tree_built 1
    read_sdc $sdc_file
    set_propagated_clock [all_clocks]
}
if {[info exists ::env(PARASITICS)] && $::env(PARASITICS) eq "global_route"} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

# Latch endpoints report zero slack while they borrow, so flop and port
# endpoints are summarized apart from them
proc summary {corner delay} {
    set rows {}
    set names {}
    foreach clock [all_clocks] {
        lappend names [get_property $clock name]
    }
    foreach clock [lsort -dictionary $names] {
        set worst ""
        set total 0.0
        set count 0
        set paths [find_timing_paths -path_group $clock -corner $corner \
            -path_delay $delay -group_path_count 100000 -endpoint_path_count 1]
        foreach path $paths {
            set pin [get_property $path endpoint]
            if {[get_property $pin is_port]} {
                set latch 0
            } else {
                set latch [string match "*dlxtn*" [get_property [get_cells -of_objects $pin] ref_name]]
            }
            if {$latch} {
                continue
            }
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
            if {$slack < 0} {
                set total [expr {$total + $slack}]
                incr count
            }
        }
        if {$worst ne ""} {
            lappend rows [format "%-12s %-5s %-4s %9.3f %10.3f %7d" $clock $corner $delay $worst $total $count]
        }
    }
    return $rows
}

puts [format "%-12s %-5s %-4s %9s %10s %7s" clock corner kind wns_ns tns_ns failing]
foreach corner $corners {
    foreach delay {max min} {
        foreach row [summary $corner $delay] {
            puts $row
        }
    }
}

# Half-cycle state read: macro read data through the latches into the sum register
report_checks -corner slow -path_delay max -through [get_pins -of_objects [get_cells st_*.hold*] -filter "direction == output"] \
    -format end -group_path_count 3
