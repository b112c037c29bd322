# Synthesis, flat, mapped for delay at the slow corner

yosys -import

source flow/$::env(DESIGN)/setup.tcl
set liberty $corner_lib($synth_corner)
file mkdir $report_dir

# Kit cells and macros stay black boxes. The kit's SRAM models are parsed
# only for their ports and parameters, and they declare a memory after use.
read_liberty -lib $liberty
set blackboxes {}
foreach master $sram_masters {
    lappend blackboxes --blackboxed-module $master
}
read_slang --top $top_module --ignore-assertions --allow-use-before-declare \
    {*}$blackboxes {*}$sram_models {*}$::env(RTL_FILES)
hierarchy -check -top $top_module

# The macros' model parameters (VERBOSE and its sizes) have no place in the netlist
foreach model $sram_models {
    set handle [open $model]
    set names [regexp -all -inline -line {^\s*parameter\s+(\w+)} [read $handle]]
    close $handle
    foreach {match name} $names {
        setparam -unset $name t:sky130_sram_*
    }
}

# Macros and kit cells that the RTL instantiates are kept as written
setattr -set keep 1 t:sky130_sram_* t:sky130_fd_sc_hd__*

synth -top $top_module -flatten -run :fine

# Assertions are for simulation only
chformal -remove
delete {t:$print} {t:$check}

opt -fast -full
memory_map
opt -full
techmap
opt -fast

# Flops take the names of the registers they hold
yosys rename -wire {t:$_*DFF*} {t:$_DLATCH*}
opt -purge

set dont_use_args {}
foreach cell $synth_dont_use {
    lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $liberty {*}$dont_use_args
opt

# No adder map: ABC restructures carry chains for delay
set constraints $build_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell sky130_fd_sc_hd__buf_2"
puts $handle "set_load 10"
close $handle
abc -D $synth_delay_target_ps -liberty $liberty -constr $constraints {*}$dont_use_args \
    -script "+strash;dch,-f;map,-B,0.9,{D};topo;stime,-c;buffer,-c;upsize,-c,{D};dnsize,-c,{D}"

setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell [lindex $tie_cell 0] [lindex $tie_cell 1] -locell [lindex $tie_cell 0] [lindex $tie_cell 2]
insbuf -buf {*}$port_buffer
opt_clean -purge

tee -o $report_dir/1_synth_check.txt check -assert -mapped
tee -o $report_dir/1_synth_stat.txt stat -liberty $liberty

write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
