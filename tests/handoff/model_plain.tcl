source flow/load.tcl

# a max view as write_timing_model writes it, without the derates
set corner $::env(CORNER)
read_libraries $corner
read_db $::env(HANDOFF_DB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
write_timing_model -library_name smg_$corner -cell_name smg $::env(PLAIN_LIB)
