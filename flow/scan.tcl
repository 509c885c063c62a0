proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx([0-9]+)(_ASAP7_75t_\w+)$} $master_name -> drive flavor]} {
    return SDFHx$drive$flavor
  }
  if {[regexp {^DFFLQNx([0-9]+)(_ASAP7_75t_\w+)$} $master_name -> drive flavor]} {
    return SDFLx$drive$flavor
  }
  return ""
}

proc is_register {master} {
  return [regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]
}

proc is_scan_flop {master} {
  return [regexp {^SDF[HL]x} [$master getName]]
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: port $name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# swap

proc swap_scan_flops {sync_list_file report_file} {
  set block [ord::get_db_block]
  set db [ord::get_db]

  set channel [open $sync_list_file]
  set sync_paths [split [string trim [read $channel]] \n]
  close $channel

  set scan_enable [port_net scan_en]
  set swapped 0
  set kept {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_register $master] || [is_scan_flop $master]} {
      continue
    }
    set name [$inst getName]
    set in_sync 0
    foreach path $sync_paths {
      if {[string first $path. $name] == 0} {
        set in_sync 1
      }
    }
    set twin [scan_twin [$master getName]]
    if {$in_sync} {
      lappend kept "$name [$master getName]"
      continue
    }
    if {$twin eq ""} {
      error "scan: $name ([$master getName]) has no scan twin and is outside the reset synchronizers"
    }

    set new [odb::dbInst_create $block [$db findMaster $twin] $name.scan]
    foreach pin {CLK D QN} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} {
        [$new findITerm $pin] connect $net
      }
    }
    [$new findITerm SE] connect $scan_enable
    set output [[$inst findITerm QN] getNet]
    if {$output eq "NULL"} {
      set output [odb::dbNet_create $block $name.QN]
      [$new findITerm QN] connect $output
    }
    # SI reads the flop's own output until the chains are stitched, so that no input floats.
    [$new findITerm SI] connect $output
    odb::dbInst_destroy $inst
    $new rename $name
    incr swapped
  }

  set channel [open $report_file w]
  puts $channel "swapped $swapped"
  puts $channel "kept [llength $kept]"
  foreach line $kept {
    puts $channel "  $line"
  }
  close $channel
  utl::info FLW 101 "scan: $swapped flops swapped, [llength $kept] synchronizer flops kept"
  if {[llength $kept] != 2 * [llength $sync_paths]} {
    error "scan: [llength $kept] flops kept for [llength $sync_paths] reset synchronizers"
  }
}

# stitch

proc clock_root {net} {
  global clock_root_cache
  if {[info exists clock_root_cache($net)]} {
    return $clock_root_cache($net)
  }
  set root unknown
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set root [$bterm getName]
    }
  }
  if {$root eq "unknown"} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        set root [clock_root [[$inst findITerm CLK] getNet]]
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        set root [clock_root [[$inst getFirstInput] getNet]]
      } else {
        set root "unknown:[$inst getName]"
      }
    }
  }
  set clock_root_cache($net) $root
  return $root
}

proc flop_domain {inst} {
  return [clock_root [[$inst findITerm CLK] getNet]]
}

proc crossing_endpoint {inst} {
  set domain [flop_domain $inst]
  set queue [list [[$inst findITerm D] getNet]]
  set seen {}
  set visited 0
  while {[llength $queue] > 0 && $visited < 400} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    incr visited
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      if {[is_register [$driver getMaster]]} {
        if {[flop_domain $driver] ne $domain} {
          return 1
        }
        continue
      }
      foreach input [$driver getITerms] {
        if {[$input isInputSignal]} {
          lappend queue [$input getNet]
        }
      }
    }
  }
  return 0
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A chain climbs the western half of its strip and comes down the eastern half, so that both of its
# ends lie near the scan pins on the south edge.
proc order_chain {flops} {
  set placed {}
  foreach inst $flops {
    lappend placed [list $inst {*}[location $inst]]
  }
  set by_x [lsort -integer -index 1 $placed]
  set half [expr {[llength $by_x] / 2}]
  set up [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
  set ordered [lmap entry [concat $up $down] {lindex $entry 0}]

  # falling-edge flops shift first, so that no bit is taken twice on one clock
  set falling {}
  set rising {}
  foreach inst $ordered {
    if {[string match SDFL* [[$inst getMaster] getName]]} {
      lappend falling $inst
    } else {
      lappend rising $inst
    }
  }
  set ordered [concat $falling $rising]

  # no chain ends on the first stage of a synchronizer
  set last [expr {[llength $ordered] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![crossing_endpoint [lindex $ordered $index]]} {
      break
    }
  }
  if {$index < 0} {
    error "scan: every flop of a chain is a crossing endpoint"
  }
  if {$index != $last} {
    set end [lindex $ordered $index]
    set ordered [concat [lreplace $ordered $index $index] [list $end]]
  }
  return $ordered
}

proc remove_dangling_driver {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    set driver [$iterm getInst]
  }
  odb::dbNet_destroy $net
  if {$driver eq ""} {
    return
  }
  if {[string match TIE* [[$driver getMaster] getName]]} {
    odb::dbInst_destroy $driver
    return
  }
  if {![string match BUF* [[$driver getMaster] getName]]} {
    return
  }
  set input [$driver getFirstInput]
  set upstream [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
  odb::dbInst_destroy $driver
  if {$upstream ne "NULL"} {
    remove_dangling_driver $upstream
  }
}

proc stitch_scan_chains {chain_count ring_clock max_length table_file} {
  set block [ord::get_db_block]

  set ring {}
  set core {}
  foreach inst [$block getInsts] {
    if {![is_scan_flop [$inst getMaster]]} {
      continue
    }
    set domain [flop_domain $inst]
    if {$domain eq $ring_clock} {
      lappend ring $inst
    } elseif {$domain eq "clk"} {
      lappend core $inst
    } else {
      error "scan: [$inst getName] is clocked from $domain"
    }
  }

  set core_chains [expr {$chain_count - 1}]
  if {[llength $ring] > $max_length || [llength $core] > $core_chains * $max_length} {
    error "scan: [llength $ring] ring and [llength $core] core flops exceed $chain_count chains of $max_length"
  }

  set chains [list [order_chain $ring]]
  set by_x [lsort -integer -index 1 [lmap inst $core {list $inst [lindex [location $inst] 0]}]]
  set total [llength $by_x]
  for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $total / $core_chains}]
    set last [expr {($chain + 1) * $total / $core_chains - 1}]
    lappend chains [order_chain [lmap entry [lrange $by_x $first $last] {lindex $entry 0}]]
  }

  set channel [open $table_file w]
  puts $channel [format "%-6s %-8s %-7s %-9s %-14s %s" chain clock length inverting scan_in scan_out]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set flops [lindex $chains $chain]
    set previous [port_net scan_in\[$chain\]]
    foreach inst $flops {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    set out_port [[ord::get_db_block] findBTerm scan_out\[$chain\]]
    set old [$out_port getNet]
    if {$old ne "NULL"} {
      $out_port disconnect
      remove_dangling_driver $old
    }
    $out_port connect $previous
    set length [llength $flops]
    set clock [expr {$chain == 0 ? $ring_clock : "clk"}]
    set inverting [expr {$length % 2 ? "yes" : "no"}]
    puts $channel [format "%-6d %-8s %-7d %-9s %-14s %s" $chain $clock $length $inverting scan_in\[$chain\] scan_out\[$chain\]]
  }
  close $channel

  set channel [open [file rootname $table_file].order w]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    foreach inst [lindex $chains $chain] {
      puts $channel "$chain [$inst getName]"
    }
  }
  close $channel
  utl::info FLW 102 "scan: [llength $ring] ring and [llength $core] core flops on $chain_count chains"
}
