source [file join [file dirname [file dirname [file normalize [info script]]]] flow load.tcl]
source [file join [file dirname [file normalize [info script]]] common.tcl]

load_stage [file join $build_dir repair.odb] {slow fast} 1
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
  set name [$inst getName]
  if {![dict exists $patch_cells $name] && ![string match eco_slew_* $name] && ![[$inst getMaster] isBlock]} {
    lappend start_cells [sta::find_instance $name]
  }
}

# extracted timing after the repair
define_process_corner -ext_model_index 0 X
read_extraction eco

# threshold round
# As in the release's ECO stage, cells still under the threshold margin change flavor, which moves no wire.
# A swap of master drops the wires of the cell's nets, so every wire is copied aside and each dropped one is
# put back. The release's cells are held here too.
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
set_dont_touch $start_cells
repair_timing -setup -setup_margin $::env(ECO_THRESHOLD_MARGIN) -sequence vt_swap -verbose
unset_dont_touch $start_cells

set swapped {}
set reverted {}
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
    puts "eco: $name back from $after to $before, since the round may change no more than its flavor"
    replace_cell [sta::find_instance $name] $before
    lappend reverted $inst
    continue
  }
  puts "eco: $name from $before to $after for setup"
  lappend swapped $inst
}
if {[llength [$block getInsts]] != [dict size $masters_before]} {
  error "eco: the threshold round removed cells"
}

# put back dropped wires
set swapped_nets {}
foreach inst [concat $swapped $reverted] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set swapped_nets [[$iterm getNet] getName] 1
    }
  }
}
# Sizes that the round tried and took back drop wires of other nets too. Every cell keeps its footprint
# after the round, so each dropped wire still fits and is put back.
set restored 0
set dropped_elsewhere 0
foreach {net copy} $held {
  if {[$net getWire] eq "NULL"} {
    if {![dict exists $swapped_nets [$net getName]]} {
      puts "eco: the threshold round dropped the wire of [$net getName], which no swapped cell drives or loads"
      incr dropped_elsewhere
    }
    [odb::dbWire_create $net] append $copy
    incr restored
  }
  odb::dbWire_destroy $copy
}
if {![design_is_routed -verbose]} {
  error "eco: nets are left without wires after the threshold round"
}
puts "eco: threshold round changed the flavor of [llength $swapped] cells and put back $restored wires"

# release fill
# Every fill cell of the release that overlaps no cell now goes back in its place and under its name.
# The finish stage fills the rest.
set rows [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y [dbu 0.27]} {
    dict lappend rows $y [list [$box xMin] [$box xMax]]
  }
}
set channel [open [file join $report_dir eco_fill.txt]]
set fill_restored 0
set fill_left 0
foreach line [split [string trim [read $channel]] \n] {
  lassign $line name master x y orient
  set db_master [[ord::get_db] findMaster $master]
  set right [expr {$x + [$db_master getWidth]}]
  set free 1
  for {set row $y} {$row < $y + [$db_master getHeight]} {incr row [dbu 0.27]} {
    if {![dict exists $rows $row]} {
      continue
    }
    foreach span [dict get $rows $row] {
      if {[lindex $span 0] < $right && [lindex $span 1] > $x} {
        set free 0
        break
      }
    }
  }
  if {!$free} {
    incr fill_left
    continue
  }
  set inst [odb::dbInst_create $block $db_master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr fill_restored
}
close $channel
check_placement
global_connect
write_stage eco

stage_summary eco
summary_lines eco_summary.txt [list \
  cells_threshold_swapped [llength $swapped] \
  cells_threshold_reverted [llength $reverted] \
  wires_put_back $restored \
  fill_restored $fill_restored \
  fill_left_out $fill_left \
  design_routed [design_is_routed]]

set timing_file [file join $report_dir eco_timing.txt]
report_checks -path_delay max -scenes slow -group_path_count 20 -format end -digits 1 > $timing_file
report_checks -path_delay min -scenes fast -group_path_count 20 -format end -digits 1 >> $timing_file
report_checks -path_delay max -scenes slow -group_path_count 4 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 >> $timing_file
