# Hold at the fast corner in func_aged on one set of parasitics, for the ends
# that the ECO times with extra hold uncertainty: registers behind input
# ports and SRAM inputs, and all ends. Run once on the flow's SPEF and once
# on sign-off's, and compare the tables end by end (flow/hold_gap.py).
#
# Usage: GAP_DB=DATABASE GAP_SPEF=SPEF GAP_OUT=TABLE with the router on this
# script, PLATFORM_DIR and GRADE_FILE set as for the flow

source [file dirname [info script]]/settings.tcl

foreach variable {GAP_DB GAP_SPEF GAP_OUT} {
  if {![info exists ::env($variable)] || ![file exists [file dirname $::env($variable)]]} {
    error "hold gap: $variable is not set or its folder is missing"
  }
}

# One corner per session
set_thread_count $threads
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat $fast_libs $macro_libs] {
  read_liberty $lib
}
read_db $::env(GAP_DB)
set ::clock_tree_built 1
read_sdc constraints/func_aged.sdc
read_spef $::env(GAP_SPEF)

# registers behind input ports, as the ECO finds them
set clock_ports {}
foreach clock [all_clocks] {
  lappend clock_ports {*}[get_name [get_property $clock sources]]
}
set port_inputs {}
foreach port [get_ports -filter "direction == input"] {
  if {[get_name $port] ni [concat $clock_ports $scan_control_ports]} {
    lappend port_inputs $port
  }
}
set port_ends {}
foreach end [get_fanout -from $port_inputs -endpoints_only -flat] {
  if {[llength [get_pins -quiet [get_full_name [get_cells -of_objects $end]]/CLK]]} {
    lappend port_ends $end
  }
}

# SRAM data, address and enable inputs
set macro_ends [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*"] -filter "direction == input"]

# the worst ends of each group, one row an end, for a compare by end
set table [open $::env(GAP_OUT) w]
puts $table "group\tend\thold_ps"
foreach {group ends} [list ports $port_ends sram $macro_ends] {
  set paths [find_timing_paths -path_delay min -to $ends -group_path_count 400 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    error "hold gap: no hold path into the $group ends"
  }
  foreach path $paths {
    puts $table [format "%s\t%s\t%.1f" $group [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
}
puts $table [format "all\t-\t%.1f" [worst_slack -min]]
close $table
puts "hold gap: wrote $::env(GAP_OUT)"
