# The new logic alone, one module at a time, mapped like the full synthesis

yosys -import

source flow/ces_top/setup.tcl
set liberty $corner_lib($synth_corner)
set out_dir $::env(ECO_LOGIC_DIR)
file mkdir $out_dir

set dont_use_args {}
foreach cell $synth_dont_use {
    lappend dont_use_args -dont_use $cell
}
set constraints $out_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell sky130_fd_sc_hd__buf_2"
puts $handle "set_load 10"
close $handle

foreach module {lh_ahb_regs lh_cfg_link lh_dpll} {
    design -reset
    read_liberty -lib $liberty
    read_verilog -sv eco/lock_hysteresis/eco_logic.v
    hierarchy -check -top $module
    synth -top $module -flatten -run :fine
    opt -fast -full
    techmap
    opt -fast

    # Flops take the names of the registers they hold
    yosys rename -wire {t:$_*DFF*}
    opt -purge
    dfflibmap -liberty $liberty {*}$dont_use_args
    opt
    abc -D $synth_delay_target_ps -liberty $liberty -constr $constraints {*}$dont_use_args \
        -script "+strash;dch,-f;map,-B,0.9,{D};topo;stime,-c;buffer,-c;upsize,-c,{D};dnsize,-c,{D}"
    setundef -zero
    splitnets
    opt_clean -purge
    hilomap -singleton -hicell [lindex $tie_cell 0] [lindex $tie_cell 1] -locell [lindex $tie_cell 0] [lindex $tie_cell 2]
    opt_clean -purge

    tee -o $out_dir/$module.check.txt check -assert -mapped
    tee -o $out_dir/$module.stat.txt stat -liberty $liberty
    write_verilog -noattr -noexpr -nohex -nodec $out_dir/$module.v
    write_json $out_dir/$module.json
}
