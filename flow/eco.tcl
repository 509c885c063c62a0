source [file join [file dirname [file normalize [info script]]] load.tcl]
source [file join [file dirname [file normalize [info script]]] eco_common.tcl]

# The ECO stage runs in three sessions (flow/eco.sh): this one repairs and legalizes the routed block and
# destroys the wires of the nets that it changed, flow/eco_route.tcl routes them, and flow/eco_close.tcl
# reads the extraction and changes threshold flavors. A route that stops on a pin without access
# (DRT-1231) is run again in a session of its own (see flow/eco_route.tcl).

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

write_stage eco_place
set channel [open [file join $build_dir eco_state.tcl] w]
puts $channel [list set added $added]
puts $channel [list set resized $resized]
puts $channel [list set removed $removed]
puts $channel [list set changed_count [dict size $changed_nets]]
puts $channel [list set rule_names [rule_names $rules]]
close $channel
