# ces_top, scan shift mode

# scan_clk reaches every domain through its root mux
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 0.6 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# Shift mode: root muxes select scan_clk, scan flops take SCD, clock gates
# are held open and every internal reset is held inactive
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Neighbours' drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# On-chip variation; the SRAMs have a typical view only, so they get 10%
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */sky130_sram_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */sky130_sram_*]

# SRAM address and mask pins are held to the design's limit, as in func
set_max_transition 1.5 [current_design]

# Every port against scan_clk, the tester's clock
source /opt/signoff/sdc.tcl
set scan_arrival [at_mean_arrival scan_clk]
set inputs {}
foreach port [all_inputs -no_clocks] {
    if {[get_property $port name] ni {test_mode scan_en}} {
        lappend inputs $port
    }
}
set_input_delay {*}$scan_arrival -max 8.0 $inputs
set_input_delay {*}$scan_arrival -min 0.0 $inputs
set_output_delay {*}$scan_arrival -max 8.0 [all_outputs]
set_output_delay {*}$scan_arrival -min 0.0 [all_outputs]
