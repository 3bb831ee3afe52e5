# Transitions and wire loads of every signal net, for the estimate-to-routed
# error of the repair margins (flow/estimate_error.py compares two tables).
#   ESTIMATE_DB    database to read
#   ESTIMATE_FROM  placement or global_routing for an estimate, or the path
#                  of a SPEF of the routed database
#   ESTIMATE_OUT   table to write: net, driver, loads, wire and total
#                  capacitance (fF), worst load transition (ps), at SS in the
#                  func_aged mode

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/size_drivers.tcl
set_thread_count $threads
read_kit
read_db $::env(ESTIMATE_DB)
set ::clock_tree_built 1
read_sdc constraints/func_aged.sdc
set_kit_rc
set grade_mode rules
source $::env(GRADE_FILE)
set_routing_layers -signal $signal_layers -clock $grade_clock_layer_range

switch -- $::env(ESTIMATE_FROM) {
  placement {
    estimate_parasitics -placement
  }
  global_routing {
    estimate_parasitics -global_routing
  }
  default {
    read_spef $::env(ESTIMATE_FROM)
  }
}

set table [open $::env(ESTIMATE_OUT) w]
puts $table "net\tdriver\tloads\twire_ff\ttotal_ff\tslew_ps"
set nets 0
foreach net [get_nets *] {
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $driver] != 1 || ![llength $loads]} {
    continue
  }
  puts $table [join [list [get_full_name $net] [get_property [get_cells -of_objects $driver] ref_name] \
    [llength $loads] [get_property $net wire_capacitance] [get_property $net capacitance] [load_slew $net]] \t]
  incr nets
}
close $table
if {$nets == 0} {
  error "estimate error: no signal nets in $::env(ESTIMATE_DB)"
}
puts "estimate error: $nets nets from $::env(ESTIMATE_FROM) in $::env(ESTIMATE_OUT)"
