# Crossings between clk and pclk, and the raw resets, for every mode

# Capture points
set ctrl_into_clk [get_pins {u_status_cdc.u_ctrl_sync.meta_q*/D u_status_cdc.u_ack_sync.meta_q*/D}]
set sync_into_pclk [get_pins {u_apb_regs.u_req_sync.meta_q*/D u_apb_regs.u_echo_sync.meta_q*/D}]
set held_into_pclk [get_pins {u_apb_regs.busy_q*/D u_apb_regs.pages_q*/D u_apb_regs.last_page_q*/D u_apb_regs.sticky_q*/D u_apb_regs.entries_q*/D}]

# CTRL.SIGNED and the status acknowledge enter clk at a synchronizer's first stage.
# We bound each to one clk period, so the echo and the handshake keep their cycle counts.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks pclk] -to $ctrl_into_clk
# Hold means nothing between asynchronous clocks, and the synchronizer absorbs early data.
set_false_path -hold -from [get_clocks pclk] -to $ctrl_into_clk

# The status request and the CTRL echo enter pclk at a synchronizer's first stage,
# bounded to one clk period like the other direction.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to $sync_into_pclk
# Hold means nothing between asynchronous clocks, and the synchronizer absorbs early data.
set_false_path -hold -from [get_clocks clk] -to $sync_into_pclk

# Held status loads on the clk edge that raises the request, and pclk captures it at least
# two pclk edges after it first samples the request, so one clk period settles it with a wide margin.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to $held_into_pclk
# Held status does not move while pclk may capture it, so the handshake covers hold.
set_false_path -hold -from [get_clocks clk] -to $held_into_pclk

# rst_n is asynchronous and reaches only the first stage of its synchronizer.
# We bound it to one clk period so that the synchronizer latency is what the reset length counts.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n] -to [get_pins u_clk_reset.u_sync.meta_q*/D]
# The synchronizer takes either edge of rst_n at any time, so there is no hold requirement.
set_false_path -hold -from [get_ports rst_n]

# prst_n is asynchronous and reaches only the first stage of its synchronizer, bounded to one pclk period.
set_max_delay -ignore_clock_latency $pclk_period -from [get_ports prst_n] -to [get_pins u_pclk_reset.u_sync.meta_q*/D]
# The synchronizer takes either edge of prst_n at any time, so there is no hold requirement.
set_false_path -hold -from [get_ports prst_n]
