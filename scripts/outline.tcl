# Outline ratio and starting utilization against the specification

# Targets
set ratio_target 1.4
set ratio_tolerance 0.01
set utilization_target 46.0
set utilization_tolerance 1.0

set failures {}

proc square_microns {width height dbu} {
    return [expr {double($width) * $height / $dbu / $dbu}]
}

# Cells, taps and macros over the core, as the floorplan counts them. Fill
# and decap cells are spacers and stay out, so that a finished database
# gives the same figure.
proc measure {path} {
    if {![file exists $path]} {
        error "no database $path"
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    set block [[$db getChip] getBlock]
    set dbu [$block getDefUnits]
    set die [$block getDieArea]
    set core [$block getCoreArea]

    foreach kind {cells taps macros spacers} {
        dict set area $kind 0.0
    }
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        switch -glob -- [$master getType] {
            BLOCK* { set kind macros }
            CORE_WELLTAP { set kind taps }
            CORE_SPACER { set kind spacers }
            default { set kind cells }
        }
        dict set area $kind [expr {[dict get $area $kind] + [square_microns [$master getWidth] [$master getHeight] $dbu]}]
    }
    set core_area [square_microns [$core dx] [$core dy] $dbu]
    set used [expr {[dict get $area cells] + [dict get $area taps] + [dict get $area macros]}]
    set result [dict create \
        die_width [expr {double([$die dx]) / $dbu}] \
        die_height [expr {double([$die dy]) / $dbu}] \
        core_width [expr {double([$core dx]) / $dbu}] \
        core_height [expr {double([$core dy]) / $dbu}] \
        ratio [expr {double([$die dx]) / [$die dy]}] \
        utilization [expr {100.0 * $used / $core_area}] \
        core_area $core_area]
    set result [dict merge $result $area]
    odb::dbDatabase_destroy $db
    return $result
}

proc show {label figures} {
    dict with figures {
        puts [format "%s: die %.2f x %.2f um, ratio %.4f, core %.2f x %.2f um" $label \
            $die_width $die_height $ratio $core_width $core_height]
        puts [format "%s: utilization %.2f%% (cells %.0f, taps %.0f, macros %.0f of %.0f um2 core)" $label \
            $utilization $cells $taps $macros $core_area]
    }
}

if {![info exists ::env(START_ODB)] || ![info exists ::env(ODB)]} {
    puts "OUTLINE FAIL: START_ODB and ODB must name the scan and final databases"
    exit 1
}
if {[catch {measure $::env(START_ODB)} start]} {
    puts "OUTLINE FAIL: $start"
    exit 1
}
show "after scan replacement" $start

# Checks on the starting database
set ratio [dict get $start ratio]
if {abs($ratio / $ratio_target - 1.0) > $ratio_tolerance} {
    lappend failures [format "die ratio %.4f, target %.1f within %.0f%%" $ratio $ratio_target \
        [expr {100.0 * $ratio_tolerance}]]
}
set utilization [dict get $start utilization]
if {abs($utilization - $utilization_target) > $utilization_tolerance} {
    lappend failures [format "utilization %.2f%%, target %.0f%% within %.0f point" $utilization \
        $utilization_target $utilization_tolerance]
}

# The finished database for information; its outline must not have moved
if {[catch {measure $::env(ODB)} final]} {
    puts "OUTLINE FAIL: $final"
    exit 1
}
show "final" $final
foreach key {die_width die_height} {
    if {abs([dict get $final $key] - [dict get $start $key]) > 0.01} {
        lappend failures "the final die differs from the starting one"
        break
    }
}

if {[llength $failures]} {
    puts "OUTLINE FAIL: [join $failures {, }]"
    exit 1
}
puts "OUTLINE PASS"
