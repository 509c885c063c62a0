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
# clock port, the clock of each, the transition at the port and the port's load.
proc flat_figures {{ports all}} {
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  set figures {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set pin [sta::get_port_pin $port]
    if {[get_property $port direction] eq "input"} {
      if {$ports eq "outputs"} {
        continue
      }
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
    if {$ports eq "inputs"} {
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
        dict set figures $name slew_${side}_$transition [get_property $pin slew_${side}_$transition]
      }
    }
  }
  return $figures
}

# the input transitions of the check tables in ps
# write_timing_model times the inputs with a sharp edge and writes scalar checks. A slower edge at an input
# slows the buffer behind the pin, which a scalar check cannot carry: a 50 ps edge took up to 12.7 ps of
# setup at ref_data[42] (run model-l). The setup checks become tables on the input's own transition, from a
# sharp edge to half the 320 ps max_transition of the kit's cells. The hold checks stay scalar at the
# sharp edge, the largest hold that any edge needs. As tables they read the chip's edge at the model's
# lumped pin capacitance, which is slower than the edge that the block's wire sees, and were then up to
# 14.9 ps optimistic at cfg_din_valid (run model-n).
set input_transitions {5 10 20 40 80 160}
set data_inputs {}
set clock_ports [lmap clock [all_clocks] {get_full_name [lindex [get_property $clock sources] 0]}]
foreach port [get_ports *] {
  if {[get_property $port direction] eq "input" && [get_full_name $port] ni $clock_ports} {
    lappend data_inputs $port
  }
}

# write_timing_model leaves out the SDC's derates, and the session keeps them. The figures are taken with
# them first, since unset_timing_derate removes every derate of the SDC. The plain figures are taken with
# a sharp edge, as the model was written.
set derated [flat_figures]
foreach input_transition $input_transitions {
  set_input_transition $input_transition $data_inputs
  set derated_at($input_transition) [flat_figures inputs]
}
set_input_transition 0 $data_inputs

# the external loads of the clock-to-output tables in fF
# write_timing_model lumps the load of an output at the block's output buffer. Where a long wire joins the
# buffer to the pin, its resistance slows a heavy load far more than that: with 40 fF on every output, the
# models of release 1.1, moved only at the SDC's 4 fF, gave the slow corner's latest change at cfg_dout[2]
# 73.8 ps early (run model-o). So each clock-to-output table gives the flat arrival and transition at the
# pin for each external load, indexed by that load and the pin's own capacitance, which the chip adds to
# the net. The parasitics are read again after each change of load, since the reduced networks keep the
# load that they were made with: without that, 40 fF in place of 4 fF moved the arrival at cfg_dout[1] by
# 6.0 ps, and by 152.7 ps with them read again (the probe of run model-o).
set output_loads {0 2 4 8 16 32 64}
# the default_max_transition of the kit's cells at every corner, in ps
set max_transition 320
set outputs [get_ports -filter "direction == output" *]
foreach port $outputs {
  if {[sta::port_ext_wire_cap $port max] != 0} {
    error "timing_model: [get_full_name $port] has a wire load in the SDC, which the tables do not keep"
  }
  set sdc_load($port) [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]]
}
proc read_parasitics {} {
  read_spef [file join $::handoff_dir smg_$::corner.spef]
}
foreach output_load $output_loads {
  set_load $output_load $outputs
  read_parasitics
  set derated_load($output_load) [flat_figures outputs]
}
foreach port $outputs {
  set_load $sdc_load($port) $port
}
read_parasitics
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

# a derated figure of an output at each external load of the tables
proc figures_loaded {name key} {
  foreach output_load $::output_loads {
    if {![dict exists $::derated_load($output_load) $name $key]} {
      error "timing_model: $name has no $key in the derated flat timing at an external load of $output_load fF"
    }
    lappend values [dict get $::derated_load($output_load) $name $key]
  }
  return $values
}

# a derated figure at each input transition of the tables
proc figures_at {name key} {
  foreach input_transition $::input_transitions {
    if {![dict exists $::derated_at($input_transition) $name $key]} {
      error "timing_model: $name has no $key in the derated flat timing at an input transition of $input_transition ps"
    }
    lappend values [dict get $::derated_at($input_transition) $name $key]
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
# input gets the loss of required time that the derates cause, on its own transition, and each setup check
# also the loss that the input's edge causes, as a table on that edge. Each clock-to-output table and each
# output transition table is replaced by the flat figures at the external loads of the sweep, the latest
# arrival and the largest transition with the derates in the max view, the earliest and the smallest in the
# min view, for the chip to read with read_liberty -min. The clock tree latency stays as written, because
# the chip reads it only in clock tree synthesis, which balances delays without derates, and in latency
# reports.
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
      cell_rise - cell_fall - rise_transition - fall_transition { set table $group }
      rise_constraint - fall_constraint {
        set table $group
        set timing(header_$group) $index
      }
    }
  } elseif {[regexp {^\s*\}\s*$} $line]} {
    if {[llength $groups] == 0} {
      error "timing_model: unmatched brace at line $number of $max_view.part"
    }
    set group [lindex $groups end]
    set groups [lrange $groups 0 end-1]
    if {$group in {cell_rise cell_fall rise_transition fall_transition rise_constraint fall_constraint}} {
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
            set value_line $timing(${transition}_constraint)
            if {$side eq "min"} {
              lassign [figure $pin required_min_$transition] with without
              set offset [expr {$with - $without}]
              set text [shifted [lindex $lines $value_line] $offset $pin [expr {$value_line + 1}]]
              lset max_lines $value_line $text
              lset min_lines $value_line $text
              dict lappend corrections min [list $pin $transition $offset]
              incr found
              continue
            }
            set without [lindex [figure $pin required_max_$transition] 1]
            set offsets [lmap with [figures_at $pin required_max_$transition] {expr {$without - $with}}]
            set header_line $timing(header_${transition}_constraint)
            if {![regsub {\(\s*scalar\s*\)} [lindex $lines $header_line] (input_transition) header]} {
              error "timing_model: the $transition constraint of $pin at line [expr {$header_line + 1}] is not scalar"
            }
            lassign [table_line [lindex $lines $value_line] $pin [expr {$value_line + 1}]] head values tail
            if {[llength $values] != 1} {
              error "timing_model: the scalar $transition constraint of $pin has [llength $values] values"
            }
            regexp {^\s*} $head indent
            set text "${indent}index_1(\"[join [lmap value $::input_transitions {format %.5f $value}] {, }]\");\n"
            append text "$head[join [lmap offset $offsets {format %.5f [expr {$values + $offset}]}] {, }]$tail"
            foreach view {max_lines min_lines} {
              lset $view $header_line $header
              lset $view $value_line $text
            }
            dict lappend corrections max [list $pin $transition [lindex $offsets 0]]
            dict lappend corrections max_edge [list $pin $transition [expr {[lindex $offsets end] - [lindex $offsets 0]}]]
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
          if {[dict exists $corrected $pin output]} {
            error "timing_model: $pin has two clock-to-output groups"
          }
          # the kit's max_transition, so that the chip sees an output loaded past it
          regexp {^\s*} [lindex $lines $capacitance_line] indent
          foreach view {max_lines min_lines} {
            lset $view $capacitance_line "[lindex $lines $capacitance_line]\n${indent}max_transition : $max_transition;"
          }
          set indexes [lmap output_load $output_loads {format %.5f [expr {$output_load + $capacitance}]}]
          set heaviest [expr {[lindex $output_loads end] + $capacitance}]
          foreach transition {rise fall} {
            foreach table [list cell_$transition ${transition}_transition] {
              if {![info exists timing($table)] || ![info exists timing(index_$table)]} {
                error "timing_model: the clock-to-output group of $pin lacks $table or its loads"
              }
            }
            foreach side {max min} {
              if {[figure $pin clock_${side}_$transition] ne [list $timing(related) $timing(related)]} {
                error "timing_model: the $side path to the $transition of $pin does not start from $timing(related)"
              }
            }
            lassign [figure $pin arrival_max_$transition] latest latest_plain
            set earliest [lindex [figure $pin arrival_min_$transition] 0]
            set port_load [lindex [figure $pin load] 0]
            set sdc_index [lsearch -exact [lmap output_load $output_loads {expr {abs($output_load - $port_load) < 1e-3}}] 1]
            if {$sdc_index < 0} {
              error "timing_model: the SDC's load of $pin is not one of the tables' loads"
            }
            # The parasitics read again at each load must give the SDC's load its first figures.
            foreach side {max min} first [list $latest $earliest] {
              set again [lindex [figures_loaded $pin arrival_${side}_$transition] $sdc_index]
              if {abs($again - $first) > 0.05} {
                error "timing_model: the $side arrival at the $transition of $pin is $again ps at the SDC's load in the load sweep, $first ps before it"
              }
            }
            set load [expr {[lindex $output_loads $sdc_index] + $capacitance}]
            set written {}
            foreach table [list cell_$transition ${transition}_transition] {
              set value_line $timing($table)
              set values [lindex [table_line [lindex $lines $value_line] $pin [expr {$value_line + 1}]] 1]
              dict set written $table [list [table_value $timing(index_$table) $values $load $pin] \
                [table_value $timing(index_$table) $values $heaviest $pin]]
            }
            foreach view {max_lines min_lines} side {max min} {
              foreach table [list cell_$transition ${transition}_transition] \
                key [list arrival_${side}_$transition slew_${side}_$transition] {
                set index_line $timing(index_line_$table)
                if {![regsub {"[^"]*"} [lindex $lines $index_line] "\"[join $indexes {, }]\"" text]} {
                  error "timing_model: unparsed loads of $table of $pin at line [expr {$index_line + 1}]"
                }
                lset $view $index_line $text
                set value_line $timing($table)
                lassign [table_line [lindex $lines $value_line] $pin [expr {$value_line + 1}]] head values tail
                set values [figures_loaded $pin $key]
                lset $view $value_line "$head[join [lmap value $values {format %.5f $value}] {, }]$tail"
              }
            }
            set written_latest [lindex [dict get $written cell_$transition] 0]
            dict lappend corrections latest [list $pin $transition [expr {$latest - $written_latest}]]
            dict lappend corrections growth [list $pin $transition [expr {$latest - $latest_plain}]]
            dict lappend corrections load [list $pin $transition [expr {$latest_plain - $written_latest}]]
            dict lappend corrections spread [list $pin $transition [expr {$latest - $earliest}]]
            dict lappend corrections heavy [list $pin $transition \
              [expr {[lindex [figures_loaded $pin arrival_max_$transition] end] - [lindex [dict get $written cell_$transition] 1]}]]
            dict lappend corrections heavy_slew [list $pin $transition \
              [expr {[lindex [figures_loaded $pin slew_max_$transition] end] - [lindex [dict get $written ${transition}_transition] 1]}]]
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
    set capacitance_line $index
  } elseif {[lsearch $groups timing] >= 0} {
    if {[regexp {^\s*related_pin\s*:\s*"([^"]*)"\s*;} $line -> related]} {
      set timing(related) $related
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> type]} {
      set timing(type) $type
    } elseif {[regexp {^\s*index_1\("([^"]*)"\);\s*$} $line -> loads]} {
      set loads [numbers $loads $pin $number]
      if {[info exists table]} {
        set timing(index_$table) $loads
        set timing(index_line_$table) $index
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
foreach kind {max max_edge min latest growth load spread heavy heavy_slew} text {
  "setup at the inputs raised at the sharpest edge" "setup raised from the sharpest to the slowest edge"
  "hold at the inputs raised"
  "latest clock to output at the SDC's load moved"
  "of that, the derates" "of that, the lumped load" "min view below the max view at the SDC's load"
  "latest clock to output at the heaviest load above the written table"
  "latest output transition at the heaviest load above the written table"
} {
  set sorted [lsort -real -index 2 [dict get $corrections $kind]]
  puts [format "timing_model: %s by %.1f to %.1f ps on %d arcs, most at the %s of %s" $text \
    [lindex $sorted 0 2] [lindex $sorted end 2] [llength $sorted] [lindex $sorted end 1] [lindex $sorted end 0]]
}

# the template of the check tables, ahead of the model's own
set template_line [lsearch -regexp $max_lines {^\s*lu_table_template\(}]
if {$template_line < 0} {
  error "timing_model: $max_view.part has no table template"
}
regexp {^\s*} [lindex $max_lines $template_line] indent
set template [join [list "${indent}lu_table_template(input_transition) \{" \
  "${indent}  variable_1 : constrained_pin_transition;" \
  "${indent}  index_1(\"[join [lmap value $input_transitions {format %.5f $value}] {, }]\");" "${indent}\}"] \n]
foreach view {max_lines min_lines} {
  lset $view $template_line "$template\n[lindex [set $view] $template_line]"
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
