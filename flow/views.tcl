# Hand-off views of the finished block, one view a session

source flow/lib.tcl
source flow/$::env(DESIGN)/setup.tcl
set input_dir [expr {[info exists ::env(FINISH_DIR)] ? $::env(FINISH_DIR) : $build_dir}]
set handoff_dir $input_dir/handoff
set view $::env(VIEW)
set_thread_count $threads
read_db $input_dir/6_final.odb
file mkdir $handoff_dir

# The typical corner exists for the hand-off only. The SRAMs have no other
# view, so the kit's own file is read there.
set model_corners [list {*}$corners typical]
set corner_lib(typical) $kit_dir/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
set sram_libs(typical) {}
foreach master $sram_masters {
    lappend sram_libs(typical) $kit_dir/sky130_sram_macros/lib/${master}_TT_1p8V_25C.lib
}

# Abstract
if {$view eq "abstract"} {
    write_abstract_lef -bloat_occupied_layers $handoff_dir/$design.lef
    exit
}

# Netlist with supply pins, every cell included, as the GDS has them
if {$view eq "power_netlist"} {
    write_verilog -include_pwr_gnd $handoff_dir/${design}_power.v
    exit
}

# Typical parasitics, with the kit's nominal rules
if {$view eq "typical_parasitics"} {
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
    write_spef $handoff_dir/${design}_typical.spef
    exit
}

# Clock name to reference pin, from a resolved constraints file; a clock
# with two pins, or a file with none, stops the view.
proc kept_reference_pins {path} {
    set handle [open $path]
    set kept {}
    while {[gets $handle line] >= 0} {
        if {[string match "#*" [string trim $line]] || ![string match "*-reference_pin*" $line]} {
            continue
        }
        if {![regexp {\-clock \[get_clocks \{([^\}]+)\}\].*\-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
            error "views: unparsed reference pin line in $path: $line"
        }
        if {[dict exists $kept $clock] && [dict get $kept $clock] ne $pin} {
            error "views: $clock has two reference pins in $path"
        }
        dict set kept $clock $pin
    }
    close $handle
    if {![dict size $kept]} {
        error "views: no reference pin in $path"
    }
    dict for {clock pin} $kept {
        if {[get_pins -quiet $pin] eq ""} {
            error "views: reference pin $pin of $clock is not in this database"
        }
    }
    return $kept
}

# One written statement with its reference pin replaced by the kept one
proc keep_reference_pin {line kept} {
    if {![string match "*-reference_pin*" $line]} {
        return $line
    }
    if {![regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $line -> clock] || ![dict exists $kept $clock]} {
        error "views: no kept reference pin for: $line"
    }
    set pin [dict get $kept $clock]
    set count [regsub {\-reference_pin \[get_pins \{[^\}]+\}\]} $line "-reference_pin \[get_pins {$pin}\]" line]
    if {$count != 1} {
        error "views: unparsed reference pin in: $line"
    }
    return $line
}

# Constraints of one mode with the port budgets resolved. The mode's SDC
# places each budget against the register nearest the mean clock arrival,
# which write_sdc names as a reference pin, so the file holds at every corner.
if {$view in {func shift}} {
    read_corners
    foreach corner $corners {
        read_spef -corner $corner $input_dir/6_final_$corner.spef
    }
    set ::clock_tree_built 1
    read_sdc constraints/$design.$view.sdc
    set_propagated_clock [all_clocks]
    set resolved $handoff_dir/$design.$view.sdc
    write_sdc -no_timestamp -digits 4 $resolved.body

    # Insertion of each clock: the mean arrival at its registers
    set run [expr {[info exists ::env(RUN)] ? "run $::env(RUN)" : "the final database"}]
    set header [list "# $design, $view mode, with the port budgets of $run resolved" \
        "#" \
        "# Each budget counts from the clock pin named by its -reference_pin, the" \
        "# register nearest the mean clock arrival. The neighbours balance to that" \
        "# insertion, in ns at ss 1.60 V 100 C (slow) and ff 1.95 V -40 C (fast):" \
        "#" \
        [format "# %-10s %8s %8s" clock {*}$corners]]
    # A later database of the same block (an ECO) keeps the reference pins
    # of the release it started from, so that the neighbours' budgets stay
    # as they were handed off: KEEP_REFERENCE names that release's file.
    set kept {}
    if {[info exists ::env(KEEP_REFERENCE)] && $::env(KEEP_REFERENCE) ne ""} {
        set kept [kept_reference_pins $::env(KEEP_REFERENCE)]
        set header [lreplace $header 2 4 \
            "# Each budget counts from the clock pin named by its -reference_pin, kept" \
            "# from the release that this database was changed from. Mean insertion of" \
            "# each clock, in ns at ss 1.60 V 100 C (slow) and ff 1.95 V -40 C (fast):"]
    }
    set names {}
    foreach clock [all_clocks] {
        if {![get_property $clock is_generated]} {
            lappend names [get_property $clock name]
        }
    }
    foreach clock [lsort $names] {
        set row [format "# %-10s" $clock]
        foreach corner $corners {
            append row [format " %8.3f" [mean_clock_arrival $clock $corner]]
        }
        lappend header $row
    }
    lappend header "#" ""

    # write_sdc names each corner's SRAM library. The derates are written
    # once for any library, so that every corner and the chip's own
    # libraries find the cells.
    set body_handle [open $resolved.body]
    set lines {}
    set seen {}
    while {[gets $body_handle line] >= 0} {
        if {[regsub {get_lib_cells \{[^/\}]+/([^\}]+)\}} $line {get_lib_cells {*/\1}} line]} {
            if {[dict exists $seen $line]} {
                continue
            }
            dict set seen $line 1
        }
        if {[dict size $kept]} {
            set line [keep_reference_pin $line $kept]
        }
        lappend lines $line
    }
    close $body_handle
    if {[dict size $kept] && ![string match "*-reference_pin*" [join $lines]]} {
        error "views: no reference pin in the constraints to keep"
    }
    file delete $resolved.body
    set handle [open $resolved w]
    puts $handle [join [concat $header $lines] \n]
    close $handle
    exit
}

if {$view ni $model_corners} {
    error "views: VIEW is abstract, power_netlist, typical_parasitics, func, shift or one of $model_corners, not $view"
}

# One corner a session. With several loaded, every model gets the slow
# corner's clock-to-output, which hides hold misses at the level above.
read_liberty $corner_lib($view)
foreach library $sram_libs($view) {
    read_liberty $library
}

# The model is written from the resolved functional constraints with three
# kinds of statement left out. write_timing_model would count the input
# driving cell into every input arc. It leaves derates out whatever the
# constraints say, and the flat timing that checks the model reads this same
# file. The forwarded tributary clocks are generated on output ports, which
# the model would turn into arcs of each trib_clk pin against itself.
set model_sdc $input_dir/$design.model_$view.sdc
set source [open $handoff_dir/$design.func.sdc]
set handle [open $model_sdc w]
set dropped 0
set statement ""
while {[gets $source line] >= 0} {
    append statement $line \n
    if {[string index $line end] eq "\\"} {
        continue
    }
    if {[regexp {^\s*(set_driving_cell|set_timing_derate|create_generated_clock)\M} $statement]
        || [regexp {\mtrib_clk_\d+\M} $statement]} {
        incr dropped
    } else {
        puts -nonewline $handle $statement
    }
    set statement ""
}
close $source
close $handle
if {!$dropped} {
    error "views: nothing left out of $handoff_dir/$design.func.sdc for the model"
}

read_sdc $model_sdc
read_spef $handoff_dir/${design}_$view.spef
write_timing_model -library_name ${design}_$view $handoff_dir/${design}_$view.lib
