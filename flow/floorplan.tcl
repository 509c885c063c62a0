source [file join [file dirname [file normalize [info script]]] load.tcl]
source [file join $flow_dir scan.tcl]

read_libraries slow
read_physical
read_verilog [file join $build_dir synth $design.v]
link_design $design
read_constraints

# synthesized area
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# outline on the site and row grid
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite $site] ne "NULL"} {
    set site_row [$lib findSite $site]
  }
}
set site_width [$site_row getWidth]
set step [expr {$::env(CORE_GRID) * [$site_row getHeight]}]
set core_width [dbu $::env(CORE_WIDTH)]
set core_height [dbu $::env(CORE_HEIGHT)]
set margin [dbu $::env(CORE_MARGIN)]
foreach {name value grid} [list CORE_WIDTH $core_width $site_width CORE_HEIGHT $core_height $step \
    CORE_MARGIN $margin $step] {
  if {$value % $grid != 0} {
    error "floorplan: $name of $::env($name) um is off its grid of [um $grid] um"
  }
}
set core_width [um $core_width]
set core_height [um $core_height]
set margin [um $margin]

initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source [file join $platform_dir openRoad make_tracks.tcl]
routing_setup
repair_tie_fanout -separation 0 [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout -separation 0 [lindex $tie_high 0]/[lindex $tie_high 1]

source [file join $flow_dir macros.tcl]
suppress_message PPL 70
source [file join $flow_dir pins.tcl]

tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

set short_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[um [expr {[$box xMax] - [$box xMin]}]] < $::env(MIN_ROW_WIDTH)} {
    lappend short_rows "[$row getName] [um [$box xMin]] [um [$box yMin]]"
  }
}
if {[llength $short_rows] > 0} {
  error "floorplan: [llength $short_rows] rows under $::env(MIN_ROW_WIDTH) um, first [lindex $short_rows 0]"
}

swap_scan_flops [file join $build_dir synth reset_sync.txt] [file join $report_dir scan_swap.txt]

source [file join $flow_dir pdn.tcl]

set channel [open [file join $report_dir floorplan.txt] w]
set die [$block getDieArea]
set core [$block getCoreArea]
puts $channel [format "%-22s %.3f x %.3f" die_um [um [$die dx]] [um [$die dy]]]
puts $channel [format "%-22s %.3f x %.3f" core_um [um [$core dx]] [um [$core dy]]]
puts $channel [format "%-22s %.4f" aspect [expr {double([$core dy]) / [$core dx]}]]
puts $channel [format "%-22s %.1f" synth_cell_area_um2 $cell_area]
puts $channel [format "%-22s %.1f" macro_area_um2 $macro_area]
puts $channel [format "%-22s %.2f" start_utilization_pct [expr {100 * ($cell_area + $macro_area) / ([um [$core dx]] * [um [$core dy]])}]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $channel [format "%-40s %-20s %-3s %9.3f %9.3f %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] \
      [$inst getOrient] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}
close $channel
report_design_area

write_stage floorplan
