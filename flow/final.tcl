# Final database, DEF, netlist and parasitics of the routed design

source [file dirname [info script]]/settings.tcl
set_thread_count $threads
read_kit_corners
read_db $::env(FLOW_OUT)/6_4_eco.odb
set ::clock_tree_built 1
read_layout_constraints
set_kit_rc
run_hook final

# The database and DEF go out before extraction, which drops the router's patches
write_db $::env(FLOW_OUT)/6_final.odb
write_def $::env(FLOW_OUT)/6_final.def
write_verilog $::env(FLOW_OUT)/6_final.v

# The kit has one set of extraction rules, so one SPEF serves both corners
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(FLOW_OUT)/6_final.spef
add_shift_mode
read_spef $::env(FLOW_OUT)/6_final.spef

set reports $::env(FLOW_OUT)/reports
file mkdir $reports
set scenes {slow fast}
if {[info exists ::layout_shift_scenes]} {
  lappend scenes {*}$::layout_shift_scenes
}
foreach corner $scenes {
  report_checks -path_delay max -corner $corner -group_path_count $report_paths -format full \
    -fields {fanout cap slew} -digits 1 > $reports/final_setup_$corner.rpt
  report_checks -path_delay min -corner $corner -group_path_count $report_paths -format full \
    -fields {fanout cap slew} -digits 1 > $reports/final_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
