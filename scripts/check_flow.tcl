# Flow check after global placement

source flow/lib.tcl
source flow/$::env(DESIGN)/setup.tcl
set_thread_count $threads

set failures 0
proc fail {message} {
    global failures
    puts "FAIL: $message"
    incr failures
}

read_db [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$build_dir/3_2_scan.odb"}]
read_corners
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Constraints that name nothing show up as warnings while the SDC is read
tee -variable sdc_messages -quiet [list read_sdc $sdc_file]
foreach line [split $sdc_messages "\n"] {
    if {[regexp {not found|matches nothing|no objects|unknown} $line]} {
        fail "constraint: $line"
    }
}
puts "constraint messages checked: [llength [split $sdc_messages "\n"]] lines"

# check_setup also lists endpoints reached only from a port that a
# set_max_delay bounds; those count as constrained when a bounded path exists
tee -variable setup_messages -quiet {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks}
set listed 0
set bounded 0
foreach line [split $setup_messages "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "Warning: There are * unconstrained endpoints." $line]} {
        continue
    }
    set pins [get_pins -quiet $line]
    if {[llength $pins] == 1} {
        incr listed
        set paths [find_timing_paths -to $pins -path_delay max]
        if {[llength $paths] > 0 && [get_property [lindex $paths 0] slack] ne "INF"} {
            incr bounded
            continue
        }
    }
    fail "check_setup: $line"
}
puts "endpoints listed by check_setup: $listed, of which bounded by set_max_delay: $bounded"

# Macros: placed and fixed, upright or mirrored, on the grid, inside the
# core and apart from each other
set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    if {[lsearch {FIRM LOCKED COVER} [$inst getPlacementStatus]] < 0} {
        fail "macro $name is [$inst getPlacementStatus]"
    }
    if {[lsearch {R0 MX MY R180} [$inst getOrient]] < 0} {
        fail "macro $name is turned ([$inst getOrient])"
    }
    set box [$inst getBBox]
    foreach value [list [$box xMin] [$box yMin]] {
        if {$value % 5 != 0} {
            fail "macro $name is off the manufacturing grid"
        }
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    foreach {other other_box} $boxes {
        if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax]
            && [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
            fail "macros $name and $other overlap"
        }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[llength $boxes] != 14} {
    fail "[expr {[llength $boxes] / 2}] macros found, 7 expected"
}

# Supplies: every supply pin on a supply net, and each grid connected
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ne "POWER" && $type ne "GROUND"} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] ne $type} {
            if {[incr unconnected] <= 10} {
                fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] unconnected"
            }
        }
    }
}
if {$unconnected > 10} {
    fail "$unconnected supply pins unconnected in all"
}
# Cells are not on their rows before detailed placement, so the grid is
# checked for the macros and fixed cells, and the cells by the pins above
foreach net {VPWR VGND} {
    if {[catch {check_power_grid -net $net -floorplanning} result]} {
        fail "power grid $net: $result"
    }
}

if {$failures > 0} {
    puts "FLOW CHECK FAIL: $failures problems"
    exit 1
}
puts "FLOW CHECK PASS"
