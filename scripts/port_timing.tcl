# Flat port timing of the hand-off netlist at one corner, for the Liberty comparison

foreach name {CORNER_LIBS NETLIST SPEF SDC DERATES OUT OUT_DERATED} {
    if {![info exists ::env($name)]} {
        puts "PORT TIMING FAIL: $name is not set"
        exit 1
    }
}
foreach library $::env(CORNER_LIBS) {
    read_liberty $library
}
read_verilog $::env(NETLIST)
link_design ces_top
read_spef $::env(SPEF)
read_sdc $::env(SDC)

# Warnings of the first update go to the log, not into a report
report_tns
report_wns

# Each port's checks and paths as JSON, one document per query
proc port_queries {out} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set scratch $out.part
    set handle [open $out w]
    set queries 0
    foreach port [get_ports *] {
        set name [get_full_name $port]
        set direction [get_property $port direction]
        if {$direction eq "input" && ($name in $clock_ports || $name in {test_mode scan_en})} {
            continue
        }
        foreach edge {rise fall} {
            if {$direction eq "input"} {
                report_checks -${edge}_from $port -path_delay min_max -group_path_count 100000 \
                    -endpoint_path_count 1 -format json > $scratch
            } else {
                report_checks -${edge}_to $port -path_delay min_max -group_path_count 100 \
                    -endpoint_path_count 100 -unconstrained -format json > $scratch
            }
            set part [open $scratch]
            puts $handle "# $name $direction $edge"
            puts $handle [string trim [read $part]]
            close $part
            incr queries
        }
    }
    close $handle
    file delete $scratch
    return $queries
}

# Without derates, as the model is written
set queries [port_queries $::env(OUT)]

# With the derates of the sign-off constraints
set source [open $::env(DERATES)]
set derates 0
while {[gets $source line] >= 0} {
    if {[regexp {^\s*set_timing_derate\M} $line]} {
        eval $line
        incr derates
    }
}
close $source
if {!$derates} {
    puts "PORT TIMING FAIL: no set_timing_derate in $::env(DERATES)"
    exit 1
}
incr queries [port_queries $::env(OUT_DERATED)]
puts "PORT TIMING DONE: $queries queries, $derates derates"
