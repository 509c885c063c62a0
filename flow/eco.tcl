source [file join [file dirname [file normalize [info script]]] load.tcl]

# pins of every signal net, and master and place of every instance
proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

proc cell_places {block} {
  set places {}
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

# The extractor reorders every wire in place and loses patches and stubs on the way, after which the detailed
# router read two million violations out of the block. Each wire is therefore copied aside and put back.
proc read_extraction {name} {
  set block [ord::get_db_block]
  set held {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL" && ![$net isWireOrdered]} {
      set copy [odb::dbWire_create $block 1]
      $copy append $wire
      lappend held $net $copy [$net isDisconnected]
    }
  }

  set path [file join $::build_dir $name.spef]
  extract_parasitics -ext_model_file [file join $::platform_dir rcx_patterns.rules]
  write_spef $path
  foreach corner {slow fast} {
    read_spef -corner $corner $path
  }
  read_constraints_again

  foreach {net copy disconnected} $held {
    $net destroyParasitics
    odb::dbWire_destroy [$net getWire]
    [odb::dbWire_create $net] append $copy
    odb::dbWire_destroy $copy
    $net setWireOrdered 0
    $net setDisconnected $disconnected
  }
}

load_stage [file join $build_dir route.odb] {slow fast} 1

# A net named like an instance loses its parasitics in the extraction that is written and read again. The tree
# stage names the skid gates' tap buffers and their nets alike, so in rel-y the ECO stage timed the links from
# the pin registers to the skid registers without the tap wires, and the sign-off command read hold at
# +2.4 ps on them, against the stage's +6.0. Such a net takes the suffix _net before the extraction.
foreach net [[ord::get_db_block] getNets] {
  if {[[ord::get_db_block] findInst [$net getName]] ne "NULL"} {
    set name [$net getName]
    if {![$net rename ${name}_net]} {
      error "eco: the net $name, named like an instance, could not be renamed"
    }
    puts "eco: net $name renamed ${name}_net, since an instance has its name"
  }
}
# hold repair may use the kit's delay cells, as from the clock tree on
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
routing_setup
set block [ord::get_db_block]

# extracted timing of the routed block
define_process_corner -ext_model_index 0 X
read_extraction route
stage_summary eco_before

set pins_before [net_pins $block]
set places_before [cell_places $block]
global_route -start_incremental

# slew misses
# Sizing up the driver needs no new tree, unlike buffering. Each round moves every driver of a violating pin
# one size up its ladder and reads the slew again.
set ladders {
  {BUFx2 BUFx3 BUFx4f BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f BUFx24}
  {INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}
}
set slew_file [file join $report_dir eco_slew.txt]
for {set round 1} {$round <= 4} {incr round} {
  report_check_types -max_slew -violators -digits 1 > $slew_file
  set channel [open $slew_file]
  set drivers {}
  foreach line [split [read $channel] \n] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin_name]} {
      set net [get_nets -of_objects [sta::find_pin $pin_name]]
      foreach driver [get_pins -of_objects $net -filter "direction==output"] {
        set instance [get_cells -of_objects $driver]
        dict set drivers [get_full_name $instance] $instance
      }
    }
  }
  close $channel
  if {[dict size $drivers] == 0} {
    break
  }
  dict for {name instance} $drivers {
    set cell [get_property $instance ref_name]
    if {![regexp {^(.+)_(ASAP7_75t_\w+)$} $cell -> size flavor]} {
      continue
    }
    foreach ladder $ladders {
      set index [lsearch -exact $ladder $size]
      if {$index >= 0 && $index < [llength $ladder] - 1} {
        replace_cell $instance [lindex $ladder [expr {$index + 1}]]_$flavor
        puts "eco: $name from $cell to [lindex $ladder [expr {$index + 1}]]_$flavor for slew"
      }
    }
  }
}

# A net whose wire alone breaks the limit is split: its farther half of loads gets a buffer of its own at
# their center, and both nets are routed again below.
report_check_types -max_slew -violators -digits 1 > $slew_file
set channel [open $slew_file]
set split_nets {}
foreach line [split [read $channel] \n] {
  if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin_name]} {
    set net [get_nets -of_objects [sta::find_pin $pin_name]]
    dict set split_nets [get_full_name $net] 1
  }
}
close $channel
set split 0
foreach net_name [dict keys $split_nets] {
  set db_net [$block findNet $net_name]
  set driver ""
  set loads {}
  foreach iterm [$db_net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {[$iterm isOutputSignal]} {
      set driver $iterm
      set driver_x $x
      set driver_y $y
    } else {
      lappend loads [list $iterm $x $y]
    }
  }
  if {$driver eq "" || [llength $loads] < 4} {
    continue
  }
  set distances {}
  foreach load $loads {
    lassign $load iterm x y
    lappend distances [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $iterm $x $y]
  }
  set far [lrange [lsort -real -index 0 $distances] [expr {[llength $distances] / 2}] end]
  set pins {}
  set sum_x 0.0
  set sum_y 0.0
  foreach load $far {
    lassign $load distance iterm x y
    lappend pins [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set location [list [um [expr {$sum_x / [llength $far]}]] [um [expr {$sum_y / [llength $far]}]]]
  incr split
  insert_buffer -net [get_nets $net_name] -load_pins $pins -buffer_cell [[[$driver getInst] getMaster] getName] \
    -location $location -buffer_name eco_slew_$split -net_name eco_slew_net_$split
  puts "eco: [llength $pins] loads of $net_name moved to eco_slew_$split at $location for slew"
}

# repair
# Buffering, unbuffering and cloning build the net's tree from its global route, which the wired nets of a
# routed block no longer match (RSZ-0074 on a net of 89 loads), so setup repair only sizes and swaps pins.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence sizeup,swap,vt_swap -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

# legalize new and resized cells only
set held {}
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places_before $name]} {
    incr added
  } elseif {[lindex [dict get $places_before $name] 0] ne [[$inst getMaster] getName]} {
    incr resized
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
set_placement_padding -global -left $::env(PLACE_PAD) -right $::env(PLACE_PAD)
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# nets to reroute
set changed_nets {}
set places_after [cell_places $block]
dict for {name place} $places_after {
  if {[dict exists $places_before $name] && [dict get $places_before $name] eq $place} {
    continue
  }
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed_nets [$net getName] 1
    }
  }
}
dict for {name pins} [net_pins $block] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    dict set changed_nets $name 1
  }
}
set removed 0
foreach name [dict keys $places_before] {
  if {![dict exists $places_after $name]} {
    incr removed
  }
}
foreach name [dict keys $changed_nets] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $added cells added, $resized resized, $removed removed, [dict size $changed_nets] nets to reroute"
global_route -end_incremental -allow_congestion

# The router reads a kept wire without the taper that it drew at the pins of a net with a non-default rule,
# and then holds those pins and stubs to the rule's double spacing, mostly against the rails, which no route
# can repair (eco-i: 141 markers on the clock-gate and root nets). A kept net gives up its rule for the route.
set rules {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$net getWire] ne "NULL"} {
    dict set rules [$net getName] $rule
    $net setNonDefaultRule NULL
  }
}

# A pin of a net that the repair never touched can lose its access to a new neighbor (DRT-1231). The wire
# of that net is then destroyed as well, and the route runs again in the same session, which starts from
# the stopped run's state and markers.
proc route_nets {} {
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {
      detailed_route -output_drc [file join $::report_dir eco_drc.rpt] -droute_end_iter $::env(ROUTE_ITERATIONS) \
        -drc_report_iter_step 10 -verbose 1
    } message]
    set route_log [utl::teeStringEnd]
    if {!$failed} {
      return [drt::detailed_route_num_drvs]
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
    if {$attempt == 3 || $pins eq {}} {
      error "eco: detailed route failed on attempt $attempt: $message"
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
      if {[dict exists $::rules [$net getName]]} {
        $net setNonDefaultRule [dict get $::rules [$net getName]]
        dict unset ::rules [$net getName]
      }
    }
  }
}

# Markers of the last route, each as its nets and its box in um, read from the route's report.
proc route_markers {} {
  set channel [open [file join $::report_dir eco_drc.rpt]]
  set text [read $channel]
  close $channel
  set markers {}
  foreach entry [lrange [split [string map [list "violation type:" \x01] $text] \x01] 1 end] {
    set nets {}
    foreach {match net} [regexp -all -inline {net:(\S+)} $entry] {
      lappend nets $net
    }
    if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $entry -> x0 y0 x1 y1]} {
      error "eco: a marker of eco_drc.rpt has no box: [string trim $entry]"
    }
    lappend markers [list $nets $x0 $y0 $x1 $y1]
  }
  return $markers
}

# detailed route of the changed nets
if {[dict size $changed_nets] > 0} {
  set violations [route_nets]
} else {
  set markers [$block findMarkerCategory DRC]
  if {$markers eq "NULL"} {
    error "eco: route.odb holds no DRC markers from its detailed route"
  }
  set violations [$markers getMarkerCount]
}
# A new or resized cell can stand where its pins and a neighbor's leave the router no access without a short.
# In join-a the route of the changed nets left five M2 shorts, each between the net of a new hold buffer or a
# resized buffer and a neighbor's net among the pixel pin and skid registers, and a route of every net kept all
# five. Each such cell within a micron of a marker is legalized again with a padding of four sites while every
# other cell is locked, the wires of its nets and of the marker's nets are destroyed, and those nets are routed
# again, in up to three rounds. A marker with no such cell near it ends the rounds.
set marker_pad 4
set rounds [expr {[dict size $changed_nets] > 0 ? 3 : 0}]
for {set round 1} {$violations > 0 && $round <= $rounds} {incr round} {
  set movers {}
  set reroute {}
  set stuck 0
  foreach marker [route_markers] {
    lassign $marker nets x0 y0 x1 y1
    set found 0
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[dict exists $places_before $name] &&
          [lindex [dict get $places_before $name] 0] eq [[$inst getMaster] getName]} {
        continue
      }
      set box [$inst getBBox]
      if {[$box xMax] / 1000.0 < $x0 - 1.0 || [$box xMin] / 1000.0 > $x1 + 1.0 ||
          [$box yMax] / 1000.0 < $y0 - 1.0 || [$box yMin] / 1000.0 > $y1 + 1.0} {
        continue
      }
      dict set movers $name $inst
      set found 1
    }
    if {!$found} {
      incr stuck
    }
    foreach net $nets {
      dict set reroute $net 1
    }
  }
  if {$stuck > 0 || [dict size $movers] == 0} {
    puts "eco: $stuck of $violations markers have no new or resized cell within a micron"
    break
  }
  global_route -start_incremental
  set held {}
  foreach inst [$block getInsts] {
    if {![dict exists $movers [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  dict for {name inst} $movers {
    dpl::set_padding_inst $inst $marker_pad $marker_pad
  }
  detailed_placement
  dict for {name inst} $movers {
    dpl::set_padding_inst $inst $::env(PLACE_PAD) $::env(PLACE_PAD)
  }
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  dict for {name inst} $movers {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set reroute [$net getName] 1
      }
    }
    puts "eco: $name moved from [lrange [dict get $places_after $name] 1 2] to [$inst getLocation], near a marker"
  }
  foreach name [dict keys $reroute] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set changed_nets $name 1
  }
  global_route -end_incremental -allow_congestion
  puts "eco: round $round of marker moves, [dict size $movers] cells moved, [dict size $reroute] nets to reroute"
  set violations [route_nets]
}

dict for {name rule} $rules {
  [$block findNet $name] setNonDefaultRule $rule
}

# whole-block route
# Where the changed nets' route leaves violations, every signal wire is destroyed and the block is routed
# again on its guides, as in the route stage, with every rule given back.
if {$violations > 0} {
  puts "eco: $violations violations after the route of the changed nets, routing every net again"
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set violations [route_nets]
}
if {$violations > 0} {
  error "eco: the detailed route left $violations violations (eco_drc.rpt)"
}

# The kit's technology LEF carries no antenna rules, so this check has nothing to hold.
check_antennas -report_file [file join $report_dir eco_antennas.txt]

global_connect
write_stage eco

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
if {[llength $swapped] > 0 || $slowed_all > 0} {
  global_connect
  write_stage eco
}
stage_summary eco
set channel [open [file join $report_dir eco_summary.txt] a]
puts $channel [format "%-28s %s" cells_added $added]
puts $channel [format "%-28s %s" cells_resized $resized]
puts $channel [format "%-28s %s" cells_removed $removed]
puts $channel [format "%-28s %s" nets_rerouted [dict size $changed_nets]]
puts $channel [format "%-28s %s" cells_threshold_swapped [llength $swapped]]
puts $channel [format "%-28s %s" cells_slowed_for_hold $slowed_all]
puts $channel [format "%-28s %s" drc_violations $violations]
puts $channel [format "%-28s %s" design_routed [design_is_routed]]
close $channel

set timing_file [file join $report_dir eco_timing.txt]
report_checks -path_delay max -scenes slow -group_path_count 20 -format end -digits 1 > $timing_file
report_checks -path_delay min -scenes fast -group_path_count 20 -format end -digits 1 >> $timing_file
