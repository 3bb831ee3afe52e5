# Placement repair and legalization

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/size_drivers.tcl
source [file dirname [info script]]/buffer_trees.tcl
set_thread_count $threads
read_kit
read_db $::env(FLOW_OUT)/5_1_global.odb
read_sdc $::env(FLOW_SDC)
set_kit_rc
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $layout_dont_use_cells
set grade_mode rules
source $::env(GRADE_FILE)
run_hook place

set block [ord::get_db_block]
set sizes [driver_sizes $layout_dont_use_cells]
set size_target [expr {$grade_max_transition_data * (100 - $size_slew_margin) / 100.0}]

# The synthesis buffers go before any sizing: they were placed for fan-out
# alone, and sizing the driver first and buffering what is left takes fewer
# cells
set synthesis_buffers {}
foreach inst [$block getInsts] {
  if {[regexp {^_\d+_$} [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
    lappend synthesis_buffers [$inst getName]
  }
}
puts "place: [llength $synthesis_buffers] synthesis buffers removed"
if {[llength $synthesis_buffers]} {
  remove_buffers {*}[get_cells $synthesis_buffers]
}

# The scan controls are free during the limit repair, so that their nets
# get buffers too; the scan enable has its own tree first
foreach port $scan_control_ports {
  unset_case_analysis [get_ports $port]
}
set scan_enable_nets [scan_enable_tree $block $scan_enable_port $scan_enable_leaf_loads \
  $scan_enable_leaf_cell $scan_enable_group $scan_enable_group_cell]
fanout_trees $block $fanout_tree_min_loads $scan_enable_leaf_loads $scan_enable_leaf_cell \
  $scan_enable_group $scan_enable_group_cell $scan_enable_nets
estimate_parasitics -placement

# Weak drivers are sized up first, the scan enable tree's buffers too; the
# limit repair then buffers what sizing can't carry, with the measured
# margin and without the small buffers
size_weak_drivers $size_target $sizes
set_dont_use $slew_repair_dont_use
repair_design -slew_margin $place_slew_margin {*}$repair_design_options
unset_dont_use $slew_repair_dont_use
set_dont_use $layout_dont_use_cells
foreach port $scan_control_ports {
  set_case_analysis 0 [get_ports $port]
}

# Setup at the placement, failing paths alone: a repair over all cells here
# trades the sized drivers back for buffers. Then legal sites.
estimate_parasitics -placement
repair_timing -setup {*}$repair_failing_options
detailed_placement
improve_placement

# The moves of the last step stretch a few nets past the slew limit again
estimate_parasitics -placement
foreach port $scan_control_ports {
  unset_case_analysis [get_ports $port]
}
size_weak_drivers $size_target $sizes
set_dont_use $slew_repair_dont_use
repair_design -slew_margin $place_slew_margin {*}$repair_design_options
unset_dont_use $slew_repair_dont_use
set_dont_use $layout_dont_use_cells
foreach port $scan_control_ports {
  set_case_analysis 0 [get_ports $port]
}
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns

# New buffers take their supplies from the stored connection rules
global_connect

write_db $::env(FLOW_OUT)/5_place.odb
write_def $::env(FLOW_OUT)/5_place.def
write_verilog $::env(FLOW_OUT)/5_place.v
