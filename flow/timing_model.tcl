source [file join [file dirname [file normalize [info script]]] load.tcl]

# One corner a session. With several corners loaded, each model would get the slow corner's clock to
# output, which hides hold misses at the chip.
set corner $::env(HANDOFF_CORNER)
set handoff_dir [file join $build_dir handoff]
read_libraries $corner
read_db $::env(HANDOFF_DB)
read_spef [file join $handoff_dir smg_$corner.spef]

# The integration SDC of the functional mode sets no driving cell, so the arcs start at the clock pin.
set ::clock_tree_built 1
read_sdc [file join $handoff_dir smg_func.sdc]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set max_view [file join $handoff_dir smg_$corner.lib]
set min_view [file join $handoff_dir smg_${corner}_min.lib]
write_timing_model -library_name smg_$corner -cell_name smg $max_view.part

# min view
# An NLDM arc has one table for the earliest and the latest output change, and write_timing_model takes
# each output's arc from its latest register. Where an AND joins a register with the retimed core reset
# (the ready outputs and map_valid), the earliest change comes up to 185 ps sooner at the slow corner.
# The min view is the max view with each output's clock-to-output tables lowered by the spread of its
# arrivals in flat timing, for the chip to read with read_liberty -min. write_timing_model leaves out
# the SDC's derates, so the spread is taken without them too.
unset_timing_derate

# latest less earliest arrival, from the clock port
proc arrival_spread {name related transition} {
  set port [get_ports $name]
  foreach side {max min} {
    set path [find_timing_paths -${transition}_to $port -path_delay $side]
    if {$path eq ""} {
      error "timing_model: no $side path to the $transition of $name"
    }
    set clock [get_property $path startpoint_clock]
    if {$clock in {"" NULL} || [get_full_name [lindex [get_property $clock sources] 0]] ne $related} {
      error "timing_model: the $side path to the $transition of $name does not start from $related"
    }
    set arrival($side) [sta::time_sta_ui [$path data_arrival_time]]
  }
  return [expr {$arrival(max) - $arrival(min)}]
}

# max view as text
set channel [open $max_view.part]
set lines [split [read $channel] \n]
close $channel
if {[lsearch -regexp $lines {^\s*time_unit\s*:\s*"1ps"\s*;}] < 0} {
  error "timing_model: $max_view.part is not in ps"
}
set library_line [lsearch -regexp $lines "^library \\(smg_$corner\\) \\{"]
if {$library_line < 0} {
  error "timing_model: no library smg_$corner in $max_view.part"
}
lset lines $library_line "library (smg_${corner}_min) \{"

# clock-to-output tables
# The groups are read by their braces, and every timing group is judged when it closes.
# rise_transition and fall_transition stay as written, since the earliest and the latest change leave
# through the same output buffer.
set groups {}
set spreads {}
set index 0
foreach line $lines {
  if {[regexp {^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{\s*$} $line -> group name]} {
    lappend groups $group
    switch -- $group {
      pin { set pin $name }
      timing { array unset timing }
      cell_rise - cell_fall { set table $group }
    }
  } elseif {[regexp {^\s*\}\s*$} $line]} {
    if {[llength $groups] == 0} {
      error "timing_model: unmatched brace at line [expr {$index + 1}] of $max_view.part"
    }
    set group [lindex $groups end]
    set groups [lrange $groups 0 end-1]
    if {$group in {cell_rise cell_fall}} {
      unset table
    } elseif {$group eq "timing"} {
      if {![info exists timing(type)]} {
        error "timing_model: a timing group of $pin has no timing_type"
      }
      switch -- $timing(type) {
        setup_rising - hold_rising - setup_falling - hold_falling - recovery_rising - removal_rising -
        min_clock_tree_path - max_clock_tree_path {}
        rising_edge {
          foreach transition {rise fall} {
            if {![info exists timing(cell_$transition)] || ![info exists timing(related)]} {
              error "timing_model: the clock-to-output group of $pin lacks cell_$transition or related_pin"
            }
            set spread [arrival_spread $pin $timing(related) $transition]
            dict set spreads $pin $transition $spread
            set value_line $timing(cell_$transition)
            if {![regexp {^(\s*values\(")([^"]*)("\);\s*)$} [lindex $lines $value_line] -> head values tail]} {
              error "timing_model: unparsed table of $pin at line [expr {$value_line + 1}]: [lindex $lines $value_line]"
            }
            set lowered {}
            foreach value [split $values ,] {
              if {![string is double -strict [string trim $value]]} {
                error "timing_model: unparsed number '$value' of $pin at line [expr {$value_line + 1}]"
              }
              lappend lowered [format %.5f [expr {$value - $spread}]]
            }
            lset lines $value_line "$head[join $lowered ,]$tail"
          }
        }
        default {
          error "timing_model: $pin has a $timing(type) arc, for which the min view has no rule"
        }
      }
    }
  } elseif {[lsearch $groups timing] >= 0} {
    if {[regexp {^\s*related_pin\s*:\s*"([^"]*)"\s*;} $line -> related]} {
      set timing(related) $related
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> type]} {
      set timing(type) $type
    } elseif {[info exists table] && [regexp {^\s*values\(} $line]} {
      if {[info exists timing($table)]} {
        error "timing_model: $pin has two $table tables in one timing group"
      }
      set timing($table) $index
    }
  }
  incr index
}
if {[llength $groups] != 0} {
  error "timing_model: $max_view.part ends inside a [lindex $groups end] group"
}

# Every output with a clocked path in flat timing must have had its arc lowered.
foreach port [get_ports -filter "direction == output" *] {
  set name [get_full_name $port]
  set path [find_timing_paths -to $port -path_delay max]
  if {$path ne "" && [get_property $path startpoint_clock] ni {"" NULL} && ![dict exists $spreads $name]} {
    error "timing_model: $name has a clocked path but no clock-to-output group in $max_view.part"
  }
}
if {[dict size $spreads] == 0} {
  error "timing_model: no clock-to-output group in $max_view.part"
}

# spread report
set largest {}
dict for {pin spread} $spreads {
  puts [format "timing_model: %s earliest change %.1f ps before the latest on the rise, %.1f ps on the fall" \
    $pin [dict get $spread rise] [dict get $spread fall]]
  lappend largest [list $pin [tcl::mathfunc::max [dict get $spread rise] [dict get $spread fall]]]
}
set largest [lsort -real -index 1 $largest]
puts [format "timing_model: min view of %d outputs, lowered by %.1f to %.1f ps, most at %s" [dict size $spreads] \
  [lindex $largest 0 1] [lindex $largest end 1] [lindex $largest end 0]]

# both views
set channel [open $min_view.part w]
puts -nonewline $channel [join $lines \n]
close $channel
file rename -force $min_view.part $min_view
file rename -force $max_view.part $max_view
