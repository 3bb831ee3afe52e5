# Drivers, loads and budgets of the ports, by interface (the mode sets the figures)

# Port groups
set stream_inputs [get_ports {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast s_axis_tvalid m_axis_tready}]
set stream_outputs [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tkeep[*] m_axis_tuser m_axis_tlast m_axis_tvalid}]
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set clk_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set pclk_scan_inputs [get_ports {scan_in[15]}]
set pclk_scan_outputs [get_ports {scan_out[15]}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load $stream_load $stream_outputs
set_load $apb_load $apb_outputs
set_load $scan_load [concat $clk_scan_outputs $pclk_scan_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set pclk_outside [at_mean_arrival pclk]

# Stream interface on clk
set_input_delay {*}$clk_outside -max $stream_input_delay $stream_inputs
set_input_delay {*}$clk_outside -min 0 $stream_inputs
set_output_delay {*}$clk_outside -max $stream_output_delay $stream_outputs
set_output_delay {*}$clk_outside -min 0 $stream_outputs

# APB on pclk
set_input_delay {*}$pclk_outside -max $apb_delay $apb_inputs
set_input_delay {*}$pclk_outside -min 0 $apb_inputs
set_output_delay {*}$pclk_outside -max $apb_delay $apb_outputs
set_output_delay {*}$pclk_outside -min 0 $apb_outputs

# Scan chains 0 to 14 on clk, chain 15 on pclk
set_input_delay {*}$clk_outside -max $clk_scan_delay $clk_scan_inputs
set_input_delay {*}$clk_outside -min 0 $clk_scan_inputs
set_output_delay {*}$clk_outside -max $clk_scan_delay $clk_scan_outputs
set_output_delay {*}$clk_outside -min 0 $clk_scan_outputs
set_input_delay {*}$pclk_outside -max $pclk_scan_delay $pclk_scan_inputs
set_input_delay {*}$pclk_outside -min 0 $pclk_scan_inputs
set_output_delay {*}$pclk_outside -max $pclk_scan_delay $pclk_scan_outputs
set_output_delay {*}$pclk_outside -min 0 $pclk_scan_outputs

# The raw resets are timed only by their bounds in the crossings, but a delay
# keeps their first stages from reading as unconstrained endpoints.
set_input_delay {*}$clk_outside 0 [get_ports rst_n]
set_input_delay {*}$pclk_outside 0 [get_ports prst_n]
