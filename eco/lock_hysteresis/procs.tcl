# Procedures of the lock hysteresis ECO steps

# Lines of the step's record, also in its log
proc note {line} {
    global record
    puts $record $line
    flush $record
    puts "eco: $line"
}

# Names as the database holds them, with escaped brackets
proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst [db_name $name]]
    if {$inst eq "NULL"} {
        set inst [[ord::get_db_block] findInst $name]
    }
    if {$inst eq "NULL"} {
        error "no instance $name in the database"
    }
    return $inst
}

proc pin_net {inst_name pin} {
    set iterm [[find_inst $inst_name] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "no net on $inst_name/$pin"
    }
    return [$iterm getNet]
}

proc new_net {name} {
    set block [ord::get_db_block]
    if {[$block findNet [db_name $name]] ne "NULL"} {
        error "net $name is in the database already"
    }
    return [odb::dbNet_create $block [db_name $name]]
}

proc pin_of {iterm} {
    return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    set units [[ord::get_db_block] getDefUnits]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
}

proc mean_point {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Placement and connection snapshots, as in release 1.0's ECO stage, whose
# script stays as released
proc instance_state {} {
    set state {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set state [$inst getName] \
            [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $state
}

proc net_state {} {
    set state {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins [pin_of $iterm]
        }
        dict set state [$net getName] [lsort $pins]
    }
    return $state
}

proc changed_instances {instances_before} {
    set changed {}
    dict for {name state} [instance_state] {
        if {![dict exists $instances_before $name] || [dict get $instances_before $name] ne $state} {
            dict set changed $name 1
        }
    }
    return $changed
}

# Every cell but the new ones is locked while the legalizer runs
proc lock_unchanged {instances_before} {
    set changed [changed_instances $instances_before]
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    return $locked
}

proc unlock {locked} {
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# Nets whose pins changed, with the cells on them
proc changed_nets {instances_before nets_before} {
    set changed [changed_instances $instances_before]
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set pins {}
        set moved 0
        foreach iterm [$net getITerms] {
            set name [[$iterm getInst] getName]
            lappend pins $name/[[$iterm getMTerm] getName]
            if {[dict exists $changed $name]} {
                set moved 1
            }
        }
        set net_name [$net getName]
        if {$moved || ![dict exists $nets_before $net_name]
            || [dict get $nets_before $net_name] ne [lsort $pins]} {
            lappend nets $net
        }
    }
    return $nets
}

proc destroy_changed_wires {instances_before nets_before} {
    set destroyed 0
    foreach net [changed_nets $instances_before $nets_before] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr destroyed
        }
    }
    return $destroyed
}

# Repair may add buffers on changed nets only. Start cells are untouchable
# for slew, capacitance and setup repair; hold repair must put buffers ahead
# of their pins, so it runs with them free and any start cell that it sizes
# goes back to its own master.
proc protect_start {instances_before nets_before {cells 1}} {
    set open {}
    foreach net [changed_nets $instances_before $nets_before] {
        dict set open [$net getName] 1
    }
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        $inst setDoNotTouch [expr {$cells && [dict exists $instances_before [$inst getName]]}]
    }
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            $net setDoNotTouch [expr {![dict exists $open [$net getName]]}]
        }
    }
    return [dict size $open]
}

proc restore_start_masters {instances_before} {
    set db [ord::get_db]
    set restored {}
    dict for {name state} $instances_before {
        set inst [[ord::get_db_block] findInst $name]
        if {$inst eq "NULL"} {
            continue
        }
        set master [lindex $state 0]
        if {[[$inst getMaster] getName] ne $master} {
            note "start cell $name sized to [[$inst getMaster] getName] by repair, put back to $master"
            $inst swapMaster [$db findMaster $master]
            lappend restored $inst
        }
    }
    return $restored
}

proc release_start {} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        $inst setDoNotTouch 0
    }
    foreach net [$block getNets] {
        $net setDoNotTouch 0
    }
}

# A scan input, or a buffer or delay cell whose loads are all scan paths
proc scan_only {iterm} {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
        return 1
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {__(buf|clkbuf|dlygate|clkdlybuf|dlymetal)} $master]} {
        return 0
    }
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        return 0
    }
    set loads 0
    foreach load [[$output getNet] getITerms] {
        if {[$load isInputSignal]} {
            if {![scan_only $load]} {
                return 0
            }
            incr loads
        }
    }
    return [expr {$loads > 0}]
}

# Root net of a clock: back through gates, buffers and inverters to the
# root mux output
proc tree_root {net} {
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
        set inst [$driver getInst]
        if {[string match *u_clk_*.u_mux [$inst getName]]} {
            return $net
        }
        set input [expr {[string match *dlclkp* [[$inst getMaster] getName]] ? "CLK" : "A"}]
        set net [[$inst findITerm $input] getNet]
    }
    error "no root clock mux behind [$net getName]"
}

# Bottom-level nodes: the clock nets of the gates and matching cells of a
# tree. The nearest one to a place, the new cells aside.
proc nearest_node {root place skipped} {
    set best {}
    set best_distance 1e30
    foreach inst [[ord::get_db_block] getInsts] {
        if {[lsearch -exact $skipped [$inst getName]] >= 0} {
            continue
        }
        set master [[$inst getMaster] getName]
        if {[string match *dlclkp* $master]} {
            set input CLK
        } elseif {[string match *_free_match_* [$inst getName]]} {
            set input A
        } else {
            continue
        }
        set net [[$inst findITerm $input] getNet]
        if {$net eq "NULL" || [tree_root $net] ne $root} {
            continue
        }
        set here [distance [inst_centre $inst] $place]
        if {$here < $best_distance} {
            set best $net
            set best_distance $here
        }
    }
    if {$best eq {}} {
        error "no gate or matching cell under [$root getName]"
    }
    return $best
}

# Scan flops of the root net's domain, the new ones aside
proc domain_flops {root skipped} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] findMTerm SCD] eq "NULL" || [dict exists $skipped [$inst getName]]} {
            continue
        }
        set clock [[$inst findITerm CLK] getNet]
        if {$clock ne "NULL" && [tree_root $clock] eq $root} {
            lappend flops $inst
        }
    }
    return $flops
}

# New flops into a chain of their domain, ahead of the nearest chain flop.
# The walk starts at the flop farthest from it and ends beside it.
proc stitch_flops {flops} {
    global place
    if {![llength $flops]} {
        return
    }
    set root [tree_root [[[lindex $flops 0] findITerm CLK] getNet]]
    set skipped {}
    foreach inst $flops {
        dict set skipped [$inst getName] 1
    }
    set centre [mean_point [lmap inst $flops {set place([$inst getName])}]]
    set next {}
    set next_distance 1e30
    foreach inst [domain_flops $root $skipped] {
        set here [distance [inst_centre $inst] $centre]
        if {$here < $next_distance} {
            set next $inst
            set next_distance $here
        }
    }
    set target [inst_centre $next]
    set left $flops
    set order {}
    set far [lindex [lsort -real -decreasing -index 0 [lmap inst $left {
        list [distance $place([$inst getName]) $target] $inst}]] 0 1]
    while {[llength $left]} {
        lappend order $far
        set left [lsearch -all -inline -not -exact $left $far]
        if {![llength $left]} {
            break
        }
        set from $place([$far getName])
        set far [lindex [lsort -real -index 0 [lmap inst $left {
            list [distance $place([$inst getName]) $from] $inst}]] 0 1]
    }
    set input [[$next findITerm SCD] getNet]
    foreach inst $order {
        [$inst findITerm SCD] connect $input
        set input [[$inst findITerm Q] getNet]
    }
    [$next findITerm SCD] disconnect
    [$next findITerm SCD] connect $input
    note "scan: [llength $order] flops under [$root getName] ahead of [$next getName]:\
        [join [lmap inst $order {$inst getName}] {, }]"
}

# Filler cells within a window around each new cell's place: half a width
# to each side and some rows above and below
proc clear_fillers {cells half rows} {
    global place
    set block [ord::get_db_block]
    set height [expr {$rows * 2.72 + 1.36}]
    set bin 50.0
    set windows {}
    foreach cell $cells {
        lassign $place([$cell getName]) x y
        set box [list [expr {$x - $half}] [expr {$y - $height}] [expr {$x + $half}] [expr {$y + $height}]]
        for {set i [expr {int(floor([lindex $box 0] / $bin))}]} {$i <= int(floor([lindex $box 2] / $bin))} {incr i} {
            for {set j [expr {int(floor([lindex $box 1] / $bin))}]} {$j <= int(floor([lindex $box 3] / $bin))} {incr j} {
                dict lappend windows "$i $j" $box
            }
        }
    }
    set removed {}
    foreach inst [$block getInsts] {
        if {![string match *__fill_* [[$inst getMaster] getName]]} {
            continue
        }
        lassign [inst_centre $inst] fx fy
        set key "[expr {int(floor($fx / $bin))}] [expr {int(floor($fy / $bin))}]"
        if {![dict exists $windows $key]} {
            continue
        }
        foreach box [dict get $windows $key] {
            lassign $box x0 y0 x1 y1
            if {$fx >= $x0 && $fx <= $x1 && $fy >= $y0 && $fy <= $y1} {
                set master [$inst getMaster]
                lappend removed [list [$inst getName] [$master getName] {*}[$inst getLocation] [$inst getOrient]]
                odb::dbInst_destroy $inst
                break
            }
        }
    }
    return $removed
}

# Removed fillers go back where no new cell took their sites
proc restore_fillers {removed cells} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set boxes {}
    foreach inst $cells {
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set restored {}
    foreach entry $removed {
        lassign $entry name master_name x y orient
        set master [$db findMaster $master_name]
        set x_max [expr {$x + [$master getWidth]}]
        set y_max [expr {$y + [$master getHeight]}]
        set free 1
        foreach box $boxes {
            lassign $box bx by bx_max by_max
            if {$x < $bx_max && $bx < $x_max && $y < $by_max && $by < $y_max} {
                set free 0
                break
            }
        }
        if {$free} {
            set filler [odb::dbInst_create $block $master $name]
            $filler setOrient $orient
            $filler setLocation $x $y
            $filler setPlacementStatus PLACED
            lappend restored $name
        }
    }
    return $restored
}

# Snapshots of the start database for the later steps
proc write_state {path instances nets} {
    set handle [open $path w]
    puts $handle [list set start_instances $instances]
    puts $handle [list set start_nets $nets]
    close $handle
}

# New cells into free sites: the filler around each is removed, the cells
# are legalized with every other cell locked, and each removed filler whose
# sites stay free goes back
proc legalize_added {instances_before {vacated {}}} {
    global place
    set added [lmap name [dict keys [changed_instances $instances_before]] {find_inst $name}]
    set units [[ord::get_db_block] getDefUnits]

    # Sites that a sized or moved cell leaves are refilled like freed filler
    foreach inst $added {
        if {[dict exists $instances_before [$inst getName]]} {
            lappend vacated [list [$inst getName] {*}[dict get $instances_before [$inst getName]]]
        }
    }
    foreach inst $added {
        if {![info exists place([$inst getName])]} {
            set place([$inst getName]) [inst_centre $inst]
        }
    }

    # Wider windows until every new cell finds free sites
    set removed {}
    set placed 0
    foreach {half rows} {15 2 35 3 60 4 100 6 160 8} {
        lappend removed {*}[clear_fillers $added $half $rows]
        foreach inst $added {
            lassign $place([$inst getName]) x y
            set master [$inst getMaster]
            $inst setLocation [expr {round($x * $units - [$master getWidth] / 2.0)}] \
                [expr {round($y * $units - [$master getHeight] / 2.0)}]
            $inst setPlacementStatus PLACED
        }
        set locked [lock_unchanged $instances_before]
        set failed [catch {detailed_placement} message]
        unlock $locked

        # A cell pushed far from its place counts as a failure while wider
        # windows remain: in run r18 configuration flops landed 170 um away
        set farthest 0.0
        if {!$failed} {
            foreach inst $added {
                set moved [distance [inst_centre $inst] $place([$inst getName])]
                set farthest [expr {max($farthest, $moved)}]
            }
        }
        note [format "%d filler cells removed within %s um and %s rows of %d new or changed cells, legalization %s, farthest %.1f um" \
            [llength $removed] $half $rows [llength $added] [expr {$failed ? "failed" : "done"}] $farthest]
        if {!$failed && ($farthest <= $::lh_displacement || $half == 160)} {
            set placed 1
            break
        }
        if {!$failed} {
            set message "cells up to $farthest um from their places"
        }
    }
    if {!$placed} {
        error "legalization failed: $message"
    }
    set restored [restore_fillers $removed $added]
    note "[llength $restored] filler cells put back where the new cells left their sites free"
    note "[refill [concat $removed [lsort -unique $vacated]] $restored $added] fill cells in the rest of the freed sites"
    set handle [open $::report_dir/removed_fillers.txt a]
    foreach entry $removed {
        if {[lsearch -exact $restored [lindex $entry 0]] < 0} {
            puts $handle [lindex $entry 0]
        }
    }
    close $handle
    check_placement -verbose
    return $added
}

# Buffer trees of a signal: back through buffers to the net that a cell
# other than a buffer drives, then every net that buffers drive from there
proc plain_buffer {inst} {
    return [regexp {__(buf|clkbuf)_[0-9]+$} [[$inst getMaster] getName]]
}

proc buffer_root {net} {
    while {[set driver [$net getFirstOutput]] ne "NULL" && [plain_buffer [$driver getInst]]} {
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $net
}

proc buffer_nets {net} {
    set nets [list $net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [plain_buffer $inst]} {
            lappend nets {*}[buffer_nets [[$inst findITerm X] getNet]]
        }
    }
    return $nets
}

# The net of a signal's buffer tree whose driving cell is nearest a place
proc nearest_tree_net {net place} {
    set best $net
    set best_distance 1e30
    foreach candidate [buffer_nets [buffer_root $net]] {
        set driver [$candidate getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set here [distance [inst_centre [$driver getInst]] $place]
        if {$here < $best_distance} {
            set best $candidate
            set best_distance $here
        }
    }
    return $best
}

# The freed sites that no new cell and no restored filler took get fill
# cells of their own names, largest first
proc refill {removed restored cells} {
    global refill_index
    set block [ord::get_db_block]
    set db [ord::get_db]
    set site [expr {round(0.46 * [$block getDefUnits])}]
    set boxes {}
    foreach inst $cells {
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {![info exists refill_index]} {
        set refill_index 0
        foreach inst [$block getInsts] {
            if {[regexp {^FILLER_LH_(\d+)$} [$inst getName] -> index] && $index > $refill_index} {
                set refill_index $index
            }
        }
    }
    set added 0
    foreach entry $removed {
        lassign $entry name master_name x y orient
        if {[lsearch -exact $restored $name] >= 0} {
            continue
        }
        set x_max [expr {$x + [[$db findMaster $master_name] getWidth]}]
        set free [list [list $x $x_max]]
        foreach box $boxes {
            lassign $box bx by bx_max by_max
            if {$by > $y || $by_max <= $y} {
                continue
            }
            set next {}
            foreach span $free {
                lassign $span start end
                if {$bx_max <= $start || $bx >= $end} {
                    lappend next $span
                    continue
                }
                if {$bx > $start} {
                    lappend next [list $start $bx]
                }
                if {$bx_max < $end} {
                    lappend next [list $bx_max $end]
                }
            }
            set free $next
        }
        foreach span $free {
            lassign $span start end
            set sites [expr {($end - $start) / $site}]
            foreach size {8 4 2 1} {
                while {$sites >= $size} {
                    set fill [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__fill_$size] FILLER_LH_[incr refill_index]]
                    $fill setOrient $orient
                    $fill setLocation $start $y
                    $fill setPlacementStatus PLACED
                    set start [expr {$start + $size * $site}]
                    set sites [expr {$sites - $size}]
                    incr added
                }
            }
        }
    }
    return $added
}

set drive_index 0

# A start cell that repair wanted larger drives new loads over a long wire.
# Those loads get a buffer of their own beside it instead.
proc buffer_new_loads {inst instances_before cell} {
    set buffers 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} {
            continue
        }
        set loads {}
        foreach load [$net getITerms] {
            if {[$load isInputSignal] && ![dict exists $instances_before [[$load getInst] getName]]} {
                lappend loads [sta_pin [pin_of $load]]
            }
        }
        if {![llength $loads]} {
            continue
        }
        lassign [inst_centre $inst] x y
        set name lh_drive_[incr ::drive_index]
        while {[[ord::get_db_block] findInst $name] ne "NULL"} {
            set name lh_drive_[incr ::drive_index]
        }
        insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] -load_pins $loads -location [list $x $y] \
            -buffer_name $name -net_name ${name}_net
        note "buffer ahead of [llength $loads] new loads of [pin_of $iterm] on [$net getName]"
        incr buffers
    }
    return $buffers
}

# Setup paths that still miss on the extracted wires. Each gets the start
# cell on it that drives the most wire with the least drive: a logic cell
# or flop of drive strength 0 to 2, not a buffer, with at least
# min_wire fF of wire. New wires beside start nets add coupling that a start
# cell, never sized, cannot answer; a buffer beside it takes the wire over.
# Returns the output pins, at most one a path.
proc slow_start_drivers {count min_wire} {
    global start_instances
    set scene [sta::find_scene slow]
    set drivers {}
    foreach path [find_timing_paths -path_delay max -corner slow -slack_max 0.0 \
        -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
        if {[get_property $path slack] >= 0.0} {
            continue
        }
        set best {}
        set best_wire 0.0
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output"} {
                continue
            }
            set cell [get_cells -of_objects $pin]
            set master [get_property $cell ref_name]
            if {![dict exists $start_instances [db_name [get_full_name $cell]]]
                || ![regexp {_[012]$} $master] || [regexp {__(buf|clkbuf|clkdlybuf|dlygate|dlymetal)} $master]} {
                continue
            }
            set net [get_nets -of_objects $pin]
            set wire [expr {[$net wire_capacitance $scene max] * 1e15}]
            if {$wire >= $min_wire && $wire > $best_wire} {
                set best [get_full_name $pin]
                set best_wire $wire
            }
        }
        if {$best eq {}} {
            note [format "setup path to %s (%.3f ns) has no start cell driving %.0f fF of wire or more" \
                [get_full_name [get_property $path endpoint]] [get_property $path slack] $min_wire]
        } elseif {$best ni $drivers} {
            note [format "setup path to %s (%.3f ns): %s drives %.1f fF of wire" \
                [get_full_name [get_property $path endpoint]] [get_property $path slack] $best $best_wire]
            lappend drivers $best
        }
    }
    return $drivers
}

# A buffer beside each of those start cells, ahead of all the loads of its
# output net
set setup_index 0
proc buffer_drivers {pins cell} {
    set buffers 0
    foreach name $pins {
        set pin [sta_pin $name]
        set net [get_nets -of_objects $pin]
        set loads {}
        foreach load [get_pins -of_objects $net -filter "direction == input"] {
            lappend loads $load
        }
        set separator [string last / $name]
        set inst [find_inst [string range $name 0 [expr {$separator - 1}]]]
        lassign [inst_centre $inst] x y
        set buffer lh_setup_[incr ::setup_index]
        while {[[ord::get_db_block] findInst $buffer] ne "NULL"} {
            set buffer lh_setup_[incr ::setup_index]
        }
        insert_buffer -buffer_cell $cell -net $net -load_pins $loads -location [list $x $y] \
            -buffer_name $buffer -net_name ${buffer}_net
        note "setup buffer $buffer ahead of [llength $loads] loads of $name"
        incr buffers
    }
    return $buffers
}
