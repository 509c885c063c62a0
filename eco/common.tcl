# pins of every signal net, and master and place of every instance
proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

proc cell_places {block} {
  set places {}
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

# Nets whose pins changed, and every net of a cell that was added, moved or resized. Their wires are
# destroyed for the route. Returns the nets and the counts of cells added, moved, resized and removed.
proc changed_nets {block pins_before places_before} {
  set nets [dict create]
  set added 0
  set moved 0
  set resized 0
  set places_after [cell_places $block]
  dict for {name place} $places_after {
    if {[dict exists $places_before $name]} {
      set before [dict get $places_before $name]
      if {$before eq $place} {
        continue
      }
      if {[lrange $before 1 end] ne [lrange $place 1 end]} {
        incr moved
      }
      if {[lindex $before 0] ne [lindex $place 0]} {
        incr resized
      }
    } else {
      incr added
    }
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] 1
      }
    }
  }
  dict for {name pins} [net_pins $block] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
      dict set nets $name 1
    }
  }
  set removed 0
  foreach name [dict keys $places_before] {
    if {![dict exists $places_after $name]} {
      incr removed
    }
  }
  foreach name [dict keys $nets] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  return [list [lsort -dictionary [dict keys $nets]] $added $moved $resized $removed]
}

# The extractor reorders every wire in place and loses patches and stubs on the way, after which the detailed
# router read two million violations out of the block. Each wire is therefore copied aside and put back.
proc read_extraction {name} {
  set block [ord::get_db_block]
  set held {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL" && ![$net isWireOrdered]} {
      set copy [odb::dbWire_create $block 1]
      $copy append $wire
      lappend held $net $copy [$net isDisconnected]
    }
  }

  set path [file join $::build_dir $name.spef]
  extract_parasitics -ext_model_file [file join $::platform_dir rcx_patterns.rules]
  write_spef $path
  foreach corner {slow fast} {
    read_spef -corner $corner $path
  }

  foreach {net copy disconnected} $held {
    $net destroyParasitics
    odb::dbWire_destroy [$net getWire]
    [odb::dbWire_create $net] append $copy
    odb::dbWire_destroy $copy
    $net setWireOrdered 0
    $net setDisconnected $disconnected
  }
}

# The router reads a kept wire without the taper that it drew at the pins of a net with a non-default rule,
# and then holds those pins and stubs to the rule's double spacing, mostly against the rails. A kept net
# gives up its rule for the route, as in the release's ECO stage.
proc hold_rules {} {
  set ::rules {}
  foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$net getWire] ne "NULL"} {
      dict set ::rules [$net getName] $rule
      $net setNonDefaultRule NULL
    }
  }
}

proc give_back_rules {} {
  dict for {name rule} $::rules {
    [[ord::get_db_block] findNet $name] setNonDefaultRule $rule
  }
}

# A pin of a net that the change never touched can lose its access to a new neighbor (DRT-1231). The wire
# of that net is then destroyed as well, and the route runs again in the same session, which starts from
# the stopped run's state and markers. The nets so destroyed are kept in ::access_nets.
proc route_nets {report} {
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {
      detailed_route -output_drc [file join $::report_dir $report] -droute_end_iter $::env(ROUTE_ITERATIONS) \
        -drc_report_iter_step 10 -verbose 1
    } message]
    set route_log [utl::teeStringEnd]
    if {!$failed} {
      return [drt::detailed_route_num_drvs]
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
    if {$attempt == 3 || $pins eq {}} {
      error "eco: detailed route failed on attempt $attempt: $message"
    }
    foreach {line pin} $pins {
      set term [$block findITerm $pin]
      if {$term eq "NULL"} {
        set term [$block findBTerm $pin]
      }
      set net [$term getNet]
      puts "eco: rerouting [$net getName] for the access of $pin"
      lappend ::access_nets [$net getName]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      if {[dict exists $::rules [$net getName]]} {
        $net setNonDefaultRule [dict get $::rules [$net getName]]
        dict unset ::rules [$net getName]
      }
    }
  }
}

proc summary_lines {file lines} {
  set channel [open [file join $::report_dir $file] a]
  foreach {name value} $lines {
    puts $channel [format "%-28s %s" $name $value]
  }
  close $channel
}
