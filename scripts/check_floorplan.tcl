# Floorplan and scan targets on a placed database

source flow/$::env(DESIGN)/setup.tcl

set failures 0
proc fail {message} {
    global failures
    puts "FAIL: $message"
    incr failures
}
proc um {value} {
    return [expr {double($value) / 1000.0}]
}

# Utilization at the floorplan: cells, taps and macros over the core
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $build_dir/2_floorplan.odb
set floorplan_block [[$floorplan_db getChip] getBlock]
set used 0.0
foreach inst [$floorplan_block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core [$floorplan_block getCoreArea]
set floorplan_utilization [expr {100.0 * $used / ([um [$core dx]] * [um [$core dy]])}]
puts [format "utilization at floorplan: %.2f%%" $floorplan_utilization]
if {abs($floorplan_utilization - 100.0 * $utilization) > 1.0} {
    fail [format "utilization %.2f%%, target %.0f%% +- 1" $floorplan_utilization [expr {100.0 * $utilization}]]
}

read_db $::env(ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

# Outline
set ratio [expr {double([$die dx]) / [$die dy]}]
puts [format "outline: %.1f x %.1f um, ratio %.3f" [um [$die dx]] [um [$die dy]] $ratio]
if {abs($ratio - $aspect_ratio) > 0.02} {
    fail [format "outline ratio %.3f, target %.2f +- 0.02" $ratio $aspect_ratio]
}

# Macros by name
set macros [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {(?:^|\.)(jb[0-3]|st_a|st_b|pts)\.u_sram$} [$inst getName] match key]} {
        dict set macros $key $inst
    }
}
foreach key {jb0 jb1 jb2 jb3 pts st_a st_b} {
    if {![dict exists $macros $key]} {
        fail "macro $key not found"
        dict set macros $key NULL
    }
}
proc box {key} {
    global macros
    set b [[dict get $macros $key] getBBox]
    return [list [um [$b xMin]] [um [$b yMin]] [um [$b xMax]] [um [$b yMax]]]
}

# Orientations: never turned, port 1 edges facing their channels
foreach {key orient} {jb0 R0 jb1 R0 jb2 MX jb3 MX pts R0 st_a R0 st_b MX} {
    set inst [dict get $macros $key]
    if {$inst eq "NULL"} {
        continue
    }
    if {[$inst getOrient] ne $orient} {
        fail "macro $key is [$inst getOrient], planned $orient"
    }
    # Port 1 read data lies on the edge that faces the channel
    set pin_y [um [[[$inst findITerm "dout1\[0\]"] getBBox] yMin]]
    lassign [box $key] x1 y1 x2 y2
    set on_top [expr {$pin_y > ($y1 + $y2) / 2.0}]
    if {$on_top != ($orient eq "R0")} {
        fail "macro $key has its port 1 edge on the wrong side"
    }
}

# Positions: jitter buffers in rows along the south and north core edges,
# pts closing the south row, and the state pair east of both rows
if {[lindex [box jb2] 1] <= [lindex [box jb0] 3] || [lindex [box jb3] 1] <= [lindex [box jb1] 3]} {
    fail "jitter buffer rows out of order"
}
if {[lindex [box jb1] 0] <= [lindex [box jb0] 2] || [lindex [box jb3] 0] <= [lindex [box jb2] 2]} {
    fail "jitter buffer columns out of order"
}
set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
foreach key {jb0 jb1 pts} {
    set clearance [expr {[lindex [box $key] 1] - [lindex $core_box 1]}]
    if {$clearance > $macro_row_clearance + 7.0} {
        fail [format "%s is %.1f um above the south core edge, planned %.0f" $key $clearance $macro_row_clearance]
    }
}
foreach key {jb2 jb3} {
    set clearance [expr {[lindex $core_box 3] - [lindex [box $key] 3]}]
    if {$clearance > $macro_row_clearance + 7.0} {
        fail [format "%s is %.1f um below the north core edge, planned %.0f" $key $clearance $macro_row_clearance]
    }
}
foreach key {pts st_a st_b} {
    if {[lindex [box $key] 0] <= [lindex [box jb1] 2]} {
        fail "$key is not east of the jitter buffers"
    }
}
if {[lindex [box st_a] 1] <= [lindex [box pts] 3] || [lindex [box st_b] 1] <= [lindex [box st_a] 3]} {
    fail "state macros out of order (pts, st_a, st_b from the bottom)"
}
set port1_gap [expr {[lindex [box st_b] 1] - [lindex [box st_a] 3]}]
puts [format "st_a to st_b port 1 gap: %.1f um" $port1_gap]
if {abs($port1_gap - $state_port1_gap) > 10.0} {
    fail [format "st_a to st_b gap %.1f um, planned %.0f" $port1_gap $state_port1_gap]
}

# Spacing between macros, clearance to the core edge on pin sides
set keys {jb0 jb1 jb2 jb3 pts st_a st_b}
for {set i 0} {$i < 7} {incr i} {
    for {set j [expr {$i + 1}]} {$j < 7} {incr j} {
        lassign [box [lindex $keys $i]] ax1 ay1 ax2 ay2
        lassign [box [lindex $keys $j]] bx1 by1 bx2 by2
        set gap [expr {max($bx1 - $ax2, $ax1 - $bx2, $by1 - $ay2, $ay1 - $by2)}]
        if {$gap < $macro_spacing - 0.5} {
            fail [format "%s and %s are %.1f um apart" [lindex $keys $i] [lindex $keys $j] $gap]
        }
    }
}
foreach key $keys {
    set inst [dict get $macros $key]
    lassign [box $key] x1 y1 x2 y2
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
            continue
        }
        set pin [$iterm getBBox]
        set sides {}
        if {[um [$pin xMin]] - $x1 < 1.0} { lappend sides [expr {$x1 - [lindex $core_box 0]}] }
        if {$x2 - [um [$pin xMax]] < 1.0} { lappend sides [expr {[lindex $core_box 2] - $x2}] }
        if {[um [$pin yMin]] - $y1 < 1.0} { lappend sides [expr {$y1 - [lindex $core_box 1]}] }
        if {$y2 - [um [$pin yMax]] < 1.0} { lappend sides [expr {[lindex $core_box 3] - $y2}] }
        foreach clearance $sides {
            if {$clearance < $macro_edge_clearance} {
                fail [format "%s has pins %.1f um from the core edge" $key $clearance]
            }
        }
    }
}

# Keep-outs: no row inside a macro's halo, and on a legalized database no
# cell either; a soft blockage in every channel
proc inside_halo {b} {
    global macro_halo keys
    foreach key $keys {
        lassign [box $key] x1 y1 x2 y2
        if {[um [$b xMax]] > $x1 - $macro_halo + 0.01 && [um [$b xMin]] < $x2 + $macro_halo - 0.01
            && [um [$b yMax]] > $y1 - $macro_halo + 0.01 && [um [$b yMin]] < $y2 + $macro_halo - 0.01} {
            return $key
        }
    }
    return ""
}
foreach row [$block getRows] {
    set key [inside_halo [$row getBBox]]
    if {$key ne ""} {
        fail "row [$row getName] inside the halo of $key"
    }
}
set legalized [expr {[info exists ::env(LEGALIZED)] && $::env(LEGALIZED)}]
foreach inst [expr {$legalized ? [$block getInsts] : {}}] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set cell [$inst getBBox]
    foreach key $keys {
        lassign [box $key] x1 y1 x2 y2
        if {[um [$cell xMax]] > $x1 - $macro_halo + 0.01 && [um [$cell xMin]] < $x2 + $macro_halo - 0.01
            && [um [$cell yMax]] > $y1 - $macro_halo + 0.01 && [um [$cell yMin]] < $y2 + $macro_halo - 0.01} {
            fail "cell [$inst getName] inside the halo of $key"
        }
    }
}
set soft {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        set b [$blockage getBBox]
        lappend soft [list [um [$b xMin]] [um [$b yMin]] [um [$b xMax]] [um [$b yMax]]]
    }
}
foreach {first second} {jb0 jb1 jb2 jb3 jb1 pts pts st_a st_a st_b} {
    lassign [box $first] ax1 ay1 ax2 ay2
    lassign [box $second] bx1 by1 bx2 by2
    set channel [list [expr {min($ax2, $bx2)}] [expr {min($ay2, $by2)}] [expr {max($ax1, $bx1)}] [expr {max($ay1, $by1)}]]
    if {[lindex $channel 0] >= [lindex $channel 2]} {
        lset channel 0 [expr {max($ax1, $bx1)}]
        lset channel 2 [expr {min($ax2, $bx2)}]
    }
    if {[lindex $channel 1] >= [lindex $channel 3]} {
        lset channel 1 [expr {max($ay1, $by1)}]
        lset channel 3 [expr {min($ay2, $by2)}]
    }
    set covered 0
    foreach b $soft {
        if {[lindex $b 0] < [lindex $channel 2] && [lindex $channel 0] < [lindex $b 2]
            && [lindex $b 1] < [lindex $channel 3] && [lindex $channel 1] < [lindex $b 3]} {
            set covered 1
        }
    }
    if {!$covered} {
        fail "no soft blockage in the channel between $first and $second"
    }
}

foreach {key edge} {jb0 bottom jb1 bottom pts bottom jb2 top jb3 top} {
    lassign [box $key] x1 y1 x2 y2
    set x [expr {($x1 + $x2) / 2.0}]
    set y [expr {$edge eq "bottom" ? ([lindex $core_box 1] + $y1) / 2.0 : ([lindex $core_box 3] + $y2) / 2.0}]
    set covered 0
    foreach b $soft {
        if {[lindex $b 0] < $x && $x < [lindex $b 2] && [lindex $b 1] < $y && $y < [lindex $b 3]} {
            set covered 1
        }
    }
    if {!$covered} {
        fail "no soft blockage in the routing strip at the $edge edge of $key"
    }
}

# Pin sides, and the clock inputs where the floorplan puts them
proc side {bterm} {
    set die [[ord::get_db_block] getDieArea]
    set b [$bterm getBBox]
    if {[$b xMin] <= [$die xMin]} { return left }
    if {[$b xMax] >= [$die xMax]} { return right }
    if {[$b yMin] <= [$die yMin]} { return bottom }
    if {[$b yMax] >= [$die yMax]} { return top }
    return none
}
set expected_side {
    gem_* left pon_* left
    trib_* right tdm_* right
    irq bottom scan_* bottom test_mode bottom core_* bottom
    h* top
}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] eq "POWER" || [$bterm getSigType] eq "GROUND"} {
        continue
    }
    set want ""
    foreach {pattern edge} $expected_side {
        if {[string match $pattern $name]} {
            set want $edge
            break
        }
    }
    if {$want eq "" || [side $bterm] ne $want} {
        fail "port $name on the [side $bterm] edge, expected '$want'"
    }
}
proc centre {bterm axis} {
    set b [$bterm getBBox]
    return [um [expr {$axis eq "x" ? ([$b xMin] + [$b xMax]) / 2 : ([$b yMin] + [$b yMax]) / 2}]]
}
set north_span [list [um [$die xMin]] [expr {[lindex [box jb2] 0] - $macro_edge_clearance}]]
set south_span [list [um [$die xMin]] [expr {[lindex [box jb0] 0] - $macro_edge_clearance}]]
foreach bterm [$block getBTerms] {
    set side [side $bterm]
    if {$side ne "top" && $side ne "bottom"} {
        continue
    }
    set span [expr {$side eq "top" ? $north_span : $south_span}]
    set where [centre $bterm x]
    if {$where < [lindex $span 0] - 1.0 || $where > [lindex $span 1] + 1.0} {
        if {[$bterm getName] ne "core_clk"} {
            fail [format "port %s at x = %.1f um, outside the %s span %.1f to %.1f" \
                [$bterm getName] $where $side {*}$span]
        }
    }
}
set clock_places [list \
    hclk x [expr {([lindex $north_span 0] + [lindex $north_span 1]) / 2.0}] \
    tdm_ref y [expr {[um [$die dy]] / 2.0}] \
    core_clk x [expr {([lindex [box jb0] 2] + [lindex [box jb1] 0]) / 2.0}]]
foreach {name axis target} $clock_places {
    set where [centre [$block findBTerm $name] $axis]
    if {abs($where - $target) > 5.0} {
        fail [format "%s at %s = %.1f um, planned %.1f" $name $axis $where $target]
    }
}

# Scan chains: followed from each scan_in through the SCD pins
proc clock_domain {net} {
    global scan_domains
    for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        foreach {domain root} $scan_domains {
            if {[string match "$root.*" [$inst getName]]} {
                return $domain
            }
        }
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
            set input [$inst findITerm CLK]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}
# Loads of a net, seen through the buffers that repair inserts
proc loads_through_buffers {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set output [$inst findITerm X]
        if {[regexp {__(buf|clkbuf|dlygate|dlymetal)} [[$inst getMaster] getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend loads {*}[loads_through_buffers [$output getNet]]
        } else {
            lappend loads $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        lappend loads $bterm
    }
    return $loads
}

set stitched [dict create]
set chains 0
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] match index]} {
        continue
    }
    set net [$bterm getNet]
    set domains {}
    set last ""
    set length 0
    set reaches_port 0
    while {1} {
        set next ""
        foreach load [loads_through_buffers $net] {
            if {[string match *dbBTerm* $load]} {
                if {[$load getName] eq "scan_out\[$index\]"} {
                    set reaches_port 1
                }
            } elseif {[[$load getMTerm] getName] eq "SCD"} {
                set next [$load getInst]
            }
        }
        if {$next eq "" || [dict exists $stitched [$next getName]]} {
            break
        }
        dict set stitched [$next getName] $index
        lappend domains [clock_domain [[$next findITerm CLK] getNet]]
        set last $next
        incr length
        set net [[$next findITerm Q] getNet]
    }
    set domains [lsort -unique $domains]
    puts "chain $index: $length flops in $domains"
    if {$length == 0} {
        fail "chain $index is empty"
    } else {
        incr chains
    }
    if {[llength $domains] != 1 || [lindex $domains 0] eq ""} {
        fail "chain $index spans the domains '$domains'"
    }
    if {!$reaches_port} {
        fail "chain $index does not end on scan_out\[$index\]"
    }
    if {$last ne "" && [regexp {\.meta(\\?\[|\$|$)} [$last getName]]} {
        fail "chain $index ends on the synchronizer stage [$last getName]"
    }
}
if {$chains != $scan_chains} {
    fail "$chains chains, $scan_chains planned"
}
set flops 0
set unstitched {}
set plain {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
        incr flops
        if {![dict exists $stitched [$inst getName]]} {
            lappend unstitched [$inst getName]
        }
    } elseif {[regexp {__df} [[$inst getMaster] getName]]} {
        lappend plain [$inst getName]
    }
}
puts "scan flops: $flops, stitched: [dict size $stitched]"
if {[llength $unstitched] > 0} {
    fail "[llength $unstitched] scan flops in no chain, such as [lrange $unstitched 0 4]"
}
if {[llength $plain] > 0} {
    fail "[llength $plain] flops without scan, such as [lrange $plain 0 4]"
}

# Routing layers: the flow's range, pins inside it, grid on met1, met4 and met5
if {$min_routing_layer ne "met1" || $max_routing_layer ne "met5"} {
    fail "routing layers $min_routing_layer to $max_routing_layer, planned met1 to met5"
}
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer met5] getRoutingLevel]
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach pin_box [$bpin getBoxes] {
            set layer [$pin_box getTechLayer]
            if {[$layer getRoutingLevel] < 1 || [$layer getRoutingLevel] > $top_level} {
                fail "port [$bterm getName] on [$layer getName]"
            }
        }
    }
}
foreach net_name {VPWR VGND} {
    set layers {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [lsearch {STRIPE FOLLOWPIN RING} [$wire getWireShapeType]] >= 0} {
                lappend layers [[$wire getTechLayer] getName]
            }
        }
    }
    set layers [lsort -unique $layers]
    if {$layers ne {met1 met4 met5}} {
        fail "$net_name grid on '$layers', planned met1 met4 met5"
    }
}

if {$failures > 0} {
    puts "FLOORPLAN CHECK FAIL: $failures problems"
    exit 1
}
puts "FLOORPLAN CHECK PASS"
