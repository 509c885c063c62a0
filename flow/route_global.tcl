source [file join [file dirname [file normalize [info script]]] load.tcl]

load_stage [file join $build_dir cts.odb] {slow fast} 1
# hold repair may use the kit's delay cells, as from the clock tree on
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
routing_setup
set_placement_padding -global -left $::env(PLACE_PAD) -right $::env(PLACE_PAD)

pin_access
global_route -congestion_report_file [file join $report_dir route_global_congestion.rpt] -allow_congestion -verbose
estimate_parasitics -global_routing
stage_summary route_global_before_repair

# repair on global-route parasitics
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing

repair_timing -setup -repair_tns 100 -setup_margin $::env(ROUTE_SETUP_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) -verbose
detailed_placement

# The hold buffers crowd the pin registers on the west edge, and an incremental route of the nets that
# moved left 15,122 of overflow there. A full route spreads them again.
utl::teeStringBegin
global_route -allow_congestion -verbose -congestion_report_file [file join $report_dir route_global_congestion.rpt]
set route_log [utl::teeStringEnd]
check_placement -verbose
global_connect
estimate_parasitics -global_routing
write_stage route_global

# reports
set timing_file [file join $report_dir route_global_timing.txt]
report_checks -path_delay max -scenes slow -group_path_count 20 -format end -digits 1 > $timing_file
report_checks -path_delay min -scenes fast -group_path_count 20 -format end -digits 1 >> $timing_file
report_checks -path_delay max -scenes slow -group_path_count 4 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 >> $timing_file
report_checks -path_delay min -scenes fast -group_path_count 4 -format full_clock_expanded -digits 1 >> $timing_file
report_check_types -max_slew -max_capacitance -violators >> $timing_file
set skew_file [file join $report_dir route_global_skew.txt]
report_clock_skew -scenes slow -digits 1 > $skew_file
report_clock_skew -scenes fast -digits 1 >> $skew_file

stage_summary route_global
set channel [open [file join $report_dir route_global_summary.txt] a]
puts $channel [format "%-28s %s" global_route_overflow [route_overflow $route_log]]
close $channel
