set clk_period 909
source constraints/clocks.sdc

# test controls
# scan shift is off in functional operation
set_case_analysis 0 [get_ports scan_en]
# both reset synchronizers are in use in functional operation
set_case_analysis 0 [get_ports test_mode]

# port budgets
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival cfg_clk]

# source pixels
set src_inputs [get_ports {src_valid src_data src_session src_frame src_ctu_row src_slot src_dest_slot src_first}]
set_input_delay {*}$core -max 364 $src_inputs
set_input_delay {*}$core -min 0 $src_inputs
set_output_delay {*}$core -max 364 [get_ports src_ready]
set_output_delay {*}$core -min 0 [get_ports src_ready]

# reference pixels
set ref_inputs [get_ports {ref_valid ref_data ref_first}]
set_input_delay {*}$core -max 409 $ref_inputs
set_input_delay {*}$core -min 0 $ref_inputs
set_output_delay {*}$core -max 409 [get_ports ref_ready]
set_output_delay {*}$core -min 0 [get_ports ref_ready]

# events
set evt_inputs [get_ports {evt_valid evt_data}]
set_input_delay {*}$core -max 364 $evt_inputs
set_input_delay {*}$core -min 0 $evt_inputs
set_output_delay {*}$core -max 364 [get_ports evt_ready]
set_output_delay {*}$core -min 0 [get_ports evt_ready]

# map
set map_outputs [get_ports {map_valid map_data map_session map_frame map_row map_kind map_last}]
set_input_delay {*}$core -max 455 [get_ports map_ready]
set_input_delay {*}$core -min 0 [get_ports map_ready]
set_output_delay {*}$core -max 455 $map_outputs
set_output_delay {*}$core -min 0 $map_outputs

# configuration ring
set cfg_inputs [get_ports {cfg_din cfg_din_valid}]
set cfg_outputs [get_ports {cfg_dout cfg_dout_valid}]
set_input_delay {*}$ring -max 5000 $cfg_inputs
set_input_delay {*}$ring -min 0 $cfg_inputs
set_output_delay {*}$ring -max 5000 $cfg_outputs
set_output_delay {*}$ring -min 0 $cfg_outputs

# scan chains, half the period outside
set scan_half [expr {$clk_period / 2.0}]
set ring_chain_in [get_ports {scan_in[0]}]
set ring_chain_out [get_ports {scan_out[0]}]
set core_chain_in {}
set core_chain_out {}
for {set chain 1} {$chain < [llength [get_ports scan_in*]]} {incr chain} {
    lappend core_chain_in [get_ports "scan_in\[$chain\]"]
    lappend core_chain_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max $scan_half $core_chain_in
set_input_delay {*}$core -min 0 $core_chain_in
set_output_delay {*}$core -max $scan_half $core_chain_out
set_output_delay {*}$core -min 0 $core_chain_out
set_input_delay {*}$ring -max 5000 $ring_chain_in
set_input_delay {*}$ring -min 0 $ring_chain_in
set_output_delay {*}$ring -max 5000 $ring_chain_out
set_output_delay {*}$ring -min 0 $ring_chain_out

# resets
# rst_n is asynchronous and reaches only the clear of its synchronizer, which releases the core on clk. Bound it to one core period.
set_max_delay 909 -ignore_clock_latency -from [get_ports rst_n]
# an asynchronous input has no hold relation
set_false_path -hold -from [get_ports rst_n]
# cfg_rst_n is asynchronous and reaches only the clears of its two synchronizers, on cfg_clk for the ring and on clk for the
# pixel streams' alignment count. Bound it to one ring period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports cfg_rst_n]
# an asynchronous input has no hold relation
set_false_path -hold -from [get_ports cfg_rst_n]
