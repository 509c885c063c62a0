source flow/load.tcl

# flat timing of the block
# The block is timed with the sign-off SDC of the functional mode.
set corner $::env(CORNER)
read_libraries $corner
read_db $::env(HANDOFF_DB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
# the clock pins as the model check drives them
set_driving_cell -lib_cell BUFx16f_ASAP7_75t_L -pin Y [get_ports {clk cfg_clk}]
sta::worst_slack_cmd max
sta::worst_slack_cmd min

# The budgets count from the arrival at the register that the SDC chose, early for hold and late for setup.
set channel [open $::env(FLAT_TABLE).part w]
foreach key [lsort [array names ::clock_arrival::chosen]] {
  set clock [lindex [split $key ,] 0]
  set vertex [lindex [$::clock_arrival::chosen($key) vertices] 0]
  set early [lindex [::clock_arrival::edges $vertex rise min] 1]
  set late [lindex [::clock_arrival::edges $vertex rise max] 1]
  puts $channel [list reference $clock [sta::time_sta_ui $early] [sta::time_sta_ui $late]]
}
# A port held by case analysis or joined to no cell has no path, and its slack is not a figure.
set block [ord::get_db_block]
foreach port [get_ports *] {
  set name [get_full_name $port]
  set state timed
  if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}} {
    set state constant
  } elseif {[[[$block findBTerm $name] getNet] getITermCount] == 0} {
    set state unconnected
  }
  puts $channel [list port $name [get_property $port direction] $state \
    [get_property $port slack_max] [get_property $port slack_min]]
}
# the outputs again at the compare's second load
# The reduced parasitics keep the load that they were made with, so they are read again after the change.
set heavy_load 40
set outputs [get_ports -filter "direction == output" *]
set_load $heavy_load $outputs
read_spef $::env(SPEF)
sta::worst_slack_cmd max
sta::worst_slack_cmd min
foreach port $outputs {
  set name [get_full_name $port]
  set state timed
  if {[[[$block findBTerm $name] getNet] getITermCount] == 0} {
    set state unconnected
  }
  puts $channel [list heavy $name output $state [get_property $port slack_max] [get_property $port slack_min]]
}
close $channel
file rename -force $::env(FLAT_TABLE).part $::env(FLAT_TABLE)
