source [file join [file dirname [file normalize [info script]]] load.tcl]

set mode $::env(HANDOFF_MODE)
set handoff_dir [file join $build_dir handoff]
set work_dir [file join $build_dir handoff_work]
file mkdir $work_dir

# The constraint files source each other. Each source of a project file is replaced by its text, so that
# the chip reads one file with every reason beside its exception.
proc inline {path} {
  set channel [open $path]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  set text {}
  foreach line $lines {
    if {[regexp {^\s*source\s+(constraints/\S+)\s*$} $line -> included]} {
      lappend text [inline $included]
    } else {
      lappend text $line
    }
  }
  return [join $text \n]
}

# The chip's own cells drive the ports. The driving cell of the block's sign-off would also enter every
# arc of the timing model through the clock port, so it is left out.
set text [inline [file join constraints $mode.sdc]]
set dropped [regsub -all -line {^set_driving_cell .*$} $text \
  "# The chip's own cells drive the ports, so no driving cell is set." text]
if {$dropped != 1} {
  error "handoff_sdc: $mode has $dropped set_driving_cell lines, expected one"
}
set channel [open [file join $work_dir $mode.sdc] w]
puts $channel $text
close $channel

# reference registers
# The budgets count from the mean clock arrival at the block's registers. Sign-off's budget procedures find, in
# each session, the register nearest that mean. It is found here once, at the slow corner, and named.
read_libraries slow
read_db $::env(HANDOFF_DB)
read_spef [file join $handoff_dir smg.spef]
set ::clock_tree_built 1
read_sdc [file join $work_dir $mode.sdc]
set references {}
foreach key [array names ::clock_arrival::chosen] {
  lassign [split $key ,] clock pin
  dict set references $clock $pin
}

set found [regsub -all -line {^source /opt/signoff/sdc\.tcl$\n} $text {} text]
if {$found != 1} {
  error "handoff_sdc: $mode sources the budget procedures $found times, expected once"
}
foreach clock [lsort [dict keys $references]] {
  set pin [dict get $references $clock]
  set mean [mean_clock_arrival $clock]
  set note [format "# The budgets of %s count from its register nearest the mean clock arrival (%.1f ps at the slow corner)." $clock $mean]
  set replaced [regsub -all -line "^(.*)\\\[at_mean_arrival $clock\\\](.*)$" $text \
    "$note\n\\1\[list -clock $clock -reference_pin \[get_pins {$pin}\]\]\\2" text]
  if {$replaced != 1} {
    error "handoff_sdc: $mode asks $replaced times for the mean arrival of $clock, expected once"
  }
}
if {[regexp {at_mean_arrival} $text]} {
  error "handoff_sdc: $mode asks for the mean arrival of a clock that reaches no register"
}

set channel [open [file join $handoff_dir smg_$mode.sdc.part] w]
puts $channel $text
close $channel
file rename -force [file join $handoff_dir smg_$mode.sdc.part] [file join $handoff_dir smg_$mode.sdc]
