source flow/setup.tcl

set corner $::env(CORNER)
set work $::env(WORK)

# tolerances, least and most difference in ps
# Each bound is the widest difference of run model-o over the three corners with about 2 ps added. The setup
# checks are tables on the input's edge, which the model reads at its lumped pin capacitance. On the long
# wires of cfg_din_valid and cfg_din[7] that edge is slower than the one that the block's wire sees, which
# makes setup up to 14.4 ps pessimistic. The hold checks are scalar at a sharp edge, and the edge of about
# 50 ps that the sign-off's BUFx2 gives an input leaves them up to 17.2 ps pessimistic. The clock to output
# reaches +2.6 and -2.1 ps at the SDC's 4 fF, and +3.7 and -3.2 ps at the second load, which the tables
# interpolate between 32 and 64 fF. Hold reaches +3.1 ps at cfg_din_valid.
set tolerances {
  setup {-16 3}
  hold {-20 5}
  clock_to_output_max {-3 5}
  clock_to_output_min {-5 3}
  clock_to_output_max_40fF {-4 6}
  clock_to_output_min_40fF {-5 4}
}
# the second load of the outputs in fF, which lies between the loads of the model's tables
set heavy_load 40

# flat figures
set references {}
set flat {}
set heavy {}
set channel [open $::env(FLAT_TABLE)]
while {[gets $channel line] >= 0} {
  switch -- [lindex $line 0] {
    reference { dict set references [lindex $line 1] [lrange $line 2 3] }
    port { dict set flat [lindex $line 1] [lrange $line 2 5] }
    heavy { dict set heavy [lindex $line 1] [lrange $line 2 5] }
    default { error "model: unparsed line in $::env(FLAT_TABLE): $line" }
  }
}
close $channel
foreach clock {clk cfg_clk} {
  if {![dict exists $references $clock]} {
    error "model: the flat table gives no reference register for $clock"
  }
}

# wrapper
# The model is the only cell of a netlist whose ports are those of the block's netlist.
set channel [open $::env(NETLIST)]
set header {}
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*wire\s} $line]} {
    break
  }
  lappend header $line
}
close $channel
set ports {}
foreach line $header {
  if {[regexp {^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\w+);} $line -> direction range name]} {
    lappend ports $name
  }
}
if {![regsub {^module smg } [join $header \n] "module smg_wrapper " header] || [llength $ports] == 0} {
  error "model: no port list of module smg in $::env(NETLIST)"
}
set channel [open [file join $work wrapper.v] w]
puts $channel $header
puts $channel " smg u_smg ([join [lmap port $ports {string cat . $port ( $port )}] {, }]);"
puts $channel endmodule
close $channel

foreach lib [concat $cell_libs($corner) $macro_libs] {
  read_liberty $lib
}
# Setup and the latest clock to output are read from the max view, hold and the earliest clock to output
# from the min view.
read_liberty -max $::env(MAX_LIB)
read_liberty -min $::env(MIN_LIB)
read_verilog [file join $work wrapper.v]
link_design smg_wrapper

# In this netlist the model's clock pins are the only registers, so the same SDC counts the budgets
# from the arrival at those pins.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
# The models take a sharp clock edge. The chip drives the clock pins from its clock tree, not from the
# sign-off's BUFx2, whose 128 ps edge would add up to 16 ps inside the block, so both sides get a BUFx16f.
set_driving_cell -lib_cell BUFx16f_ASAP7_75t_L -pin Y [get_ports {clk cfg_clk}]
# The models carry the block's derates, so the chip must keep its own derates off the model's arcs.
set_timing_derate -cell_delay -early 1.0 [get_cells u_smg]
set_timing_derate -cell_delay -late 1.0 [get_cells u_smg]
sta::worst_slack_cmd max
foreach clock {clk cfg_clk} {
  set vertex [lindex [[get_pins u_smg/$clock] vertices] 0]
  set pin_early($clock) [sta::time_sta_ui [lindex [::clock_arrival::edges $vertex rise min] 1]]
  set pin_late($clock) [sta::time_sta_ui [lindex [::clock_arrival::edges $vertex rise max] 1]]
  lassign [dict get $references $clock] early($clock) late($clock)
  puts [format "model: %s counts from %.1f to %.1f ps flat and %.1f to %.1f ps at the model's pin" \
    $clock $early($clock) $late($clock) $pin_early($clock) $pin_late($clock)]
}

# per port
# Each model slack is moved from the model's clock pin to the flat reference register. A budget counts
# from the reference's late arrival in a setup check and from its early one in a hold check, at inputs
# and outputs alike. A positive difference is the model's optimism.
set rows {}
set misses {}
set skipped {}
proc compare_ports {flat ports suffix} {
  global rows misses skipped untimed tolerances late pin_late early pin_early
  foreach port $ports {
    set name [get_full_name $port]
    if {$name in {clk cfg_clk}} {
      continue
    }
    if {![dict exists $flat $name]} {
      lappend misses "$name has no flat figure$suffix"
      continue
    }
    lassign [dict get $flat $name] direction state flat_setup flat_hold
    if {$state ne "timed"} {
      if {$suffix eq ""} {
        lappend untimed($state) $name
      }
      continue
    }
    set from [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach side {max min} check {setup hold} flat_slack [list $flat_setup $flat_hold] {
      set path [find_timing_paths $from $port -path_delay $side]
      if {$path eq "" && $flat_slack eq "INF"} {
        continue
      }
      if {$path eq "" || $flat_slack eq "INF"} {
        set model_text [expr {$path eq "" ? "none" : [format %.1f [get_property $path slack]]}]
        lappend misses "$name $check$suffix: flat slack $flat_slack, model slack $model_text"
        continue
      }
      set clock [get_property $path [expr {$direction eq "input" ? "startpoint_clock" : "endpoint_clock"}]]
      # The resets are bounded by set_max_delay, which counts from no clock.
      if {$clock in {"" NULL}} {
        lappend skipped "$name $check"
        continue
      }
      set clock [get_full_name $clock]
      if {$check eq "setup"} {
        set shift [expr {$late($clock) - $pin_late($clock)}]
      } else {
        set shift [expr {$early($clock) - $pin_early($clock)}]
      }
      set sign [expr {($direction eq "input") == ($check eq "setup") ? -1 : 1}]
      set model_slack [expr {[get_property $path slack] + $sign * $shift}]
      set difference [expr {$model_slack - $flat_slack}]
      set kind [expr {$direction eq "input" ? "$check" : ($check eq "setup" ? "clock_to_output_max" : "clock_to_output_min")}]
      append kind $suffix
      lappend rows [list $name $clock $kind $flat_slack $model_slack $difference]
      lassign [dict get $tolerances $kind] least most
      if {$difference < $least || $difference > $most} {
        lappend misses [format "%s %s: flat slack %.1f ps, model %.1f ps, %+.1f ps" $name $kind $flat_slack $model_slack $difference]
      }
    }
  }
}
compare_ports $flat [get_ports *] ""
# The outputs again at the second load, on both sides. The wrapper has no parasitics, so the load needs
# no new timing of its own.
set outputs [get_ports -filter "direction == output" *]
set_load $heavy_load $outputs
compare_ports $heavy $outputs _${heavy_load}fF

set channel [open [file join $work model_$corner.txt] w]
puts $channel [format "%-24s %-8s %-24s %10s %10s %10s" port clock check flat_ps model_ps difference]
foreach row $rows {
  puts $channel [format "%-24s %-8s %-24s %10.1f %10.1f %+10.1f" {*}$row]
}
close $channel

# worst difference of each kind
puts [format "model: %-8s %-24s %6s %10s %10s %12s  %s" corner check ports most_ps least_ps tolerance_ps "worst port"]
foreach kind [dict keys $tolerances] {
  set picked [lsearch -all -inline -index 2 $rows $kind]
  if {[llength $picked] == 0} {
    lappend misses "no port has a $kind figure"
    continue
  }
  set sorted [lsort -real -index 5 $picked]
  set worst [expr {abs([lindex $sorted 0 5]) > abs([lindex $sorted end 5]) ? [lindex $sorted 0] : [lindex $sorted end]}]
  puts [format "model: %-8s %-24s %6d %+10.1f %+10.1f %12s  %s" $corner $kind [llength $picked] \
    [lindex $sorted end 5] [lindex $sorted 0 5] [join [dict get $tolerances $kind] ..] [lindex $worst 0]]
}
foreach state {constant unconnected} {
  if {[info exists untimed($state)]} {
    puts "model: not compared, $state in flat timing: [join $untimed($state) {, }]"
  }
}
if {[llength $skipped]} {
  puts "model: not compared, bounded by set_max_delay only: [join $skipped {, }]"
}

foreach miss [lrange $misses 0 19] {
  puts "model: $miss"
}
if {[llength $misses]} {
  puts "model FAIL $corner: [llength $misses] port checks outside their tolerance or unmatched, table in [file join $work model_$corner.txt]"
  exit 1
}
puts "model PASS $corner: [llength $rows] port checks within their tolerance of flat timing"
