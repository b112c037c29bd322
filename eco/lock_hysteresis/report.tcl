# Lock hysteresis: the ECO's cells, nets and clock connections on the final database

source flow/lib.tcl
source flow/ces_top_lock_hysteresis/setup.tcl
source flow/ces_top/clock.tcl
source flow/clock_sinks.tcl
source eco/lock_hysteresis/procs.tcl

set out_dir $::env(LH_BUILD)
set record [open $out_dir/reports/eco_cells.txt w]
source $out_dir/start_state.tcl
set ::clock_tree_built 1
load_stage $out_dir/6_final.odb
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
foreach corner $corners {
    read_spef -corner $corner $out_dir/6_final_$corner.spef
}
set block [ord::get_db_block]

# New cells by kind
set kinds {}
set names {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_instances $name]} {
        continue
    }
    set master [[$inst getMaster] getName]
    if {[string match *__fill_* $master]} {
        set kind fill
    } elseif {[string match *dlclkp* $master] || [string match *_free_match_lh_* $name]} {
        set kind clock
    } elseif {[string match *__diode_* $master]} {
        set kind diode
    } elseif {[regexp {^u_(ahb_regs|cfg_link|dpll)\.} $name]} {
        set kind [expr {[[$inst getMaster] findMTerm SCD] ne "NULL" ? "flop" : "logic"}]
    } else {
        set kind buffer
    }
    dict lappend kinds $kind $name
    if {$kind ne "fill"} {
        lappend names $name
    }
}
foreach kind {flop logic clock buffer diode fill} {
    set count [expr {[dict exists $kinds $kind] ? [llength [dict get $kinds $kind]] : 0}]
    note [format "new cells, %-6s %5d" $kind $count]
}
set handle [open $out_dir/reports/eco_cell_names.txt w]
puts $handle [join $names \n]
close $handle

# Start cells changed or gone
set moved 0
set resized 0
set removed 0
set removed_handle [open $out_dir/reports/removed_start_cells.txt w]
dict for {name state} $start_instances {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        incr removed
        puts $removed_handle $name
        if {![string match *__fill_* [lindex $state 0]]} {
            note "start cell $name ([lindex $state 0]) is gone"
        }
        continue
    }
    if {[[$inst getMaster] getName] ne [lindex $state 0]} {
        incr resized
        note "start cell $name is now [[$inst getMaster] getName]"
        # A filler removed and refilled by the finishing stage under its own name
        if {[string match *__fill_* [lindex $state 0]]} {
            puts $removed_handle $name
        }
    }
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [lrange $state 1 end]} {
        incr moved
        note "start cell $name moved"
    }
}
close $removed_handle
note "start cells removed $removed, resized $resized, moved $moved"

# Clock connections: each new clock cell, its tree node and the arrival of
# its flops at ss and ff
dict for {kind cells} $kinds {
    if {$kind ne "clock"} {
        continue
    }
    foreach name $cells {
        set inst [find_inst $name]
        set input [expr {[string match *dlclkp* [[$inst getMaster] getName]] ? "CLK" : "A"}]
        set output [expr {$input eq "CLK" ? "GCLK" : "X"}]
        set node [[$inst findITerm $input] getNet]
        set driver [[$node getFirstOutput] getInst]
        set node_sinks [llength [lmap iterm [$node getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
        lassign [inst_centre $inst] x y
        note [format "clock cell %s (%s) at %.1f %.1f on node %s (%s, %d sinks)" $name \
            [[$inst getMaster] getName] $x $y [$node getName] [$driver getName] $node_sinks]
        foreach iterm [[[$inst findITerm $output] getNet] getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set arrivals [rise_arrivals [sta_pin [pin_of $iterm]]]
            dict for {clock by_corner} $arrivals {
                note [format "    %-48s %-9s ss %.3f ns, ff %.3f ns, slew %.3f ns at ss" [pin_of $iterm] $clock \
                    [dict get $by_corner slow] [dict get $by_corner fast] \
                    [get_property [sta_pin [pin_of $iterm]] slew_max]]
            }
        }
    }
}

# Worst slack at the inputs of the new cells over both corners
foreach delay {max min} {
    set worst {}
    foreach name $names {
        set inst [find_inst $name]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SCE SCD GATE}} {
                set pin [sta_pin [pin_of $iterm]]
                set slack [get_property $pin slack_$delay]
                if {$slack ne "" && ($worst eq {} || $slack < [lindex $worst 0])} {
                    set worst [list $slack [pin_of $iterm]]
                }
            }
        }
    }
    note [format "worst %s slack at the inputs of the new cells: %.3f ns at %s" \
        [expr {$delay eq "max" ? "setup" : "hold"}] {*}$worst]
}
close $record
