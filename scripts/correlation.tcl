# Global-route wire estimates against extracted parasitics on one database

source flow/lib.tcl
source flow/$::env(DESIGN)/setup.tcl
source flow/$::env(DESIGN)/route.tcl
source flow/clock_sinks.tcl

proc fail {message} {
    puts "CORRELATION FAIL: $message"
    exit 1
}

# Inputs
foreach name {ODB SPEF OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set odb $::env(ODB)
if {![file exists $odb]} {
    fail "no database $odb"
}
foreach corner $corners {
    set spef($corner) $::env(SPEF)_$corner.spef
    if {![file exists $spef($corner)]} {
        fail "no extracted parasitics $spef($corner)"
    }
}
set slow [lindex $corners 0]
set fast [lindex $corners end]
if {[info exists ::env(THREADS)] && $::env(THREADS) ne ""} {
    set threads $::env(THREADS)
}
set endpoint_count 50
set relative_limit 0.05

# The estimate must see the cells that were extracted. Detailed routing and
# fill add no cell with a signal pin, so the final database's SPEF fits the
# global-routed database, whose guides are the ones that repair worked on.
# Later databases hold the guides as the detailed router rewrote them. Every
# net is checked against the SPEF below, so a database with other cells fails.
set ::clock_tree_built 1
load_stage $odb
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Pins of each signal net of the database, by name without escapes
set database_pins {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
        continue
    }
    set count [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$count >= 2} {
        dict set database_pins [string map {\\ {}} [$net getName]] $count
    }
}

# Pins of each net in a SPEF file
proc spef_pins {file} {
    set handle [open $file]
    set names {}
    set pins {}
    set net ""
    set in_connections 0
    while {[gets $handle line] >= 0} {
        if {[regexp {^\*D_NET (\S+)} $line -> key]} {
            set net [expr {[dict exists $names $key] ? [dict get $names $key] : $key}]
            set net [string map {\\ {}} $net]
            dict set pins $net 0
            set in_connections 0
        } elseif {$line eq "*CONN"} {
            set in_connections 1
        } elseif {[string match {\*[CR][AE][PS]} $line] || $line eq "*END"} {
            set in_connections 0
        } elseif {$in_connections && [regexp {^\*[IP] } $line]} {
            dict incr pins $net
        } elseif {$net eq "" && [regexp {^(\*\d+) (\S+)$} $line -> key name]} {
            dict set names $key $name
        }
    }
    close $handle
    return $pins
}

foreach corner $corners {
    set extracted_pins [spef_pins $spef($corner)]
    set missing 0
    set differing 0
    dict for {net count} $database_pins {
        if {![dict exists $extracted_pins $net]} {
            incr missing
        } elseif {[dict get $extracted_pins $net] != $count} {
            incr differing
        }
    }
    set unknown 0
    dict for {net count} $extracted_pins {
        if {$count >= 2 && ![dict exists $database_pins $net]} {
            incr unknown
        }
    }
    puts "SPEF $spef($corner): [dict size $extracted_pins] nets; of the database's\
        [dict size $database_pins] nets $missing missing, $differing with other pins;\
        $unknown not in the database"
    if {$missing || $differing || $unknown} {
        fail "$spef($corner) was not extracted from the cells of $odb"
    }
}

# Global routes: the guides saved in the database, else a new global route
# with the flow's settings
if {[grt::have_routes]} {
    set route_source "guides saved in the database"
} else {
    foreach {layer adjustment} $route_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -congestion_iterations 30 -critical_nets_percentage 0 -allow_congestion
    set route_source "global route run here"
}

# Slack, data arrival and startpoint of each endpoint. Latches are left
# out, since a latch that borrows reports zero slack either way.
proc endpoint_table {corner side args} {
    set table {}
    foreach end [find_timing_paths -corner $corner -path_delay $side -group_path_count 1000000 \
                     -endpoint_path_count 1 {*}$args] {
        set iterm [sta::sta_to_db_pin [$end pin]]
        if {$iterm ne "NULL" && [string match *dlx* [[[$iterm getInst] getMaster] getName]]} {
            continue
        }
        dict set table [get_full_name [$end pin]] [list [get_property $end slack] \
            [expr {[$end data_arrival_time] * 1e9}] \
            [get_full_name [get_property $end startpoint]]]
    }
    if {![dict size $table]} {
        fail "no $side paths at $corner"
    }
    return $table
}

# core_clk sink arrivals at each corner, by kind
proc clock_sinks {clock} {
    set sinks {}
    foreach pin [all_registers -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock]} {
            set kind macro
        } elseif {[string match *dlx* [$master getName]]} {
            set kind latch
        } else {
            set kind flop
        }
        set arrivals [rise_arrivals $pin]
        if {[dict exists $arrivals $clock]} {
            dict set sinks [get_full_name $pin] [list $kind [dict get $arrivals $clock]]
        }
    }
    if {![dict size $sinks]} {
        fail "$clock reaches no register"
    }
    return $sinks
}

proc collect {} {
    global slow fast
    return [list setup [endpoint_table $slow max -path_group core_clk] \
        hold [endpoint_table $fast min] insertion [clock_sinks core_clk]]
}

estimate_parasitics -global_routing
set estimated [collect]

foreach corner $corners {
    read_spef -corner $corner $spef($corner)
}
set extracted [collect]

# Report
set handle [open $::env(OUT) w]
proc line {text} {
    global handle
    puts $handle $text
    puts $text
}

line "Global-route estimate against extraction"
line "database $odb, routes from the $route_source"
foreach corner $corners {
    line "extracted at $corner: $spef($corner)"
}
line "difference = extracted - estimated; relative = difference / extracted data arrival"
line "(from the clock edge, launching insertion included) or / extracted insertion;"
line "beyond = share of the group over [expr {round($relative_limit * 100)}]%"

proc summary {label differences relatives} {
    global relative_limit
    set beyond 0
    foreach value $relatives {
        if {abs($value) > $relative_limit} {
            incr beyond
        }
    }
    set largest 0.0
    foreach value $differences {
        if {abs($value) > abs($largest)} {
            set largest $value
        }
    }
    line [format "%-34s %6d %+9.3f %+9.3f %5.1f%% %7.1f%%" $label [llength $differences] \
        [mean $differences] $largest [expr {100.0 * [mean $relatives]}] \
        [expr {100.0 * $beyond / [llength $relatives]}]]
}

# Endpoints worst under extraction, each with both slacks
set summaries {}
foreach {kind corner} [list setup $slow hold $fast] {
    set reference [dict get $extracted $kind]
    set estimate [dict get $estimated $kind]
    set order {}
    dict for {pin values} $reference {
        lappend order [list $pin [lindex $values 0]]
    }
    set order [lrange [lsort -real -index 1 $order] 0 [expr {$endpoint_count - 1}]]
    line ""
    line "[string totitle $kind] at $corner, the $endpoint_count worst endpoints under extraction\
        ([expr {$kind eq "setup" ? "core_clk" : "all clocks"}])"
    line [format "%-56s %9s %9s %9s %8s  %s" endpoint estimated extracted difference relative startpoint]
    set differences {}
    set relatives {}
    foreach item $order {
        set pin [lindex $item 0]
        lassign [dict get $reference $pin] slack arrival start
        if {![dict exists $estimate $pin]} {
            fail "$pin has no $kind path under the estimate"
        }
        set estimated_slack [lindex [dict get $estimate $pin] 0]
        set difference [expr {$slack - $estimated_slack}]
        set relative [expr {$difference / $arrival}]
        lappend differences $difference
        lappend relatives $relative
        line [format "%-56s %9.3f %9.3f %+9.3f %+7.1f%%  %s" $pin $estimated_slack $slack \
            $difference [expr {100.0 * $relative}] $start]
    }
    dict set summaries "$kind, $endpoint_count worst at $corner" [list $differences $relatives]
}

# core_clk insertion, midway between early and late arrival
line ""
line "core_clk insertion (ns)"
line [format "%-8s %-6s %6s %11s %11s %11s %11s %11s %11s" corner kind sinks \
    "mean est" "mean ext" "mean diff" "latest est" "latest ext" "latest diff"]
set reference [dict get $extracted insertion]
set estimate [dict get $estimated insertion]
foreach corner $corners {
    foreach kind {flop latch macro} {
        set estimated_times {}
        set extracted_times {}
        set differences {}
        set relatives {}
        dict for {pin values} $reference {
            lassign $values pin_kind by_corner
            if {$pin_kind ne $kind || ![dict exists $by_corner $corner]} {
                continue
            }
            if {![dict exists $estimate $pin] || ![dict exists [lindex [dict get $estimate $pin] 1] $corner]} {
                fail "$pin has no core_clk arrival at $corner under the estimate"
            }
            set extracted_time [dict get $by_corner $corner]
            set estimated_time [dict get [lindex [dict get $estimate $pin] 1] $corner]
            lappend extracted_times $extracted_time
            lappend estimated_times $estimated_time
            lappend differences [expr {$extracted_time - $estimated_time}]
            lappend relatives [expr {($extracted_time - $estimated_time) / $extracted_time}]
        }
        if {![llength $differences]} {
            if {$kind eq "latch"} {
                continue
            }
            fail "no core_clk $kind sinks at $corner"
        }
        set latest_estimated [tcl::mathfunc::max {*}$estimated_times]
        set latest_extracted [tcl::mathfunc::max {*}$extracted_times]
        line [format "%-8s %-6s %6d %11.3f %11.3f %+11.3f %11.3f %11.3f %+11.3f" $corner $kind \
            [llength $differences] [mean $estimated_times] [mean $extracted_times] \
            [expr {[mean $extracted_times] - [mean $estimated_times]}] \
            $latest_estimated $latest_extracted [expr {$latest_extracted - $latest_estimated}]]
        dict set summaries "core_clk $kind insertion at $corner" [list $differences $relatives]
    }
}

line ""
line "Spread"
line [format "%-34s %6s %9s %9s %6s %8s" group count mean largest mean% beyond]
dict for {label values} $summaries {
    summary $label {*}$values
}
close $handle
puts "CORRELATION DONE"
