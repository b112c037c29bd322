# Timing and antenna ECO on the routed database

source flow/lib.tcl
source flow/$::env(DESIGN)/setup.tcl
source flow/$::env(DESIGN)/clock.tcl
source flow/$::env(DESIGN)/route.tcl
source flow/$::env(DESIGN)/eco.tcl
source flow/clock_sinks.tcl

# Sessions: extract, repair and route
set step $::env(ECO_STEP)
set ::clock_tree_built 1
if {$step eq "shift"} {
    set sdc_file [file rootname [file rootname $sdc_file]].shift.sdc
}
if {$step in {route shift}} {
    load_stage $build_dir/5_3_eco_repair.odb
} elseif {$step eq "electrical"} {
    load_stage $build_dir/5_3_eco.odb
} else {
    load_stage $build_dir/5_2_route.odb
}
if {$step ne "shift"} {
    unset_case_analysis [get_ports scan_en]
}
set_propagated_clock [all_clocks]
# repair_design otherwise buffers long wires with probe_p_8, for which the
# router finds no access pattern (DRT-0085)
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe* */sky130_fd_sc_hd__lpflow_*}]
set block [ord::get_db_block]
file mkdir $report_dir

# Extraction as in the finishing stage
proc write_parasitics {name} {
    global build_dir corners
    set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
    set extraction_rules(slow) $rules_dir/rules.openrcx.sky130A.max.calibre
    set extraction_rules(fast) $rules_dir/rules.openrcx.sky130A.min.calibre
    foreach corner $corners {
        extract_parasitics -ext_model_file $extraction_rules($corner)
        write_spef $build_dir/${name}_$corner.spef
    }
}

proc read_parasitics {name} {
    global build_dir corners
    foreach corner $corners {
        read_spef -corner $corner $build_dir/${name}_$corner.spef
    }
}

# Extraction rewrites the routed wires, and the detailed router then stops
# on non-orthogonal segments (DRT-1010). The routed database is therefore
# extracted in a session of its own.
if {$step eq "extract"} {
    write_parasitics 5_3_eco_before
    exit
}

# Summary
proc failing_endpoints {corner path_delay} {
    llength [find_timing_paths -corner $corner -path_delay $path_delay -slack_max 0 \
        -group_path_count 100000 -endpoint_path_count 1]
}

# Slack is left out until the new wires are extracted
proc summary_line {step drc antenna {timed 1}} {
    global summary
    if {$timed} {
        set line [format "%-22s %8s %8s %9.3f %8d %9.3f %8d" $step $drc $antenna \
            [worst_slack -corner slow -max] [failing_endpoints slow max] \
            [worst_slack -corner fast -min] [failing_endpoints fast min]]
    } else {
        set line [format "%-22s %8s %8s %9s %8s %9s %8s" $step $drc $antenna - - - -]
    }
    puts $summary $line
    flush $summary
    puts "eco: $line"
}

# Placement and connection snapshots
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
            lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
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

# Unchanged cells are locked, so that the legalizer moves only new and
# resized ones and no routed pin moves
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

# Wires of nets whose pins changed, moved or were resized
proc destroy_changed_wires {instances_before nets_before} {
    set changed [changed_instances $instances_before]
    set destroyed 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} {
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
            odb::dbWire_destroy [$net getWire]
            incr destroyed
        }
    }
    return $destroyed
}

# The router can stop on a pin without an access point (DRT-1231), on a net
# that the ECO never touched, and a second route in the same session keeps
# the stopped pass's shorts. The named nets are listed instead, and the next
# route session removes their wires before it routes.
set access_list $build_dir/5_3_eco_access_nets.txt
proc route_eco {name} {
    global block report_dir access_list
    set capture $report_dir/5_3_eco_route.log
    set start [clock seconds]
    set route [list detailed_route -droute_end_iter 30 \
        -output_drc $report_dir/5_3_eco_drc.rpt -save_guide_updates -verbose 1]
    set failed [catch {tee -file $capture $route} message]
    set minutes [expr {([clock seconds] - $start) / 60.0}]
    if {!$failed} {
        set violations [drt::detailed_route_num_drvs]
        puts [format "eco: %s route, %d violations, %.1f min" $name $violations $minutes]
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
        set iterm [$inst findITerm [string range $pin [expr {$separator + 1}] end]]
        puts $handle [[$iterm getNet] getName]
    }
    close $handle
    error [format "%s route stopped with DRT-1231 after %.1f min on %s" \
        $name $minutes [join [lmap {match pin} $pins {set pin}] ", "]]
}

# Wires of the nets that a stopped session named
proc remove_access_nets {} {
    global access_list block
    if {![file exists $access_list]} {
        return
    }
    set handle [open $access_list]
    foreach name [lsort -unique [split [string trim [read $handle]] \n]] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        puts "eco: wires of $name removed ahead of routing (DRT-1231 before)"
    }
    close $handle
}

# Hold-buffer list. A rerun can give a new buffer the name of one that an
# earlier run listed, and each name is written once.
proc list_hold_buffers {before_hold} {
    global report_dir block
    set handle [open $report_dir/hold_buffers.txt]
    set listed [split [string trim [read $handle]] \n]
    close $handle
    set hold_buffers {}
    foreach name $listed {
        if {[$block findInst $name] ne "NULL"} {
            dict set hold_buffers $name 1
        }
    }
    foreach inst [$block getInsts] {
        if {![dict exists $before_hold [$inst getName]]} {
            dict set hold_buffers [$inst getName] 1
        }
    }
    set handle [open $report_dir/hold_buffers.txt w]
    puts $handle [join [dict keys $hold_buffers] \n]
    close $handle
}

# Shift mode: hold repair with scan_clk on every tree, on the parasitics
# extracted before the repair (new nets are timed without wire)
if {$step eq "shift"} {
    read_parasitics 5_3_eco_before
    global_route -start_incremental
    set instances_before [instance_state]
    set nets_before [net_state]
    repair_timing -hold -hold_margin $hold_margin
    puts [format "eco: shift mode, hold %.3f ns at ff, %.3f ns at ss" \
        [worst_slack -corner fast -min] [worst_slack -corner slow -min]]
    list_hold_buffers $instances_before
    set_placement_padding -masters [lindex $tie_cell 0] -left 1 -right 1
    set locked [lock_unchanged $instances_before]
    detailed_placement
    unlock $locked
    check_placement -verbose
    puts "eco: wires removed from [destroy_changed_wires $instances_before $nets_before] nets"
    global_route -end_incremental -allow_congestion \
        -congestion_report_file $report_dir/5_3_eco_congestion_shift.rpt
    save_stage 5_3_eco_repair
    exit
}

# Scheduled offsets on extracted wires. The clock stage sized each early
# tap and trim cell on placement estimates, which in run r05 put the early
# pins 0.26 ns later than extraction did. Both now take the sizes that bring
# their pins nearest plan at every corner, without a slew at the trim cell's
# input over the limit below.
proc offset_pins {} {
    global early_offsets
    set pins {}
    foreach {offset macros plan} $early_offsets {
        foreach macro $macros {
            lassign [early_sinks $macro] macro_pin latches
            dict set pins $macro [list $plan [list $macro_pin {*}$latches]]
        }
    }
    return $pins
}

proc flop_means {clock skipped} {
    global corners
    foreach pin [all_registers -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[dict exists $skipped [pin_of $iterm]] || [[$inst getMaster] isBlock] || [string match *dlx* $master]} {
            continue
        }
        set arrivals [rise_arrivals $pin]
        foreach corner $corners {
            if {[dict exists $arrivals $clock $corner]} {
                lappend times($corner) [dict get $arrivals $clock $corner]
            }
        }
    }
    set means {}
    foreach corner $corners {
        dict set means $corner [mean $times($corner)]
    }
    return $means
}

proc offset_error {pins clock means plan} {
    global corners
    set slow [lindex $corners 0]
    set worst 0.0
    foreach pin $pins {
        set arrivals [rise_arrivals [sta_pin $pin]]
        foreach corner $corners {
            set corner_plan [expr {$plan * [dict get $means $corner] / [dict get $means $slow]}]
            set error [expr {[dict get $means $corner] - [dict get $arrivals $clock $corner] - $corner_plan}]
            if {abs($error) > abs($worst)} {
                set worst $error
            }
        }
    }
    return $worst
}

proc pin_of {iterm} {
    return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# Mean flop arrivals without the early groups, and each group's worst
# offset error
proc offset_errors {} {
    global clock_roots
    set clock [lindex $clock_roots 0]
    set groups [offset_pins]
    set skipped {}
    dict for {macro group} $groups {
        foreach pin [lindex $group 1] {
            dict set skipped $pin 1
        }
    }
    set means [flop_means $clock $skipped]
    set errors {}
    dict for {macro group} $groups {
        lassign $group plan pins
        dict set errors $macro [offset_error $pins $clock $means $plan]
    }
    return [list $groups $means $errors]
}

# Tap and trim sizes of the early groups (all, or those named)
proc trim_offsets {{only {}}} {
    global clock_roots eco_offset_tap_cells eco_offset_trim_cells eco_offset_slew_limit
    set clock [lindex $clock_roots 0]
    lassign [offset_errors] groups means
    set block [ord::get_db_block]
    dict for {macro group} $groups {
        if {[llength $only] && $macro ni $only} {
            continue
        }
        lassign $group plan pins
        set tap [$block findInst ${macro}_early_clock_tap]
        set trim [$block findInst ${macro}_early_clock_trim]
        if {$tap eq "NULL" || $trim eq "NULL"} {
            error "no early tap or trim cell on $macro"
        }
        set trim_input [sta_pin ${macro}_early_clock_trim/A]
        set original [list [[$tap getMaster] getName] [[$trim getMaster] getName]]
        set best $original
        set best_error [offset_error $pins $clock $means $plan]
        set start_error $best_error
        foreach tap_cell $eco_offset_tap_cells {
            $tap swapMaster [[ord::get_db] findMaster $tap_cell]
            foreach trim_cell $eco_offset_trim_cells {
                $trim swapMaster [[ord::get_db] findMaster $trim_cell]
                set error [offset_error $pins $clock $means $plan]
                set slew [get_property $trim_input slew_max]
                puts [format "eco: %s with %s and %s, offset error %+.3f ns, trim input slew %.3f ns" \
                    $macro $tap_cell $trim_cell $error $slew]
                if {$slew <= $eco_offset_slew_limit && abs($error) < abs($best_error)} {
                    set best [list $tap_cell $trim_cell]
                    set best_error $error
                }
            }
        }
        $tap swapMaster [[ord::get_db] findMaster [lindex $best 0]]
        $trim swapMaster [[ord::get_db] findMaster [lindex $best 1]]
        puts [format "eco: %s early tap and trim from %s to %s, offset error %+.3f to %+.3f ns" \
            $macro [join $original /] [join $best /] $start_error $best_error]
    }
}

# Clock leaves on extracted wires. The leaf driving any clock pin whose
# slew at ss is over the limit below takes the next size up. At tt, where
# sign-off holds clock pins to 150 ps, run r06's slews were 0.57 to 0.65 of
# those at ss.
proc upsize_clock_leaves {} {
    global eco_leaf_cells eco_clock_pin_slew
    set leaves {}
    foreach pin [all_registers -clock_pins] {
        if {[get_property $pin slew_max] <= $eco_clock_pin_slew} {
            continue
        }
        set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
        if {$driver ne "NULL"} {
            dict set leaves [[$driver getInst] getName] [$driver getInst]
        }
    }
    dict for {name inst} $leaves {
        set master [[$inst getMaster] getName]
        set index [lsearch -exact $eco_leaf_cells $master]
        if {$index < 0 || $index == [llength $eco_leaf_cells] - 1} {
            puts "eco: clock leaf $name ($master) has no larger size"
            continue
        }
        set larger [lindex $eco_leaf_cells [expr {$index + 1}]]
        $inst swapMaster [[ord::get_db] findMaster $larger]
        puts "eco: clock leaf $name from $master to $larger"
    }
}

# Read-data capture. A macro drops its read data shortly after its next
# port 1 clock, so the registers that take the data may be clocked at most
# the expiry allowance after the macro pin (flow/<design>/clock.tcl). In run
# r06 those of pts were 0.526 to 0.548 ns after it at ss on the final
# database. Where the latest capture is later than the allowance less a
# margin at ss, on the extracted wires, the port 1 clock leaf of the macro
# takes the first of the slower leaf cells that brings it inside. The early
# macros keep their leaves, which OFS-1 sets.
# Latest capture after the macro pin at ss with one leaf cell
proc read_capture_lag {leaf cell pin captures clock corner} {
    $leaf swapMaster [[ord::get_db] findMaster $cell]
    set macro_time [dict get [rise_arrivals [sta_pin $pin]] $clock $corner]
    return [tcl::mathfunc::max {*}[lmap capture $captures {
        expr {[dict get [rise_arrivals $capture] $clock $corner] - $macro_time}}]]
}

proc align_read_macros {} {
    global read_macros expiry_allowance early_clock_pin early_offsets corners clock_roots \
        eco_read_leaf_cells eco_read_margin
    set clock [lindex $clock_roots 0]
    set slow [lindex $corners 0]
    set early {}
    foreach {offset macros plan} $early_offsets {
        foreach macro $macros {
            dict set early $macro 1
        }
    }
    set target [expr {$expiry_allowance - $eco_read_margin}]
    set block [ord::get_db_block]
    foreach macro $read_macros {
        if {[dict exists $early $macro]} {
            continue
        }
        set pin $macro.u_sram/[lindex $early_clock_pin 0]
        set net [[sta::sta_to_db_pin [sta_pin $pin]] getNet]
        set leaf [[$net getFirstOutput] getInst]
        set sinks [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
        if {$sinks != 1 || [lsearch -exact $eco_read_leaf_cells [[$leaf getMaster] getName]] < 0} {
            error "$pin is driven by [$leaf getName] ([[$leaf getMaster] getName], $sinks sinks), not by a leaf of its own"
        }
        set captures [lmap name [capture_pins $macro] {sta_pin $name}]
        set original [[$leaf getMaster] getName]
        set start [read_capture_lag $leaf $original $pin $captures $clock $slow]
        set chosen $original
        set chosen_latest $start
        if {$start > $target} {
            foreach cell [lrange $eco_read_leaf_cells [expr {[lsearch -exact $eco_read_leaf_cells $original] + 1}] end] {
                set latest [read_capture_lag $leaf $cell $pin $captures $clock $slow]
                puts [format "eco: %s port 1 clock leaf %s, latest capture %+.3f ns after the pin at ss" \
                    $macro $cell $latest]
                if {$latest < $chosen_latest} {
                    set chosen $cell
                    set chosen_latest $latest
                }
                if {$latest <= $target} {
                    break
                }
            }
        }
        $leaf swapMaster [[ord::get_db] findMaster $chosen]
        puts [format "eco: %s port 1 clock leaf %s from %s to %s, latest capture %+.3f to %+.3f ns after the pin at ss" \
            $macro [$leaf getName] $original $chosen $start $chosen_latest]
    }
}

if {$step eq "repair"} {
    # Timing on extracted parasitics
    read_parasitics 5_3_eco_before
    report_stage_timing 5_3_eco_before
    file delete $access_list
    set summary [open $report_dir/5_3_eco.rpt w]
    puts $summary [format "%-22s %8s %8s %9s %8s %9s %8s" step drc antenna \
        setup_ns failing hold_ns failing]
    summary_line before - [check_antennas -report_file $report_dir/5_3_eco_antenna_before.rpt]
    close $summary

    # Repair round
    remove_fillers
    global_route -start_incremental
    set instances_before [instance_state]
    set nets_before [net_state]
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[dict exists $eco_swaps $master]} {
            puts "eco: [$inst getName] from $master to [dict get $eco_swaps $master]"
            $inst swapMaster [[ord::get_db] findMaster [dict get $eco_swaps $master]]
        }
    }
    upsize_clock_leaves
    trim_offsets
    align_read_macros

    # The test_mode nets are constant in this mode, and repair_design leaves
    # a constant net alone, so the case is lifted while it runs
    unset_case_analysis [get_ports test_mode]
    repair_design -slew_margin $eco_design_margin -cap_margin $eco_design_margin
    set_case_analysis 0 [get_ports test_mode]
    if {$eco_setup_iterations > 0} {
        repair_timing -setup -setup_margin $setup_margin -max_iterations $eco_setup_iterations
    }
    set before_hold [instance_state]
    repair_timing -hold -hold_margin $hold_margin
    puts [format "eco: after repair, estimated setup %.3f ns at ss, hold %.3f ns at ff" \
        [worst_slack -corner slow -max] [worst_slack -corner fast -min]]

    list_hold_buffers $before_hold

    # Legalization and reroute guides
    set_placement_padding -masters [lindex $tie_cell 0] -left 1 -right 1
    set locked [lock_unchanged $instances_before]
    detailed_placement
    unlock $locked
    check_placement -verbose
    puts "eco: wires removed from [destroy_changed_wires $instances_before $nets_before] nets"
    global_route -end_incremental -allow_congestion \
        -congestion_report_file $report_dir/5_3_eco_congestion.rpt
    save_stage 5_3_eco_repair
    exit
}

# Pins of an antenna report that break a rule, as {net pin} pairs
proc violating_pins {report} {
    set found {}
    set handle [open $report]
    set net {}
    set pin {}
    while {[gets $handle line] >= 0} {
        if {[regexp {^Net: (\S+)} $line -> name]} {
            set net $name
            set pin {}
        } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> name]} {
            set pin $name
        } elseif {[string match *VIOLATED* $line]} {
            if {$net eq {} || $pin eq {}} {
                close $handle
                error "antenna report $report: a violation outside a net and pin"
            }
            dict set found [list $net $pin] 1
        }
    }
    close $handle
    return [dict keys $found]
}

proc find_object {kind name} {
    set block [ord::get_db_block]
    set object [$block find$kind $name]
    if {$object eq "NULL"} {
        set object [$block find$kind [string map {\\ {}} $name]]
    }
    if {$object eq "NULL"} {
        error "antenna report names [string tolower $kind] $name, which the block lacks"
    }
    return $object
}

# repair_antennas skips a net that already has a diode (GRT-0243), although
# that diode may sit where it does not protect the pin that breaks the rule:
# one clock branch net of runs r05 and r06 kept a ratio of 408 and 560 on
# met3 at a leaf input while its diode joined the net on met4. Such a pin
# gets a diode of its own beside its cell, joined to the net at the pin, and
# the net's wires are removed. Returns the nets.
proc diodes_at_pins {report tag} {
    global block diode_cell
    set master [[ord::get_db] findMaster $diode_cell]
    set nets {}
    set index 0
    foreach pair [violating_pins $report] {
        lassign $pair net_name pin_name
        set net [find_object Net $net_name]
        set has_diode 0
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] getName] eq $diode_cell} {
                set has_diode 1
            }
        }
        if {!$has_diode} {
            continue
        }
        set separator [string last / $pin_name]
        set inst [find_object Inst [string range $pin_name 0 [expr {$separator - 1}]]]
        set diode [odb::dbInst_create $block $master eco_${tag}_[incr index]]
        $diode setLocation {*}[$inst getLocation]
        $diode setPlacementStatus PLACED
        [$diode findITerm DIODE] connect $net
        puts "eco: diode [$diode getName] beside $pin_name on [$net getName]"
        dict set nets [$net getName] $net
    }
    return [dict values $nets]
}

# Antenna rounds. repair_antennas removes the wires of each net that gets a
# diode itself, and those of a net with new diodes at its pins are removed
# here. Returns the violations and antenna nets left.
proc antenna_rounds {antenna_report violations antenna_nets name} {
    global eco_antenna_rounds eco_antenna_margin diode_cell tie_cell report_dir
    for {set round 1} {$round <= $eco_antenna_rounds && $antenna_nets > 0} {incr round} {
        set instances_before [instance_state]
        set nets_before [net_state]
        set released [diodes_at_pins $antenna_report ${name}_$round]
        if {[llength $released]} {
            set_placement_padding -masters [lindex $tie_cell 0] -left 1 -right 1
            set locked [lock_unchanged $instances_before]
            detailed_placement
            unlock $locked
            set instances_before [instance_state]
        }
        set locked [lock_unchanged $instances_before]
        repair_antennas $diode_cell -ratio_margin $eco_antenna_margin
        unlock $locked
        foreach net $released {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        check_placement -verbose
        puts "eco: $name round $round, wires removed from\
            [destroy_changed_wires $instances_before $nets_before] more nets"
        set violations [route_eco ${name}_$round]
        set antenna_report $report_dir/5_3_eco_${name}_$round.rpt
        set antenna_nets [check_antennas -report_file $antenna_report]
        summary_line ${name}_$round $violations $antenna_nets 0
    }
    return [list $violations $antenna_nets]
}

# Electrical round on the extracted wires of the routed ECO. The repair
# step times a net that it creates or changes without wire, so that a buffer
# that it puts on a long wire can be too small once the wire is extracted:
# in run r10 its clkbuf_1 wire9618 drove 128.4 fF against a limit of
# 81.49 fF, at a slew of 2.36 ns against 1.5 ns at ss. A round repairs what
# the last extraction shows over a limit, routes, saves and extracts again,
# after the save, since the router cannot follow an extraction in one
# session (DRT-1010).
proc electrical_misses {} {
    return [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# repair_design leaves some nets over a slew limit that only the extracted
# wire shows: in a trial of this flow, buf_2 place6497 drove 0.150 pF of
# wire into din0[6] of jb1 at 1.52 ns against 1.5 ns at ss, through two
# rounds. A round therefore also sizes up the buffer or inverter that drives
# a pin still over the limit, to at least twice its drive (buf_4 took that
# pin to 0.86 ns). Clock nets are left to the clock leaf sizing.
proc upsize_slew_drivers {} {
    global report_dir block
    set report $report_dir/5_3_eco_slew_violators.rpt
    tee -quiet -file $report {report_check_types -max_slew -violators}
    set stream [open $report]
    set lines [split [read $stream] "\n"]
    close $stream
    set pins {}
    foreach line $lines {
        if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> name]} {
            lappend pins $name
        }
    }
    if {[llength $pins] == 0 && [sta::max_slew_violation_count] > 0} {
        error "no slew violator read from $report"
    }
    set sizes {buf {1 2 4 6 8 12 16} inv {1 2 4 6 8 12 16}}
    set resized {}
    foreach name $pins {
        set net [get_nets -of_objects [get_pins $name]]
        if {[[$block findNet [get_full_name $net]] getSigType] eq "CLOCK"} {
            continue
        }
        foreach driver [get_pins -of_objects $net -filter "direction==output"] {
            set cell [get_cells -of_objects $driver]
            set cell_name [get_full_name $cell]
            set master [get_property $cell ref_name]
            if {[dict exists $resized $cell_name]
                || ![regexp {^sky130_fd_sc_hd__(buf|inv)_([0-9]+)$} $master -> kind size]} {
                puts "eco: slew at $name, driver $cell_name ($master) not sized"
                continue
            }
            set larger [lsearch -inline -integer -sorted -bisect [dict get $sizes $kind] [expr {2 * $size - 1}]]
            set index [expr {[lsearch [dict get $sizes $kind] $larger] + 1}]
            set new_size [lindex [dict get $sizes $kind] [expr {min($index, 6)}]]
            if {$new_size <= $size} {
                puts "eco: slew at $name, driver $cell_name ($master) has no larger size"
                continue
            }
            replace_cell $cell_name sky130_fd_sc_hd__${kind}_$new_size
            dict set resized $cell_name 1
            puts "eco: slew at $name, driver $cell_name from $master to sky130_fd_sc_hd__${kind}_$new_size"
        }
    }
    return [dict size $resized]
}

# The same round also repairs setup at ss and hold at ff where the
# extraction shows them negative. In run r13 the repair route left a clock
# gate's enable 12 ps short at ss, where the repair before it had estimated
# the wires from the earlier extraction. It sizes an early group's tap and
# trim cell again where the group's offset is off plan by more than the
# round's limit: in run r14 the route and the antenna rounds after the
# repair put nine diodes on st_a's 2 mm tap net and left OFS-1 0.172 ns
# late at ss, where the repair had estimated +0.042 ns.
if {$step eq "electrical"} {
    set round $::env(ECO_ROUND)
    read_parasitics 5_3_eco
    set misses [electrical_misses]
    set setup [worst_slack -corner slow -max]
    set hold [worst_slack -corner fast -min]
    set off_plan {}
    dict for {macro error} [lindex [offset_errors] 2] {
        puts [format "eco: before electrical round %d, %s offset error %+.3f ns" $round $macro $error]
        if {abs($error) > $eco_offset_round_error} {
            lappend off_plan $macro
        }
    }
    puts [format "eco: before electrical round %d, %d pins over the slew limit and %d over the capacitance limit, setup %.3f ns at ss, hold %.3f ns at ff" \
        $round {*}$misses $setup $hold]
    if {[lindex $misses 0] == 0 && [lindex $misses 1] == 0 && $setup >= 0.0 && $hold >= 0.0
            && ![llength $off_plan]} {
        exit
    }
    set summary [open $report_dir/5_3_eco.rpt a]
    global_route -start_incremental
    set instances_before [instance_state]
    set nets_before [net_state]
    if {[llength $off_plan]} {
        trim_offsets $off_plan
    }
    unset_case_analysis [get_ports test_mode]
    repair_design -slew_margin $eco_design_margin -cap_margin $eco_design_margin
    set_case_analysis 0 [get_ports test_mode]
    upsize_slew_drivers
    if {$setup < 0.0} {
        repair_timing -setup -setup_margin $setup_margin -max_iterations $eco_setup_iterations
    }
    if {$hold < 0.0} {
        set before_hold [instance_state]
        repair_timing -hold -hold_margin $hold_margin
        list_hold_buffers $before_hold
    }
    puts [format "eco: after repair in electrical round %d, estimated setup %.3f ns at ss, hold %.3f ns at ff" \
        $round [worst_slack -corner slow -max] [worst_slack -corner fast -min]]
    set_placement_padding -masters [lindex $tie_cell 0] -left 1 -right 1
    set locked [lock_unchanged $instances_before]
    detailed_placement
    unlock $locked
    check_placement -verbose
    puts "eco: electrical round $round, wires removed from\
        [destroy_changed_wires $instances_before $nets_before] nets"
    remove_access_nets
    global_route -end_incremental -allow_congestion \
        -congestion_report_file $report_dir/5_3_eco_congestion_electrical.rpt
    set violations [route_eco electrical_$round]
    set antenna_report $report_dir/5_3_eco_electrical_${round}_antenna_0.rpt
    set antenna_nets [check_antennas -report_file $antenna_report]
    lassign [antenna_rounds $antenna_report $violations $antenna_nets electrical_${round}_antenna] \
        violations antenna_nets
    if {$violations > 0} {
        summary_line electrical_$round $violations $antenna_nets 0
        save_stage 5_3_eco_failed
        error "detailed routing left $violations violations, see $report_dir/5_3_eco_drc.rpt"
    }
    save_stage 5_3_eco
    write_parasitics 5_3_eco
    read_parasitics 5_3_eco
    report_stage_timing 5_3_eco
    summary_line electrical_$round $violations $antenna_nets
    close $summary
    set misses [electrical_misses]
    puts [format "eco: after electrical round %d, %d pins over the slew limit and %d over the capacitance limit, setup %.3f ns at ss, hold %.3f ns at ff" \
        $round {*}$misses [worst_slack -corner slow -max] [worst_slack -corner fast -min]]
    exit
}

# Nets named by DRT-1231 before
set summary [open $report_dir/5_3_eco.rpt a]
remove_access_nets

# Route of the repair
set violations [route_eco repair]
set antenna_nets [check_antennas -report_file $report_dir/5_3_eco_antenna_0.rpt]
summary_line repair $violations $antenna_nets 0

lassign [antenna_rounds $report_dir/5_3_eco_antenna_0.rpt $violations $antenna_nets antenna] \
    violations antenna_nets

# Final checks
set antenna_nets [check_antennas -report_file $report_dir/5_3_eco_antenna.rpt]
report_design_area
if {$violations > 0} {
    summary_line final $violations $antenna_nets 0
    save_stage 5_3_eco_failed
    error "detailed routing left $violations violations, see $report_dir/5_3_eco_drc.rpt"
}
save_stage 5_3_eco_routed

# Timing on the new wires, extracted after the save
write_parasitics 5_3_eco_routed
read_parasitics 5_3_eco_routed
report_stage_timing 5_3_eco
summary_line final $violations $antenna_nets
close $summary
if {$antenna_nets > 0} {
    puts "eco: $antenna_nets nets still break an antenna rule, see $report_dir/5_3_eco_antenna.rpt"
}
