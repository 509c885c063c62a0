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

# functional comparison
# A net's signature is its value under the same 4096 random assignments of the registers, macros, clock
# gates and ports in both netlists, a register's QN being the complement of its Q. Equal signatures only
# propose a join, since two functions that differ under few assignments agree on every one drawn, and in
# a trial such joins gave 11 changed registers a wrong next state. A proposed join is taken only when
# the two nets agree over every assignment of their cones' sources, which the stage evaluates for cones of
# at most 24 sources. A net that is 1 or 0 in fewer than 64 of the random assignments proposes nothing.
namespace eval eco {
  variable width 4096
  variable mask [expr {(1 << 4096) - 1}]
  variable sources
  variable functions
  variable signature_joins 0
  variable state 7
  variable support_limit 24
}

# the Liberty function of each output pin of the kit's gates, as a Tcl expression over an array v of
# the inputs' signatures, by master name without its threshold voltage
proc eco::read_functions {} {
  variable functions
  variable state 7
  set functions [dict create]
  foreach path [lsort [glob [file join $::lib_dir *_LVT_SS_nldm_*.lib*]]] {
    if {[file extension $path] eq ".gz"} {
      set text [exec zcat $path | grep -E {^\s*(cell|pin|function)\s*[(:]}]
    } else {
      set text [exec grep -E {^\s*(cell|pin|function)\s*[(:]} $path]
    }
    set base ""
    set pin ""
    foreach line [split $text \n] {
      if {[regexp {^\s*cell\s*\(\s*"?([^)"]+)"?\s*\)} $line -> cell]} {
        set base [regsub {_ASAP7_75t_[A-Z]+$} $cell {}]
      } elseif {[regexp {^\s*pin\s*\(\s*"?([^)"]+)"?\s*\)} $line -> pin]} {
      } elseif {[regexp {function\s*:\s*"([^"]*)"} $line -> function]} {
        if {![regexp {^[A-Za-z0-9_!*+() ]+$} $function]} {
          error "eco: $cell/$pin has a function that the stage does not read: $function"
        }
        set text_expr [regsub -all {[A-Za-z_][A-Za-z0-9_]*} $function {$v(&)}]
        set text_expr [string map {! ~ * & + |} $text_expr]
        dict set functions $base/$pin $text_expr
      }
    }
  }
  if {[dict size $functions] == 0} {
    error "eco: no Liberty function read from $::lib_dir"
  }
}

# Each source draws its bits from SplitMix64, seeded by its order of first use, so that no two sources'
# words are a fixed function of each other as consecutive draws of Tcl's rand() are.
proc eco::source_bits {name} {
  variable sources
  variable width
  variable state
  if {![info exists sources($name)]} {
    set bits 0
    for {set word 0} {$word < $width / 64} {incr word} {
      set state [expr {($state + 0x9E3779B97F4A7C15) & 0xFFFFFFFFFFFFFFFF}]
      set z $state
      set z [expr {(($z ^ ($z >> 30)) * 0xBF58476D1CE4E5B9) & 0xFFFFFFFFFFFFFFFF}]
      set z [expr {(($z ^ ($z >> 27)) * 0x94D049BB133111EB) & 0xFFFFFFFFFFFFFFFF}]
      set bits [expr {($bits << 64) | ($z ^ ($z >> 31))}]
    }
    set sources($name) $bits
  }
  return $sources($name)
}

proc eco::evaluate {text_expr inputs} {
  array set v $inputs
  return [expr $text_expr]
}

proc eco::signature {tag net} {
  upvar #0 eco::${tag}_drivers drivers eco::${tag}_signatures signatures
  variable mask
  variable functions
  if {[info exists signatures($net)]} {
    return $signatures($net)
  }
  if {![dict exists $drivers $net]} {
    set bits [source_bits port:$net]
  } else {
    lassign [dict get $drivers $net] cell pin
    set master [master $tag $cell]
    if {[is_register $master] && $pin in {Q QN}} {
      set bits [source_bits register:$cell]
      if {$pin eq "QN"} {
        set bits [expr {~$bits & $mask}]
      }
    } elseif {[is_boundary $master]} {
      set bits [source_bits pin:$cell/$pin]
    } else {
      set key [regsub {_ASAP7_75t_[A-Z]+$} $master {}]/$pin
      if {![dict exists $functions $key]} {
        error "eco: no Liberty function for $master/$pin"
      }
      set inputs {}
      foreach {input input_net} [pins $tag $cell] {
        if {![is_output $master $input]} {
          lappend inputs $input [signature $tag $input_net]
        }
      }
      set bits [expr {[evaluate [dict get $functions $key] $inputs] & $mask}]
    }
  }
  set signatures($net) $bits
  return $bits
}

# sources of a net's cone, or -1 once there are more than limit
proc eco::support {tag net limit} {
  upvar #0 eco::${tag}_drivers drivers
  set found [dict create]
  set seen [dict create]
  set queue [list $net]
  while {[llength $queue] > 0} {
    set net [lindex $queue end]
    set queue [lreplace $queue end end]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    set source [source_name $tag $net]
    if {$source ne ""} {
      dict set found $source 1
      if {[dict size $found] > $limit} {
        return -1
      }
      continue
    }
    lassign [dict get $drivers $net] cell pin
    set master [master $tag $cell]
    foreach {input input_net} [pins $tag $cell] {
      if {![is_output $master $input]} {
        lappend queue $input_net
      }
    }
  }
  return [dict keys $found]
}

# the source that a net is, or an empty string for a gate's output
proc eco::source_name {tag net} {
  upvar #0 eco::${tag}_drivers drivers
  if {![dict exists $drivers $net]} {
    return port:$net
  }
  lassign [dict get $drivers $net] cell pin
  set master [master $tag $cell]
  if {[is_register $master] && $pin in {Q QN}} {
    return register:$cell
  }
  if {[is_boundary $master]} {
    return pin:$cell/$pin
  }
  return ""
}

# a net's value under the assignments of values, a dictionary of sources
proc eco::value {tag net values memo_name} {
  upvar #0 eco::${tag}_drivers drivers
  upvar 1 $memo_name memo
  variable functions
  if {[info exists memo($net)]} {
    return $memo($net)
  }
  set source [source_name $tag $net]
  if {$source ne ""} {
    set bits [dict get $values $source]
    if {[string match register:* $source] && [lindex [dict get $drivers $net] 1] eq "QN"} {
      set bits [expr {~$bits & [dict get $values mask]}]
    }
  } else {
    lassign [dict get $drivers $net] cell pin
    set master [master $tag $cell]
    set inputs {}
    foreach {input input_net} [pins $tag $cell] {
      if {![is_output $master $input]} {
        lappend inputs $input [value $tag $input_net $values memo]
      }
    }
    set key [regsub {_ASAP7_75t_[A-Z]+$} $master {}]/$pin
    set bits [expr {[evaluate [dict get $functions $key] $inputs] & [dict get $values mask]}]
  }
  set memo($net) $bits
  return $bits
}

# Whether a net of the patched netlist and one of the release's compute the same function, decided over
# every assignment of their cones' sources. Cones of more than limit sources are not compared.
proc eco::same_function {patched_net release_net limit} {
  set patched_sources [support patched $patched_net $limit]
  set release_sources [support release $release_net $limit]
  if {$patched_sources eq "-1" || $release_sources eq "-1"} {
    return 0
  }
  set sources [lsort -unique [concat $patched_sources $release_sources]]
  if {[llength $sources] > $limit} {
    return 0
  }
  set count [llength $sources]
  set size [expr {1 << $count}]
  set values [dict create mask [expr {(1 << $size) - 1}]]
  set index 0
  foreach source $sources {
    set run [expr {1 << $index}]
    set bits [expr {((1 << $run) - 1) << $run}]
    set length [expr {2 * $run}]
    while {$length < $size} {
      set bits [expr {$bits | ($bits << $length)}]
      set length [expr {2 * $length}]
    }
    dict set values $source $bits
    incr index
  }
  array set patched_memo {}
  array set release_memo {}
  return [expr {[value patched $patched_net $values patched_memo] == [value release $release_net $values release_memo]}]
}

# whether a signature has at least 64 ones and 64 zeros
proc eco::balanced {bits} {
  variable width
  set ones [string length [string map {0 {}} [format %llb $bits]]]
  return [expr {$ones >= 64 && $width - $ones >= 64}]
}

# every gate net of a netlist by its signature, a list of driver cells and pins with buffers last
proc eco::signature_table {tag} {
  upvar #0 eco::${tag}_drivers drivers
  set table [dict create]
  set buffered [dict create]
  dict for {net driver} $drivers {
    set master [master $tag [lindex $driver 0]]
    if {[is_boundary $master]} {
      continue
    }
    set bits [signature $tag $net]
    if {![balanced $bits]} {
      continue
    }
    if {[regexp {^(BUF|HB)} $master]} {
      dict lappend buffered $bits $driver
    } else {
      dict lappend table $bits $driver
    }
  }
  dict for {bits list} $buffered {
    dict lappend table $bits {*}$list
  }
  return $table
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
# nets of the same key or the same function as a gate net of the release's netlist, whose gate the
# database still holds.
# Returns the cone's gates and, for each net where the cone stops at such a gate, that gate and pin.
# A buffer's output never stops the cone. The buffer is copied and the cone stops at its input, so that
# the synthesized fanout tree comes along and the release's net takes one load for it.
proc eco::cone {tag registers {release {}} {block NULL} {signatures {}}} {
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
    if {![regexp {^(BUF|HB)} $master] && [llength $signatures] > 0} {
      set bits [signature $tag $net]
      set joined 0
      if {[dict exists $signatures $bits]} {
        foreach candidate [dict get $signatures $bits] {
          lassign $candidate release_cell release_pin
          set inst [$block findInst [db_name $release_cell]]
          set release_net [lindex [pins release $release_cell] [expr {[lsearch -exact [pins release $release_cell] $release_pin] + 1}]]
          if {$inst ne "NULL" && [$inst findITerm $release_pin] ne "NULL" && [[$inst findITerm $release_pin] getNet] ne "NULL"
              && [same_function $net $release_net $::eco::support_limit]} {
            dict set joins $net [list $inst $release_pin]
            incr ::eco::signature_joins
            set joined 1
            break
          }
        }
      }
      if {$joined} {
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
