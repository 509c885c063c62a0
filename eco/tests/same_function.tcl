# The ECO's cone comparison must join nets of the same function and must refuse a pair that random
# signatures cannot tell apart: g differs from f only where twenty other inputs are all 1, one assignment
# in about a million, so the two agree on every one of the 4096 drawn.
source [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] flow setup.tcl]
source [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] eco cones.tcl]
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
eco::read_functions

proc write_netlist {path cells} {
  set channel [open $path w]
  puts $channel "module probe ();"
  foreach {master name pins} $cells {
    puts $channel "  $master $name ("
    set lines {}
    foreach {pin net} $pins {
      lappend lines "    .$pin\($net\)"
    }
    puts $channel [join $lines ",\n"]
    puts $channel "  );"
  }
  puts $channel "endmodule"
  close $channel
}

set work $::env(WORK)
file mkdir $work

# patched: f = a & (b | c), and h = a & b
# release: the same f as (a & b) | (a & c), and g = (a & b) ^ (i0 & ... & i19)
set patched {
  OR2x2_ASAP7_75t_L _1_ {A b B c Y bc}
  AND2x2_ASAP7_75t_L _2_ {A a B bc Y f}
  AND2x2_ASAP7_75t_L _3_ {A a B b Y h}
}
set release {
  AND2x2_ASAP7_75t_L _1_ {A a B b Y ab}
  AND2x2_ASAP7_75t_L _2_ {A a B c Y ac}
  OR2x2_ASAP7_75t_L _3_ {A ab B ac Y f}
}
set terms {}
for {set group 0} {$group < 5} {incr group} {
  set base [expr {4 * $group}]
  lappend release AND4x1_ASAP7_75t_L _[expr {10 + $group}]_ \
    [list A i$base B i[expr {$base + 1}] C i[expr {$base + 2}] D i[expr {$base + 3}] Y q$group]
  lappend terms q$group
}
lappend release AND5x1_ASAP7_75t_L _20_ [list A q0 B q1 C q2 D q3 E q4 Y rare]
lappend release XOR2xp5_ASAP7_75t_L _21_ {A ab B rare Y g}
write_netlist $work/patched.v $patched
write_netlist $work/release.v $release
eco::read_netlist patched $work/patched.v
eco::read_netlist release $work/release.v

set failed 0
proc expect {what got wanted} {
  global failed
  if {$got != $wanted} {
    puts "same_function: FAIL, $what gave $got, expected $wanted"
    incr failed
  } else {
    puts "same_function: $what gives $got as expected"
  }
}
expect "signatures of f" [expr {[eco::signature patched f] == [eco::signature release f]}] 1
expect "f against f" [eco::same_function f f 24] 1
expect "signatures of h and g" [expr {[eco::signature patched h] == [eco::signature release g]}] 1
expect "h against g" [eco::same_function h g 24] 0
expect "h against g over at most 16 sources" [eco::same_function h g 16] 0
expect "h against the release's a & b" [eco::same_function h ab 24] 1
if {$failed > 0} {
  puts "same_function: $failed failed"
  exit 1
}
puts "same_function: PASS"
