# Hold-buffer area against the specification's 8% of standard-cell area

set limit_percent 8.0

proc fail {message} {
    puts "HOLD AREA FAIL: $message"
    exit 1
}

if {![info exists ::env(ODB)] || ![file exists $::env(ODB)]} {
    fail "no database in ODB"
}
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc instance_area {inst} {
    global dbu
    set master [$inst getMaster]
    return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Standard cells, without macros, taps, fill or decap
set cell_area 0.0
foreach inst [$block getInsts] {
    if {![string match CORE* [[$inst getMaster] getType]]
        || [[$inst getMaster] getType] in {CORE_WELLTAP CORE_SPACER}} {
        continue
    }
    set cell_area [expr {$cell_area + [instance_area $inst]}]
}
if {$cell_area <= 0.0} {
    fail "no standard cells in $::env(ODB)"
}

# Hold buffers come from the clock stage's list when it exists, and
# otherwise from the names that repair_timing -hold gives (hold1, hold2 and so
# on). Names alone cannot tell a database without hold repair from one whose
# names have changed, so they must find at least one.
set buffers {}
set listed [dict create]
if {[info exists ::env(HOLD_LIST)] && [file exists $::env(HOLD_LIST)]} {
    set source "list $::env(HOLD_LIST)"
    set handle [open $::env(HOLD_LIST)]
    foreach name [split [read $handle] \n] {
        set name [string trim $name]
        if {$name eq ""} {
            continue
        }
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            fail "listed hold buffer $name is not in the database (removed later, or a list of another run)"
        }
        lappend buffers $inst
        dict set listed $name 1
    }
    close $handle
    foreach inst [$block getInsts] {
        if {[regexp {^hold[0-9]+$} [$inst getName]] && ![dict exists $listed [$inst getName]]} {
            fail "[$inst getName] is not in the list $::env(HOLD_LIST)"
        }
    }
} else {
    set source "names hold<n>"
    foreach inst [$block getInsts] {
        if {[regexp {^hold[0-9]+$} [$inst getName]]} {
            lappend buffers $inst
        }
    }
    if {![llength $buffers]} {
        fail "no hold buffer list and no instance named hold<n>"
    }
}

# Every one must be a buffer or delay cell with one input and one output
set hold_area 0.0
set masters [dict create]
foreach inst $buffers {
    set master [$inst getMaster]
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
        switch [$mterm getIoType] {
            INPUT { incr inputs }
            OUTPUT { incr outputs }
        }
    }
    if {![regexp {__(buf|bufbuf|clkbuf|dlygate[a-z0-9]*|dlymetal[a-z0-9]*|clkdlybuf[a-z0-9]*)_[0-9]+$} [$master getName]]
        || $inputs != 1 || $outputs != 1} {
        fail "[$inst getName] is a [$master getName], not a buffer"
    }
    dict incr masters [$master getName]
    set hold_area [expr {$hold_area + [instance_area $inst]}]
}

set percent [expr {100.0 * $hold_area / $cell_area}]
puts "hold buffers from $source"
dict for {master count} $masters {
    puts [format "  %-32s %6d" $master $count]
}
puts [format "hold buffers: %d cells, %.1f um2, standard cells %.1f um2, %.2f%% against %.0f%%" \
    [llength $buffers] $hold_area $cell_area $percent $limit_percent]
if {$percent >= $limit_percent} {
    fail [format "hold buffers take %.2f%% of the standard-cell area" $percent]
}
puts "HOLD AREA PASS"
