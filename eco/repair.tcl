source [file join [file dirname [file dirname [file normalize [info script]]]] flow load.tcl]
source [file join [file dirname [file normalize [info script]]] common.tcl]

load_stage [file join $build_dir insert.odb] {slow fast} 1
# hold repair may use the kit's delay cells, as from the clock tree on
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
routing_setup
set block [ord::get_db_block]

# cells of the patch
set channel [open [file join $report_dir eco_cells.txt]]
set patch_cells [dict create]
foreach line [split [string trim [read $channel]] \n] {
  dict set patch_cells [lindex $line 0] 1
}
close $channel
set start_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $patch_cells [$inst getName]] && ![[$inst getMaster] isBlock]} {
    lappend start_cells [sta::find_instance [$inst getName]]
  }
}

# extracted timing of the patched block
define_process_corner -ext_model_index 0 X
read_extraction eco_insert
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
# The release's cells are held first, so that sizing falls on the patch. A setup miss left after that
# reaches the release's cells, first by threshold voltage alone, which keeps each cell's footprint and
# place, and only then by size, which can move a cell; each is named in the stage's report. Hold repair
# only adds buffers, and holds nothing.
set_dont_touch $start_cells
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence sizeup,swap,vt_swap -verbose
unset_dont_touch $start_cells
if {[sta::worst_slack -max] < $::env(ECO_SETUP_MARGIN)} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence vt_swap -verbose
}
if {[sta::worst_slack -max] < $::env(ECO_SETUP_MARGIN)} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence sizeup,swap,vt_swap -verbose
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

# legalize new and resized cells only
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places_before $name] && [lindex [dict get $places_before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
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

# detailed route of the changed nets
lassign [changed_nets $block $pins_before $places_before] nets added moved resized removed
puts "eco: $added cells added, $resized resized, $moved moved, $removed removed, [llength $nets] nets to reroute"
global_route -end_incremental -allow_congestion
hold_rules
set access_nets {}
if {[llength $nets] > 0} {
  set violations [route_nets eco_drc.rpt]
} else {
  set markers [$block findMarkerCategory DRC]
  set violations [expr {$markers eq "NULL" ? 0 : [$markers getMarkerCount]}]
}
give_back_rules

check_antennas -report_file [file join $report_dir eco_antennas.txt]
global_connect
write_stage repair

# release cells that changed master
set resized_start {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places_before $name] && ![dict exists $patch_cells $name]
      && [lindex [dict get $places_before $name] 0] ne [[$inst getMaster] getName]} {
    lappend resized_start "$name [lindex [dict get $places_before $name] 0] [[$inst getMaster] getName]"
  }
}
set channel [open [file join $report_dir eco_resized.txt] w]
puts $channel [join $resized_start \n]
close $channel

stage_summary eco_repair
summary_lines eco_repair_summary.txt [list \
  cells_added $added \
  cells_resized $resized \
  cells_moved $moved \
  cells_removed $removed \
  release_cells_resized [llength $resized_start] \
  nets_rerouted [llength [lsort -unique [concat $nets $access_nets]]] \
  drc_violations $violations \
  design_routed [design_is_routed]]

