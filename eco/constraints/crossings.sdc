# ECO 1: the pclk copy of ENTRIES captures the held status like the other copies

set held_entries_into_pclk [get_pins u_apb_regs.entries_q*/D]

# Held status loads on the clk edge that raises the request, and pclk captures it at least
# two pclk edges after it first samples the request, so one clk period settles it with a wide margin.
set_max_delay -ignore_clock_latency [get_property [get_clocks clk] period] -from [get_clocks clk] -to $held_entries_into_pclk
# Held status does not move while pclk may capture it, so the handshake covers hold.
set_false_path -hold -from [get_clocks clk] -to $held_entries_into_pclk
