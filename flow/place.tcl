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
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_file

set cells 0
set slvt 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}

set channel [open [file join $report_dir place_summary.txt] w]
puts $channel [format "%-24s %s" corner slow]
puts $channel [format "%-24s %.1f" setup_wns_ps [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $channel [format "%-24s %.1f" setup_tns_ps [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $channel [format "%-24s %d" setup_violations [sta::endpoint_violation_count max]]
puts $channel [format "%-24s %.1f" hold_wns_ps [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $channel [format "%-24s %d" cells $cells]
puts $channel [format "%-24s %.1f" cell_area_um2 $cell_area]
puts $channel [format "%-24s %.1f" slvt_pct [expr {100.0 * $slvt / $cells}]]
puts $channel [format "%-24s %d" max_slew_violations [sta::max_slew_violation_count]]
puts $channel [format "%-24s %d" max_cap_violations [sta::max_capacitance_violation_count]]
puts $channel [format "%-24s %d" max_fanout_violations [sta::max_fanout_violation_count]]
close $channel

# congestion from a global route of the placed cells
global_route -congestion_report_file [file join $report_dir place_congestion.rpt] -allow_congestion -verbose
