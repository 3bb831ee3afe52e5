# Functional mode, read from the project's root (times in ps, loads in fF)

if {![info exists grade_mode]} {
    set grade_mode fresh
}

# Clocks
set clk_period 833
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

# Scan off: both scan controls are held low in functional operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# Port budgets: the stream ports abut the page assembler, and the scan ports get half a period
set stream_input_delay 350
set stream_output_delay 380
set stream_load 4
set apb_delay 5000
set apb_load 10
set clk_scan_delay [expr {$clk_period / 2.0}]
set pclk_scan_delay [expr {$pclk_period / 2.0}]
set scan_load 10
source constraints/ports.sdc

source constraints/crossings.sdc
