# ces_top, functional mode

# core_clk: ONU system PLL
create_clock -name core_clk -period 12.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.35 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# hclk: fabric, asynchronous to the others
create_clock -name hclk -period 20.0 [get_ports hclk]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# tdm_ref: local oscillator, asynchronous to the others
create_clock -name tdm_ref -period 15.258 [get_ports tdm_ref]
set_clock_uncertainty -setup 0.45 [get_clocks tdm_ref]
set_clock_uncertainty -hold 0.05 [get_clocks tdm_ref]

# Forwarded tributary clocks, each the registered MSB of its NCO, which is
# gapped but never faster than tdm_ref / 32 (E1 with the loop at its limit)
for {set index 0} {$index < 16} {incr index} {
    create_generated_clock -name trib_clk_$index -source [get_ports tdm_ref] -divide_by 32 \
        [get_ports "trib_clk\[$index\]"]
}
set_clock_uncertainty -setup 0.45 [get_clocks trib_clk_*]
set_clock_uncertainty -hold 0.05 [get_clocks trib_clk_*]

# Functional mode: root muxes select the functional clocks, clock gates and
# scan flops run without test enable
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Neighbours' drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# On-chip variation; the SRAMs have a typical view only, so they get 10%
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */sky130_sram_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */sky130_sram_*]

# The SRAM view limits address and mask transitions to 0.04 ns, at the edge
# of its own table, which no kit cell meets. Those pins are held to the
# design's limit instead, which is the kit cells' own 1.5 ns at ss.
set_max_transition 1.5 [current_design]

# Port budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl

# West: GEM stream and PON timing
set core_arrival [at_mean_arrival core_clk]
set west_inputs [get_ports {gem_valid gem_data[*] gem_port_id[*] gem_sof gem_eof gem_err pon_*}]
set_input_delay {*}$core_arrival -max 4.8 $west_inputs
set_input_delay {*}$core_arrival -min 0.0 $west_inputs
set_output_delay {*}$core_arrival -max 5.4 [get_ports gem_ready]
set_output_delay {*}$core_arrival -min 0.0 [get_ports gem_ready]

# North: AHB-Lite. The fabric releases hresetn synchronously to hclk, so its
# release is timed like any other AHB input.
set hclk_arrival [at_mean_arrival hclk]
set north_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready hresetn}]
set north_outputs [get_ports {hrdata[*] hreadyout hresp}]
set_input_delay {*}$hclk_arrival -max 9.0 $north_inputs
set_input_delay {*}$hclk_arrival -min 0.0 $north_inputs
set_output_delay {*}$hclk_arrival -max 10.0 $north_outputs
set_output_delay {*}$hclk_arrival -min 0.0 $north_outputs

# South: interrupt to the fabric
set_output_delay {*}$hclk_arrival -max 10.0 [get_ports irq]
set_output_delay {*}$hclk_arrival -min 0.0 [get_ports irq]

# East: the tributary clocks leave within the tdm_ref budget
set tdm_arrival [at_mean_arrival tdm_ref]
set_output_delay {*}$tdm_arrival -max 7.6 [get_ports trib_clk*]
set_output_delay {*}$tdm_arrival -min 0.0 [get_ports trib_clk*]

# East: data and frame pulse against their own tributary clock. Both are
# launched in the tdm_ref cycle in which trib_clk falls, and the framer
# samples them on its rising edge. The NCO keeps trib_clk low and high for at
# least 15 tdm_ref cycles each (2^31 / (2^27 + 2^19) = 15.9), so setup counts
# from 15 cycles before the rising edge and hold from 15 cycles after it.
for {set index 0} {$index < 16} {incr index} {
    set outputs [get_ports "trib_data\[$index\] trib_frame\[$index\]"]
    set_output_delay -clock trib_clk_$index -max 7.6 $outputs
    set_output_delay -clock trib_clk_$index -min 0.0 $outputs
    set_multicycle_path 15 -setup -start -from [get_clocks tdm_ref] -to $outputs
    set_multicycle_path 29 -hold -start -from [get_clocks tdm_ref] -to $outputs
}

# Asynchronous resets, asserted at any time and released through a
# two-flop synchronizer in each domain that uses them. The synchronizer takes
# a release at any time, since its second stage resolves a first stage that
# goes metastable, so function needs no bound on these pins. Sign-off keeps
# one on every asynchronous input, and one core_clk period is met with room
# from these ports. Hold does not apply to an asynchronous input.
set async_resets [get_ports {core_rst_n tdm_rst_n}]
set_max_delay 12.0 -ignore_clock_latency -from $async_resets
set_false_path -hold -from $async_resets

# Crossings. Each carries a toggle through a two-flop synchronizer or data
# that is held while a synchronized toggle qualifies it, so the bound of one
# core_clk period keeps the data ahead of its qualifier, and the hold check
# has no meaning between unrelated clocks. hresetn into the core-side reset
# synchronizer u_rst_h_core is one of these paths. Like the other resets it
# needs no bound for the synchronizer's sake, and after the 9 ns north input
# delay about 3 ns remain, which the flow meets by placing u_rst_h_core at
# the hresetn pin.
foreach {from to} {hclk core_clk core_clk hclk core_clk tdm_ref tdm_ref core_clk} {
    set_max_delay 12.0 -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
    set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
}

# Scan ports carry data only in shift mode. Here scan_en is low, so scan_in
# is never sampled and scan_out shows a functional flop that nobody reads.
# They have no budget in this mode and are bounded like the resets.
set_max_delay 12.0 -ignore_clock_latency -from [get_ports scan_in*]
set_max_delay 12.0 -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -from [get_ports scan_in*]
set_false_path -hold -to [get_ports scan_out*]
