# Detailed routing, fill and the antenna check

source [file dirname [info script]]/settings.tcl
set_thread_count $threads
read_kit_corners
read_db $::env(FLOW_OUT)/6_2_global_route.odb
set ::clock_tree_built 1
read_layout_constraints
set_kit_rc

set grade_mode rules
source $::env(GRADE_FILE)
set_routing_layers -signal $signal_layers -clock $grade_clock_layer_range
run_hook detail_route

# Detailed routing is worth its time only on a global route that ended
# clean and nearly meets the clock
set reports $::env(FLOW_OUT)/reports
set summary [open $reports/global_route_summary.txt]
array set global_figures [read $summary]
close $summary
if {$global_figures(setup_wns_ps) < $route_gate_wns} {
  error "detailed route: global route left setup at $global_figures(setup_wns_ps) ps, under $route_gate_wns ps"
}

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -verbose 1

# Every gap in the rows gets a filler, so the wells and implants run through
filler_placement $filler_cells
global_connect
check_placement -verbose

# The kit has no antenna rules, so this only confirms that none apply
check_antennas -report_file $reports/antenna.rpt

write_db $::env(FLOW_OUT)/6_3_route.odb
write_def $::env(FLOW_OUT)/6_3_route.def
