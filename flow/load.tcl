source [file join [file dirname [file normalize [info script]]] setup.tcl]

set build_dir $::env(BUILD_DIR)
set report_dir [file join $build_dir reports]
file mkdir $report_dir
set_thread_count $threads

# The kit's SIMPLE groups carry timing groups on output pins, which STA skips with a warning each.
suppress_message STA 1212

# The fakeram views are typical only, so every corner reads the same macro Liberty.
proc read_libraries {corners} {
  if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners {
      foreach lib [concat $::cell_libs($corner) $::macro_libs] {
        read_liberty -corner $corner $lib
      }
    }
  } else {
    foreach lib [concat $::cell_libs([lindex $corners 0]) $::macro_libs] {
      read_liberty $lib
    }
  }
}

proc read_physical {} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
}

proc read_constraints {} {
  read_sdc $::env(SDC_FUNC)
  source [file join $::platform_dir setRC.tcl]
  set_dont_use $::dont_use_cells
}

proc load_stage {odb corners} {
  read_libraries $corners
  read_db $odb
  read_constraints
}

proc write_stage {name} {
  set path [file join $::build_dir $name.odb]
  write_db $path.part
  file rename -force $path.part $path
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}
