set flow_dir [file dirname [file normalize [info script]]]
set design smg
set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
set lib_dir [file join $platform_dir lib NLDM]
set lef_dir [file join $platform_dir lef]

set threads 8
if {[info exists ::env(THREADS)] && $::env(THREADS) ne ""} {
  set threads $::env(THREADS)
}

# standard cells
set vt_flavors {LVT RVT SLVT}
set tech_lef [file join $lef_dir asap7_tech_1x_201209.lef]
set site asap7sc7p5t
set cell_lefs {}
foreach vt $vt_flavors {
  set tag [string range $vt 0 end-2]
  lappend cell_lefs [lindex [lsort [glob [file join $lef_dir asap7sc7p5t_28_${tag}_1x_*.lef]]] 0]
}

# ABC merges the combinational groups in this order and crashes when the merge starts from INVBUF.
set corner_names {slow SS fast FF typical TT}
foreach {corner condition} $corner_names {
  set cell_libs($corner) {}
  foreach vt $vt_flavors {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      set pattern [file join $lib_dir asap7sc7p5t_${group}_${vt}_${condition}_nldm_*.lib*]
      lappend cell_libs($corner) [lindex [lsort [glob $pattern]] 0]
    }
  }
}

set tap_cell TAPCELL_ASAP7_75t_L
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set driver_cell BUFx2_ASAP7_75t_L
set hold_buffer BUFx2_ASAP7_75t_L

# DFFHQx4 and DFFLQx4 have no scan twin, so synthesis keeps flops on the QN cells that swap to SDFH and SDFL.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*}

# memory macros of the release
set withdrawn_macros {fakeram_256x128}
set macro_names {}
set macro_lefs {}
set macro_libs {}
foreach lef [lsort [glob [file join $lef_dir fake*.lef]]] {
  set name [file rootname [file tail $lef]]
  set lib [file join $lib_dir $name.lib]
  if {$name in $withdrawn_macros || ![file exists $lib]} {
    continue
  }
  lappend macro_names $name
  lappend macro_lefs $lef
  lappend macro_libs $lib
}
