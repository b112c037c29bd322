# Clock tree report of a database: insertion, skew and scheduled offsets

source flow/lib.tcl
source flow/$::env(DESIGN)/setup.tcl
source flow/$::env(DESIGN)/clock.tcl
source flow/clock_sinks.tcl
if {[info exists ::env(REPORT_DIR)]} {
    set report_dir $::env(REPORT_DIR)
}

# The table goes to the log and to a report beside the stage reports
set failures 0
set report_lines {}
proc line {text} {
    global report_lines
    puts $text
    lappend report_lines $text
}

proc fail {message} {
    global failures
    line "FAIL: $message"
    incr failures
}

proc finish {} {
    global failures report_dir report_lines
    line [expr {$failures ? "CLOCK REPORT FAIL" : "CLOCK REPORT PASS"}]
    file mkdir $report_dir
    set name [expr {[info exists ::env(ODB)] ? [file rootname [file tail $::env(ODB)]] : "none"}]
    set handle [open $report_dir/clock_$name.txt w]
    puts $handle [join $report_lines "\n"]
    close $handle
    exit [expr {$failures ? 1 : 0}]
}

# Port budgets in the SDC count from the built tree
set ::clock_tree_built 1
if {![info exists ::env(ODB)] || ![file exists $::env(ODB)]} {
    fail "no database to report on (ODB)"
    finish
}
load_stage $::env(ODB)
set block [ord::get_db_block]
line "Clock tree report of $::env(ODB); arrivals are nominal, midway between the early and late derated ones"

# Extracted parasitics of each corner on a routed database (SPEF names the
# files without their _CORNER.spef ending), else placement estimates
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    foreach corner $corners {
        set spef $::env(SPEF)_$corner.spef
        if {![file exists $spef]} {
            fail "no extracted parasitics $spef"
            finish
        }
        read_spef -corner $corner $spef
        line "parasitics at $corner: $spef"
    }
} else {
    estimate_parasitics -placement
    line "parasitics: placement estimates"
}
if {[llength $corners] < 2} {
    fail "corners $corners: a slow and a fast corner are needed"
}

set registers {}
foreach cell [all_registers -cells] {
    dict set registers [[sta::sta_to_db_inst $cell] getName] 1
}

# Tree present: no sink left on a root mux output
set root_nets {}
foreach {clock root} $clock_roots {
    set inst [$block findInst $root.u_mux]
    if {$inst eq "NULL"} {
        fail "no root mux $root.u_mux for $clock"
        continue
    }
    set net [[$inst findITerm X] getNet]
    set direct 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] || [$iterm isClocked]} {
            set inst_name [[$iterm getInst] getName]
            if {[dict exists $registers $inst_name] || [string match $clock_gate_pattern [[[$iterm getInst] getMaster] getName]]} {
                incr direct
            }
        }
    }
    if {$direct > 0} {
        fail "no clock tree on $clock: $direct sinks on the root net [$net getName]"
    }
    dict set root_nets $clock [$net getName]
}

# Offset sinks: the macro's port 1 clock and the latches on its read data
set offset_pins {}
foreach {offset macros plan} $early_offsets {
    foreach macro $macros {
        if {[catch {early_sinks $macro} found]} {
            fail "$offset: $found"
            continue
        }
        lassign $found macro_pin latches
        if {![llength $latches]} {
            fail "$offset: no read-data latches found on $macro"
        }
        dict set offset_sinks $offset $macro macro $macro_pin
        dict set offset_sinks $offset $macro latches $latches
        foreach pin [list $macro_pin {*}$latches] {
            dict set offset_pins $pin 1
        }
    }
}

# Sinks by clock and kind, with their arrivals
set kinds {flop latch macro offset}
foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    set name [$inst getName]/[[$iterm getMTerm] getName]
    if {[dict exists $offset_pins $name]} {
        set kind offset
    } elseif {[[$inst getMaster] isBlock]} {
        set kind macro
    } elseif {[string match *dlx* [[$inst getMaster] getName]]} {
        set kind latch
    } else {
        set kind flop
    }
    set arrivals [rise_arrivals $pin]
    dict set arrival $name $arrivals
    dict for {clock by_corner} $arrivals {
        lappend sinks($clock,$kind) $name
    }
}

# Arrivals of a group of pins; a pin that the clock does not reach at this
# corner fails the group
proc arrivals_at {pins clock corner label} {
    global arrival
    set times {}
    set missing 0
    foreach pin $pins {
        if {[dict exists $arrival $pin $clock $corner]} {
            lappend times [dict get $arrival $pin $clock $corner]
        } else {
            incr missing
        }
    }
    if {$missing || ![llength $pins]} {
        fail "$label: $clock does not reach $missing of [llength $pins] pins at $corner"
        return {}
    }
    return $times
}

# Latest of each kind, mean flop insertion, skew among flops without an offset
line ""
line [format "%-9s %-6s %-7s %6s %9s %9s %9s %8s %8s" clock corner kind sinks earliest latest mean limit result]
foreach {clock limits} $clock_limits {
    lassign $limits insertion_limit skew_limit
    foreach kind $kinds {
        if {![info exists sinks($clock,$kind)]} {
            if {$kind in [dict get $clock_kinds $clock]} {
                fail "no $kind sinks found on $clock"
            }
            continue
        }
        foreach corner $corners {
            set times [arrivals_at $sinks($clock,$kind) $clock $corner "$kind sinks"]
            if {![llength $times]} {
                continue
            }
            set earliest [tcl::mathfunc::min {*}$times]
            set latest [tcl::mathfunc::max {*}$times]
            set average [mean $times]
            if {$kind eq "flop"} {
                set flop_mean($clock,$corner) $average
                set flop_skew($clock,$corner) [expr {$latest - $earliest}]
            }
            set result ok
            if {$insertion_limit ne "-" && $latest > $insertion_limit} {
                set result FAIL
                fail "$clock $corner: latest $kind at [format %.3f $latest] ns, over $insertion_limit ns"
            }
            line [format "%-9s %-6s %-7s %6d %9.3f %9.3f %9.3f %8s %8s" $clock $corner $kind \
                [llength $times] $earliest $latest $average $insertion_limit $result]
        }
    }
    foreach corner $corners {
        if {![info exists flop_skew($clock,$corner)]} {
            fail "no $corner flop arrivals on $clock"
            continue
        }
        set result ok
        if {$skew_limit ne "-" && $flop_skew($clock,$corner) > $skew_limit} {
            set result FAIL
            fail "$clock $corner: flop skew [format %.3f $flop_skew($clock,$corner)] ns, over $skew_limit ns"
        }
        line [format "%-9s %-6s %-7s %6s %9s %9.3f %9s %8s %8s" $clock $corner skew - - \
            $flop_skew($clock,$corner) - $skew_limit $result]
    }
}

# Offsets against plan. The plan at the fast corner is the slow corner's
# offset scaled by the ratio of the mean flop insertions.
set slow [lindex $corners 0]
set offset_clock [lindex $clock_roots 0]
line ""
line "Scheduled offsets on $offset_clock (offset = mean flop insertion - sink arrival)"
foreach {offset path} $offset_paths {
    line "$offset helps: $path"
}
line [format "%-6s %-28s %-6s %9s %9s %9s %9s %7s" offset sink corner latency plan achieved error result]
foreach {offset macros plan} $early_offsets {
    foreach corner $corners {
        if {![info exists flop_mean($offset_clock,$corner)] || ![info exists flop_mean($offset_clock,$slow)]} {
            fail "$offset: no mean flop insertion at $corner"
            continue
        }
        set corner_plan [expr {$plan * $flop_mean($offset_clock,$corner) / $flop_mean($offset_clock,$slow)}]
        foreach macro $macros {
            if {![dict exists $offset_sinks $offset $macro]} {
                continue
            }
            set groups [list "$macro port 1 clock" [list [dict get $offset_sinks $offset $macro macro]]]
            set latches [dict get $offset_sinks $offset $macro latches]
            lappend groups "$macro latches ([llength $latches])" $latches
            foreach {label pins} $groups {
                set latencies [arrivals_at $pins $offset_clock $corner "$offset $label"]
                if {![llength $latencies]} {
                    continue
                }
                set achieved {}
                foreach time $latencies {
                    lappend achieved [expr {$flop_mean($offset_clock,$corner) - $time}]
                }
                set worst_error 0.0
                foreach value $achieved {
                    if {abs($value - $corner_plan) > abs($worst_error)} {
                        set worst_error [expr {$value - $corner_plan}]
                    }
                }
                set result ok
                if {abs($worst_error) > $offset_tolerance} {
                    set result FAIL
                    fail "$offset $label $corner: [format %+.3f $worst_error] ns from plan, tolerance $offset_tolerance ns"
                }
                set latency [format %.3f [mean $latencies]]
                set value [format %.3f [mean $achieved]]
                if {[llength $pins] > 1} {
                    set latency [format "%.3f-%.3f" [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies]]
                    set value [format "%.3f-%.3f" [tcl::mathfunc::min {*}$achieved] [tcl::mathfunc::max {*}$achieved]]
                }
                line [format "%-6s %-28s %-6s %9s %9.3f %9s %+9.3f %7s" $offset $label $corner \
                    $latency $corner_plan $value $worst_error $result]
            }
        }
    }
}

# Read-data expiry. A macro drops its read data shortly after its next
# rising port 1 clock, so the latches or flops that take that data must not
# be clocked later than the macro pin by more than the allowance.
line ""
line "Read-data capture against the macro's port 1 clock (capture - macro pin)"
line [format "%-8s %-14s %6s %-6s %9s %9s %9s %8s %7s" macro captured_by count corner macro_pin earliest latest limit result]
foreach macro $read_macros {
    set inst [$block findInst $macro.u_sram]
    if {$inst eq "NULL"} {
        fail "no macro $macro.u_sram"
        continue
    }
    set macro_pin [$inst getName]/[lindex $early_clock_pin 0]
    set captures [capture_pins $macro]
    if {![llength $captures]} {
        fail "no registers capture the read data of $macro"
        continue
    }
    set kind [expr {[string match *GATE_N [lindex $captures 0]] ? "latches" : "flops"}]
    foreach corner $corners {
        set macro_time [arrivals_at [list $macro_pin] $offset_clock $corner "$macro port 1 clock"]
        set capture_times [arrivals_at $captures $offset_clock $corner "$macro read-data $kind"]
        if {![llength $macro_time] || ![llength $capture_times]} {
            continue
        }
        set lags {}
        foreach time $capture_times {
            lappend lags [expr {$time - $macro_time}]
        }
        set latest [tcl::mathfunc::max {*}$lags]
        set result ok
        if {$latest > $expiry_allowance} {
            set result FAIL
            fail "$macro $corner: $kind clocked [format %.3f $latest] ns after the port 1 clock, allowance $expiry_allowance ns"
        }
        line [format "%-8s %-14s %6d %-6s %9.3f %+9.3f %+9.3f %8.3f %7s" $macro $kind [llength $captures] $corner \
            $macro_time [tcl::mathfunc::min {*}$lags] $latest $expiry_allowance $result]
    }
}

line ""
finish
