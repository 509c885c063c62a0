set work $::env(WORK)
file mkdir $work
set misses {}

proc miss {text} {
  lappend ::misses $text
  if {[llength $::misses] <= 20} {
    puts "abstract: $text"
  }
}

read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]

# netlist ports
set channel [open $::env(NETLIST)]
set directions {}
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*wire\s} $line]} {
    break
  }
  if {[regexp {^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\w+);} $line -> direction high low name]} {
    if {$high eq ""} {
      dict set directions $name [string toupper $direction]
    } else {
      for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
        dict set directions "$name\[$bit\]" [string toupper $direction]
      }
    }
  }
}
close $channel
if {[dict size $directions] == 0} {
  error "abstract: no port list in $::env(NETLIST)"
}

# abstract
read_lef $::env(LEF)
set master ""
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findMaster smg] ne "NULL"} {
    set master [$lib findMaster smg]
  }
}
if {$master eq ""} {
  error "abstract: $::env(LEF) holds no macro smg"
}
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
  miss "the macro is [$master getWidth] by [$master getHeight] nm, the block [$die dx] by [$die dy]"
}

proc side {box} {
  set die [[ord::get_db_block] getDieArea]
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box yMax] == [$die yMax]} { return north }
  return inside
}

proc shapes {boxes} {
  set found {}
  foreach box $boxes {
    lappend found [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [side $box]]
  }
  return [lsort $found]
}

# pins against the netlist and the placed block
set sides {}
set matched 0
foreach name [dict keys $directions] {
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    miss "$name of the netlist has no pin"
    continue
  }
  set direction [dict get $directions $name]
  if {[$mterm getIoType] ne $direction} {
    miss "$name is $direction in the netlist and [$mterm getIoType] in the abstract"
    continue
  }
  set bterm [$block findBTerm $name]
  set placed {}
  foreach bpin [$bterm getBPins] {
    lappend placed {*}[$bpin getBoxes]
  }
  set drawn {}
  foreach mpin [$mterm getMPins] {
    lappend drawn {*}[$mpin getGeometry]
  }
  set placed [shapes $placed]
  set drawn [shapes $drawn]
  if {$placed ne $drawn} {
    miss "$name is drawn as [lrange [lindex $drawn 0] 0 end] and placed as [lrange [lindex $placed 0] 0 end]"
    continue
  }
  foreach shape $drawn {
    dict incr sides "[lindex $shape 5] [lindex $shape 0]"
    if {[lindex $shape 5] eq "inside"} {
      miss "$name has a shape on [lindex $shape 0] off the block's edge"
    }
  }
  incr matched
}

# supply pins from the grid
foreach {name use} {VDD POWER VSS GROUND} {
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    miss "the abstract has no supply pin $name"
    continue
  }
  if {[$mterm getSigType] ne $use} {
    miss "$name is [$mterm getSigType] in the abstract, not $use"
  }
  set placed {}
  foreach bpin [[$block findBTerm $name] getBPins] {
    lappend placed {*}[$bpin getBoxes]
  }
  set drawn {}
  foreach mpin [$mterm getMPins] {
    lappend drawn {*}[$mpin getGeometry]
  }
  if {[shapes $placed] ne [shapes $drawn] || [llength $drawn] == 0} {
    miss "$name has [llength $drawn] shapes in the abstract and [llength $placed] in the block"
  }
  set layers [lsort -unique [lmap shape [shapes $drawn] {lindex $shape 0}]]
  puts "abstract: $name ($use) has [llength $drawn] shapes on $layers"
}
foreach mterm [$master getMTerms] {
  if {[$mterm getName] ni {VDD VSS} && ![dict exists $directions [$mterm getName]]} {
    miss "pin [$mterm getName] of the abstract is no port of the netlist"
  }
}
puts "abstract: $matched of [dict size $directions] netlist ports match the abstract in name, direction, layer and shape"
foreach key [lsort [dict keys $sides]] {
  puts [format "abstract: %-8s %-3s %5d pins" {*}$key [dict get $sides $key]]
}

# shapes of the block
# The writer's abstract without bloat lists every shape of the block, merged by layer. The reserved
# tracks' own routing obstructions are removed first, as in the flow's abstract.
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_abstract_lef -bloat_factor 0 [file join $work exact.lef]
set channel [open [file join $work exact.lef]]
set text [read $channel]
close $channel
set start [string first "\n  OBS\n" $text]
if {$start < 0} {
  error "abstract: the exact abstract of the block has no obstructions"
}
set used {}
set m7_shapes {}
set layer ""
foreach line [split [string range $text $start end] \n] {
  if {[regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
    lappend used $layer
  } elseif {$layer eq "M7" && [regexp {^\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x1 y1 x2 y2]} {
    lappend m7_shapes [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * 1000)}}]
  }
}
unset text

# obstructions
set obstructions {}
foreach box [$master getObstructions] {
  dict lappend obstructions [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set whole [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
foreach layer $used {
  if {![dict exists $obstructions $layer]} {
    miss "$layer is used in the block and has no obstruction"
  } elseif {$layer ne "M7" && $whole ni [dict get $obstructions $layer]} {
    miss "$layer is used in the block and its obstruction leaves part of the block open"
  }
}
puts "abstract: obstructions on [join [dict keys $obstructions] {, }]"

# reserved M7 tracks
# Every third M7 track from the first is reserved. A strip of the obstruction must stay a wire width
# and a spacing clear of its wire, so that a wire of the chip on it keeps its spacing.
set m7 [$tech findLayer M7]
set tracks [[$block findTrackGrid $m7] getGridX]
set half [expr {[$m7 getWidth] / 2}]
set clearance [expr {$half + [$m7 getSpacing]}]
set strips {}
if {[dict exists $obstructions M7]} {
  set strips [dict get $obstructions M7]
}
set reserved 0
set covered 0
for {set index 0} {$index < [llength $tracks]} {incr index 3} {
  set x [lindex $tracks $index]
  incr reserved
  set hit 0
  foreach strip $strips {
    lassign $strip x1 y1 x2 y2
    if {$x1 < $x + $clearance && $x2 > $x - $clearance} {
      set hit 1
      if {$covered < 10} {
        miss [format "the M7 obstruction from x = %.3f to %.3f um covers the reserved track at x = %.3f um" \
          [expr {$x1 / 1000.0}] [expr {$x2 / 1000.0}] [expr {$x / 1000.0}]]
      }
    }
  }
  incr covered $hit
}
if {$covered > 10} {
  miss "[expr {$covered - 10}] more reserved M7 tracks are covered"
}
puts "abstract: [expr {$reserved - $covered}] of $reserved reserved M7 tracks are free of obstructions"

# every M7 shape of the block lies inside the M7 obstruction
set outside 0
foreach shape $m7_shapes {
  lassign $shape x1 y1 x2 y2
  set inside 0
  foreach strip $strips {
    if {[lindex $strip 0] <= $x1 && [lindex $strip 1] <= $y1 && [lindex $strip 2] >= $x2 && [lindex $strip 3] >= $y2} {
      set inside 1
      break
    }
  }
  if {!$inside} {
    incr outside
    if {$outside <= 10} {
      miss [format "the block's M7 shape (%.3f %.3f) to (%.3f %.3f) um lies outside the M7 obstruction" \
        {*}[lmap value $shape {expr {$value / 1000.0}}]]
    }
  }
}
puts "abstract: [expr {[llength $m7_shapes] - $outside}] of [llength $m7_shapes] M7 shapes of the block lie inside the M7 obstruction"

if {[llength $misses]} {
  puts "abstract FAIL: [llength $misses] faults"
  exit 1
}
puts "abstract PASS"
