# Clock trees, scheduled skew, and repair against the built trees

source flow/lib.tcl
source flow/$::env(DESIGN)/setup.tcl
source flow/$::env(DESIGN)/clock.tcl
source flow/clock_sinks.tcl
source flow/clock_tree.tcl
load_stage $build_dir/3_place.odb
unset_case_analysis [get_ports scan_en]

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set tie_master [lindex $tie_cell 0]
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe* */sky130_fd_sc_hd__lpflow_*}]

proc iterm_of {name} {
    set slash [string last / $name]
    set inst [[ord::get_db_block] findInst [string range $name 0 [expr {$slash - 1}]]]
    return [$inst findITerm [string range $name [expr {$slash + 1}] end]]
}

proc microns {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

proc iterm_location {iterm} {
    lassign [$iterm getAvgXY] found x y
    return [list [microns $x] [microns $y]]
}

proc pin_of {iterm} {
    return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc legalize {} {
    global tie_master
    set_placement_padding -masters $tie_master -left 1 -right 1
    detailed_placement
}

# A buffer location inside the core and outside every macro and its halo
proc clear_of_macros {x y} {
    global macro_halo macro_boxes
    set block [ord::get_db_block]
    if {![info exists macro_boxes]} {
        set macro_boxes {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} {
                set box [$inst getBBox]
                lappend macro_boxes [list [expr {[microns [$box xMin]] - $macro_halo - 10.0}] \
                    [expr {[microns [$box yMin]] - $macro_halo - 4.0}] \
                    [expr {[microns [$box xMax]] + $macro_halo + 1.0}] \
                    [expr {[microns [$box yMax]] + $macro_halo + 1.0}]]
            }
        }
    }
    set core [$block getCoreArea]
    set x [expr {min(max($x, [microns [$core xMin]] + 2.0), [microns [$core xMax]] - 10.0)}]
    set y [expr {min(max($y, [microns [$core yMin]] + 2.0), [microns [$core yMax]] - 4.0)}]
    foreach box $macro_boxes {
        lassign $box left bottom right top
        if {$x <= $left || $x >= $right || $y <= $bottom || $y >= $top} {
            continue
        }
        set moves [list [expr {$x - $left}] [list $left $y] [expr {$right - $x}] [list $right $y] \
            [expr {$y - $bottom}] [list $x $bottom] [expr {$top - $y}] [list $x $top]]
        lassign [lsort -real -stride 2 -index 0 $moves] distance location
        lassign $location x y
    }
    return [list $x $y]
}

# A clock buffer at a location, between a net and some of its load pins
proc add_buffer {cell name net loads x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    lassign [clear_of_macros $x $y] x y
    $inst setLocation [expr {round($x * [$block getDefUnits])}] [expr {round($y * [$block getDefUnits])}]
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
    }
    [$inst findITerm A] connect $net
    [output_iterm $inst] connect $output
    return $inst
}

# The output pin of a buffer (X) or an inverter (Y)
proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "[$inst getName] has no output pin"
}

# Clock nets of the tree that no clock gate stops and that carry the clock
# uninverted: the root mux output and every net below it through clock
# buffers and pairs of inverters
proc free_tree_nets {root_net} {
    set nets {}
    set queue [list $root_net 0]
    while {[llength $queue]} {
        set queue [lassign $queue net parity]
        if {!$parity} {
            lappend nets $net
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set master [[[$iterm getInst] getMaster] getName]
            if {![string match *clk*buf* $master] && ![inverting $master]} {
                continue
            }
            set output [[output_iterm [$iterm getInst]] getNet]
            if {$output ne "NULL"} {
                lappend queue $output [expr {[inverting $master] ? 1 - $parity : $parity}]
            }
        }
    }
    return $nets
}

# Nets among these that drive flop clock pins directly
proc leaf_nets {nets} {
    global registers
    set leaves {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [dict exists $registers [[$iterm getInst] getName]]
                && ![[[$iterm getInst] getMaster] isBlock]} {
                lappend leaves $net
                break
            }
        }
    }
    return $leaves
}

# Arrival of every flop, and the mean of each clock at each corner
proc measure_flops {} {
    global flop_arrival flop_mean
    set flop_arrival {}
    array unset flop_mean
    foreach pin [all_registers -clock_pins] {
        if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
            continue
        }
        set arrivals [rise_arrivals $pin]
        dict set flop_arrival [pin_name $pin] $arrivals
        dict for {clock by_corner} $arrivals {
            dict for {corner time} $by_corner {
                lappend times($clock,$corner) $time
            }
        }
    }
    foreach key [array names times] {
        set flop_mean($key) [mean $times($key)]
    }
}

proc flop_spread {clock corner} {
    global flop_arrival
    set times {}
    dict for {pin arrivals} $flop_arrival {
        if {[dict exists $arrivals $clock $corner]} {
            lappend times [dict get $arrivals $clock $corner]
        }
    }
    return [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
}

# Worst miss of a few pins against per-corner targets
proc worst_miss {pins clock targets} {
    global corners
    set worst 0.0
    foreach pin $pins {
        set arrivals [rise_arrivals $pin]
        foreach corner $corners {
            set miss [expr {[dict get $arrivals $clock $corner] - [dict get $targets $corner]}]
            if {abs($miss) > abs($worst)} {
                set worst $miss
            }
        }
    }
    return $worst
}

# Early pins get a leaf buffer of their own at their centre, and a tap
# buffer beside the driver of the tree net that feeds it, so that the long
# wire loads neither that net nor the rest of the tree. The delay from a tap
# to the pins grows with its distance from them. It is measured on the
# nearest and the farthest candidate net, and then on the three that a line
# through those points ranks best, until they have all been tried. The
# tap's size and a trim cell ahead of the leaf then take up what is left,
# and the ECO stage sizes both again on extracted wires.
proc early_branch {names clock candidates targets name} {
    global corners early_tap_cells early_trials early_leaf_cell early_trim_cells
    set dbu [[ord::get_db_block] getDefUnits]
    set iterms [lmap pin $names {iterm_of $pin}]
    set locations [lmap iterm $iterms {iterm_location $iterm}]
    set x [mean [lmap location $locations {lindex $location 0}]]
    set y [mean [lmap location $locations {lindex $location 1}]]
    foreach net $candidates {
        lassign [iterm_location [$net getFirstOutput]] driver_x driver_y
        set distance([$net getName]) [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        set driver_arrival([$net getName]) [dict get [rise_arrivals [sta_pin [pin_of [$net getFirstOutput]]]] $clock]
    }
    set by_distance [lsort -real -index 1 [lmap net $candidates {list $net $distance([$net getName])}]]
    set choice [lindex $by_distance 0 0]
    set leaf [add_buffer $early_leaf_cell $name $choice $iterms $x $y]
    set trim [add_buffer [lindex $early_trim_cells 0] ${name}_trim $choice [list [$leaf findITerm A]] $x $y]
    set tap [add_buffer $early_leaf_cell ${name}_tap $choice [list [$trim findITerm A]] \
        {*}[iterm_location [$choice getFirstOutput]]]
    set samples [lmap pin [lrange $names 0 2] {sta_pin $pin}]
    set queue [list $choice [lindex $by_distance end 0]]
    set tried {}
    while {[llength $queue] && [dict size $tried] < $early_trials} {
        set choice [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $tried [$choice getName]]} {
            continue
        }
        feed_tap $tap $choice
        set miss [worst_miss $samples $clock $targets]
        set arrivals [rise_arrivals [lindex $samples 0]]
        set delays {}
        foreach corner $corners {
            dict set delays $corner [expr {[dict get $arrivals $clock $corner] \
                - [dict get $driver_arrival([$choice getName]) $corner]}]
        }
        dict set tried [$choice getName] [list $choice $miss $distance([$choice getName]) $delays]
        if {[llength $queue] || [dict size $tried] < 2} {
            continue
        }

        # Delay against distance, a line through the nearest and farthest tried
        set points [lsort -real -index 2 [dict values $tried]]
        lassign [lindex $points 0] near_net near_miss near_distance near_delays
        lassign [lindex $points end] far_net far_miss far_distance far_delays
        set ranked {}
        foreach net $candidates {
            set predicted 0.0
            foreach corner $corners {
                set near [dict get $near_delays $corner]
                set slope [expr {$far_distance > $near_distance
                    ? ([dict get $far_delays $corner] - $near) / ($far_distance - $near_distance) : 0.0}]
                set delay [expr {$near + $slope * ($distance([$net getName]) - $near_distance)}]
                set error [expr {[dict get $driver_arrival([$net getName]) $corner] + $delay \
                    - [dict get $targets $corner]}]
                set predicted [expr {max($predicted, abs($error))}]
            }
            lappend ranked [list $net $predicted]
        }
        foreach entry [lrange [lsort -real -index 1 $ranked] 0 2] {
            if {![dict exists $tried [[lindex $entry 0] getName]]} {
                lappend queue [lindex $entry 0]
            }
        }
    }
    set best [lindex [lsort -real -index 1 [lmap {key value} $tried {list [lindex $value 0] [expr {abs([lindex $value 1])}]}]] 0]
    lassign $best choice miss
    feed_tap $tap $choice

    set tap_cell [best_size $tap $early_tap_cells $samples $clock $targets miss]
    set trim_cell [best_size $trim $early_trim_cells $samples $clock $targets miss]
    estimate_parasitics -placement
    puts [format "%s: %d pins from %s through %s and %s after %d trials, %.3f ns from target at worst" $name \
        [llength $names] [$choice getName] $tap_cell $trim_cell [dict size $tried] $miss]
}

# The size of an early-branch cell that brings its pins nearest target.
# The miss of the current choice is updated in the caller.
proc best_size {inst cells samples clock targets miss_name} {
    upvar $miss_name miss
    set best [[$inst getMaster] getName]
    foreach cell $cells {
        $inst swapMaster [[ord::get_db] findMaster $cell]
        estimate_parasitics -placement
        set trial [expr {abs([worst_miss $samples $clock $targets])}]
        if {$trial < $miss} {
            set miss $trial
            set best $cell
        }
    }
    $inst swapMaster [[ord::get_db] findMaster $best]
    return $best
}

proc feed_tap {tap net} {
    set dbu [[ord::get_db_block] getDefUnits]
    set input [$tap findITerm A]
    $input disconnect
    $input connect $net
    lassign [clear_of_macros {*}[iterm_location [$net getFirstOutput]]] x y
    $tap setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    estimate_parasitics -placement
}


# Root muxes beside their clock pins, so that the tree's root buffer drives
# the long wires
set core [$block getCoreArea]
foreach {clock root} $clock_roots {
    set mux [$block findInst $root.u_mux]
    set port [lindex [[[$mux findITerm A0] getNet] getBTerms] 0]
    set box [$port getBBox]
    set width [[$mux getMaster] getWidth]
    set height [[$mux getMaster] getHeight]
    set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - $height)}]
    $mux setLocation $x $y
    set root_net($clock) [[$mux findITerm X] getNet]
}
legalize

# The tree builder would otherwise draw the muxes to their trees' centres,
# which leaves the long wire from the pin on the pin's weak driver
foreach {clock root} $clock_roots {
    [$block findInst $root.u_mux] setPlacementStatus FIRM
}

# Macro clock pins and the early latches come off before the tree. The
# builder would otherwise balance the macros on a tree of their own, well
# ahead of the flops.
set held {}
set early_groups {}
foreach {offset macros plan} $early_offsets {
    foreach macro $macros {
        lassign [early_sinks $macro] macro_pin latches
        if {![llength $latches]} {
            error "$offset: no read-data latches on $macro"
        }
        set clock ""
        foreach {name root} $clock_roots {
            if {[[iterm_of $macro_pin] getNet] eq $root_net($name)} {
                set clock $name
            }
        }
        if {$clock eq ""} {
            error "$offset: $macro_pin is on no root net"
        }
        dict set early_groups $macro [list $offset $plan [list $macro_pin {*}$latches]]
        foreach pin [list $macro_pin {*}$latches] {
            dict set held $pin $clock
        }
    }
}
dict for {name clock} $held {
    [iterm_of $name] disconnect
}
puts "held off the trees: [dict size $held] pins"

# Clock trees of fixed depth from each root mux
set gated_leaves {}
set lifted_gates {}
set free_leaves {}
set match_insts {}
foreach {clock root} $clock_roots {
    build_clock_tree $clock $root_net($clock) [dict get $tree_levels $clock]
}

# A strong driver beside each root mux for the trunk
foreach {clock root} $clock_roots {
    set mux [$block findInst $root.u_mux]
    lassign [iterm_location [$mux findITerm X]] x y
    insert_buffer -buffer_cell $clock_drive_cell -net [$root_net($clock) getName] \
        -location [list [expr {$x + 8.0}] [expr {$y + 3.0}]] -buffer_name ${clock}_drive -net_name ${clock}_drive_net
}
global_connect
legalize
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set registers {}
foreach cell [all_registers -cells] {
    dict set registers [[sta::sta_to_db_inst $cell] getName] 1
}
foreach {clock root} $clock_roots {
    choose_match_cell $clock
}
if {$balance_lifted_gates} {
    measure_flops
    foreach {clock root} $clock_roots {
        rebalance_lifted $clock [dict get $tree_levels $clock]
    }
}
legalize
estimate_parasitics -placement

measure_flops
set slow [lindex $corners 0]
foreach {clock root} $clock_roots {
    foreach corner $corners {
        puts [format "%s %s: mean flop insertion %.3f ns, spread %.3f ns" $clock $corner \
            $flop_mean($clock,$corner) [flop_spread $clock $corner]]
    }
    set tree_nets($clock) [free_tree_nets $root_net($clock)]
    set tree_leaves($clock) [leaf_nets $tree_nets($clock)]
    puts "$clock: [llength $tree_nets($clock)] ungated tree nets, [llength $tree_leaves($clock)] of them leaves"
}

# Early groups from a branch of the free tree, the root net included, or
# from the root mux's own output ahead of the trunk driver. With gates that
# drive their flops directly, the mean flop insertion at the clock stage on
# run r11's placement fell to 2.984 ns at ss, and a tap behind the trunk
# driver, whose 0.97 mm trunk takes 0.46 ns, put OFS-1 0.35 to 0.39 ns under
# plan.
dict for {macro group} $early_groups {
    lassign $group offset plan names
    set clock [dict get $held [lindex $names 0]]
    set mux [$block findInst [dict get $clock_roots $clock].u_mux]
    set candidates [list [[$mux findITerm X] getNet] {*}$tree_nets($clock)]
    set targets {}
    foreach corner $corners {
        dict set targets $corner [expr {$flop_mean($clock,$corner) \
            - $plan * $flop_mean($clock,$corner) / $flop_mean($clock,$slow)}]
    }
    early_branch $names $clock $candidates $targets ${macro}_early_clock
}
balance_scan_legs
# From each root mux's output, so that an early tap on it is marked too
mark_clock_nets [lmap {clock root} $clock_roots {[[$block findInst $root.u_mux] findITerm X] getNet}]
foreach {clock root} $clock_roots {
    check_tree_parity $clock $root_net($clock)
}
# CTS_TREE_ONLY=1 stops here and saves the trees before repair, to judge
# a tree's structure at placement estimates
if {[info exists ::env(CTS_TREE_ONLY)]} {
    measure_flops
    foreach {clock root} $clock_roots {
        foreach corner $corners {
            puts [format "%s %s: mean flop insertion %.3f ns, spread %.3f ns" $clock $corner \
                $flop_mean($clock,$corner) [flop_spread $clock $corner]]
        }
    }
    save_stage 4_cts_tree
    exit
}
global_connect
legalize
estimate_parasitics -placement

# Port budgets count from the built trees
set ::clock_tree_built 1
read_sdc $sdc_file
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage_timing 4_cts_tree

repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin $setup_margin

# Hold repair at ff; the instances it adds are listed for the hold-buffer
# area figure
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
repair_timing -hold -hold_margin $hold_margin
file mkdir $report_dir
set handle [open $report_dir/hold_buffers.txt w]
set hold_count 0
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        puts $handle [$inst getName]
        incr hold_count
    }
}
close $handle
puts "hold repair added $hold_count instances"

legalize
check_placement -verbose
estimate_parasitics -placement

save_stage 4_cts
report_stage_timing 4_cts
report_design_area
