set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]

proc find_macros {master_name pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc place_at {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  set halo [dbu $::env(MACRO_HALO)]
  odb::dbBox_create $inst $halo $halo $halo $halo
}

set banks [find_macros fakeram_256x64 {^u_validity\.}]
set line_buffer [find_macros fakeregfile_128x64 {^u_neighbor\.}]
set damage_list [find_macros fakeregfile_128x64 {^u_damage\.}]
if {[llength $banks] != 8 || [llength $line_buffer] != 1 || [llength $damage_list] != 1} {
  error "macros: found [llength $banks] validity banks, [llength $line_buffer] line buffers, [llength $damage_list] damage lists"
}
set unplaced [expr {[llength [find_macros fakeram_256x64 .]] + [llength [find_macros fakeregfile_128x64 .]] - 10}]
if {$unplaced != 0} {
  error "macros: $unplaced memory macros outside the validity store, line buffer and damage list"
}

set indexed {}
foreach inst $banks {
  if {![regexp {bank\\?[\[_]?([0-9]+)} [$inst getName] -> index]} {
    error "macros: no bank index in [$inst getName]"
  }
  lappend indexed [list $index $inst]
}
set banks [lmap entry [lsort -integer -index 0 $indexed] {lindex $entry 1}]

set bank_width [um [[[lindex $banks 0] getMaster] getWidth]]
set bank_height [um [[[lindex $banks 0] getMaster] getHeight]]
set halo $::env(MACRO_HALO)
set channel $::env(VALIDITY_CHANNEL)
set row_gap $::env(VALIDITY_ROW_GAP)

# validity store
# Banks 2s and 2s+1 hold the two CTU halves of slot s and meet in the slot's 2:1 read mux, so each pair
# faces across its own channel, the left bank mirrored. Slots 0 and 1 take the top row, 2 and 3 the row
# below, and the pairs stand back to back with the eastern one flush with the core edge.
set pair_width [expr {2 * $bank_width + $channel}]
set store_x0 [expr {$core_x1 - 2 * $pair_width}]
set store_y0 [expr {$core_y1 - 2 * $bank_height - $row_gap}]
for {set slot 0} {$slot < 4} {incr slot} {
  set x [expr {$store_x0 + ($slot % 2) * $pair_width}]
  set y [expr {$core_y1 - $bank_height - ($slot / 2) * ($bank_height + $row_gap)}]
  place_at [lindex $banks [expr {2 * $slot}]] $x $y MY
  place_at [lindex $banks [expr {2 * $slot + 1}]] [expr {$x + $bank_width + $channel}] $y R0
}

# damage list and line buffer
# Both regfiles face west toward their logic. The damage list backs onto the store on the north edge,
# next to the event pins, and the line buffer stands on the east edge below the store, above the map pins.
# Macro pins sit on the M4 tracks only when a macro's lower edge is a whole number of M4 pitches up.
set regfile_width [um [[[lindex $damage_list 0] getMaster] getWidth]]
set regfile_height [um [[[lindex $damage_list 0] getMaster] getHeight]]
place_at [lindex $damage_list 0] [expr {$store_x0 - $regfile_width}] [expr {$core_y1 - $regfile_height}] R0
set m4_pitch [um [[[[ord::get_db] getTech] findLayer M4] getPitch]]
set line_y [expr {$m4_pitch * floor(($store_y0 - 2 * $halo - $regfile_height) / $m4_pitch)}]
place_at [lindex $line_buffer 0] [expr {$core_x1 - $regfile_width}] $line_y R0

# Every channel keeps half of its rows free for the address and data buffers and the hold buffers that
# the 50 ps hold of the fakeram pins asks for after the clock tree.
for {set pair 0} {$pair < 4} {incr pair} {
  set x [expr {$store_x0 + ($pair % 2) * $pair_width + $bank_width}]
  set y [expr {$core_y1 - $bank_height - ($pair / 2) * ($bank_height + $row_gap)}]
  set blockage [odb::dbBlockage_create $block [dbu $x] [dbu $y] [dbu [expr {$x + $channel}]] [dbu [expr {$y + $bank_height}]]]
  $blockage setMaxDensity $::env(CHANNEL_DENSITY)
}
