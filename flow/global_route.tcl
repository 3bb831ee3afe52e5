# Global routing, and the repairs on its wires

source [file dirname [info script]]/settings.tcl
set_thread_count $threads
read_kit_corners
read_db $::env(FLOW_OUT)/6_1_clock.odb
set ::clock_tree_built 1
read_layout_constraints
set_kit_rc
set_dont_use $dont_use_cells

set grade_mode rules
source $::env(GRADE_FILE)
set_routing_layers -signal $signal_layers -clock $grade_clock_layer_range
set_global_routing_layer_adjustment $signal_layers $route_adjustment
run_hook global_route

set reports $::env(FLOW_OUT)/reports
file mkdir $reports
global_route -congestion_report_file $reports/global_route_congestion.rpt

# Repairs on the routed estimates; the routes of the nets they touch follow
global_route -start_incremental
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
detailed_placement
global_route -end_incremental -congestion_report_file $reports/global_route_congestion.rpt
check_placement -verbose

# Figures that decide whether detailed routing goes ahead
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew
set summary [open $reports/global_route_summary.txt w]
puts $summary "setup_wns_ps [format %.1f [worst_slack -max]]"
puts $summary "setup_tns_ps [format %.1f [total_negative_slack -max]]"
puts $summary "hold_wns_ps [format %.1f [worst_slack -min]]"
close $summary

# New buffers take their supplies from the stored connection rules
global_connect

write_db $::env(FLOW_OUT)/6_2_global_route.odb
write_def $::env(FLOW_OUT)/6_2_global_route.def
