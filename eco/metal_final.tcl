# Metal-only ECO step 3: the changed nets' wires from the scratch session
# go into the connected database, which becomes the ECO's database, netlist
# and parasitics, with the timing of the new paths. The database is the
# base's own, so every other object keeps its order, and the views written
# from it keep theirs.

source flow/settings.tcl
set_thread_count $threads
read_kit_corners
set out $::env(ECO_OUT)
read_db $out/m1_connect.odb
source $out/m2_wires.tcl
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

# The worst path through each used spare, at both corners: into and out of
# each flop, and through each gate's output
set used {}
set channel [open $out/binding.tsv]
while {[gets $channel line] >= 0} {
  set fields [split $line \t]
  if {[string match spare_* [lindex $fields 2]]} {
    lappend used [lindex $fields 1] [lindex $fields 2]
  }
}
close $channel
foreach corner {slow fast} {
  foreach {delay name} {max setup min hold} {
    set file $reports/spare_${name}_$corner.rpt
    close [open $file w]
    foreach {type spare} $used {
      if {$type eq "flop"} {
        set points [list -to [get_pins $spare/D] -to [get_pins $spare/SI] -from [get_pins $spare/CLK]]
      } else {
        set points [list -through [get_pins $spare/Y]]
      }
      foreach {option pin} $points {
        set channel [open $file a]
        puts $channel "# $spare, $option [get_full_name $pin]"
        close $channel
        report_checks $option $pin -path_delay $delay -corner $corner -format full \
          -fields {fanout cap slew} -digits 1 >> $file
      }
    }
  }
}

# The change adds no transition, load or fanout violation
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
if {[file size $reports/final_electrical.rpt] > 0} {
  error "metal final: transition, load or fanout violations, see $reports/final_electrical.rpt"
}
