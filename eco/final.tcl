# ECO step 5: final database, DEF, netlist and parasitics

source flow/settings.tcl
set_thread_count $threads
read_kit_corners
read_db $::env(ECO_OUT)/e4_repair.odb
set ::clock_tree_built 1
read_layout_constraints
set_kit_rc

set out $::env(ECO_OUT)
write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog $out/6_final.v

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/6_final.spef
read_spef $out/6_final.spef

set reports $out/reports
file mkdir $reports
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -group_path_count $report_paths -format full \
    -fields {fanout cap slew} -digits 1 > $reports/final_setup_$corner.rpt
  report_checks -path_delay min -corner $corner -group_path_count $report_paths -format full \
    -fields {fanout cap slew} -digits 1 > $reports/final_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
