# Clock tree of fixed depth: a quad tree of strong inverters or buffers from
# the root down to the clock gates, a branch buffer under each gate, and a
# leaf buffer under the branch for each compact group of flops. The free
# flops get the same three stages (matching cell, branch, leaf).

# An inverting cell of the upper tree, by its name
proc inverting {cell} {
    return [string match *__clkinv* $cell]
}

# Depth below the top node at which a sink of some height is driven. Under
# inverters every sink must pass an even number of them, so an odd depth
# moves one level up, or down where it is the top.
proc sink_depth {height levels cell} {
    set depth [expr {max(1, $levels - $height + 1)}]
    if {[inverting $cell] && $depth % 2} {
        set depth [expr {$depth > 1 ? $depth - 1 : 2}]
    }
    return $depth
}

# Items are {iterm x y height}
proc item_of {iterm {height 1}} {
    return [list $iterm {*}[iterm_location $iterm] $height]
}

proc item_centroid {items} {
    set x 0.0
    set y 0.0
    foreach item $items {
        set x [expr {$x + [lindex $item 1]}]
        set y [expr {$y + [lindex $item 2]}]
    }
    set count [llength $items]
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Halves at the median along the longer side of the items' box
proc split_items {items} {
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set index [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -real -index $index $items]
    set half [expr {[llength $sorted] / 2}]
    return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}

# Halves of about equal clock load along the longer side. Each half counts
# its sink pins, a Steiner estimate of its wire (0.7 sqrt(n A)) and the span
# of its own net, all in um of clock wire. Halves of equal count leave a
# sparse part of the die with longer nets than a dense one.
proc split_by_load {items} {
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set index [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -real -index $index $items]
    set count [llength $sorted]
    if {$count < 4} {
        return [split_items $items]
    }
    set forward [box_costs $sorted]
    set backward [lreverse [box_costs [lreverse $sorted]]]
    set best_k [expr {$count / 2}]
    set best Inf
    for {set k [expr {$count / 4}]} {$k <= $count - $count / 4} {incr k} {
        set difference [expr {abs([lindex $forward [expr {$k - 1}]] - [lindex $backward $k])}]
        if {$difference < $best} {
            set best $difference
            set best_k $k
        }
    }
    return [list [lrange $sorted 0 [expr {$best_k - 1}]] [lrange $sorted $best_k end]]
}

# Load of each prefix of the items, in um of clock wire
proc box_costs {items} {
    global tree_pin_um
    set costs {}
    set n 0
    foreach item $items {
        lassign $item - x y
        if {!$n} {
            lassign [list $x $x $y $y] x0 x1 y0 y1
        }
        incr n
        set x0 [expr {min($x0, $x)}]
        set x1 [expr {max($x1, $x)}]
        set y0 [expr {min($y0, $y)}]
        set y1 [expr {max($y1, $y)}]
        set width [expr {$x1 - $x0}]
        set height [expr {$y1 - $y0}]
        lappend costs [expr {$n * $tree_pin_um + 0.7 * sqrt($n * $width * $height) + $width + $height}]
    }
    return $costs
}

proc item_span {items} {
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Groups of at most limit items, each within the span, by repeated halving
proc group_items {items limit span} {
    if {[llength $items] <= $limit && ([llength $items] < 2 || [item_span $items] <= $span)} {
        return [list $items]
    }
    set groups {}
    foreach half [split_items $items] {
        lappend groups {*}[group_items $half $limit $span]
    }
    return $groups
}

proc leaf_cell {count} {
    global leaf_cells
    foreach {most cell} $leaf_cells {
        if {$count <= $most} {
            return $cell
        }
    }
    return [lindex $leaf_cells end]
}

# A copy of a clock gate on the same clock, enable and test enable, with an
# output net of its own
proc clone_gate {gate name} {
    set block [ord::get_db_block]
    set clone [odb::dbInst_create $block [$gate getMaster] $name]
    foreach iterm [$gate getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm isOutputSignal] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        [$clone findITerm [[$iterm getMTerm] getName]] connect $net
    }
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [output_iterm $clone] connect $output
    return $clone
}

# The gate drives the first group of its loads, and a copy beside each
# further group drives that group. Returns {driver x y} for each group.
proc copy_gate {gate groups root_net} {
    set block [ord::get_db_block]
    set drivers {}
    set index 0
    foreach group $groups {
        set driver [expr {$index ? [clone_gate $gate [$gate getName]_copy_$index] : $gate}]
        incr index
        lassign [clear_of_macros {*}[item_centroid $group]] x y
        $driver setLocation [expr {round($x * [$block getDefUnits])}] [expr {round($y * [$block getDefUnits])}]
        $driver setPlacementStatus PLACED
        if {$driver ne $gate} {
            set driven [[output_iterm $driver] getNet]
            foreach item $group {
                [lindex $item 0] disconnect
                [lindex $item 0] connect $driven
            }
            [$driver findITerm CLK] connect $root_net
        }
        lappend drivers [list $driver $x $y]
    }
    return $drivers
}

# Leaf buffers between a net and its flops, one for each group
proc add_leaves {net items name} {
    global leaf_size leaf_span
    set leaves {}
    set index 0
    foreach group [group_items $items $leaf_size $leaf_span] {
        lassign [item_centroid $group] x y
        lappend leaves [add_buffer [leaf_cell [llength $group]] ${name}_[incr index] $net \
            [lmap item $group {lindex $item 0}] $x $y]
    }
    return $leaves
}

# A node of the quad tree at this depth drives the sinks of its own height
# and four children built from the rest. Bottom-up: every buffer starts on
# the root net and its parent then takes its input.
proc tree_node {root_net items depth levels name cells} {
    set here [expr {$levels - $depth + 1}]
    set cell [lindex $cells [expr {min($depth, [llength $cells]) - 1}]]
    set own {}
    set rest {}
    foreach item $items {
        if {[lindex $item 3] >= $here || $depth == $levels} {
            lappend own $item
        } else {
            lappend rest $item
        }
    }
    set loads [lmap item $own {lindex $item 0}]
    set points $own
    if {[llength $rest]} {
        set quarters {}
        foreach half [split_by_load $rest] {
            if {[llength $half] > 1} {
                lappend quarters {*}[split_by_load $half]
            } elseif {[llength $half]} {
                lappend quarters $half
            }
        }
        set index 0
        foreach quarter $quarters {
            if {![llength $quarter]} {
                continue
            }
            set child [tree_node $root_net $quarter [expr {$depth + 1}] $levels ${name}_[incr index] $cells]
            set input [$child findITerm A]
            lappend loads $input
            lappend points [item_of $input]
        }
    }
    lassign [item_centroid $points] x y
    return [add_buffer $cell $name $root_net $loads $x $y]
}

# The whole tree of one root net, which then drives the top node alone
proc build_clock_tree {clock root_net levels} {
    global clock_gate_pattern leaf_size leaf_span match_cells tree_cells branch_cell branch_lower_cell branch_leaves branch_span gate_span
    global gate_leaves gate_leaf_span gate_flops gate_flop_span
    set tree_cell [dict get $tree_cells $clock]
    if {[inverting $tree_cell] && $levels % 2} {
        error "$clock: a tree of $levels levels of $tree_cell would invert the clock"
    }
    set gate_items {}
    set free_items {}
    set macro_items {}
    foreach iterm [$root_net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        if {[string match $clock_gate_pattern [$master getName]]} {
            lappend gate_items [item_of $iterm]
        } elseif {[$master isBlock]} {
            lappend macro_items [item_of $iterm]
        } elseif {[[$iterm getMTerm] getName] in {CLK GATE_N}} {
            lappend free_items [item_of $iterm]
        } else {
            error "$clock: [pin_of $iterm] on the root net is no clock pin"
        }
    }

    # Gates move to the centre of their flops, with a leaf buffer for each
    # group and one branch buffer above the leaves, so that a gate drives a
    # single input. A gate with more leaves than a branch takes, or with
    # leaves spread wider than the gate span, drives a quad tree of branch
    # buffers and sits higher by its extra depth.
    set sinks {}
    set lifted 0
    set copies 0
    foreach item $gate_items {
        set gate [[lindex $item 0] getInst]
        set output [[$gate findITerm GCLK] getNet]
        set loads {}
        foreach iterm [$output getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads [item_of $iterm]
            }
        }
        # Gates that drive their flops directly, a copy for each group
        if {$gate_flops > 0} {
            set groups [group_items $loads $gate_flops $gate_flop_span]
            foreach driver [copy_gate $gate $groups $root_net] {
                lassign $driver inst gx gy
                dict lappend ::gated_leaves $clock $inst
                lappend sinks [list [$inst findITerm CLK] $gx $gy 1]
            }
            incr copies [expr {[llength $groups] - 1}]
            continue
        }
        lassign [item_centroid $loads] x y
        lassign [clear_of_macros $x $y] x y
        $gate setLocation [expr {round($x * [[ord::get_db_block] getDefUnits])}] \
            [expr {round($y * [[ord::get_db_block] getDefUnits])}]
        set leaves [add_leaves $output $loads [$gate getName]_leaf]
        dict lappend ::gated_leaves $clock {*}$leaves
        set leaf_items [lmap leaf $leaves {item_of [$leaf findITerm A]}]

        # Gates that drive their leaves directly: each group of leaves beyond
        # the first gets a copy of the gate beside it
        if {$gate_leaves > 0} {
            set groups [group_items $leaf_items $gate_leaves $gate_leaf_span]
            foreach driver [copy_gate $gate $groups $root_net] {
                lassign $driver inst gx gy
                lappend sinks [list [$inst findITerm CLK] $gx $gy 1]
            }
            incr copies [expr {[llength $groups] - 1}]
            continue
        }
        set depth 1
        for {set reach $branch_leaves} {$reach < [llength $leaves]} {set reach [expr {$reach * 4}]} {
            incr depth
        }
        if {$depth == 1 && [llength $leaves] > 1 && [item_span $leaf_items] > $gate_span} {
            set depth 2
        }
        if {$depth > 1} {
            incr lifted
            dict lappend ::lifted_gates $clock $gate
        }
        # A deeper branch tree takes the lower cell below its first level.
        # Where that is an inverter, an even depth starts with it too, so
        # that the flops see the gate's clock uninverted.
        set cells [expr {$depth % 2 || ![inverting $branch_lower_cell]
            ? [list $branch_cell $branch_lower_cell] : [list $branch_lower_cell]}]
        tree_node $output $leaf_items 1 $depth [$gate getName]_branch $cells
        set height [expr {$levels - [sink_depth $depth $levels $tree_cell] + 1}]
        lappend sinks [list [lindex $item 0] $x $y $height]
    }

    # Free flops and macro clock pins under gates that drive flops directly:
    # a matching cell at the gates' level drives each group
    if {$gate_flops > 0} {
        set index 0
        foreach group [group_items $free_items $gate_flops $gate_flop_span] {
            lassign [item_centroid $group] x y
            set match [add_buffer [lindex $match_cells 0] ${clock}_free_match_[incr index] $root_net \
                [lmap item $group {lindex $item 0}] $x $y]
            lappend sinks [item_of [$match findITerm A]]
            dict lappend ::match_insts $clock $match
            dict lappend ::free_leaves $clock $match
        }
        foreach item $macro_items {
            lassign $item iterm x y
            set match [add_buffer [lindex $match_cells 0] ${clock}_free_match_[incr index] $root_net \
                [list $iterm] $x $y]
            lappend sinks [item_of [$match findITerm A]]
            dict lappend ::match_insts $clock $match
        }
        puts [format "%s: %d gates (%d copies) and %d matching cells drive flops directly, %d levels above" \
            $clock [llength $gate_items] $copies $index $levels]
        return [tree_node $root_net $sinks 1 $levels ${clock}_tree $tree_cell]
    }

    # Free flops and macro clock pins: leaf buffers, a branch buffer over
    # nearby leaves, and a matching cell above it at the gates' level
    set groups [group_items $free_items $leaf_size $leaf_span]
    set leaf_items {}
    set index 0
    foreach group $groups {
        lassign [item_centroid $group] x y
        set leaf [add_buffer [leaf_cell [llength $group]] ${clock}_free_leaf_[incr index] $root_net \
            [lmap item $group {lindex $item 0}] $x $y]
        lappend leaf_items [item_of [$leaf findITerm A]]
        dict lappend ::free_leaves $clock $leaf
    }
    set branches [expr {$gate_leaves > 0 ? [group_items $leaf_items $gate_leaves $gate_leaf_span]
        : [group_items $leaf_items $branch_leaves $branch_span]}]
    foreach item $macro_items {
        lassign $item iterm x y
        set leaf [add_buffer [leaf_cell 1] ${clock}_free_leaf_[incr index] $root_net [list $iterm] $x $y]
        lappend branches [list [item_of [$leaf findITerm A]]]
    }
    set index 0
    foreach branch $branches {
        lassign [item_centroid $branch] x y
        incr index
        set loads [lmap item $branch {lindex $item 0}]
        if {$gate_leaves == 0} {
            set buffer [add_buffer $branch_cell ${clock}_free_branch_$index $root_net $loads $x $y]
            set loads [list [$buffer findITerm A]]
        }
        set match [add_buffer [lindex $match_cells 0] ${clock}_free_match_$index $root_net $loads $x $y]
        lappend sinks [item_of [$match findITerm A]]
        dict lappend ::match_insts $clock $match
    }
    puts [format "%s: %d gates (%d lifted, %d copies), %d free flops and %d macro pins under %d branches, %d levels above" \
        $clock [llength $gate_items] $lifted $copies [llength $free_items] [llength $macro_items] $index $levels]
    return [tree_node $root_net $sinks 1 $levels ${clock}_tree $tree_cell]
}

# Mean arrival at ss of the flops under some leaf buffers
proc leaf_mean {leaves clock} {
    global flop_arrival corners
    set slow [lindex $corners 0]
    set times {}
    foreach leaf $leaves {
        foreach iterm [[[output_iterm $leaf] getNet] getITerms] {
            set pin [pin_of $iterm]
            if {[$iterm isInputSignal] && [dict exists $flop_arrival $pin $clock $slow]} {
                lappend times [dict get $flop_arrival $pin $clock $slow]
            }
        }
    }
    return [mean $times]
}

# The matching cell whose delay brings the free flops nearest the gated ones
proc choose_match_cell {clock} {
    global match_cells gated_leaves free_leaves match_insts
    if {![dict exists $match_insts $clock] || ![dict exists $gated_leaves $clock]} {
        return
    }
    set best ""
    foreach cell $match_cells {
        foreach inst [dict get $match_insts $clock] {
            $inst swapMaster [[ord::get_db] findMaster $cell]
        }
        estimate_parasitics -placement
        measure_flops
        set gap [expr {[leaf_mean [dict get $free_leaves $clock] $clock] \
            - [leaf_mean [dict get $gated_leaves $clock] $clock]}]
        puts [format "%s: free flops %+.3f ns from gated ones with %s" $clock $gap $cell]
        if {$best eq "" || abs($gap) < abs($best_gap)} {
            set best $cell
            set best_gap $gap
        }
    }
    foreach inst [dict get $match_insts $clock] {
        $inst swapMaster [[ord::get_db] findMaster $best]
    }
    estimate_parasitics -placement
    puts "$clock: matching cell $best"
}

# Under scan_clk every tree hangs from the scan input of its root mux. Each
# leg gets a clkbuf_16 at the scan_clk pin, and the legs into the earlier
# trees get delay cells at their mux, so that all trees reach their flops
# together at ss. Functional mode never sees these cells.
proc scan_leg_arrival {root} {
    global corners
    return [dict get [rise_arrivals [sta_pin $root.u_mux/A1]] scan_leg_probe [lindex $corners 0]]
}

# A buffer out of its net, its loads back on its input
proc remove_cell {inst} {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    set loads [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

proc balance_scan_legs {} {
    global clock_roots corners flop_mean scan_leg_cells scan_leg_tolerance branch_cell
    set slow [lindex $corners 0]
    set block [ord::get_db_block]
    set port [$block findBTerm scan_clk]
    set box [$port getBBox]
    set port_x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set port_y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    lassign [clear_of_macros $port_x $port_y] port_x port_y
    foreach {clock root} $clock_roots {
        set mux [$block findInst $root.u_mux]
        add_buffer $branch_cell ${clock}_scan_drive [[$mux findITerm A1] getNet] [list [$mux findITerm A1]] \
            $port_x $port_y
    }
    create_clock -name scan_leg_probe -period 40.0 [get_ports scan_clk]
    set_propagated_clock [get_clocks scan_leg_probe]
    estimate_parasitics -placement
    measure_flops
    set totals {}
    foreach {clock root} $clock_roots {
        set own [dict get [rise_arrivals [sta_pin $root.u_mux/A0]] $clock $slow]
        dict set totals $clock [expr {[scan_leg_arrival $root] + $flop_mean($clock,$slow) - $own}]
    }
    set target [tcl::mathfunc::max {*}[dict values $totals]]
    foreach {clock root} $clock_roots {
        set mux [$block findInst $root.u_mux]
        lassign [iterm_location [$mux findITerm A1]] x y
        set index 0
        while {[set need [expr {$target - [dict get $totals $clock]}]] > $scan_leg_tolerance} {
            set before [scan_leg_arrival $root]
            set inst [add_buffer [lindex $scan_leg_cells 0] ${clock}_scan_leg_[incr index] \
                [[$mux findITerm A1] getNet] [list [$mux findITerm A1]] [expr {$x - 6.0}] $y]

            # The cell that comes nearest the need
            set best ""
            foreach master $scan_leg_cells {
                $inst swapMaster [[ord::get_db] findMaster $master]
                estimate_parasitics -placement
                set added [expr {[scan_leg_arrival $root] - $before}]
                if {$best eq "" || abs($need - $added) < abs($need - $best_added)} {
                    set best $master
                    set best_added $added
                }
            }
            if {abs($need - $best_added) >= $need} {
                remove_cell $inst
                estimate_parasitics -placement
                incr index -1
                break
            }
            $inst swapMaster [[ord::get_db] findMaster $best]
            estimate_parasitics -placement
            dict set totals $clock [expr {[dict get $totals $clock] + $best_added}]
            if {$index >= 8} {
                error "$clock: scan leg still [format %.3f $need] ns short after $index cells"
            }
        }
        puts [format "%s: under scan_clk %.3f ns at ss with %d delay cells, target %.3f ns" \
            $clock [dict get $totals $clock] $index $target]
    }
    delete_clock [get_clocks scan_leg_probe]
}

# Every net of the trees is a clock net for the router's layer range
proc mark_clock_nets {root_nets} {
    set queue $root_nets
    set visited {}
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $visited [$net getName]]} {
            continue
        }
        dict set visited [$net getName] 1
        $net setSigType CLOCK
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {![string match *clk*buf* [[$inst getMaster] getName]]
                && ![inverting [[$inst getMaster] getName]]
                && ![string match $::clock_gate_pattern [[$inst getMaster] getName]]} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    puts "clock nets: [dict size $visited]"
}

# Every sink of a tree passes an even number of inverters, counted through
# the tree's buffers, inverters and clock gates
proc check_tree_parity {clock root_net} {
    global clock_gate_pattern
    set queue [list $root_net 0]
    set visited {}
    set sinks 0
    while {[llength $queue]} {
        set queue [lassign $queue net parity]
        if {[dict exists $visited [$net getName]]} {
            continue
        }
        dict set visited [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match *clk*buf* $master] || [inverting $master]
                || [string match $clock_gate_pattern $master]} {
                if {[string match $clock_gate_pattern $master] && [[$iterm getMTerm] getName] ne "CLK"} {
                    continue
                }
                set next [expr {[inverting $master] ? 1 - $parity : $parity}]
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet] $next
                    }
                }
            } else {
                if {$parity} {
                    error "$clock: [pin_of $iterm] passes an odd number of inverters"
                }
                incr sinks
            }
        }
    }
    puts "$clock: $sinks sinks, each behind an even number of inverters"
}

# Clock pins of the registers and macros below a net, through the tree's
# buffers, inverters and gates
proc sinks_below {net} {
    global clock_gate_pattern
    set pins {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set master [[[$iterm getInst] getMaster] getName]
            if {[string match *clk*buf* $master] || [inverting $master] || [string match $clock_gate_pattern $master]} {
                if {![string match $clock_gate_pattern $master] || [[$iterm getMTerm] getName] eq "CLK"} {
                    lappend queue [[output_iterm [$iterm getInst]] getNet]
                }
            } else {
                lappend pins [sta_pin [pin_of $iterm]]
            }
        }
    }
    return $pins
}

proc mean_at {pins clock corner} {
    return [mean [lmap pin $pins {dict get [rise_arrivals $pin] $clock $corner}]]
}

# Lifted gates of an inverter tree hang from the node, at any even depth
# (the drive's net counting as depth 0), whose flops' mean arrival at ss
# comes nearest the clock's mean, measured one gate at a time
proc rebalance_lifted {clock levels} {
    global lifted_gates corners flop_mean tree_cells
    if {![inverting [dict get $tree_cells $clock]] || ![dict exists $lifted_gates $clock]} {
        return
    }
    set slow [lindex $corners 0]
    set block [ord::get_db_block]
    set top [$block findInst ${clock}_tree]
    set nodes {}
    dict lappend nodes 0 [[$top findITerm A] getNet]
    foreach inst [$block getInsts] {
        if {[regexp "^${clock}_tree((_\\d+)*)\$" [$inst getName] -> suffix]} {
            set depth [expr {[llength [regexp -all -inline {_\d+} $suffix]] + 1}]
            if {$depth % 2 == 0} {
                dict lappend nodes $depth [[output_iterm $inst] getNet]
            }
        }
    }
    set target $flop_mean($clock,$slow)
    foreach gate [dict get $lifted_gates $clock] {
        set clk [$gate findITerm CLK]
        set pins [sinks_below [[$gate findITerm GCLK] getNet]]
        lassign [iterm_location $clk] x y
        set best ""
        dict for {depth nets} $nodes {
            set nearest ""
            foreach net $nets {
                lassign [iterm_location [$net getFirstOutput]] nx ny
                set distance [expr {abs($nx - $x) + abs($ny - $y)}]
                if {$nearest eq "" || $distance < $nearest_distance} {
                    set nearest $net
                    set nearest_distance $distance
                }
            }
            $clk disconnect
            $clk connect $nearest
            estimate_parasitics -placement
            set gap [expr {[mean_at $pins $clock $slow] - $target}]
            puts [format "%s: gate %s at depth %d, flops %+.3f ns from the mean" $clock [$gate getName] $depth $gap]
            if {$best eq "" || abs($gap) < abs($best_gap)} {
                set best $nearest
                set best_gap $gap
                set best_depth $depth
            }
        }
        $clk disconnect
        $clk connect $best
        estimate_parasitics -placement
        puts [format "%s: gate %s hangs at depth %d, %+.3f ns from the mean" $clock [$gate getName] $best_depth $best_gap]
    }
}
