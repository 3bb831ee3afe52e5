# Scan shift mode, read from the project's root (times in ps, loads in fF)

if {![info exists grade_mode]} {
    set grade_mode fresh
}

# Clocks, both from the tester
set clk_period 10000
set pclk_period 10000
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists clock_tree_built] && $clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation, then the long-life grade
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
if {![file exists build/grade/long_life.tcl]} {
    source constraints/long_life_grade.tcl
}
source build/grade/long_life.tcl
unset grade_mode

# Shift: scan_en selects the scan inputs and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
# Shift: scan_mode holds both synchronized resets inactive.
set_case_analysis 1 [get_ports scan_mode]

# Port budgets: the tester drives and samples every port half a period from the edge
set stream_input_delay 5000
set stream_output_delay 5000
set stream_load 10
set apb_delay 5000
set apb_load 10
set clk_scan_delay 5000
set pclk_scan_delay 5000
set scan_load 10
source constraints/ports.sdc

source constraints/crossings.sdc
