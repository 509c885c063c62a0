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

# write_timing_model is meant to leave the SDC's port loads out, but after a hold report in the same
# session it kept them, which put 4 fF into every pin capacitance and about 10 ps into the clock to output
# at the chip's load. So the model is written before any timing. The timing after it lacked the port
# loads in turn, 19 ps early at cfg_dout[2], until the parasitics were read again.
set max_view [file join $handoff_dir smg_$corner.lib]
set min_view [file join $handoff_dir smg_${corner}_min.lib]
write_timing_model -library_name smg_$corner -cell_name smg $max_view.part
read_spef [file join $handoff_dir smg_$corner.spef]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# flat figures of each port in ps
# An input delay counts from the clock arrival at the reference register of the SDC, whose derate is the
# chip's own at its launching register. An input's figure is therefore its required time, the slack with
# the arrival at the port taken out. An output's figures are its latest and earliest arrival from the
# clock port, the clock of each and the SDC's load.
proc flat_figures {} {
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  set figures {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set pin [sta::get_port_pin $port]
    if {[get_property $port direction] eq "input"} {
      foreach transition {rise fall} {
        foreach side {max min} sign {1 -1} {
          set slack [get_property $pin slack_${side}_$transition]
          set arrival [get_property $pin arrival_${side}_$transition]
          if {[string is double -strict $slack] && abs($slack) < 1e9} {
            if {![string is double -strict $arrival] || abs($arrival) >= 1e9} {
              error "timing_model: $name has a $side slack on the $transition but no arrival"
            }
            dict set figures $name required_${side}_$transition [expr {$arrival + $sign * $slack}]
          }
        }
      }
      continue
    }
    dict set figures $name load [sta::capacitance_sta_ui \
      [expr {[sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]}]]
    foreach transition {rise fall} {
      foreach side {max min} {
        set path [find_timing_paths -${transition}_to $port -path_delay $side]
        if {$path eq ""} {
          continue
        }
        set clock [get_property $path startpoint_clock]
        if {$clock in {"" NULL}} {
          continue
        }
        dict set figures $name clock_${side}_$transition [get_full_name [lindex [get_property $clock sources] 0]]
        dict set figures $name arrival_${side}_$transition [sta::time_sta_ui [$path data_arrival_time]]
      }
    }
  }
  return $figures
}

# write_timing_model leaves out the SDC's derates, and the session keeps them. The figures are taken with
# them first, since unset_timing_derate removes every derate of the SDC.
set derated [flat_figures]
unset_timing_derate
set plain [flat_figures]

proc figure {name key} {
  foreach state {derated plain} {
    if {![dict exists [set ::$state] $name $key]} {
      error "timing_model: $name has no $key in the $state flat timing"
    }
    lappend values [dict get [set ::$state] $name $key]
  }
  return $values
}

proc numbers {text pin number} {
  set found {}
  foreach value [split $text ,] {
    set value [string trim $value]
    if {![string is double -strict $value]} {
      error "timing_model: unparsed number '$value' of $pin at line $number"
    }
    lappend found $value
  }
  return $found
}

proc table_line {line pin number} {
  if {![regexp {^(\s*values\(")([^"]*)("\);\s*)$} $line -> head values tail]} {
    error "timing_model: unparsed table of $pin at line $number: $line"
  }
  return [list $head [numbers $values $pin $number] $tail]
}

proc shifted {line offset pin number} {
  lassign [table_line $line $pin $number] head values tail
  return "$head[join [lmap value $values {format %.5f [expr {$value + $offset}]}] ,]$tail"
}

# linear in the load, as STA reads a table of one axis
proc table_value {loads values load pin} {
  if {[llength $loads] != [llength $values] || [llength $loads] < 2} {
    error "timing_model: the table of $pin has [llength $values] values on [llength $loads] loads"
  }
  set upper 1
  while {$upper < [llength $loads] - 1 && [lindex $loads $upper] < $load} {
    incr upper
  }
  lassign [lrange $loads $upper-1 $upper] low high
  lassign [lrange $values $upper-1 $upper] at_low at_high
  return [expr {$at_low + ($at_high - $at_low) * ($load - $low) / ($high - $low)}]
}

# max view as text
set channel [open $max_view.part]
set lines [split [read $channel] \n]
close $channel
if {[lsearch -regexp $lines {^\s*time_unit\s*:\s*"1ps"\s*;}] < 0} {
  error "timing_model: $max_view.part is not in ps"
}
if {[lsearch -regexp $lines {^\s*capacitive_load_unit\s*\(\s*1\s*,\s*fF\s*\)\s*;}] < 0} {
  error "timing_model: $max_view.part is not in fF"
}
if {[lsearch -regexp $lines {^\s*variable_\d\s*:(?!\s*total_output_net_capacitance\s*;)}] >= 0} {
  error "timing_model: $max_view.part has a table on another variable than the output load"
}
set library_line [lsearch -regexp $lines "^library \\(smg_$corner\\) \\{"]
if {$library_line < 0} {
  error "timing_model: no library smg_$corner in $max_view.part"
}
set max_lines $lines
set min_lines $lines
lset min_lines $library_line "library (smg_${corner}_min) \{"

# corrections
# The groups are read by their braces, and every timing group is judged when it closes. Each check at an
# input gets the loss of required time that the derates cause, on its own transition. Each clock to output
# table is moved to give, at the SDC's load and the pin's own capacitance, the latest flat arrival with the
# derates in the max view and the earliest in the min view, for the chip to read with read_liberty -min.
# That also takes in what the lumped load of the table misses on a long output wire.
# rise_transition and fall_transition stay as written, since the earliest and the latest change leave
# through the same output buffer. The clock tree latency stays as written too, because the chip reads it
# only in clock tree synthesis, which balances delays without derates, and in latency reports.
set groups {}
set corrections {}
set corrected {}
set index 0
foreach line $lines {
  set number [expr {$index + 1}]
  if {[regexp {^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{\s*$} $line -> group name]} {
    lappend groups $group
    switch -- $group {
      pin {
        set pin $name
        unset -nocomplain capacitance
      }
      timing { array unset timing }
      cell_rise - cell_fall - rise_constraint - fall_constraint { set table $group }
    }
  } elseif {[regexp {^\s*\}\s*$} $line]} {
    if {[llength $groups] == 0} {
      error "timing_model: unmatched brace at line $number of $max_view.part"
    }
    set group [lindex $groups end]
    set groups [lrange $groups 0 end-1]
    if {$group in {cell_rise cell_fall rise_constraint fall_constraint}} {
      unset table
    } elseif {$group eq "timing"} {
      if {![info exists timing(type)]} {
        error "timing_model: a timing group of $pin has no timing_type"
      }
      switch -- $timing(type) {
        setup_rising - setup_falling - recovery_rising - hold_rising - hold_falling - removal_rising {
          set side [expr {[regexp {^(setup|recovery)} $timing(type)] ? "max" : "min"}]
          set found 0
          foreach transition {rise fall} {
            if {![info exists timing(${transition}_constraint)]} {
              continue
            }
            lassign [figure $pin required_${side}_$transition] with without
            set offset [expr {$side eq "max" ? $without - $with : $with - $without}]
            set value_line $timing(${transition}_constraint)
            set text [shifted [lindex $lines $value_line] $offset $pin [expr {$value_line + 1}]]
            lset max_lines $value_line $text
            lset min_lines $value_line $text
            dict lappend corrections $side [list $pin $transition $offset]
            incr found
          }
          if {$found == 0} {
            error "timing_model: the $timing(type) group of $pin has no constraint table"
          }
          dict set corrected $pin $side 1
        }
        rising_edge {
          if {![info exists timing(related)] || ![info exists capacitance]} {
            error "timing_model: the clock-to-output group of $pin lacks related_pin or the pin its capacitance"
          }
          foreach transition {rise fall} {
            if {![info exists timing(cell_$transition)] || ![info exists timing(index_cell_$transition)]} {
              error "timing_model: the clock-to-output group of $pin lacks cell_$transition or its loads"
            }
            foreach side {max min} {
              if {[figure $pin clock_${side}_$transition] ne [list $timing(related) $timing(related)]} {
                error "timing_model: the $side path to the $transition of $pin does not start from $timing(related)"
              }
            }
            lassign [figure $pin arrival_max_$transition] latest latest_plain
            set earliest [lindex [figure $pin arrival_min_$transition] 0]
            set load [expr {[lindex [figure $pin load] 0] + $capacitance}]
            set value_line $timing(cell_$transition)
            set line_number [expr {$value_line + 1}]
            set written [table_value $timing(index_cell_$transition) \
              [lindex [table_line [lindex $lines $value_line] $pin $line_number] 1] $load $pin]
            lset max_lines $value_line [shifted [lindex $lines $value_line] [expr {$latest - $written}] $pin $line_number]
            lset min_lines $value_line [shifted [lindex $lines $value_line] [expr {$earliest - $written}] $pin $line_number]
            dict lappend corrections latest [list $pin $transition [expr {$latest - $written}]]
            dict lappend corrections growth [list $pin $transition [expr {$latest - $latest_plain}]]
            dict lappend corrections load [list $pin $transition [expr {$latest_plain - $written}]]
            dict lappend corrections spread [list $pin $transition [expr {$latest - $earliest}]]
          }
          dict set corrected $pin output 1
        }
        min_clock_tree_path - max_clock_tree_path {}
        default {
          error "timing_model: $pin has a $timing(type) arc, for which there is no correction"
        }
      }
    }
  } elseif {[lindex $groups end] eq "pin" && [regexp {^\s*capacitance\s*:\s*([^;]*);} $line -> value]} {
    set capacitance [numbers $value $pin $number]
  } elseif {[lsearch $groups timing] >= 0} {
    if {[regexp {^\s*related_pin\s*:\s*"([^"]*)"\s*;} $line -> related]} {
      set timing(related) $related
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> type]} {
      set timing(type) $type
    } elseif {[regexp {^\s*index_1\("([^"]*)"\);\s*$} $line -> loads]} {
      set loads [numbers $loads $pin $number]
      if {[info exists table]} {
        set timing(index_$table) $loads
      }
    } elseif {[regexp {^\s*(values|index_\d)\(} $line -> key]} {
      if {$key ne "values"} {
        error "timing_model: unparsed $key of $pin at line $number"
      }
      # the tables kept as written are read too
      table_line $line $pin $number
      if {[info exists table]} {
        if {[info exists timing($table)]} {
          error "timing_model: $pin has two $table tables in one timing group"
        }
        set timing($table) $index
      }
    }
  }
  incr index
}
if {[llength $groups] != 0} {
  error "timing_model: $max_view.part ends inside a [lindex $groups end] group"
}

# Every port that flat timing constrains must have had its arcs corrected. The clocks, the test controls
# held by case analysis and the inputs joined to no cell have no check arcs, and STA gives the last a
# slack against a required time of 0.
set clock_ports [lmap clock [all_clocks] {get_full_name [lindex [get_property $clock sources] 0]}]
set block [ord::get_db_block]
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $clock_ports || [sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}
      || [[[$block findBTerm $name] getNet] getITermCount] == 0 || ![dict exists $derated $name]} {
    continue
  }
  foreach key [dict keys [dict get $derated $name]] {
    if {$key eq "load"} {
      continue
    }
    set kind [expr {[regexp {^required_(max|min)} $key -> side] ? $side : "output"}]
    if {![dict exists $corrected $name $kind]} {
      error "timing_model: $name has $key in flat timing but no arc of $max_view.part to correct"
    }
  }
}
foreach kind {max min latest} {
  if {![dict exists $corrections $kind]} {
    error "timing_model: no arc of $max_view.part got a $kind correction"
  }
}

# correction report
puts "timing_model: [dict size $corrected] ports corrected"
foreach kind {max min latest growth load spread} text {
  "setup at the inputs raised" "hold at the inputs raised" "latest clock to output moved"
  "of that, the derates" "of that, the lumped load" "min view below the max view"
} {
  set sorted [lsort -real -index 2 [dict get $corrections $kind]]
  puts [format "timing_model: %s by %.1f to %.1f ps on %d arcs, most at the %s of %s" $text \
    [lindex $sorted 0 2] [lindex $sorted end 2] [llength $sorted] [lindex $sorted end 1] [lindex $sorted end 0]]
}

# both views
set channel [open $min_view.part w]
puts -nonewline $channel [join $min_lines \n]
close $channel
set channel [open $max_view.part w]
puts -nonewline $channel [join $max_lines \n]
close $channel
file rename -force $min_view.part $min_view
file rename -force $max_view.part $max_view
