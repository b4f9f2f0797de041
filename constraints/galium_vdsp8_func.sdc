# CLOCKS
create_clock -name clk_core -period 7.30 [get_ports clk_core]
create_clock -name clk_cfg -period 40.69 [get_ports clk_cfg]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Functional mode holds scan shift off and the reset synchronizers in use.
# The implementation flow sets GALIUM_SCAN_FREE and leaves both ports free,
# so that repair buffers scan_en and test_mode and fixes hold on the shift
# paths as well.
if {![info exists ::env(GALIUM_SCAN_FREE)]} {
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
}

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

# INPUT STREAM
set ports [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid}]
set_input_delay {*}$core_reference -max 2.9 $ports
set_input_delay {*}$core_reference -min 0.0 $ports
set_output_delay {*}$core_reference -max 2.9 [get_ports s_axis_tready]
set_output_delay {*}$core_reference -min 0.0 [get_ports s_axis_tready]

# OUTPUT STREAM
set ports [get_ports {m_axis_tdata[*] m_axis_tuser[*] m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$core_reference -max 2.9 $ports
set_output_delay {*}$core_reference -min 0.0 $ports
set_input_delay {*}$core_reference -max 2.9 [get_ports m_axis_tready]
set_input_delay {*}$core_reference -min 0.0 [get_ports m_axis_tready]

# LOAD PORT
set ports [get_ports {ld_data[*] ld_valid}]
set_input_delay {*}$core_reference -max 3.65 $ports
set_input_delay {*}$core_reference -min 0.0 $ports
set_output_delay {*}$core_reference -max 3.65 [get_ports ld_ready]
set_output_delay {*}$core_reference -min 0.0 [get_ports ld_ready]

# REGISTER PORT AND INTERRUPT
set ports [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$cfg_reference -max 20.0 $ports
set_input_delay {*}$cfg_reference -min 0.0 $ports
set ports [get_ports {cfg_rdata[*] cfg_ack irq_frame_done}]
set_output_delay {*}$cfg_reference -max 20.0 $ports
set_output_delay {*}$cfg_reference -min 0.0 $ports

# SCAN PORTS
set ports [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core_reference -max 2.9 $ports
set_input_delay {*}$core_reference -min 0.0 $ports
set ports [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core_reference -max 2.9 $ports
set_output_delay {*}$core_reference -min 0.0 $ports
set_input_delay {*}$cfg_reference -max 20.0 [get_ports {scan_in[8]}]
set_input_delay {*}$cfg_reference -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$cfg_reference -max 20.0 [get_ports {scan_out[8]}]
set_output_delay {*}$cfg_reference -min 0.0 [get_ports {scan_out[8]}]

# RESETS
set_input_delay 0.0 -clock clk_core [get_ports rst_core_n]
set_input_delay 0.0 -clock clk_cfg [get_ports rst_cfg_n]
# Reset assertion is asynchronous and every release passes a reset_sync, so
# the ports only need the spread across a synchronizer's flops bounded to one
# clk_core period.
set_max_delay 7.30 -ignore_clock_latency -from [get_ports {rst_core_n rst_cfg_n}]
# An asynchronous reset input has no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_core_n rst_cfg_n}]

# CLOCK DOMAIN CROSSINGS
# Every path from clk_cfg into clk_core ends at a sync_2ff first stage or at a
# register that loads the held address, write enable and write data, qualified
# by the request two clk_core edges after its first stage. Bounding the data to
# one clk_core period keeps it settled before that edge.
set_max_delay 7.30 -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_core]
# The clocks are asynchronous, so the crossing has no hold relation.
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_core]
# From clk_core into clk_cfg the acknowledge, interrupt and core reset state
# pass sync_2ff. The read data is loaded with the acknowledge's rise and held,
# through a core reset too, until the synchronized request falls, which comes
# only after clk_cfg has loaded cfg_rdata two edges after it first sampled the
# acknowledge. One clk_core period is far inside those two clk_cfg edges.
set_max_delay 7.30 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_cfg]
# The clocks are asynchronous, so the crossing has no hold relation.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_cfg]
