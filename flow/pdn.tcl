set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set core [$block getCoreArea]
set die [$block getDieArea]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M7 tracks
# Track 3k of M7 is reserved for the chip's nets. The grid's M7 straps come in pairs of minimum width
# on tracks 3k+1 and 3k+2, so the pair pitch is a multiple of three tracks.
set m7 [$tech findLayer M7]
set m7_tracks [[$block findTrackGrid $m7] getGridX]
set m7_pitch [expr {[lindex $m7_tracks 1] - [lindex $m7_tracks 0]}]
set m7_width [$m7 getWidth]
set pair_pitch [expr {3 * $m7_pitch * $::env(M7_STRAP_EVERY)}]
set first_strap 1
while {[lindex $m7_tracks $first_strap] < [$core xMin] + [dbu 1]} {
  incr first_strap 3
}
set m7_offset [expr {[lindex $m7_tracks $first_strap] - $m7_width / 2 - [$core xMin]}]

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width [um $m7_width] -spacing [um [expr {$m7_pitch - $m7_width}]] \
  -pitch [um $pair_pitch] -offset [um $m7_offset] -snap_to_grid
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.04 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.04 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Single cuts between M6, M7 and M8 keep every via inside its free track. Between M8 and M9 the cuts are
# spread to 0.114 um, since the default array breaks the cut spacing in the GDS.
add_pdn_connect -grid core -layers {M6 M7} -max_rows 1 -max_columns 1
add_pdn_connect -grid core -layers {M7 M8} -max_rows 1 -max_columns 1
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# memories
# The macros carry their supply on M4 stripes across their width, which M5 straps over each macro
# pick up and hand to the M6 straps of the core grid.
set memory_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend memory_masters [[$inst getMaster] getName]
  }
}
set halo $::env(MACRO_HALO)
define_pdn_grid -name memories -voltage_domains CORE -macro -cells [lsort -unique $memory_masters] \
  -halo [list $halo $halo $halo $halo] -grid_over_boundary
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen

# reserved M7 tracks
for {set index 0} {$index < [llength $m7_tracks]} {incr index 3} {
  set x [lindex $m7_tracks $index]
  odb::dbObstruction_create $block $m7 [expr {$x - $m7_width / 2}] [$die yMin] [expr {$x + $m7_width / 2}] [$die yMax]
}
