source [file join [file dirname [file normalize [info script]]] load.tcl]

load_stage [file join $build_dir place_global.odb] slow
estimate_parasitics -placement

# The detailed placer takes a partial blockage for a full one and cannot legalize the cells that global
# placement left in the macro channels, so the channel limits end with global placement.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}

repair_design
repair_tie_fanout -separation 0 [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout -separation 0 [lindex $tie_high 0]/[lindex $tie_high 1]
set_placement_padding -global -left $::env(PLACE_PAD) -right $::env(PLACE_PAD)
detailed_placement
estimate_parasitics -placement

repair_timing -setup -skip_last_gasp -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement
write_stage place

# timing at the slow corner
set timing_file [file join $report_dir place_timing.txt]
report_checks -path_delay max -group_path_count 40 -sort_by_slack -format end -digits 1 > $timing_file
report_checks -path_delay max -group_path_count 8 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 >> $timing_file
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 1 >> $timing_file
report_check_types -max_slew -max_capacitance -violators >> $timing_file

stage_summary place

# congestion from a global route of the placed cells
routing_setup
utl::teeStringBegin
global_route -congestion_report_file [file join $report_dir place_congestion.rpt] -allow_congestion -verbose
set route_log [utl::teeStringEnd]
set channel [open [file join $report_dir place_summary.txt] a]
puts $channel [format "%-28s %s" global_route_overflow [route_overflow $route_log]]
close $channel
