set clk_period 10000
source constraints/clocks.sdc

# test controls
# scan shift holds every scan flop on its scan input and every clock gate open
set_case_analysis 1 [get_ports scan_en]
# test mode bypasses both reset synchronizers
set_case_analysis 1 [get_ports test_mode]
# the tester holds the core reset released while it shifts
set_case_analysis 1 [get_ports rst_n]
# the tester holds the ring reset released while it shifts
set_case_analysis 1 [get_ports cfg_rst_n]

# port budgets, half the period outside
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival cfg_clk]
set half 5000

# core ports and chains
set core_inputs [get_ports {src_valid src_data src_session src_frame src_ctu_row src_slot src_dest_slot src_first ref_valid ref_data ref_first evt_valid evt_data map_ready}]
set core_outputs [get_ports {src_ready ref_ready evt_ready map_valid map_data map_session map_frame map_row map_kind map_last}]
for {set chain 1} {$chain < [llength [get_ports scan_in*]]} {incr chain} {
    lappend core_inputs [get_ports "scan_in\[$chain\]"]
    lappend core_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max $half $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max $half $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# ring ports and chain
set ring_inputs [get_ports {cfg_din cfg_din_valid scan_in[0]}]
set ring_outputs [get_ports {cfg_dout cfg_dout_valid scan_out[0]}]
set_input_delay {*}$ring -max $half $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max $half $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs
