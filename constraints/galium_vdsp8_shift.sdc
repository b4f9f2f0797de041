# CLOCKS
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_cfg -period 40.0 [get_ports clk_cfg]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Scan shift: every flop takes its scan input, the clock gates are open and
# the reset synchronizers pass the reset ports straight through.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports ld_ready]

source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk_core]
set cfg_reference [at_mean_arrival clk_cfg]

# SCAN CHAINS
# Chains 0 to 7 shift on clk_core and chain 8 on clk_cfg. The tester drives
# and strobes them within a quarter of the 40 ns shift period.
set ports [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core_reference -max 10.0 $ports
set_input_delay {*}$core_reference -min 0.0 $ports
set ports [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core_reference -max 10.0 $ports
set_output_delay {*}$core_reference -min 0.0 $ports
set_input_delay {*}$cfg_reference -max 10.0 [get_ports {scan_in[8]}]
set_input_delay {*}$cfg_reference -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$cfg_reference -max 10.0 [get_ports {scan_out[8]}]
set_output_delay {*}$cfg_reference -min 0.0 [get_ports {scan_out[8]}]

# FUNCTIONAL PORTS ON THE TESTER
set ports [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid m_axis_tready ld_data[*] ld_valid}]
set_input_delay {*}$core_reference -max 10.0 $ports
set_input_delay {*}$core_reference -min 0.0 $ports
set ports [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tuser[*] m_axis_tlast m_axis_tvalid ld_ready}]
set_output_delay {*}$core_reference -max 10.0 $ports
set_output_delay {*}$core_reference -min 0.0 $ports
set ports [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$cfg_reference -max 10.0 $ports
set_input_delay {*}$cfg_reference -min 0.0 $ports
set ports [get_ports {cfg_rdata[*] cfg_ack irq_frame_done}]
set_output_delay {*}$cfg_reference -max 10.0 $ports
set_output_delay {*}$cfg_reference -min 0.0 $ports

# RESETS
set_input_delay 0.0 -clock clk_core [get_ports rst_core_n]
set_input_delay 0.0 -clock clk_cfg [get_ports rst_cfg_n]
# The reset synchronizers are bypassed, so the reset ports reach the flops'
# clears and the clk_cfg synchronizer of the core reset state directly. Their
# assertion is asynchronous and the tester holds them steady while it shifts,
# so only the spread across the flops is bounded, to one functional period.
set_max_delay 7.30 -ignore_clock_latency -from [get_ports {rst_core_n rst_cfg_n}]
# An asynchronous reset input has no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_core_n rst_cfg_n}]

# CLOCK DOMAIN CROSSINGS
# No chain mixes the clocks, but the functional crossings stay wired in shift.
# They end at sync_2ff first stages or at registers loading held data, so the
# same bound of one functional clk_core period holds them together.
set_max_delay 7.30 -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_core]
# The clocks are asynchronous, so the crossing has no hold relation.
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_core]
# From clk_core into clk_cfg the same structures carry the acknowledge, the
# interrupt, the core reset state and the held read data.
set_max_delay 7.30 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_cfg]
# The clocks are asynchronous, so the crossing has no hold relation.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_cfg]
