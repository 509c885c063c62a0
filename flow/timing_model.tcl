source [file join [file dirname [file normalize [info script]]] load.tcl]

# One corner a session. With several corners loaded, each model would get the slow corner's clock to
# output, which hides hold misses at the chip.
set corner $::env(HANDOFF_CORNER)
set handoff_dir [file join $build_dir handoff]
read_libraries $corner
read_db $::env(HANDOFF_DB)
read_spef [file join $handoff_dir smg_$corner.spef]

# The integration SDC of the functional mode sets no driving cell, so the arcs start at the clock pin.
set ::clock_tree_built 1
read_sdc [file join $handoff_dir smg_func.sdc]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_timing_model -library_name smg_$corner -cell_name smg [file join $handoff_dir smg_$corner.lib.part]
file rename -force [file join $handoff_dir smg_$corner.lib.part] [file join $handoff_dir smg_$corner.lib]
