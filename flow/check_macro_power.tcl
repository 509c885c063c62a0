set instances_path [lindex $argv 0]
set config_path [expr {[llength $argv] > 1 ? [lindex $argv 1] : "signoff/smg.toml"}]

# the specification's macro budgets and counts
set budgets {fakeram_256x64 3.0 fakeregfile_128x64 2.0}
set expected {fakeram_256x64 8 fakeregfile_128x64 2}

set failed 0
set passed 0

proc stop {message} {
  puts "macro_power: FAIL $message"
  puts "macro_power: $::passed passed, [expr {$::failed + 1}] failed"
  exit 1
}

# added macro power
# Only the dotted key forms of power.macro_mw are read, in the configuration and the files it includes.
# Any other line that names macro_mw stops the check, so that an addition in another form is never missed.
proc read_macro_mw {path} {
  if {![file readable $path]} {
    stop "$path cannot be read"
  }
  set channel [open $path]
  set lines [split [read $channel] \n]
  close $channel
  set table ""
  set values {}
  set number {[-+]?[0-9]+(?:\.[0-9]*)?(?:[eE][-+]?[0-9]+)?}
  foreach line $lines {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {[regexp {^\[\[?\s*([^\]]+?)\s*\]\]?} $line -> table]} {
      continue
    }
    if {$table eq "" && [regexp {^include\s*=\s*(.*)$} $line -> list]} {
      foreach included [regexp -all -inline {"[^"]*"} $list] {
        dict for {name value} [read_macro_mw [string trim $included \"]] {
          dict set values $name $value
        }
      }
      continue
    }
    if {$table ne "power.macro_mw" && ![string match *macro_mw* $line]} {
      continue
    }
    set key ""
    if {$table eq "power"} {
      regexp "^macro_mw\\.\"?(\[A-Za-z0-9_\]+)\"?\\s*=\\s*($number)\\s*(#.*)?\$" $line -> key value
    } elseif {$table eq "power.macro_mw"} {
      regexp "^\"?(\[A-Za-z0-9_\]+)\"?\\s*=\\s*($number)\\s*(#.*)?\$" $line -> key value
    } elseif {$table eq ""} {
      regexp "^power\\.macro_mw\\.\"?(\[A-Za-z0-9_\]+)\"?\\s*=\\s*($number)\\s*(#.*)?\$" $line -> key value
    }
    if {$key eq ""} {
      stop "$path: cannot read '$line'"
    }
    dict set values $key $value
  }
  return $values
}

set macro_mw [read_macro_mw $config_path]

# instance power of the run
if {$instances_path eq "" || ![file readable $instances_path]} {
  stop "instances.tsv '$instances_path' cannot be read"
}
set channel [open $instances_path]
set header [split [gets $channel] \t]
set instance_column [lsearch -exact $header instance]
set cell_column [lsearch -exact $header cell]
set total_column [lsearch -exact $header total_w]
if {$instance_column < 0 || $cell_column < 0 || $total_column < 0} {
  close $channel
  stop "$instances_path has no instance, cell and total_w columns"
}
set macros {}
while {[gets $channel line] >= 0} {
  set fields [split $line \t]
  set cell [lindex $fields $cell_column]
  if {![dict exists $budgets $cell]} {
    continue
  }
  set watts [lindex $fields $total_column]
  if {![string is double -strict $watts]} {
    close $channel
    stop "$instances_path: cannot read the power of [lindex $fields $instance_column] ('$watts')"
  }
  lappend macros [list [lindex $fields $instance_column] $cell [expr {1000.0 * $watts}]]
}
close $channel

# each macro against its budget
set shortfall {}
foreach macro [lsort -index 0 $macros] {
  lassign $macro name cell milliwatts
  set budget [dict get $budgets $cell]
  set added [expr {[dict exists $macro_mw $cell] ? [dict get $macro_mw $cell] : 0.0}]
  set total [expr {$milliwatts + $added}]
  set figure [format "%-36s %-18s %6.3f mW" $name $cell $milliwatts]
  if {$added != 0.0} {
    append figure [format " + %.3f mW of power.macro_mw" $added]
  }
  if {$total >= $budget} {
    puts [format "macro_power: PASS %s, at least %.1f mW" $figure $budget]
    incr passed
  } else {
    set under [expr {$budget - $milliwatts}]
    puts [format "macro_power: FAIL %s, %.3f mW under %.1f mW" $figure [expr {$budget - $total}] $budget]
    if {![dict exists $shortfall $cell] || [dict get $shortfall $cell] < $under} {
      dict set shortfall $cell $under
    }
    incr failed
  }
}

# instance counts
dict for {cell count} $expected {
  set found [llength [lsearch -all -index 1 $macros $cell]]
  if {$found != $count} {
    puts "macro_power: FAIL $instances_path holds $found instances of $cell, the design has $count"
    incr failed
  }
}

dict for {cell under} $shortfall {
  puts [format "macro_power: macro_mw.%s = %.3f under \[power\] would cover it" $cell $under]
}
puts "macro_power: $passed passed, $failed failed"
exit [expr {$failed > 0}]
