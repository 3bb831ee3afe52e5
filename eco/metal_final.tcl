# Metal-only ECO step 3: the spliced layout as the ECO's database, netlist
# and parasitics, with the timing of the new paths

source flow/settings.tcl
set_thread_count $threads
read_kit_corners
set out $::env(ECO_OUT)
read_def $out/m2_route.def
set ::clock_tree_built 1
read_layout_constraints
set_kit_rc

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

# Paths through the used spares, both ways, at both corners
set used {}
set channel [open $out/binding.tsv]
while {[gets $channel line] >= 0} {
  set fields [split $line \t]
  if {[string match spare_* [lindex $fields 2]]} {
    lappend used [lindex $fields 2]
  }
}
close $channel
set pins [get_pins -of_objects [get_cells $used]]
foreach corner {slow fast} {
  report_checks -through $pins -path_delay max -corner $corner -group_path_count 40 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -format full -fields {fanout cap slew} -digits 1 > $reports/spare_setup_$corner.rpt
  report_checks -through $pins -path_delay min -corner $corner -group_path_count 40 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -format full -fields {fanout cap slew} -digits 1 > $reports/spare_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
