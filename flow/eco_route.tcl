source [file join [file dirname [file normalize [info script]]] load.tcl]
source [file join [file dirname [file normalize [info script]]] eco_common.tcl]

# The detailed route of the ECO stage, in a session of its own. It reads the database that flow/eco.tcl
# or a stopped attempt of this script wrote (ECO_ROUTE_DB), with the nets to route left without wires and
# the kept nets without their non-default rules, whose names the state file holds.
#
# A pin of a net that the repair never touched can lose its access to a new neighbor (DRT-1231), and the
# route stops. In join-a the route that followed such a stop in the same session left five M2 shorts, and
# every later route in that session left the same five at the same places, also after every signal wire
# had been destroyed and after the new cells beside them had been moved, which points to state that the
# router keeps from the stopped run. This script therefore destroys the wire of each such net, writes the
# database and exits with status 3, and flow/eco.sh runs it again on that database in a new session, at
# most three times. A route that ends with violations stops the stage.
load_stage $::env(ECO_ROUTE_DB) {slow fast} 1
routing_setup
set block [ord::get_db_block]
source [file join $build_dir eco_state.tcl]
set rules [rule_objects $block $rule_names]

if {$changed_count > 0} {
  if {![grt::have_routes]} {
    error "eco: $::env(ECO_ROUTE_DB) holds no global routes"
  }
  utl::teeStringBegin
  set failed [catch {
    detailed_route -output_drc [file join $report_dir eco_drc.rpt] -droute_end_iter $::env(ROUTE_ITERATIONS) \
      -drc_report_iter_step 10 -verbose 1
  } message]
  set route_log [utl::teeStringEnd]
  if {$failed} {
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
    if {$pins eq {}} {
      error "eco: detailed route failed: $message"
    }
    foreach {line pin} $pins {
      set term [$block findITerm $pin]
      if {$term eq "NULL"} {
        set term [$block findBTerm $pin]
      }
      set net [$term getNet]
      puts "eco: rerouting [$net getName] for the access of $pin"
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      if {[dict exists $rules [$net getName]]} {
        $net setNonDefaultRule [dict get $rules [$net getName]]
        dict unset rules [$net getName]
      }
    }
    write_stage eco_retry
    set channel [open [file join $build_dir eco_state.tcl] a]
    puts $channel [list set rule_names [rule_names $rules]]
    close $channel
    puts "eco: the route stopped on [expr {[llength $pins] / 2}] pins without access; routing again in a new session"
    exit 3
  }
  set violations [drt::detailed_route_num_drvs]
} else {
  set markers [$block findMarkerCategory DRC]
  if {$markers eq "NULL"} {
    error "eco: route.odb holds no DRC markers from its detailed route"
  }
  set violations [$markers getMarkerCount]
}
dict for {name rule} $rules {
  [$block findNet $name] setNonDefaultRule $rule
}
if {$violations > 0} {
  error "eco: the detailed route left $violations violations (eco_drc.rpt)"
}

# The kit's technology LEF carries no antenna rules, so this check has nothing to hold.
check_antennas -report_file [file join $report_dir eco_antennas.txt]

global_connect
write_stage eco_routed
set channel [open [file join $build_dir eco_state.tcl] a]
puts $channel [list set violations $violations]
close $channel
