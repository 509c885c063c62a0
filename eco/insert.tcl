source [file join [file dirname [file dirname [file normalize [info script]]]] flow load.tcl]
source [file join $flow_dir scan.tcl]
source [file join [file dirname [file normalize [info script]]] common.tcl]
source [file join [file dirname [file normalize [info script]]] cones.tcl]

load_stage $::env(ECO_START_DB) {slow fast} 1
routing_setup
set block [ord::get_db_block]

# release fill
# The fill comes out so that the new cells find free sites. Each fill cell is listed, and the repair
# stage puts back every one that still fits, so that only the fill under new cells changes.
set channel [open [file join $report_dir eco_fill.txt] w]
set fill_removed 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DECAP|FILLER)} $master]} {
    puts $channel [list [$inst getName] $master {*}[$inst getLocation] [$inst getOrient]]
    odb::dbInst_destroy $inst
    incr fill_removed
  }
}
close $channel

set pins_before [net_pins $block]
set places_before [cell_places $block]
global_route -start_incremental

# registers of the patched synthesis
eco::read_netlist patched $::env(ECO_NETLIST)
set synth_registers {}
set new_registers {}
foreach name [eco::registers patched] {
  dict set synth_registers [eco::db_name $name] 1
  if {[$block findInst [eco::db_name $name]] eq "NULL"} {
    lappend new_registers $name
  }
}
foreach inst [$block getInsts] {
  if {[eco::is_register [[$inst getMaster] getName]] && ![dict exists $synth_registers [$inst getName]]} {
    error "eco: [$inst getName] has no register of the patched synthesis"
  }
}

# Registers whose next state the patch changes without a new register in their cone are named by
# pattern. Those that a new register reaches are found.
set changed_registers [eco::registers_reached patched $new_registers]
foreach pattern $::env(ECO_CHANGED_REGISTERS) {
  set matched 0
  foreach name [eco::registers patched] {
    if {[string match $pattern $name]} {
      incr matched
      if {$name ni $new_registers && $name ni $changed_registers} {
        lappend changed_registers $name
      }
    }
  }
  if {$matched == 0} {
    error "eco: $pattern matches no register of the patched synthesis"
  }
}
set changed_registers [lsort -dictionary [lsearch -all -inline -not -exact $changed_registers {}]]
foreach name $new_registers {
  set changed_registers [lsearch -all -inline -not -exact $changed_registers $name]
}

# The cones stop where they meet a net that the release's netlist computes alike and whose gate the
# database still holds, so that only logic the patch changes is added.
set whole [lindex [eco::cone patched [concat $new_registers $changed_registers]] 0]
eco::read_netlist release $::env(ECO_RELEASE_NETLIST)
eco::read_functions
lassign [eco::cone patched [concat $new_registers $changed_registers] [eco::key_table release] $block \
  [eco::signature_table release]] gates joins
utl::info FLW 302 "eco: [llength $new_registers] new and [llength $changed_registers] changed registers, [llength $whole] gates in their whole cones, [llength $gates] of them new, $eco::signature_joins joined by signature"

# new registers, as scan flops
set created {}
set channel [open [file join $report_dir eco_cells.txt] w]
foreach name $new_registers {
  set master [scan_twin [eco::master patched $name]]
  if {$master eq ""} {
    error "eco: $name ([eco::master patched $name]) has no scan twin"
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] [eco::db_name $name]]
  lappend created $inst
  puts $channel [list [$inst getName] $master register]
}

# cone gates, named after their synthesized cells
set copies [dict create]
set serial 0
foreach gate $gates {
  if {[regexp {^_([0-9]+)_$} $gate -> number]} {
    set copy eco_$number
  } else {
    set copy eco_cell_[incr serial]
  }
  if {[$block findInst $copy] ne "NULL"} {
    error "eco: $copy is already in the database"
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster [eco::master patched $gate]] $copy]
  dict set copies $gate $inst
  lappend created $inst
  puts $channel [list $copy [eco::master patched $gate] $gate]
}
close $channel

# A net inside the cones gets a new net. A net from outside them is the database's net at the same
# register, macro or port.
set net_map [dict create]
set net_serial 0
proc database_net {net} {
  global net_map net_serial block copies joins
  if {[dict exists $net_map $net]} {
    return [dict get $net_map $net]
  }
  if {[dict exists $joins $net]} {
    lassign [dict get $joins $net] inst pin
    set found [[$inst findITerm $pin] getNet]
  } elseif {![dict exists $eco::patched_drivers $net]} {
    set bterm [$block findBTerm $net]
    if {$bterm eq "NULL" || [$bterm getIoType] ne "INPUT"} {
      error "eco: $net of the patched synthesis has no driver"
    }
    set found [eco::port_net $bterm]
  } else {
    lassign [dict get $eco::patched_drivers $net] cell pin
    if {[dict exists $copies $cell]} {
      set found [odb::dbNet_create $block eco_net_[incr net_serial]]
    } else {
      set inst [$block findInst [eco::db_name $cell]]
      if {$inst eq "NULL"} {
        error "eco: the database has no $cell, which drives $net"
      }
      set iterm [$inst findITerm $pin]
      set found [$iterm getNet]
      if {$found eq "NULL"} {
        set found [odb::dbNet_create $block eco_net_[incr net_serial]]
        $iterm connect $found
      }
    }
  }
  dict set net_map $net $found
  return $found
}

dict for {gate inst} $copies {
  foreach {pin net} [eco::pins patched $gate] {
    [$inst findITerm $pin] connect [database_net $net]
  }
}

# register inputs
set old_nets {}
foreach name [concat $new_registers $changed_registers] {
  set inst [$block findInst [eco::db_name $name]]
  foreach {pin net} [eco::pins patched $name] {
    if {$pin eq "CLK" || [eco::is_output [eco::master patched $name] $pin]} {
      continue
    }
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
      lappend old_nets [$iterm getNet]
      $iterm disconnect
    }
    $iterm connect [database_net $net]
  }
}

# dead gates
# A gate whose outputs reach nothing after the change is removed, and so in turn are the drivers of its inputs.
proc sweep {net} {
  global swept
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getBTerms]] > 0} {
    return
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    set driver [$iterm getInst]
  }
  if {$driver eq "" || [eco::is_boundary [[$driver getMaster] getName]] || [[$driver getMaster] isBlock]} {
    if {$driver eq ""} {
      odb::dbNet_destroy $net
    }
    return
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    set other [$iterm getNet]
    if {$other eq "NULL" || [$other getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      if {$other ne $net && [llength [$other getITerms]] > 1} {
        return
      }
    } else {
      lappend inputs $other
    }
  }
  puts "eco: removing [$driver getName] ([[$driver getMaster] getName])"
  lappend swept [$driver getName]
  odb::dbInst_destroy $driver
  if {[$net getITerms] eq {} && [$net getBTerms] eq {}} {
    odb::dbNet_destroy $net
  }
  foreach input [lsort -unique $inputs] {
    sweep $input
  }
}
set swept {}
foreach net [lsort -unique $old_nets] {
  sweep $net
}

# first places
# Each new cell starts at the mean of the pins it connects to, repeated so that cells joined only to
# other new cells settle between their neighbors. Nets of more than 24 pins are left out.
set new_cells [dict create]
foreach inst $created {
  dict set new_cells $inst 1
}
set fixed_points [dict create]
set neighbors [dict create]
foreach inst $created {
  set points {}
  set others {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] > 24} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} {
        continue
      }
      if {[dict exists $new_cells $other_inst]} {
        lappend others $other_inst
      } else {
        lassign [$other getAvgXY] found x y
        if {$found} {
          lappend points [list $x $y]
        }
      }
    }
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] found x y
      if {$found} {
        lappend points [list $x $y]
      }
    }
  }
  dict set fixed_points $inst $points
  dict set neighbors $inst $others
}
set places [dict create]
for {set round 0} {$round < 40} {incr round} {
  foreach inst $created {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach point [dict get $fixed_points $inst] {
      set sum_x [expr {$sum_x + [lindex $point 0]}]
      set sum_y [expr {$sum_y + [lindex $point 1]}]
      incr count
    }
    foreach other [dict get $neighbors $inst] {
      if {[dict exists $places $other]} {
        lassign [dict get $places $other] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count > 0} {
      dict set places $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}
set core [$block getCoreArea]
foreach inst $created {
  if {![dict exists $places $inst]} {
    error "eco: [$inst getName] connects to no placed cell"
  }
  lassign [dict get $places $inst] x y
  set master [$inst getMaster]
  set x [expr {min(max(round($x - [$master getWidth] / 2.0), [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(round($y - [$master getHeight] / 2.0), [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# legalize the new cells only
set held {}
foreach inst [$block getInsts] {
  if {![dict exists $new_cells $inst] && [$inst getPlacementStatus] eq "PLACED"} {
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
set displacement 0.0
foreach inst $created {
  lassign [dict get $places $inst] x y
  set box [$inst getBBox]
  set distance [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $x) + abs(([$box yMin] + [$box yMax]) / 2.0 - $y)}]
  set displacement [expr {max($displacement, $distance)}]
}
utl::info FLW 303 "eco: [llength $created] new cells placed, at most [format %.2f [um $displacement]] um from their first places"

# clock
# A new register takes the leaf net of the nearest register that its clock source also drives, the
# source being a clock gate or a clock port behind the tree's buffers and inverters.
proc synth_clock_source {net} {
  while {[dict exists $eco::patched_drivers $net]} {
    lassign [dict get $eco::patched_drivers $net] cell pin
    set master [eco::master patched $cell]
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
      return [eco::db_name $cell]
    }
    set net [lindex [eco::pins patched $cell] [expr {[lsearch -exact [eco::pins patched $cell] A] + 1}]]
  }
  return $net
}

proc database_clock_source {net} {
  global clock_sources
  if {[info exists clock_sources($net)]} {
    return $clock_sources($net)
  }
  set source ""
  foreach bterm [$net getBTerms] {
    set source [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
        set source [database_clock_source [[$inst getFirstInput] getNet]]
      } else {
        set source [$inst getName]
      }
    }
  }
  set clock_sources($net) $source
  return $source
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc nearest {inst candidates} {
  lassign [center $inst] x y
  set best ""
  set best_distance inf
  foreach candidate $candidates {
    lassign [center $candidate] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  return $best
}

set registers_by_source [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $new_cells $inst] || ![is_scan_flop [$inst getMaster]]} {
    continue
  }
  dict lappend registers_by_source [database_clock_source [[$inst findITerm CLK] getNet]] $inst
}
foreach name $new_registers {
  set inst [$block findInst [eco::db_name $name]]
  set clock_net [lindex [eco::pins patched $name] [expr {[lsearch -exact [eco::pins patched $name] CLK] + 1}]]
  set source [synth_clock_source $clock_net]
  if {![dict exists $registers_by_source $source]} {
    error "eco: no register of the database is clocked from $source, the clock of $name"
  }
  set neighbor [nearest $inst [dict get $registers_by_source $source]]
  set leaf [[$neighbor findITerm CLK] getNet]
  [$inst findITerm CLK] connect $leaf
  utl::info FLW 304 "eco: [$inst getName] on [$leaf getName] beside [$neighbor getName]"
}

# scan chains
# A new register enters the chain of its clock just ahead of the nearest register of that chain,
# and takes that register's scan enable net. A chain at its limit takes no more.
set chain_file $::env(ECO_START_CHAINS)
set channel [open $chain_file]
set chain_lines [split [string trim [read $channel]] \n]
close $channel
set chain_header [lindex $chain_lines 0]
set chains [dict create]
foreach line [lrange $chain_lines 1 end] {
  lassign $line chain clock length inverting
  dict set chains $chain [list $clock $length $inverting]
}
set channel [open [file rootname $chain_file].order]
set order [dict create]
set chain_of [dict create]
foreach line [split [string trim [read $channel]] \n] {
  lassign [split $line] chain name
  dict lappend order $chain $name
  dict set chain_of $name $chain
}
close $channel
dict for {chain entry} $chains {
  if {[lindex $entry 1] != [llength [dict get $order $chain]]} {
    error "eco: chain $chain holds [llength [dict get $order $chain]] registers in the order file, [lindex $entry 1] in $chain_file"
  }
}

set scan_inserted {}
foreach name $new_registers {
  set inst [$block findInst [eco::db_name $name]]
  set clock [flop_domain $inst]
  set candidates {}
  dict for {chain entry} $chains {
    if {[lindex $entry 0] ne $clock || [llength [dict get $order $chain]] >= $::env(SCAN_MAX_LENGTH)} {
      continue
    }
    foreach member [dict get $order $chain] {
      lappend candidates [$block findInst $member]
    }
  }
  if {$candidates eq {}} {
    error "eco: no chain of $clock has room for [$inst getName]"
  }
  set next [nearest $inst $candidates]
  set chain [dict get $chain_of [$next getName]]
  set scan_in [[$next findITerm SI] getNet]
  [$inst findITerm SI] connect $scan_in
  [$inst findITerm SE] connect [[$next findITerm SE] getNet]
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block eco_net_[incr net_serial]]
    [$inst findITerm QN] connect $output
  }
  [$next findITerm SI] disconnect
  [$next findITerm SI] connect $output
  set members [dict get $order $chain]
  set index [lsearch -exact $members [$next getName]]
  dict set order $chain [linsert $members $index [$inst getName]]
  dict set chain_of [$inst getName] $chain
  lassign [dict get $chains $chain] clock length inverting
  dict set chains $chain [list $clock [expr {$length + 1}] [expr {$inverting eq "yes" ? "no" : "yes"}]]
  lappend scan_inserted "$chain [$inst getName] [$next getName]"
  utl::info FLW 305 "eco: [$inst getName] on chain $chain ahead of [$next getName]"
}

set channel [open [file join $report_dir scan_chains.txt] w]
puts $channel $chain_header
foreach chain [lsort -integer [dict keys $chains]] {
  lassign [dict get $chains $chain] clock length inverting
  puts $channel [format "%-6d %-8s %-7d %-9s %-14s %s" $chain $clock $length $inverting scan_in\[$chain\] scan_out\[$chain\]]
}
close $channel
set channel [open [file join $report_dir scan_chains.order] w]
foreach chain [lsort -integer [dict keys $order]] {
  foreach name [dict get $order $chain] {
    puts $channel "$chain $name"
  }
}
close $channel

# nets to reroute
lassign [changed_nets $block $pins_before $places_before] nets added moved resized removed
if {$moved > 0 || $resized > 0} {
  error "eco: $moved cells of the release moved and $resized changed master"
}
set channel [open [file join $report_dir eco_insert_nets.txt] w]
puts $channel [join $nets \n]
close $channel
utl::info FLW 306 "eco: $added cells added, $removed removed, [llength $nets] nets to reroute"
global_route -end_incremental -allow_congestion

# route
hold_rules
set access_nets {}
set violations [route_nets eco_insert_drc.rpt]
give_back_rules

check_antennas -report_file [file join $report_dir eco_insert_antennas.txt]
global_connect
write_stage insert

file delete [file join $report_dir eco_insert_summary.txt]
summary_lines eco_insert_summary.txt [list \
  registers_added [llength $new_registers] \
  registers_changed [llength $changed_registers] \
  whole_cone_gates [llength $whole] \
  cone_gates_added [llength $gates] \
  cells_added $added \
  cells_swept [llength $swept] \
  cells_removed $removed \
  cells_moved $moved \
  fill_removed $fill_removed \
  nets_rerouted [llength [lsort -unique [concat $nets $access_nets]]] \
  drc_violations $violations \
  design_routed [design_is_routed]]
set channel [open [file join $report_dir eco_insert_registers.txt] w]
foreach name $new_registers {
  puts $channel "added   [eco::db_name $name]"
}
foreach name $changed_registers {
  puts $channel "changed [eco::db_name $name]"
}
foreach line $scan_inserted {
  puts $channel "chain   $line"
}
foreach name $swept {
  puts $channel "swept   $name"
}
close $channel
