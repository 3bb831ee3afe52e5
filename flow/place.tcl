# Placement repair and legalization

source [file dirname [info script]]/settings.tcl
set_thread_count $threads
read_kit
read_db $::env(FLOW_OUT)/5_1_global.odb
read_sdc $::env(FLOW_SDC)
set_kit_rc
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
run_hook place

estimate_parasitics -placement

# Slew, load and fan-out, the scan controls included: without their case
# analysis the repair builds a buffer tree for scan_en too
proc repair_limits {} {
  global scan_control_ports
  foreach port $scan_control_ports {
    unset_case_analysis [get_ports $port]
  }
  repair_design
  foreach port $scan_control_ports {
    set_case_analysis 0 [get_ports $port]
  }
}
repair_limits

# Setup at the placement, then legal sites
estimate_parasitics -placement
repair_timing -setup
detailed_placement
improve_placement

# The moves of the last step stretch a few nets past the slew limit again
estimate_parasitics -placement
repair_limits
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
