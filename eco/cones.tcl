namespace eval eco {
  variable outputs
  variable ids
  variable keys
}

# instance names of the database escape the brackets of the synthesized netlist
proc eco::db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc eco::synth_net {text} {
  set text [string trim $text]
  if {[string index $text 0] eq "\\"} {
    set text [string range $text 1 end]
  }
  return [regsub {\s+\[} $text {[}]
}

proc eco::is_output {master pin} {
  variable outputs
  set key $master/$pin
  if {![info exists outputs($key)]} {
    set db_master [[ord::get_db] findMaster $master]
    if {$db_master eq "NULL"} {
      error "eco: no library cell $master"
    }
    set mterm [$db_master findMTerm $pin]
    if {$mterm eq "NULL"} {
      error "eco: $master has no pin $pin"
    }
    set outputs($key) [expr {[$mterm getIoType] eq "OUTPUT"}]
  }
  return $outputs($key)
}

proc eco::is_boundary {master} {
  return [regexp {^(DFF|SDF|DHL|DLL|ICG|fake)} $master]
}

proc eco::is_register {master} {
  return [regexp {^(DFF|SDF|DHL|DLL)} $master]
}

# synthesized netlist
# Each cell is kept as its master and a list of pin and net pairs, with a bus pin split into its bits.
proc eco::read_netlist {tag path} {
  upvar #0 eco::${tag}_cells cells eco::${tag}_drivers drivers eco::${tag}_loads loads
  set cells [dict create]
  set drivers [dict create]
  set loads [dict create]
  set channel [open $path]
  set cell ""
  while {[gets $channel line] >= 0} {
    if {$cell eq ""} {
      if {[regexp {^  (\S+) (\\\S+|\S+)\s+\($} $line -> master name]} {
        set cell [synth_net $name]
        set pins {}
      }
      continue
    }
    if {[regexp {^    \.(\w+)\((.*)\),?$} $line -> pin connection]} {
      set connection [string trim $connection]
      if {[string index $connection 0] eq "\{"} {
        set bits [split [string trim $connection "\{\} "] ,]
        set index [llength $bits]
        foreach bit $bits {
          incr index -1
          lappend pins "$pin\[$index\]" [synth_net $bit]
        }
      } elseif {$connection ne ""} {
        lappend pins $pin [synth_net $connection]
      }
    } elseif {[regexp {^  \);} $line]} {
      dict set cells $cell [list $master $pins]
      foreach {pin net} $pins {
        if {[is_output $master $pin]} {
          dict set drivers $net [list $cell $pin]
        } else {
          dict lappend loads $net [list $cell $pin]
        }
      }
      set cell ""
    }
  }
  close $channel
  utl::info FLW 301 "eco: [dict size $cells] cells in $path"
}

proc eco::master {tag cell} {
  upvar #0 eco::${tag}_cells cells
  return [lindex [dict get $cells $cell] 0]
}

proc eco::pins {tag cell} {
  upvar #0 eco::${tag}_cells cells
  return [lindex [dict get $cells $cell] 1]
}

proc eco::registers {tag} {
  upvar #0 eco::${tag}_cells cells
  set names {}
  dict for {name entry} $cells {
    if {[is_register [lindex $entry 0]]} {
      lappend names $name
    }
  }
  return $names
}

# Registers whose inputs a new register reaches through logic. A port reached that way would change an
# output's function, which the stage does not copy.
proc eco::registers_reached {tag sources} {
  upvar #0 eco::${tag}_loads loads
  set reached {}
  set queue {}
  foreach cell $sources {
    foreach {pin net} [pins $tag $cell] {
      if {[is_output [master $tag $cell] $pin]} {
        lappend queue $net
      }
    }
  }
  set seen [dict create]
  while {[llength $queue] > 0} {
    set net [lindex $queue end]
    set queue [lreplace $queue end end]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    if {![dict exists $loads $net]} {
      continue
    }
    foreach load [dict get $loads $net] {
      lassign $load cell pin
      set master [master $tag $cell]
      if {[is_register $master]} {
        dict set reached $cell 1
      } elseif {[is_boundary $master]} {
        error "eco: a new register reaches $cell/$pin ($master)"
      } else {
        foreach {output net} [pins $tag $cell] {
          if {[is_output $master $output]} {
            lappend queue $net
          }
        }
      }
    }
  }
  return [dict keys $reached]
}

# Structural key of a net: a port, a pin of a register, macro or clock gate, or a gate's master, output
# pin and the keys of its inputs. A buffer's output has the key of its input. Two nets of the same key
# compute the same function.
proc eco::net_key {tag net} {
  upvar #0 eco::${tag}_drivers drivers eco::${tag}_keys keys
  variable ids
  if {[info exists keys($net)]} {
    return $keys($net)
  }
  if {![dict exists $drivers $net]} {
    set key port:$net
  } else {
    lassign [dict get $drivers $net] cell pin
    set master [master $tag $cell]
    if {[is_boundary $master]} {
      set key pin:$cell/$pin
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set key [net_key $tag [lindex [pins $tag $cell] [expr {[lsearch -exact [pins $tag $cell] A] + 1}]]]
    } else {
      set inputs {}
      foreach {input input_net} [pins $tag $cell] {
        if {![is_output $master $input]} {
          lappend inputs [like_pins $master $input]=[net_key $tag $input_net]
        }
      }
      set text $master/$pin:[join [lsort $inputs] ,]
      if {![info exists ids($text)]} {
        set ids($text) [array size ids]
      }
      set key gate:$ids($text)
    }
  }
  set keys($net) $key
  return $key
}

# Inputs that a gate's function treats alike share a name in the key: every input of a plain AND, OR,
# NAND, NOR, XOR or XNOR, and the inputs of one group (A1, A2) of an AND-OR or OR-AND gate.
proc eco::like_pins {master pin} {
  if {[regexp {^(AND|OR|NAND|NOR|XOR|XNOR)[0-9]x} $master]} {
    return in
  }
  if {[regexp {^(AO|OA|AOI|OAI)[0-9]+} $master]} {
    return [regsub {[0-9]+$} $pin {}]
  }
  return $pin
}

# every gate net of a netlist by its key
proc eco::key_table {tag} {
  upvar #0 eco::${tag}_drivers drivers
  set table [dict create]
  dict for {net driver} $drivers {
    set key [net_key $tag $net]
    if {[string match gate:* $key] && ![dict exists $table $key]} {
      dict set table $key $driver
    }
  }
  return $table
}

# Fan-in cone of the input nets of registers, up to registers, macros, clock gates and ports, and up to
# nets of the same key as a gate net of the release's netlist, whose gate the database still holds.
# Returns the cone's gates and, for each net where the cone stops at such a gate, that gate and pin.
# A buffer's output never stops the cone. The buffer is copied and the cone stops at its input, so that
# the synthesized fanout tree comes along and the release's net takes one load for it.
proc eco::cone {tag registers {release {}} {block NULL}} {
  upvar #0 eco::${tag}_drivers drivers
  set gates [dict create]
  set joins [dict create]
  set queue {}
  foreach cell $registers {
    foreach {pin net} [pins $tag $cell] {
      if {$pin ne "CLK" && ![is_output [master $tag $cell] $pin]} {
        lappend queue $net
      }
    }
  }
  set seen [dict create]
  while {[llength $queue] > 0} {
    set net [lindex $queue end]
    set queue [lreplace $queue end end]
    if {[dict exists $seen $net] || ![dict exists $drivers $net]} {
      continue
    }
    dict set seen $net 1
    set cell [lindex [dict get $drivers $net] 0]
    set master [master $tag $cell]
    if {[is_boundary $master] || [dict exists $gates $cell]} {
      continue
    }
    set key [net_key $tag $net]
    if {![regexp {^(BUF|HB)} $master] && [dict exists $release $key]} {
      lassign [dict get $release $key] release_cell release_pin
      set inst [$block findInst [db_name $release_cell]]
      if {$inst ne "NULL" && [$inst findITerm $release_pin] ne "NULL" && [[$inst findITerm $release_pin] getNet] ne "NULL"} {
        dict set joins $net [list $inst $release_pin]
        continue
      }
    }
    dict set gates $cell 1
    foreach {pin input} [pins $tag $cell] {
      if {![is_output $master $pin]} {
        lappend queue $input
      }
    }
  }
  return [list [lsort -dictionary [dict keys $gates]] $joins]
}

# the first buffer after an input port, which every load of the port in the database sits behind
proc eco::port_net {bterm} {
  set net [$bterm getNet]
  set iterms [$net getITerms]
  if {[llength $iterms] == 1} {
    set inst [[lindex $iterms 0] getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return [[$inst getFirstOutput] getNet]
    }
  }
  return $net
}
