# Lock hysteresis: insert the new logic into release 1.0's final database

source flow/lib.tcl
source flow/ces_top_lock_hysteresis/setup.tcl
source flow/ces_top/clock.tcl
source flow/ces_top/eco.tcl
source flow/clock_tree.tcl
source eco/lock_hysteresis/procs.tcl

# Fewer threads for a trial beside other runs; the flow's count otherwise
if {[info exists ::env(LH_THREADS)]} {
    set threads $::env(LH_THREADS)
}

set out_dir $::env(LH_BUILD)
set report_dir $out_dir/reports
file mkdir $report_dir
# Port budgets count from the built trees
set ::clock_tree_built 1
load_stage $::env(LH_START)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDefUnits]
set record [open $report_dir/insert.txt w]
if {$::env(LH_START_SPEF) ne ""} {
    foreach corner $corners {
        read_spef -corner $corner $::env(LH_START_SPEF)_$corner.spef
    }
}
global_route -start_incremental
set binding {}
set internal {}
set unit_of {}
set instances_before [instance_state]
set nets_before [net_state]
write_state $out_dir/start_state.tcl $instances_before $nets_before

# Cells of the new logic
set cells {}
set ports {}
set handle [open $::env(LH_LOGIC)]
while {[gets $handle line] >= 0} {
    if {[string match #* $line] || $line eq ""} {
        continue
    }
    switch [lindex $line 0] {
        port {
            lassign $line kind module name direction width
            dict set ports $module $name [list $direction $width]
        }
        cell {
            lassign $line kind module name master pins
            lappend cells [list $module $name $master $pins]
        }
        default {
            error "insert: unread line in $::env(LH_LOGIC): $line"
        }
    }
}
close $handle

# Hierarchy of each module in the frozen design, and the scan flop that
# takes each mapped flop's place there
set prefixes {lh_ahb_regs u_ahb_regs lh_cfg_link u_cfg_link lh_dpll u_dpll}
set scan_masters {
    sky130_fd_sc_hd__dfrtp_1 sky130_fd_sc_hd__sdfrbp_1
    sky130_fd_sc_hd__dfxtp_1 sky130_fd_sc_hd__sdfxtp_1
}

# Gate copies and matching cell
proc copy_of_gate {gate index} {
    global block
    set original [find_inst $gate]
    set copy [odb::dbInst_create $block [$original getMaster] [db_name ${gate}_copy_lh_$index]]
    foreach pin {GATE SCE} {
        [$copy findITerm $pin] connect [[$original findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block [db_name ${gate}_copy_lh_${index}_net]]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    return $copy
}

set clock_cells {}
foreach {module gate} {
    lh_ahb_regs u_ahb_regs.u_lock_thresh_gate.u_gate
    lh_cfg_link u_cfg_link.u_cfg_gate.u_gate
} {
    for {set index 0} {$index < 3} {incr index} {
        set copy [copy_of_gate $gate [expr {$index + 1}]]
        dict set binding "$module gated_clk $index" [[$copy findITerm GCLK] getNet]
        dict set clock_cells [$copy getName] [list $module gate $gate]
    }
}
set match_master [[[find_inst core_clk_free_match_1] getMaster] getName]
set match [odb::dbInst_create $block [$db findMaster $match_master] core_clk_free_match_lh_1]
set match_net [odb::dbNet_create $block core_clk_free_match_lh_1_net]
$match_net setSigType CLOCK
[$match findITerm X] connect $match_net
dict set binding "lh_dpll clk 0" $match_net
dict set clock_cells [$match getName] [list lh_dpll match core_clk_free_match_1]

# Ports on existing nets
proc bind {module port index net} {
    global binding
    if {$net eq "NULL"} {
        error "insert: no net for $module $port $index"
    }
    dict set binding "$module $port $index" $net
}

for {set bit 0} {$bit < 16} {incr bit} {
    set high [expr {$bit + 16}]
    bind lh_ahb_regs hwdata_high $bit [[$block findBTerm "hwdata\[$high\]"] getNet]
    bind lh_ahb_regs hrdata_local $bit [pin_net "u_ahb_regs.hrdata\[$high\]\$_DFF_PN0_" D]
    bind lh_cfg_link cfg_bus_high $bit [new_net "cfg_bus\[[expr {$bit + 447}]\]"]
    bind lh_ahb_regs unlock_thresh $bit [dict get $binding "lh_cfg_link cfg_bus_high $bit"]
    bind lh_ahb_regs hrdata_next $bit [new_net "u_ahb_regs.hrdata_next\[$high\]"]
    bind lh_cfg_link cfg_unlock_thresh $bit [new_net "cfg_unlock_thresh\[$bit\]"]
    bind lh_dpll cfg_unlock_thresh $bit [dict get $binding "lh_cfg_link cfg_unlock_thresh $bit"]
    bind lh_dpll cfg_lock_thresh $bit [pin_net "u_cfg_link.cfg_word\[[expr {$bit + 431}]\]\$_DFF_PN0_" Q]
    bind lh_dpll filter_low $bit [pin_net "u_dpll.filter_input\[$bit\]\$_DFF_P_" Q]
    bind lh_dpll lock $bit [pin_net "u_dpll.circuit\[$bit\].locked\$_DFFE_PN0P_" Q]
}
for {set bit 0} {$bit < 10} {incr bit} {
    bind lh_ahb_regs phase_word $bit [pin_net "u_ahb_regs.phase_word\[$bit\]\$_DFF_PN0_" Q]
}
for {set bit 0} {$bit < 4} {incr bit} {
    bind lh_dpll comb_circuit $bit [pin_net "u_dpll.comb_circuit\[$bit\]\$_DFF_P_" Q]
}
# The phase register is one-hot in synthesis; bit 5 is PHASE_CORE_WAIT
bind lh_ahb_regs core_wait 0 [pin_net "u_ahb_regs.phase\[5\]\$_DFF_PN0_" Q]
bind lh_ahb_regs hresetn 0 [pin_net "u_ahb_regs.lock_thresh\[15\]\$_DFF_PN0_" RESET_B]
bind lh_cfg_link rst_n 0 [pin_net "u_cfg_link.cfg_word\[446\]\$_DFF_PN0_" RESET_B]
bind lh_dpll lock_high_zero 0 [pin_net "u_dpll.lock_high_zero\$_DFF_P_" Q]
bind lh_dpll lock_high_ones 0 [pin_net "u_dpll.lock_high_ones\$_DFF_P_" Q]
bind lh_dpll lock_next 0 [pin_net "u_dpll.lock_next\$_DFF_P_" Q]
bind lh_dpll lock_result 0 [new_net "u_dpll.lock_result"]
dict for {module module_ports} $ports {
    dict for {port info} $module_ports {
        for {set index 0} {$index < [lindex $info 1]} {incr index} {
            if {![dict exists $binding "$module $port $index"]} {
                error "insert: $module $port $index has no net"
            }
        }
    }
}

# Cells, with internal nets of their own
set new_cells {}
set cell_index 0
set net_index 0
foreach entry $cells {
    lassign $entry module name master pins
    set prefix [dict get $prefixes $module]
    set flop [dict exists $scan_masters $master]
    if {$flop} {
        set master [dict get $scan_masters $master]
        set inst_name $prefix.$name
    } else {
        set inst_name ${prefix}.lh_cell_[incr cell_index]
    }
    set inst [odb::dbInst_create $block [$db findMaster $master] [db_name $inst_name]]
    if {$inst eq "NULL"} {
        error "insert: cannot create $inst_name ($master)"
    }
    foreach pin $pins {
        set pin_name [lindex $pin 0]
        if {[lindex $pin 1] eq "port"} {
            set net [dict get $binding "$module [lindex $pin 2] [lindex $pin 3]"]
        } else {
            set key "$module [lindex $pin 2]"
            if {![dict exists $internal $key]} {
                dict set internal $key [new_net ${prefix}.lh_net_[incr net_index]]
            }
            set net [dict get $internal $key]
        }
        [$inst findITerm $pin_name] connect $net
    }
    if {$flop} {
        [$inst findITerm SCE] connect [[$block findBTerm scan_en] getNet]
    }
    lappend new_cells $inst
    dict set unit_of [$inst getName] $module
}
note "[llength $new_cells] logic cells from [llength [dict keys $ports]] modules"

# Rewired pins of the frozen design: the read data take the new term, and
# every functional load of lock_next takes the selected result. Scan links
# and the hold buffers ahead of a scan input stay on lock_next.
for {set bit 16} {$bit < 32} {incr bit} {
    set iterm [[find_inst "u_ahb_regs.hrdata\[$bit\]\$_DFF_PN0_"] findITerm D]
    $iterm disconnect
    $iterm connect [dict get $binding "lh_ahb_regs hrdata_next [expr {$bit - 16}]"]
    note "rewired [pin_of $iterm] to [[$iterm getNet] getName]"
}
set lock_next [dict get $binding "lh_dpll lock_next 0"]
set lock_result [dict get $binding "lh_dpll lock_result 0"]
set moved 0
foreach iterm [$lock_next getITerms] {
    if {![$iterm isInputSignal] || [dict exists $unit_of [[$iterm getInst] getName]]} {
        continue
    }
    if {[scan_only $iterm]} {
        note "kept [pin_of $iterm] on [$lock_next getName] (scan path)"
        continue
    }
    $iterm disconnect
    $iterm connect $lock_result
    note "rewired [pin_of $iterm] from [$lock_next getName] to [$lock_result getName]"
    incr moved
}
if {$moved == 0} {
    error "insert: no functional load of [$lock_next getName] found"
}

# Places: each cell at the mean of its pins' cells, found by relaxation
# with the frozen cells fixed
set movable [concat $new_cells [lmap name [dict keys $clock_cells] {find_inst $name}]]
foreach inst $movable {
    set place([$inst getName]) {}
}
for {set pass 0} {$pass < 40} {incr pass} {
    foreach inst $movable {
        set points {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getName] eq "scan_en"} {
                continue
            }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} {
                    continue
                }
                set key [$neighbour getName]
                if {[info exists place($key)]} {
                    if {[llength $place($key)]} {
                        lappend points $place($key)
                    }
                } else {
                    lappend points [inst_centre $neighbour]
                }
            }
        }
        if {[llength $points]} {
            set place([$inst getName]) [mean_point $points]
        }
    }
}

# Each input on a frozen signal takes the net of that signal's buffer tree
# whose driver is nearest, so that no new load hangs on a port net or a far
# branch
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SCD SCE}
                || ![dict exists $nets_before [$net getName]]} {
            continue
        }
        set nearest [nearest_tree_net $net $place([$inst getName])]
        if {$nearest ne $net} {
            $iterm disconnect
            $iterm connect $nearest
            note "input [pin_of $iterm] from [$net getName] to [$nearest getName]"
        }
    }
}

# Clock cells beside their flops, at the mean of the flops alone
dict for {name info} $clock_cells {
    set inst [find_inst $name]
    set output [expr {[lindex $info 1] eq "gate" ? "GCLK" : "X"}]
    set points {}
    foreach iterm [[[$inst findITerm $output] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend points $place([[$iterm getInst] getName])
        }
    }
    set place($name) [mean_point $points]
}

# Each clock cell hangs on the bottom-level tree node nearest it: the
# clock net of the nearest gate or matching cell of the same clock
dict for {name info} $clock_cells {
    set inst [find_inst $name]
    set original [find_inst [lindex $info 2]]
    set input [expr {[lindex $info 1] eq "gate" ? "CLK" : "A"}]
    set original_input [[$original findITerm $input] getNet]
    set root [tree_root $original_input]
    set node [nearest_node $root $place($name) [dict keys $clock_cells]]
    [$inst findITerm $input] connect $node
    note [format "clock %s (%s) on %s, %s" $name [[$inst getMaster] getName] [$node getName] [lindex $info 2]]
}

# Scan: each unit's new flops go into the nearest chain of their domain,
# ahead of the nearest chain flop, in the order of a nearest-neighbour walk
foreach module {lh_ahb_regs lh_cfg_link lh_dpll} {
    set flops [lmap inst $new_cells {expr {[dict get $unit_of [$inst getName]] eq $module
        && [$inst findITerm SCD] ne "NULL" ? $inst : [continue]}}]
    stitch_flops $flops
}

# Mean places until legalization
foreach inst $movable {
    lassign $place([$inst getName]) x y
    $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
    $inst setPlacementStatus PLACED
}

# Repair by added buffers on the new and changed nets. Start cells and
# unchanged nets are untouchable, so nothing of release 1.0 is sized.
note "[protect_start $instances_before $nets_before] nets open to repair"
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin $eco_design_margin -cap_margin $eco_design_margin
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -setup_margin $setup_margin -max_iterations $eco_setup_iterations
set before_hold [instance_state]
release_start
protect_start $instances_before $nets_before 0
if {[catch {repair_timing -hold -hold_margin $lh_hold_margin} message]} {
    note "hold repair stopped: $message"
    if {![info exists ::env(LH_TRIAL)]} {
        error $message
    }
}
restore_start_masters $instances_before
set hold_buffers [dict keys [changed_instances $before_hold]]
release_start
note [format "repair: estimated setup %.3f ns at ss, hold %.3f ns at ff, %d hold buffers" \
    [worst_slack -corner slow -max] [worst_slack -corner fast -min] [llength $hold_buffers]]
set handle [open $report_dir/hold_buffers_insert.txt w]
puts $handle [join $hold_buffers \n]
close $handle

# Legalization of every new cell in free sites
set added [legalize_added $instances_before]
foreach inst $added {
    lassign [inst_centre $inst] x y
    if {[info exists place([$inst getName])]} {
        lassign $place([$inst getName]) px py
        note [format "placed %s (%s) at %.2f %.2f, %.1f um from its mean place" [$inst getName] \
            [[$inst getMaster] getName] $x $y [expr {abs($x - $px) + abs($y - $py)}]]
    } else {
        note [format "placed %s (%s) at %.2f %.2f" [$inst getName] [[$inst getMaster] getName] $x $y]
    }
}

# Gate copies again, for groups of at most six flops within the gate span
# of their legal places. Groups by bit index put flops up to 170 um apart
# under one copy in run r18, and 29 clock pins over 150 ps at tt.
set state [instance_state]
set vacated {}
foreach {module gate} {
    lh_ahb_regs u_ahb_regs.u_lock_thresh_gate.u_gate
    lh_cfg_link u_cfg_link.u_cfg_gate.u_gate
} {
    set items {}
    dict for {name info} $clock_cells {
        if {[lindex $info 0] ne $module} {
            continue
        }
        set copy [find_inst $name]
        set output [[$copy findITerm GCLK] getNet]
        foreach iterm [$output getITerms] {
            if {[$iterm isInputSignal]} {
                lappend items [list $iterm {*}[inst_centre [$iterm getInst]] 1]
            }
        }
        lappend vacated [list $name [[$copy getMaster] getName] {*}[$copy getLocation] [$copy getOrient]]
        dict unset clock_cells $name
        odb::dbInst_destroy $copy
        odb::dbNet_destroy $output
    }
    set index 0
    foreach group [group_items $items $gate_flops $gate_flop_span] {
        set copy [copy_of_gate $gate [incr index]]
        set output [[$copy findITerm GCLK] getNet]
        foreach item $group {
            [lindex $item 0] disconnect
            [lindex $item 0] connect $output
        }
        [$copy findITerm CLK] connect [[[find_inst $gate] findITerm CLK] getNet]
        dict set clock_cells [$copy getName] [list $module gate $gate]
    }
    note "$module: [llength $items] flops in $index groups of at most $gate_flops within $gate_flop_span um"
}

# Clock cells again, to the middle of their flops' legal places and on the
# tree node nearest there
dict for {name info} $clock_cells {
    set inst [find_inst $name]
    set output [expr {[lindex $info 1] eq "gate" ? "GCLK" : "X"}]
    set input [expr {[lindex $info 1] eq "gate" ? "CLK" : "A"}]
    set points {}
    foreach iterm [[[$inst findITerm $output] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend points [inst_centre [$iterm getInst]]
        }
    }
    set place($name) [mean_point $points]
    set root [tree_root [[$inst findITerm $input] getNet]]
    set node [nearest_node $root $place($name) [dict keys $clock_cells]]
    [$inst findITerm $input] disconnect
    [$inst findITerm $input] connect $node
    $inst setLocation 0 0
}
foreach inst [legalize_added $state $vacated] {
    lassign [inst_centre $inst] x y
    lassign $place([$inst getName]) px py
    set input [expr {[string match *dlclkp* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    note [format "clock cell %s at %.2f %.2f, %.1f um from the middle of its flops, on %s" [$inst getName] \
        $x $y [expr {abs($x - $px) + abs($y - $py)}] [[[$inst findITerm $input] getNet] getName]]
}
global_connect

# Changed nets lose their wires and get new guides
note "wires removed from [destroy_changed_wires $instances_before $nets_before] nets"
global_route -end_incremental -allow_congestion \
    -congestion_report_file $report_dir/insert_congestion.rpt
write_db $out_dir/7_1_insert.odb
close $record
