# STATUS.DONE crossing, clk to pclk

# DONE is held status like the three flags. Its event is held in the spare
# flop spare_status3_flop and captured in spare_g03_flop (binding.tsv), so it
# takes the held-status bound and the handshake covers hold.
set done_into_pclk [get_pins spare_g03_flop/D]
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to $done_into_pclk
set_false_path -hold -from [get_clocks clk] -to $done_into_pclk
