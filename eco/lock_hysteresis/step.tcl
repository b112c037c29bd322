# Lock hysteresis: shift-mode hold, routes, extraction and repair rounds

source flow/lib.tcl
source flow/ces_top_lock_hysteresis/setup.tcl
source flow/ces_top/clock.tcl
source flow/ces_top/eco.tcl
source flow/ces_top/route.tcl
source flow/clock_sinks.tcl
source eco/lock_hysteresis/procs.tcl

# Fewer threads for a trial beside other runs; the flow's count otherwise
if {[info exists ::env(LH_THREADS)]} {
    set threads $::env(LH_THREADS)
}

set step $::env(LH_STEP)
set out_dir $::env(LH_BUILD)
set report_dir $out_dir/reports
set record [open $report_dir/$step.txt a]
source $out_dir/start_state.tcl
set inputs {shift 7_1_insert route 7_2_shift round 7_3_eco}
if {$step eq "shift"} {
    set sdc_file [file rootname [file rootname $sdc_file]].shift.sdc
}
# Port budgets count from the built trees
set ::clock_tree_built 1
load_stage $out_dir/[dict get $inputs [expr {$step eq "extract" ? "round" : $step}]].odb
if {$step ne "shift"} {
    unset_case_analysis [get_ports scan_en]
}
set_propagated_clock [all_clocks]
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe* */sky130_fd_sc_hd__lpflow_*}]
set block [ord::get_db_block]

proc write_parasitics {name} {
    global out_dir corners
    set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
    set rules(slow) $rules_dir/rules.openrcx.sky130A.max.calibre
    set rules(fast) $rules_dir/rules.openrcx.sky130A.min.calibre
    foreach corner $corners {
        extract_parasitics -ext_model_file $rules($corner)
        write_spef $out_dir/${name}_$corner.spef
    }
}

proc read_parasitics {name} {
    global out_dir corners
    foreach corner $corners {
        read_spef -corner $corner $out_dir/${name}_$corner.spef
    }
}

# The router cannot follow an extraction in the same session (DRT-1010)
if {$step eq "extract"} {
    write_parasitics 7_3_eco
    read_parasitics 7_3_eco
    report_stage_timing 7_3_eco
    note [format "extracted: setup %.3f ns at ss, hold %.3f ns at ff, %d pins over the slew and %d over the capacitance limit" \
        [worst_slack -corner slow -max] [worst_slack -corner fast -min] \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
    exit
}

# A pin without an access point stops the router (DRT-1231). Its net is
# listed, and the next session removes that net's wires before it routes.
set access_list $out_dir/access_nets.txt
proc route_changed {name} {
    global block report_dir access_list
    if {[file exists $access_list]} {
        set handle [open $access_list]
        foreach net_name [lsort -unique [split [string trim [read $handle]] \n]] {
            set net [$block findNet $net_name]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                note "wires of $net_name removed ahead of routing (DRT-1231 before)"
            }
        }
        close $handle
    }
    set capture $report_dir/${name}_route.log
    set start [clock seconds]
    set route [list detailed_route -droute_end_iter 30 \
        -output_drc $report_dir/${name}_drc.rpt -save_guide_updates -verbose 1]
    set failed [catch {tee -file $capture $route} message]
    set minutes [expr {([clock seconds] - $start) / 60.0}]
    if {!$failed} {
        set violations [drt::detailed_route_num_drvs]
        note [format "%s route, %d violations, %.1f min" $name $violations $minutes]
        return $violations
    }
    if {![string match *DRT-1231* $message]} {
        error "$name route stopped: $message"
    }
    set handle [open $capture]
    set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $handle]]
    close $handle
    set handle [open $access_list a]
    foreach {match pin} $pins {
        set separator [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$separator - 1}]]]
        puts $handle [[[$inst findITerm [string range $pin [expr {$separator + 1}] end]] getNet] getName]
    }
    close $handle
    error [format "%s route stopped with DRT-1231 after %.1f min" $name $minutes]
}

# Pins of an antenna report that break a rule
proc violating_pins {report} {
    set found {}
    set pin {}
    set handle [open $report]
    while {[gets $handle line] >= 0} {
        if {[regexp {^\s+Pin:\s+(\S+)} $line -> name]} {
            set pin $name
        } elseif {[string match *VIOLATED* $line]} {
            if {$pin eq {}} {
                close $handle
                error "antenna report $report: a violation outside a pin"
            }
            dict set found $pin 1
        }
    }
    close $handle
    return [dict keys $found]
}

# Antenna repair on every net over the rule, since the router may have
# rerouted start nets beside the new ones. Diodes are added cells and no
# start cell is sized. A clock net never gets a diode: one over the rule
# stops the step.
set diode_index 0
proc antenna_repair {name} {
    global report_dir start_instances start_nets eco_antenna_margin eco_antenna_rounds diode_cell
    set violations 0
    for {set round 1} {$round <= $eco_antenna_rounds} {incr round} {
        set report $report_dir/${name}_antenna_$round.rpt
        set nets [check_antennas -report_file $report]
        note "$name antenna check $round: $nets nets over the rule"
        if {$nets == 0} {
            return $violations
        }
        foreach line [split [exec cat $report] \n] {
            if {[regexp {^Net: (\S+)} $line -> net_name]} {
                set net [[ord::get_db_block] findNet $net_name]
                if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                    error "clock net $net_name is over the antenna rule"
                }
            }
        }
        # A diode of its own beside each pin that breaks the rule, joined to
        # its net, legalized into free sites like the new cells
        set before [instance_state]
        set nets_before [net_state]
        set master [[ord::get_db] findMaster $diode_cell]
        set block [ord::get_db_block]
        foreach pin [violating_pins $report] {
            set separator [string last / $pin]
            set inst [find_inst [string range $pin 0 [expr {$separator - 1}]]]
            set iterm [$inst findITerm [string range $pin [expr {$separator + 1}] end]]
            set net [$iterm getNet]
            set diode [odb::dbInst_create $block $master ANTENNA_LH_[incr ::diode_index]]
            while {$diode eq "NULL"} {
                set diode [odb::dbInst_create $block $master ANTENNA_LH_[incr ::diode_index]]
            }
            $diode setLocation {*}[$inst getLocation]
            $diode setPlacementStatus PLACED
            [$diode findITerm DIODE] connect $net
            note "diode [$diode getName] beside $pin on [$net getName]"
        }
        legalize_added $before
        destroy_changed_wires $before $nets_before
        set violations [route_changed ${name}_antenna_$round]
    }
    set nets [check_antennas -report_file $report_dir/${name}_antenna.rpt]
    if {$nets > 0} {
        error "$nets nets still over the antenna rule after $eco_antenna_rounds rounds"
    }
    return $violations
}

# Shift mode: hold on the new scan links and other changed nets, with
# scan_clk on every tree
if {$step eq "shift"} {
    read_spef -corner slow $::env(LH_START_SPEF)_slow.spef
    read_spef -corner fast $::env(LH_START_SPEF)_fast.spef
    global_route -start_incremental
    set before [instance_state]
    set nets_before [net_state]
    protect_start $start_instances $start_nets 0
    repair_timing -hold -hold_margin $lh_hold_margin
    release_start
    restore_start_masters $start_instances
    set hold_buffers [dict keys [changed_instances $before]]
    note [format "shift mode: %d hold buffers, hold %.3f ns at ff, %.3f ns at ss (new nets without wire)" \
        [llength $hold_buffers] [worst_slack -corner fast -min] [worst_slack -corner slow -min]]
    set handle [open $report_dir/hold_buffers_shift.txt w]
    puts $handle [join $hold_buffers \n]
    close $handle
    legalize_added $before
    note "wires removed from [destroy_changed_wires $before $nets_before] nets"
    global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/shift_congestion.rpt
    write_db $out_dir/7_2_shift.odb
    exit
}

# Routes of the changed nets, then antenna repair
if {$step eq "route"} {
    set violations [route_changed route]
    set violations [antenna_repair route]
    if {$violations > 0} {
        error "routing left $violations violations"
    }
    write_db $out_dir/7_3_route.odb
    exit
}

# Round on the extracted wires: slew, capacitance, setup at ss and hold
# at ff, by buffers on the new and changed nets
if {$step eq "round"} {
    set round $::env(LH_ROUND)
    read_parasitics 7_3_eco
    set slews [sta::max_slew_violation_count]
    set caps [sta::max_capacitance_violation_count]
    set setup [worst_slack -corner slow -max]
    set hold [worst_slack -corner fast -min]
    note [format "before round %d: %d pins over the slew and %d over the capacitance limit, setup %.3f ns at ss, hold %.3f ns at ff" \
        $round $slews $caps $setup $hold]
    if {$slews == 0 && $caps == 0 && $setup >= 0.0 && $hold >= 0.0} {
        exit
    }
    # Start cells that slow the paths still under setup, found on these
    # wires before repair changes the timing
    set slow_drivers {}
    if {$setup < 0.0} {
        set slow_drivers [slow_start_drivers $lh_setup_paths $lh_setup_wire]
    }
    global_route -start_incremental
    set before [instance_state]
    set nets_before [net_state]
    # Buffers go ahead of start cells' pins, so the start cells are free
    # here too, and any that repair sizes goes back to its own master
    protect_start $start_instances $start_nets 0
    unset_case_analysis [get_ports test_mode]
    repair_design -slew_margin $eco_design_margin -cap_margin $eco_design_margin
    set_case_analysis 0 [get_ports test_mode]
    foreach inst [restore_start_masters $start_instances] {
        buffer_new_loads $inst $start_instances sky130_fd_sc_hd__buf_4
    }
    if {$setup < 0.0} {
        repair_timing -setup -setup_margin $setup_margin -max_iterations $eco_setup_iterations \
            -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
        restore_start_masters $start_instances
    }
    set before_hold [instance_state]
    if {$hold < 0.0} {
        repair_timing -hold -hold_margin $lh_hold_margin
    }
    release_start
    restore_start_masters $start_instances
    set handle [open $report_dir/hold_buffers_round_$round.txt w]
    puts $handle [join [dict keys [changed_instances $before_hold]] \n]
    close $handle
    buffer_drivers $slow_drivers sky130_fd_sc_hd__buf_4
    legalize_added $before
    note "round $round: wires removed from [destroy_changed_wires $before $nets_before] nets"
    global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/round_congestion.rpt
    set violations [route_changed round_$round]
    set violations [antenna_repair round_$round]
    if {$violations > 0} {
        error "routing left $violations violations"
    }
    write_db $out_dir/7_3_eco.odb
    exit
}
error "unknown step $step"
