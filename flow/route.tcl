source [file join [file dirname [file normalize [info script]]] load.tcl]

# Detailed routing takes the better part of an hour, so it starts only from a global route without overflow.
set channel [open [file join $report_dir route_global_summary.txt]]
set overflow unknown
foreach line [split [read $channel] \n] {
  regexp {^global_route_overflow\s+(\S+)} $line -> overflow
}
close $channel
if {$overflow ne "0"} {
  error "route: the global route left an overflow of $overflow"
}

load_stage [file join $build_dir route_global.odb] {slow fast} 1
routing_setup
if {![grt::have_routes]} {
  error "route: route_global.odb holds no global routes"
}

detailed_route -output_drc [file join $report_dir route_drc.rpt] -droute_end_iter $::env(ROUTE_ITERATIONS) \
  -drc_report_iter_step 10 -verbose 1

# The kit's technology LEF carries no antenna rules, so this check has nothing to hold and no diode
# cell exists to repair with. It runs so that a kit with rules would show them here.
check_antennas -report_file [file join $report_dir route_antennas.txt]

set violations [drt::detailed_route_num_drvs]
global_connect
write_stage route

estimate_parasitics -global_routing
stage_summary route
set channel [open [file join $report_dir route_summary.txt] a]
puts $channel [format "%-28s %s" drc_violations $violations]
puts $channel [format "%-28s %s" design_routed [design_is_routed]]
close $channel
