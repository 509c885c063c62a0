source [file join [file dirname [file normalize [info script]]] load.tcl]

set stage $::env(CHECK_STAGE)
read_libraries slow
read_db [file join $build_dir $stage.odb]
set problems {}

# constraints that match nothing
utl::teeStringBegin
read_constraints
set sdc_log [utl::teeStringEnd]
foreach line [split $sdc_log \n] {
  if {[regexp {(not found|no valid objects)} $line]} {
    lappend problems "sdc: [string trim $line]"
  }
}

# unconstrained endpoints
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set setup_log [utl::teeStringEnd]
foreach line [split $setup_log \n] {
  if {[string trim $line] ne ""} {
    lappend problems "check_setup: [string trim $line]"
  }
}

# macros
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  lappend macros [list $name $box]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend problems "macro: $name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "macro: $name leaves the core"
  }
  foreach value [list [$box xMin] [$box yMin]] {
    if {$value % $grid != 0} {
      lappend problems "macro: $name is off the manufacturing grid"
    }
  }
  if {[$inst getOrient] in {MY R180} && ![[$inst getMaster] getSymmetryY]} {
    lappend problems "macro: $name is mirrored without Y symmetry"
  }
}
foreach first $macros {
  foreach second $macros {
    lassign $first first_name first_box
    lassign $second second_name second_box
    if {$first_name < $second_name && [$first_box xMin] < [$second_box xMax] && [$second_box xMin] < [$first_box xMax] \
        && [$first_box yMin] < [$second_box yMax] && [$second_box yMin] < [$first_box yMax]} {
      lappend problems "macro: $first_name overlaps $second_name"
    }
  }
}

# supply pins and grid
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne $type)} {
      lappend problems "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend problems "supply: $net grid: $message"
  }
}

set channel [open [file join $report_dir check_$stage.txt] w]
puts $channel "checked $stage: constraints, unconstrained endpoints, [llength $macros] macros, supply pins and grid"
foreach problem [lrange $problems 0 199] {
  puts $channel $problem
}
puts $channel "[llength $problems] problems"
close $channel
if {[llength $problems] > 0} {
  error "check: [llength $problems] problems in $stage, see check_$stage.txt"
}
