# Classes of the hold buffers that one repair added: the endpoint that each
# buffer chain feeds, the startpoint of its earliest path at ff, the clock
# tree (root mux) of both ends and the difference of their clock arrivals.
# Timed in shift mode on the database's extracted parasitics.
#
#   DESIGN=ces_top ODB=<database> SPEF=<prefix of _slow.spef, _fast.spef>
#   LIST=<hold-buffer list> FIRST=<index of the repair's first name>
#   OUT=<table> openroad -no_init -exit scripts/hold_classes.tcl

source flow/lib.tcl
source flow/$::env(DESIGN)/setup.tcl
source flow/clock_sinks.tcl
set ::clock_tree_built 1
set sdc_file [file rootname [file rootname $sdc_file]].shift.sdc
load_stage $::env(ODB)
set_propagated_clock [all_clocks]
foreach corner $corners {
    read_spef -corner $corner $::env(SPEF)_$corner.spef
}
set block [ord::get_db_block]

proc clock_iterm {inst} {
    foreach name {CLK GATE_N GATE clk0 clk1} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL"} {
            return $iterm
        }
    }
    return NULL
}

# Root mux that a sink's clock comes from, through buffers, inverters and
# clock gates
proc tree_of {inst} {
    for {set depth 0} {$depth < 40} {incr depth} {
        set iterm [clock_iterm $inst]
        if {$iterm eq "NULL"} {
            set iterm [$inst findITerm A]
        }
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            return unclocked
        }
        set driver ""
        foreach pin [[$iterm getNet] getITerms] {
            if {[$pin isOutputSignal]} {
                set driver $pin
            }
        }
        if {$driver eq ""} {
            return port
        }
        set inst [$driver getInst]
        foreach {prefix tree} {u_clk_core core_clk u_clk_h hclk u_clk_tdm tdm_ref} {
            if {[string match $prefix* [$inst getName]]} {
                return $tree
            }
        }
    }
    error "no root mux within 40 stages of [$inst getName]"
}

proc db_name {name} {
    return [string map {[ \\[ ] \\]} [string map {\\[ [ \\] ]} $name]]
}

proc split_pin {name} {
    set slash [string last / $name]
    return [list [db_name [string range $name 0 [expr {$slash - 1}]]] \
        [string range $name [expr {$slash + 1}] end]]
}

proc clock_arrival {inst} {
    set iterm [clock_iterm $inst]
    if {$iterm eq "NULL"} {
        return ""
    }
    set arrivals [rise_arrivals [get_pins [$inst getName]/[[$iterm getMTerm] getName]]]
    if {![dict exists $arrivals scan_clk fast]} {
        error "no scan_clk arrival at [$inst getName]"
    }
    return [dict get $arrivals scan_clk fast]
}

set handle [open $::env(LIST)]
set names [lrange [split [string trim [read $handle]] \n] $::env(FIRST) end]
close $handle
if {[llength $names] == 0} {
    error "no hold buffers from index $::env(FIRST) of $::env(LIST)"
}
set listed {}
foreach name $names {
    dict set listed $name 1
}

# Pins that a buffer chain ends on
proc sinks_of {inst} {
    global listed
    set result {}
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            set load [$iterm getInst]
            if {[dict exists $listed [$load getName]]} {
                lappend result {*}[sinks_of $load]
            } else {
                lappend result [$load getName]/[[$iterm getMTerm] getName]
            }
        }
    }
    return $result
}

set ends {}
foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "listed hold buffer $name is not in the database"
    }
    foreach pin [sinks_of $inst] {
        dict set ends $pin 1
    }
}

set out [open $::env(OUT) w]
puts $out "# start start_tree end end_pin end_tree launch_ns capture_ns slack_ns (ff, shift)"
foreach pin [dict keys $ends] {
    set paths [find_timing_paths -to [get_pins $pin] -path_delay min -corner fast -group_path_count 1]
    if {[llength $paths] == 0} {
        # a chain that ends on a gate input: the path through it
        set paths [find_timing_paths -through [get_pins $pin] -path_delay min -corner fast -group_path_count 1]
    }
    if {[llength $paths] == 0} {
        error "no path to or through $pin"
    }
    # Read the path end before any other timing query, which frees it
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    lassign [split_pin [get_full_name [get_property $path startpoint]]] start_name
    lassign [split_pin [get_full_name [get_property $path endpoint]]] end_name end_pin
    set start [$block findInst $start_name]
    set end [$block findInst $end_name]
    if {$end eq "NULL"} {
        error "endpoint $end_name of the path to $pin is not an instance"
    }
    if {$start eq "NULL"} {
        set start_tree port
        set launch -
    } else {
        set start_tree [tree_of $start]
        set launch [format %.3f [clock_arrival $start]]
    }
    set end_tree [tree_of $end]
    set capture [format %.3f [clock_arrival $end]]
    lappend class($start_tree,$end_tree,$end_pin) 1
    if {$launch ne "-"} {
        lappend skew($start_tree,$end_tree) [expr {$capture - $launch}]
    }
    puts $out [format "%s %s %s %s %s %s %s %.3f" $start_name $start_tree $end_name \
        $end_pin $end_tree $launch $capture $slack]
}
close $out

puts "hold buffers from index $::env(FIRST): [llength $names], endpoints [dict size $ends]"
foreach key [lsort [array names class]] {
    lassign [split $key ,] from to pin
    puts [format "  %-8s -> %-8s %-4s %5d" $from $to $pin [llength $class($key)]]
}
foreach key [lsort [array names skew]] {
    lassign [split $key ,] from to
    set values $skew($key)
    puts [format "  %-8s -> %-8s capture - launch at ff: mean %+.3f, %+.3f to %+.3f ns" $from $to \
        [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
