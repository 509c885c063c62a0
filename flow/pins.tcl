set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]

# Pins take every second track of each layer named, merged in order of position along the edge.
proc edge_slots {edge layers} {
  set block [ord::get_db_block]
  set slots {}
  foreach layer_name $layers {
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set tracks [expr {$edge in {west east} ? [$grid getGridY] : [$grid getGridX]}]
    set index 0
    foreach track $tracks {
      if {$index % 2 == 0} {
        lappend slots [list $track $layer_name]
      }
      incr index
    }
  }
  return [lsort -integer -index 0 $slots]
}

proc place_edge_pins {names edge layers from direction} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set slots [edge_slots $edge $layers]
  if {$direction eq "down"} {
    set slots [lreverse $slots]
    set candidates [lmap slot $slots {expr {[lindex $slot 0] <= $from ? $slot : [continue]}}]
  } else {
    set candidates [lmap slot $slots {expr {[lindex $slot 0] >= $from ? $slot : [continue]}}]
  }
  if {[llength $candidates] < [llength $names]} {
    error "pins: [llength $names] pins do not fit on the $edge edge from [um $from] um"
  }
  foreach name $names slot [lrange $candidates 0 [expr {[llength $names] - 1}]] {
    lassign $slot track layer_name
    set width [um [[[[ord::get_db] getTech] findLayer $layer_name] getWidth]]
    set length [expr {10 * $width}]
    switch $edge {
      west {
        set location [list [um [$die xMin]] [um $track]]
        set size [list $length $width]
      }
      east {
        set location [list [um [$die xMax]] [um $track]]
        set size [list $length $width]
      }
      south {
        set location [list [um $track] [um [$die yMin]]]
        set size [list $width $length]
      }
      north {
        set location [list [um $track] [um [$die yMax]]]
        set size [list $width $length]
      }
    }
    place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size -force_to_die_boundary
  }
  return [lindex $candidates [expr {[llength $names] - 1}] 0]
}

proc port_names {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

proc macro_box {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
      return [$inst getBBox]
    }
  }
  error "pins: no macro matches $pattern"
}

# pixel streams
# Sample (x, y) of the source and of the reference lie side by side, and the sub-block rows follow each
# other from south to north, so that each row of the transform keeps to its own band.
set lanes {}
for {set y 0} {$y < 8} {incr y} {
  for {set x 0} {$x < 8} {incr x} {
    foreach stream {src ref} {
      for {set bit 0} {$bit < 8} {incr bit} {
        lappend lanes ${stream}_data\[[expr {64 * $y + 8 * $x + $bit}]\]
      }
    }
  }
}
set sideband [lsearch -all -inline -regexp -not [port_names {^(src|ref)_}] {_data\[}]
set west_pins [concat $lanes $sideband]
set edge_height [expr {[$die yMax] - [$die yMin]}]
set span [expr {$edge_height * [llength $west_pins] / [llength [edge_slots west {M4 M6}]]}]
set west_from [expr {[$die yMin] + round($::env(PIXEL_PIN_CENTER) * $edge_height - $span / 2)}]
place_edge_pins $west_pins west {M4 M6} $west_from up

# map stream below the line buffer
set map_pins [concat [lsearch -all -inline -regexp -not [port_names {^map_}] {_data\[}] [port_names {^map_data\[}]]
set line_box [macro_box {^u_neighbor\.}]
place_edge_pins $map_pins east {M4 M6} [expr {[$line_box yMin] - [dbu $::env(MACRO_HALO)]}] down

# events and ring west of the damage list
set list_box [macro_box {^u_damage\.}]
set north_pins [concat [lsearch -all -inline -regexp -not [port_names {^evt_}] {_data\[}] [port_names {^evt_data\[}] [port_names {^cfg_}]]
place_edge_pins $north_pins north {M5} [expr {[$list_box xMin] - [dbu $::env(MACRO_HALO)]}] down

# clock, reset, test and scan on the south edge
# Chain i enters and leaves at the i-th of equal sections of the edge, west to east, the order in which
# the stitching hands out the column strips.
set chains [llength [port_names {^scan_in\[}]]
set section [expr {([$die xMax] - [$die xMin]) / $chains}]
for {set chain 0} {$chain < $chains} {incr chain} {
  set from [expr {[$die xMin] + $chain * $section + $section / 2}]
  if {$chain == $chains / 2} {
    set from [place_edge_pins {clk rst_n scan_en test_mode} south {M5} $from up]
  }
  place_edge_pins [list scan_in\[$chain\] scan_out\[$chain\]] south {M5} [expr {$from + [dbu 1]}] up
}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "pins: unplaced [join $unplaced {, }]"
}
