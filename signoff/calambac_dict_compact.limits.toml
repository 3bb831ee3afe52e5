# Calambac-DICT compact derivative limits, from the specification's targets:
# base C's function, grade and clocks in a square slot of 163 um by 163 um

kind = "block"
kit = "asap7"

# planned size: about 50,000 placed instances, taken twice as the ceiling
cells = 100000

[limits]
ir_drop_pct = 2.5
clock_slew_ps = 50

[timing]
max_slew_ns = 0.1

# clocks in functional modes; clk is the 1.20 GHz speed grade (833 ps)
# from release 1.6, where releases 1.0 to 1.5 closed the 1.06 GHz grade
# (943 ps)
[[timing.clock]]
name = "clk"
modes = ["func", "func_aged"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["func", "func_aged"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# both clocks shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift", "shift_aged"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# abutting page assembler
[[timing.port]]
name = "s_axis_*"
modes = ["func", "func_aged"]
input_ns = [0.0, 0.350]
output_ns = [0.0, 0.380]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "m_axis_*"
modes = ["func", "func_aged"]
input_ns = [0.0, 0.350]
output_ns = [0.0, 0.380]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "apb_*"
modes = ["func", "func_aged"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# tester during scan shift
[[timing.port]]
name = "*"
modes = ["shift", "shift_aged"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# 3.0 and 1.2 mW at 943 ps with an access every cycle, scaled to 833 ps
[power]
macro_mw.fakeram_256x128 = 3.40
macro_mw.fakeram7_256x32 = 1.36

# a 1,024-value page: 4,200 cycles at RUN_LENGTH 8, and one more 512-cycle
# pass for each halving, so 4,712 at the RUN_LENGTH of 4 that the size set
[[goal]]
figure = "bench_page_cycles"
max = 4712

# the same bound on every run that measures it
[[goal]]
figure = "bench_max_page_cycles"
max = 4712

# the compact slot: at most 163.0 um by 163.0 um, 20% under base C's
# 33,213 um2 die
[[goal]]
figure = "die_area_um2"
max = 26569
