# Repair and detailed placement

source flow/lib.tcl
source flow/$::env(DESIGN)/setup.tcl
load_stage $build_dir/3_2_scan.odb

# The flow leaves the scan enable free. Under case analysis its net, which
# reaches every scan flop, would get no buffer tree, and the shift paths
# between neighbouring flops no hold repair. Sign-off's modes hold it.
unset_case_analysis [get_ports scan_en]
set buffer_cell [lindex $port_buffer 0]

estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell $buffer_cell

# buffer_ports skips the ports under case analysis
foreach port {test_mode scan_en} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    insert_buffer -buffer_cell $buffer_cell -net [$net getName] -buffer_name ${port}_input_buffer
}

# The core-side synchronizer of hresetn sits by the pin, behind its own
# copy of the test_mode gate that the AHB side shares, and of the inverter
# ahead of that gate where synthesis puts one. Its
# release is bounded by one core_clk period from the AHB input delay, which
# leaves about 3 ns for the wire, and the shared gate drives the whole AHB
# reset tree.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set reset_port [$block findBTerm hresetn]
set reset_buffer ""
foreach iterm [[$reset_port getNet] getITerms] {
    if {[$iterm isInputSignal]} {
        set reset_buffer [$iterm getInst]
    }
}
set reset_tree [[$reset_buffer findITerm [lindex $port_buffer 2]] getNet]
set sync_cells {}
foreach inst [$block getInsts] {
    if {[string match u_rst_h_core.* [$inst getName]] && [$inst findITerm RESET_B] ne "NULL"} {
        lappend sync_cells $inst
    }
}
if {[llength $sync_cells] != 2} {
    error "u_rst_h_core has [llength $sync_cells] flops, not 2"
}
set clear_gate [[[[[lindex $sync_cells 0] findITerm RESET_B] getNet] getFirstOutput] getInst]

# Global placement's repair may have buffered the inverter's output, so
# buffers between the inverter and the gate are passed
set inverter ""
set direct 0
foreach input [$clear_gate getITerms] {
    if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
        continue
    }
    set net [$input getNet]
    if {$net eq $reset_tree} {
        set direct 1
        continue
    }
    while {[$net getFirstOutput] ne "NULL" && $inverter eq ""} {
        set driver [[$net getFirstOutput] getInst]
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] eq $reset_tree} {
                set inverter $driver
                set inverted_input [$input getNet]
            }
        }
        if {![string match *__buf_* [[$driver getMaster] getName]]} {
            break
        }
        set net [[$driver findITerm A] getNet]
    }
}
if {$inverter eq "" && !$direct} {
    error "hresetn reaches the gate [$clear_gate getName] neither directly nor through one cell"
}

proc copy_cell {original name replaced} {
    set block [ord::get_db_block]
    set copy [odb::dbInst_create $block [$original getMaster] $name]
    set output [odb::dbNet_create $block ${name}_net]
    foreach iterm [$original getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [$copy findITerm [[$iterm getMTerm] getName]]
        if {[$iterm isOutputSignal]} {
            $pin connect $output
        } elseif {[dict exists $replaced [$net getName]]} {
            $pin connect [dict get $replaced [$net getName]]
        } else {
            $pin connect $net
        }
    }
    return [list $copy $output]
}
set copies {}
set replaced {}
if {$inverter ne ""} {
    lassign [copy_cell $inverter hresetn_core_sync_inverter {}] inverter_copy inverted
    lappend copies $inverter_copy
    dict set replaced [$inverted_input getName] $inverted
}
lassign [copy_cell $clear_gate hresetn_core_sync_gate $replaced] gate_copy clear_copy
lappend copies $gate_copy
foreach cell $sync_cells {
    set pin [$cell findITerm RESET_B]
    $pin disconnect
    $pin connect $clear_copy
}

set pin_box [$reset_port getBBox]
set sync_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set sync_y [expr {[[$block getCoreArea] yMax] - round(20.0 * $dbu)}]
foreach cell [list {*}$copies {*}$sync_cells] {
    $cell setLocation $sync_x $sync_y
    $cell setPlacementStatus PLACED
    incr sync_x [[$cell getMaster] getWidth]
}
puts "u_rst_h_core: [join [lmap cell $sync_cells {$cell getName}]] behind [join [lmap cell $copies {$cell getName}] { and }]"

# Each SRAM read-data pin drives one buffer at the macro edge: the pins'
# capacitance limit (27.6 fF) allows only a short wire
set read_buffers 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            error "no shape for [$inst getName]/[[$iterm getMTerm] getName]"
        }
        insert_buffer -buffer_cell [lindex $sram_read_buffer 0] -net [$net getName] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name [$inst getName]_read_buffer_$read_buffers
        incr read_buffers
    }
}
puts "SRAM read-data buffers: $read_buffers"

# One tie cell beside each tied pin. Run r05 shared one across the die, and
# its long net broke the slew limit on the SRAM pins that it reached.
lassign $tie_cell tie_master tie_high tie_low
repair_tie_fanout -separation 5.0 $tie_master/$tie_high
repair_tie_fanout -separation 5.0 $tie_master/$tie_low

# Probe cells have shapes on met4 and met5, where the power grid runs
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe* */sky130_fd_sc_hd__lpflow_*}]
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin $setup_margin
global_connect

# A tie cell that abuts some cells breaks the npc.2 rule
set_placement_padding -masters [lindex $tie_cell 0] -left 1 -right 1
detailed_placement
check_placement -verbose
estimate_parasitics -placement

save_stage 3_place
report_stage_timing 3_place
report_design_area
