source [file join [file dirname [file normalize [info script]]] load.tcl]
source [file join $flow_dir scan.tcl]

load_stage [file join $build_dir floorplan.odb] slow

# port buffers
# buffer_ports leaves out inputs under case analysis, so those get their buffer one at a time.
buffer_ports -inputs -outputs -buffer_cell $driver_cell
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in {clk cfg_clk}} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  if {[llength $loads] > 0} {
    insert_buffer -net [$net getName] -buffer_cell $driver_cell -buffer_name input_[$bterm getName]
  }
}

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) \
  -pad_left $::env(PLACE_PAD) -pad_right $::env(PLACE_PAD)

stitch_scan_chains $::env(SCAN_CHAINS) $::env(RING_CLOCK) $::env(SCAN_MAX_LENGTH) \
  [file join $report_dir scan_chains.txt]

# port buffers of the scan chains
# The chains are stitched after buffer_ports, so their own ports meet flops directly. Each port that
# reaches a cell other than a buffer gets one beside its pin, which make place legalizes. An output's
# buffer takes the port alone, so that the flop's other loads keep their direct connection.
set core [$block getCoreArea]
foreach bterm [unbuffered_ports] {
  set name [$bterm getName]
  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  set x [expr {min(max($pin_x, [$core xMin] + [dbu 1]), [$core xMax] - [dbu 1])}]
  set y [expr {min(max($pin_y, [$core yMin] + [dbu 1]), [$core yMax] - [dbu 1])}]
  set options [list -buffer_cell $driver_cell -location [list [um $x] [um $y]] -buffer_name port_[regsub -all {[][]} $name _]]
  if {[$bterm getIoType] eq "OUTPUT"} {
    insert_buffer -load_pins [sta::find_pin $name] {*}$options
  } else {
    insert_buffer -net [get_nets [string map {[ \[ ] \]} [[$bterm getNet] getName]]] {*}$options
  }
  utl::info FLW 103 "place_global: buffer at port $name"
}
if {[llength [unbuffered_ports]] > 0} {
  error "place_global: [llength [unbuffered_ports]] ports still reach a cell other than a buffer"
}

# Port buffers and the placer's timing repairs are new cells without supply connections.
global_connect
estimate_parasitics -placement
report_design_area
write_verilog [file join $build_dir place_global.v]
write_stage place_global
