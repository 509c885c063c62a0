source [file join [file dirname [file normalize [info script]]] load.tcl]
source [file join [file dirname [file normalize [info script]]] eco_common.tcl]

# The closing session of the ECO stage: the routed block's extraction, the threshold rounds and the hold
# flavor rounds, on the database that flow/eco_route.tcl wrote.
load_stage [file join $build_dir eco_routed.odb] {slow fast} 1
routing_setup
set block [ord::get_db_block]
source [file join $build_dir eco_state.tcl]
define_process_corner -ext_model_index 0 X

# extracted timing after the repair
read_extraction eco

# threshold round
# The route of the changed nets moves their wires, so the extracted slack can fall under the margin again
# (eco-k: +12.3 ps at the repair, +5.0 ps once routed and extracted). The kit's threshold flavors of a cell
# differ only in their implant layers, so a change of flavor keeps every wire, and the extraction above
# still holds. A swap of master calls back into the global router, which needs an incremental session and
# then drops the wires of the cell's nets (nine nets in a trial on eco-k). Every wire is therefore copied
# aside, and each dropped one is put back, since its shapes still fit the new flavor.
proc threshold_round {block} {
  set masters_before {}
  foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
  }
  set held {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set copy [odb::dbWire_create $block 1]
      $copy append $wire
      lappend held $net $copy
    }
  }
  global_route -start_incremental
  repair_timing -setup -setup_margin $::env(ECO_THRESHOLD_MARGIN) -sequence vt_swap -verbose

  set swapped {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters_before $name]} {
      error "eco: the threshold round added $name"
    }
    set before [dict get $masters_before $name]
    set after [[$inst getMaster] getName]
    if {$before eq $after} {
      continue
    }
    if {![regexp {^(.+)_ASAP7_75t_\w+$} $before -> base_before] || ![regexp {^(.+)_ASAP7_75t_\w+$} $after -> base_after]
        || $base_before ne $base_after} {
      error "eco: the threshold round changed $name from $before to $after, which is more than its flavor"
    }
    puts "eco: $name from $before to $after for setup"
    lappend swapped $inst
  }
  if {[llength [$block getInsts]] != [dict size $masters_before]} {
    error "eco: the threshold round removed cells"
  }

  # put back dropped wires
  set swapped_nets {}
  foreach inst $swapped {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set swapped_nets [[$iterm getNet] getName] 1
      }
    }
  }
  # The repair also drops the wires of cells that it tries and then takes back (on rel-y's first ECO,
  # clknet_leaf_25_u_dta.clock_3, whose cells all kept their masters). Every cell has been checked above to
  # keep its master or change only its flavor, so each dropped wire still fits and is put back.
  set restored 0
  foreach {net copy} $held {
    if {[$net getWire] eq "NULL"} {
      if {![dict exists $swapped_nets [$net getName]]} {
        puts "eco: the threshold round dropped the wire of [$net getName], which no swapped cell drives or loads"
      }
      [odb::dbWire_create $net] append $copy
      incr restored
    }
    odb::dbWire_destroy $copy
  }
  if {![design_is_routed -verbose]} {
    error "eco: nets are left without wires after the threshold round"
  }
  return [list $swapped $restored]
}

# A dropped and restored wire has lost its parasitics, and the timer reads the net without its wire until the
# extraction is read again. On rel-x the round swapped one cell on the path into u_dta.exact_1, whose
# restored nets made it read +24.5 ps, and the final extraction read +5.7 ps. The flavors keep every wire, so
# the extraction of the routed ECO still holds: each round reads it again, and the rounds go on until one
# swaps nothing.
set swapped_all {}
for {set round 1} {$round <= $::env(ECO_THRESHOLD_ROUNDS)} {incr round} {
  lassign [threshold_round $block] swapped restored
  puts "eco: threshold round $round changed the flavor of [llength $swapped] cells and put back $restored wires"
  foreach corner {slow fast} {
    read_spef -corner $corner [file join $build_dir eco.spef]
  }
  read_constraints_again
  puts "eco: after threshold round $round, setup [sta::format_time [sta::worst_slack_cmd max] 1] ps on the extraction"
  if {$swapped eq {}} {
    break
  }
  set swapped_all [concat $swapped_all $swapped]
}
set swapped $swapped_all

# hold flavor rounds
# The hold repair before the route works on estimates for the nets that it adds, and on rel-y's ECO the
# extraction after the route left u_dta.tag_6[0] at +4.9 ps, under the margin and the goal of 5. A cell of
# a path under the margin changes to its slower regular-threshold flavor, which keeps every wire as the
# threshold round does: on each such path the last low-threshold cell whose output keeps the threshold
# margin of setup. The rounds read the extraction again and go on until one changes nothing.
proc hold_flavor_round {block} {
  set held {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set copy [odb::dbWire_create $block 1]
      $copy append $wire
      lappend held $net $copy
    }
  }
  # The paths are read first, since a query of setup slack frees the timer's hold paths.
  set candidates {}
  foreach path_end [find_timing_paths -path_delay min -scenes fast -slack_max $::env(ECO_HOLD_MARGIN) \
      -group_path_count 1000 -endpoint_path_count 1] {
    set points [get_property $path_end points]
    set outputs {}
    foreach point [lreverse $points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output"} {
        lappend outputs [get_full_name $pin]
      }
    }
    lappend candidates [list [get_full_name [get_property [lindex $points end] pin]] \
      [format %.1f [get_property $path_end slack]] $outputs]
  }
  set slowed {}
  foreach candidate $candidates {
    lassign $candidate endpoint slack outputs
    foreach name $outputs {
      set inst [$block findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
      if {$inst eq "NULL" || [dict exists $slowed [$inst getName]]} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {[regexp {^(SDF|DFF|ICG|DLL|HB)} $master] || ![regexp {^(.+)_ASAP7_75t_L$} $master -> base]} {
        continue
      }
      set slower [[ord::get_db] findMaster ${base}_ASAP7_75t_R]
      if {$slower eq "NULL" || [get_property [get_pins $name] slack_max] < $::env(ECO_THRESHOLD_MARGIN)} {
        continue
      }
      dict set slowed [$inst getName] [list $inst $slower \
        "eco: [$inst getName] from $master to ${base}_ASAP7_75t_R for hold at $endpoint, $slack ps"]
      break
    }
  }
  # A change of master frees the timer's paths, so the cells change once every path has been read.
  dict for {name change} $slowed {
    lassign $change inst slower message
    puts $message
    $inst swapMaster $slower
  }
  set restored 0
  foreach {net copy} $held {
    if {[$net getWire] eq "NULL"} {
      [odb::dbWire_create $net] append $copy
      incr restored
    }
    odb::dbWire_destroy $copy
  }
  if {![design_is_routed -verbose]} {
    error "eco: nets are left without wires after the hold flavor round"
  }
  return [list [llength $candidates] [dict size $slowed] $restored]
}

set slowed_all 0
for {set round 1} {$round <= $::env(ECO_THRESHOLD_ROUNDS)} {incr round} {
  lassign [hold_flavor_round $block] short slowed restored
  puts "eco: hold flavor round $round found $short endpoints under $::env(ECO_HOLD_MARGIN) ps, changed $slowed cells and put back $restored wires"
  if {$slowed == 0} {
    break
  }
  incr slowed_all $slowed
  foreach corner {slow fast} {
    read_spef -corner $corner [file join $build_dir eco.spef]
  }
  read_constraints_again
  puts "eco: after hold flavor round $round, setup [sta::format_time [sta::worst_slack_cmd max] 1] ps and hold [sta::format_time [sta::worst_slack_cmd min] 1] ps on the extraction"
}
global_connect
write_stage eco
stage_summary eco
set channel [open [file join $report_dir eco_summary.txt] a]
puts $channel [format "%-28s %s" cells_added $added]
puts $channel [format "%-28s %s" cells_resized $resized]
puts $channel [format "%-28s %s" cells_removed $removed]
puts $channel [format "%-28s %s" nets_rerouted $changed_count]
puts $channel [format "%-28s %s" cells_threshold_swapped [llength $swapped]]
puts $channel [format "%-28s %s" cells_slowed_for_hold $slowed_all]
puts $channel [format "%-28s %s" drc_violations $violations]
puts $channel [format "%-28s %s" design_routed [design_is_routed]]
close $channel

set timing_file [file join $report_dir eco_timing.txt]
report_checks -path_delay max -scenes slow -group_path_count 20 -format end -digits 1 > $timing_file
report_checks -path_delay min -scenes fast -group_path_count 20 -format end -digits 1 >> $timing_file
