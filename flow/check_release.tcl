source [file join [file dirname [file normalize [info script]]] setup.tcl]

set failures 0

proc fail {message} {
  puts "release: FAIL $message"
  incr ::failures
}

if {[llength $macro_names] == 0} {
  fail "the library list holds no macro, so the kit was not found"
}
foreach list_name {macro_names macro_lefs macro_libs} {
  foreach entry [set $list_name] {
    foreach macro $withdrawn_macros {
      if {[string match *${macro}* [file tail $entry]]} {
        fail "$list_name holds $entry"
      }
    }
  }
}

# Each file named on the command line is a netlist, a LEF or a Liberty file. Comments are dropped first,
# so that only a cell reference, a MACRO or a cell group counts.
foreach path $argv {
  if {![file readable $path]} {
    fail "$path cannot be read"
    continue
  }
  set channel [open $path]
  set text [read $channel]
  close $channel
  regsub -all {/\*.*?\*/} $text {} text
  regsub -all -line {(//|#).*$} $text {} text
  if {![regexp {\m(module|MACRO|cell)\M} $text]} {
    fail "$path holds no module, MACRO or cell"
    continue
  }
  foreach macro $withdrawn_macros {
    set hits [regexp -all -inline -line "^.*\\m${macro}\\M.*$" $text]
    foreach line [lrange $hits 0 4] {
      fail "$path: [string trim $line]"
    }
    if {[llength $hits] > 5} {
      fail "$path: [expr {[llength $hits] - 5}] more lines name $macro"
    }
  }
}

if {$failures > 0} {
  puts "release: $failures failures"
  exit 1
}
puts "release: PASS, [llength $macro_names] macros in the library list and [llength $argv] [expr {[llength $argv] == 1 ? "file" : "files"}] without [join $withdrawn_macros {, }]"
