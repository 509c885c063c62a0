source [file join [file dirname [file normalize [info script]]] load.tcl]

set handoff_dir [file join $build_dir handoff]
file mkdir $handoff_dir
read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# netlists
# The logical netlist leaves out fill, decap and tap cells and the supplies, for simulation and timing.
# The physical one keeps every cell and its supply pins, for LVS at the chip.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isFiller] || [$master isEndCap] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}
        || [regexp {^(TAPCELL|DECAP|FILLER)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells [lsort -unique $physical] [file join $handoff_dir smg.v.part]
write_verilog -include_pwr_gnd [file join $handoff_dir smg_physical.v.part]

# abstract
# The reserved M7 tracks carry routing obstructions inside the block, which the writer would copy into
# the abstract and so close the tracks to the chip. They are removed from this session's copy first.
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_abstract_lef -bloat_occupied_layers [file join $handoff_dir smg.lef.part]

# The writer covers each layer in use with one rectangle. On M7 that rectangle gives way to strips
# between the reserved tracks, each strip a wire width and a spacing clear of the track's wire.
set m7 [$tech findLayer M7]
set tracks [[$block findTrackGrid $m7] getGridX]
set clearance [expr {[$m7 getWidth] / 2 + [$m7 getSpacing]}]
set box [$block getBBox]
set strips {}
set left [$box xMin]
for {set index 0} {$index < [llength $tracks]} {incr index 3} {
  set x [lindex $tracks $index]
  if {$x - $clearance > $left} {
    lappend strips [format "     RECT  %.3f %.3f %.3f %.3f ;" [um $left] [um [$box yMin]] [um [expr {$x - $clearance}]] [um [$box yMax]]]
  }
  set left [expr {$x + $clearance}]
}
if {$left < [$box xMax]} {
  lappend strips [format "     RECT  %.3f %.3f %.3f %.3f ;" [um $left] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

set channel [open [file join $handoff_dir smg.lef.part]]
set abstract [read $channel]
close $channel
set obstruction_start [string first "\n  OBS\n" $abstract]
if {$obstruction_start < 0 || ![regexp -start $obstruction_start -indices {\n    LAYER M7 ;\n(     RECT [^\n]*\n)} $abstract -> cover]} {
  error "handoff: the abstract has no M7 obstruction to open"
}
set abstract [string replace $abstract [lindex $cover 0] [lindex $cover 1] "[join $strips \n]\n"]
set channel [open [file join $handoff_dir smg.lef.part] w]
puts -nonewline $channel $abstract
close $channel
puts "handoff: M7 obstruction in [llength $strips] strips beside [expr {([llength $tracks] + 2) / 3}] reserved tracks"

# parasitics
# The kit's extraction rules hold one process corner, so a single extraction serves every timing corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef [file join $handoff_dir smg.spef.part]

foreach name {smg.v smg_physical.v smg.lef smg.spef} {
  file rename -force [file join $handoff_dir $name.part] [file join $handoff_dir $name]
}
