# Clock arrival at ss and ff of each reference pin that a hand-off SDC names

source flow/lib.tcl
source flow/ces_top/setup.tcl
source flow/ces_top/clock.tcl
source flow/clock_sinks.tcl

foreach name {ODB SPEF SDC} {
    if {![info exists ::env($name)]} {
        puts "REFERENCE PINS FAIL: $name is not set"
        exit 1
    }
}
set handle [open $::env(SDC)]
set text [read $handle]
close $handle
set pins [regexp -all -inline {\-reference_pin \[get_pins \{([^\}]+)\}\]} $text]
set names [lsort -unique [lmap {match pin} $pins {set pin}]]
if {![llength $names]} {
    puts "REFERENCE PINS FAIL: no reference pin in $::env(SDC)"
    exit 1
}
set ::clock_tree_built 1
load_stage $::env(ODB)
set_propagated_clock [all_clocks]
foreach corner $corners {
    read_spef -corner $corner $::env(SPEF)_$corner.spef
}
foreach name $names {
    set arrivals [rise_arrivals [get_pins $name]]
    dict for {clock by_corner} $arrivals {
        puts [format "reference %-10s %-60s ss %.3f ns, ff %.3f ns" $clock $name \
            [dict get $by_corner slow] [dict get $by_corner fast]]
    }
}
puts "REFERENCE PINS DONE"
