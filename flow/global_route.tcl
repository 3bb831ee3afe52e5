# Global routing, and the repairs on its wires

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/size_drivers.tcl
source [file dirname [info script]]/macro_clock_lead.tcl
source [file dirname [info script]]/clock_sizes.tcl
set_thread_count $threads
read_kit_corners
read_db $::env(FLOW_OUT)/6_1_clock.odb
set ::clock_tree_built 1
read_layout_constraints
set_kit_rc
set_dont_use $layout_dont_use_cells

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
# The SRAMs' clock lead again, on the routed estimates of the tree
gate_branch_control [ord::get_db_block] -global_routing
macro_clock_lead_control [ord::get_db_block] -global_routing
# Clock nets over the grade's clock limit less the route margin get stronger
# drivers here, where the ECO did it in release 1.0
strengthen_clock_buffers [ord::get_db_block] $clock_sizes \
  [expr {$grade_max_transition_clock * (100 - $route_slew_margin) / 100.0}]
free_scan_controls
size_weak_drivers [expr {$grade_max_transition_data * (100 - $route_slew_margin) / 100.0}] \
  [driver_sizes $layout_dont_use_cells]
set_dont_use $slew_repair_dont_use
repair_design -slew_margin $route_slew_margin {*}$repair_design_options
unset_dont_use $slew_repair_dont_use
set_dont_use $layout_dont_use_cells
hold_scan_controls
if {[add_shift_mode]} {
  estimate_parasitics -global_routing
}
repair_timing -setup -setup_margin $route_setup_margin -max_utilization $max_utilization {*}$repair_failing_options
# No hold repair here: the global-route estimates of the SRAMs' clock paths
# and of the scan hops between leaves read hold up to several ps off the
# extracted wires either way, and padding on them took some 400 cells that
# the ECO then found unneeded or short. The ECO pads hold on extracted wires.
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
