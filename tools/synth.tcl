# Synthesis of calambac_dict at the slow corner

set flow_dir [file normalize [file dirname [info script]]/../flow]
source $flow_dir/settings.tcl

set out_dir $::env(SYNTH_OUT)
set_thread_count $threads

# Libraries, LVT first and the SRAMs last
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
read_lef -tech $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef -library $lef
}
set_dont_use $dont_use_cells

# Register names stay as written, because the sign-off rtl check pairs them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -low {TIELOx1_ASAP7_75t_L L} -high {TIEHIx1_ASAP7_75t_L H}

if {[info exists ::env(SYNTH_CLOCK_GATING)] && $::env(SYNTH_CLOCK_GATING)} {
  set_clock_gating -cells $clock_gate_cell
}

# Design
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

# Synthesis aims under the clock by the margin that placement and routing
# take from its estimate (flow/settings.tcl)
if {$synth_setup_margin > 0} {
  set_clock_uncertainty -setup [expr {$synth_setup_uncertainty + $synth_setup_margin}] [get_clocks clk]
}

synthesize -stages $out_dir/stages

# Results
report_results > $out_dir/synth_results.rpt
report_cell_usage > $out_dir/synth_cells.rpt
report_checks -path_count 20 > $out_dir/synth_paths.rpt
write_register_record $out_dir/synth_registers.tsv
write_netlist $out_dir/1_synth.v
