# Procedures that the ECO stage's repair and closing sessions share.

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
  read_constraints_again

  foreach {net copy disconnected} $held {
    $net destroyParasitics
    odb::dbWire_destroy [$net getWire]
    [odb::dbWire_create $net] append $copy
    odb::dbWire_destroy $copy
    $net setWireOrdered 0
    $net setDisconnected $disconnected
  }
}

# The names of the non-default rules that the kept nets gave up for the route, and the rules again from
# their names, so that the route's session can give them back.
proc rule_names {rules} {
  set names {}
  dict for {net rule} $rules {
    dict set names $net [$rule getName]
  }
  return $names
}

proc rule_objects {block names} {
  set rules {}
  dict for {net name} $names {
    set rule [$block findNonDefaultRule $name]
    if {$rule eq "NULL"} {
      set rule [[ord::get_db_tech] findNonDefaultRule $name]
    }
    if {$rule eq "NULL"} {
      error "eco: the non-default rule $name of $net is not in the database"
    }
    dict set rules $net $rule
  }
  return $rules
}
