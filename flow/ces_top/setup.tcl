# ces_top block settings

set design ces_top
set top_module ces_top
set build_dir build/ces_top
set report_dir $build_dir/reports

# Eight threads everywhere, so that reruns give the same database
set threads 8

# Kit views
set kit_dir $::env(PDK_ROOT)/sky130A/libs.ref
set tech_lef $kit_dir/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
set cell_lef $build_dir/views/sky130_fd_sc_hd.lef
set site unithd

set sram_masters {
    sky130_sram_2kbyte_1rw1r_32x512_8
    sky130_sram_1kbyte_1rw1r_32x256_8
}
set sram_lefs {}
set sram_models {}
foreach master $sram_masters {
    lappend sram_lefs $build_dir/views/$master.lef
    lappend sram_models $kit_dir/sky130_sram_macros/verilog/$master.v
}

# Corners: ss for setup and synthesis, ff for hold. The SRAM views are the
# run-time copies of the typical view, one for each corner.
set corners {slow fast}
foreach corner $corners {
    set sram_libs($corner) {}
    foreach master $sram_masters {
        lappend sram_libs($corner) $build_dir/views/$master.$corner.lib
    }
}
set corner_lib(slow) $kit_dir/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set corner_lib(fast) $kit_dir/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
set synth_corner slow

# Constraints; the flow times the functional mode
set sdc_file constraints/ces_top.func.sdc

# Synthesis
set synth_delay_target_ps 9000
set synth_dont_use {
    sky130_fd_sc_hd__probe_*
    sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__sdf*
    sky130_fd_sc_hd__sedf*
    sky130_fd_sc_hd__edf*
    sky130_fd_sc_hd__dlclkp*
    sky130_fd_sc_hd__sdlclkp*
}
set tie_cell {sky130_fd_sc_hd__conb_1 HI LO}
set port_buffer {sky130_fd_sc_hd__buf_4 A X}
set sram_read_buffer {sky130_fd_sc_hd__buf_4 A X}

# Floorplan
set utilization 0.46
set aspect_ratio 1.4
set core_margin {10.12 10.88}

# The core was sized at RTL freeze and is kept since, so that the outline
# stays the frozen one. RTL changes after the freeze raise the starting
# utilization instead.
set frozen_core {2615.10 1860.48}
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14
set macro_halo 10.0
set macro_spacing 60.0
set macro_edge_clearance 20.0
set west_band 300.0
set east_band 230.0
set jitter_buffer_channel 80.0
set macro_row_clearance 40.0
set state_port1_gap 130.0
set horizontal_pin_layer met3
set vertical_pin_layer met2

# Wire capacitance (pF/um) of each layer at each corner, for the estimates
# that placement, the clock stage and repair work on. Fitted on the routed
# database of run r04 to its extraction with the kit's maximum and minimum
# rules; the technology LEF gives about half as much.
set layer_capacitance(slow) {met1 1.902e-04 met2 1.568e-04 met3 2.004e-04 met4 1.726e-04 met5 2.507e-04}
set layer_capacitance(fast) {met1 1.595e-04 met2 1.247e-04 met3 1.716e-04 met4 1.559e-04 met5 2.219e-04}
# Wire resistance (ohm/um), fitted the same way on nets of 20 um and more.
# The rules give met1 and met2 nearly twice the LEF's 0.893 ohm/um at ss.
set layer_resistance(slow) {met1 1.667 met2 1.667 met3 0.232 met4 0.232 met5 0.0232}
set layer_resistance(fast) {met1 0.938 met2 0.938 met3 0.127 met4 0.127 met5 0.0138}

# Routing layers
set min_routing_layer met1
set max_routing_layer met5
set min_clock_layer met3

# Scan
set scan_chains 16
set scan_domains {core u_clk_core hclk u_clk_h tdm_ref u_clk_tdm}

# Placement. A low target density spreads the cells into the west, north
# and south bands and keeps them from packing the channels between macros.
set place_density 0.35
set setup_margin 0.05
# Repair of slew and capacitance keeps this share (%) of each limit in hand
# for the difference between estimated and extracted wires
set repair_slew_margin 20
set repair_cap_margin 20
