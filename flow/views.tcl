# Hand-off views of the finished block: the abstract, or one corner's model

source flow/lib.tcl
source flow/$::env(DESIGN)/setup.tcl
set input_dir [expr {[info exists ::env(FINISH_DIR)] ? $::env(FINISH_DIR) : $build_dir}]
set handoff_dir $input_dir/handoff
set view $::env(VIEW)
set_thread_count $threads
read_db $input_dir/6_final.odb
file mkdir $handoff_dir

if {$view eq "abstract"} {
    write_abstract_lef -bloat_occupied_layers $handoff_dir/$design.lef
    exit
}
if {$view ni $corners} {
    error "views: VIEW is abstract or one of $corners, not $view"
}

# One corner a session. With several loaded, every model gets the slow
# corner's clock-to-output, which hides hold misses at the level above.
read_liberty $corner_lib($view)
foreach library $sram_libs($view) {
    read_liberty $library
}

# The model is written from constraints without the input driving cell,
# which write_timing_model would count into every input arc
set model_sdc $input_dir/$design.model.sdc
set source [open $sdc_file]
set handle [open $model_sdc w]
set dropped 0
while {[gets $source line] >= 0} {
    if {[regexp {^\s*set_driving_cell\M} $line]} {
        incr dropped
        continue
    }
    puts $handle $line
}
close $source
close $handle
if {!$dropped} {
    error "views: no set_driving_cell in $sdc_file to leave out"
}

set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]
read_spef $input_dir/6_final_$view.spef
write_timing_model -library_name ${design}_$view $handoff_dir/${design}_$view.lib
