# Census synthesis: the release's synthesis with every register enable
# turned into a clock gate, so that each distinct enable is one gate instance.
# Its netlist serves only the register census.

set flow_dir [file normalize [file dirname [info script]]/../flow]
source $flow_dir/settings.tcl

set out_dir $::env(CENSUS_OUT)
set_thread_count $threads

foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
read_lef -tech $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef -library $lef
}
set_dont_use $dont_use_cells

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -low {TIELOx1_ASAP7_75t_L L} -high {TIEHIx1_ASAP7_75t_L H}
set_clock_gating -cells $clock_gate_cell -min_bits 1

set parameters {}
if {[info exists ::env(RUN_LENGTH)] && $::env(RUN_LENGTH) ne ""} {
  set parameters [list -parameter RUN_LENGTH=$::env(RUN_LENGTH)]
}
read_rtl -top calambac_dict {*}$parameters {*}$::env(SYNTH_RTL)
set sdc_folders {}
foreach folder $::env(SYNTH_SDC_DIRS) {
  lappend sdc_folders -read_dir $folder
}
read_sdc {*}$sdc_folders $::env(SYNTH_SDC)

synthesize

write_register_record $out_dir/registers.tsv
write_netlist $out_dir/census.v
