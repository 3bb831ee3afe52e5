# Synthesis and layout: functional clocks with the aging derate, scan controls free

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
set grade_mode aged
if {![file exists build/grade/long_life.tcl]} {
    source constraints/long_life_grade.tcl
}
source build/grade/long_life.tcl
unset grade_mode

# Functional budgets, with the scan ports at half a period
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

# Scan controls are static in every mode and are left free here, so that shift
# paths get hold repair. Each is bounded to one clk period to get its buffer tree.
set scan_controls [get_ports {scan_en scan_mode}]
set_input_delay {*}$clk_outside 0 $scan_controls
# scan_en and scan_mode change only between modes, so the bound replaces the clocked check.
set_max_delay -ignore_clock_latency $clk_period -from $scan_controls
# A static control has no hold requirement.
set_false_path -hold -from $scan_controls
