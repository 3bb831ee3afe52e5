# ECO step 3: incremental routing of the nets whose pins changed or moved

source flow/settings.tcl
set_thread_count $threads
read_kit_corners
read_db $::env(ECO_OUT)/e2_place.odb
set ::clock_tree_built 1
read_layout_constraints
set_kit_rc

set grade_mode rules
source $::env(GRADE_FILE)
set_routing_layers -signal $signal_layers -clock $grade_clock_layer_range

set block [ord::get_db_block]
set out $::env(ECO_OUT)

source eco/common.tcl
read_base $out

# The incremental session sees the edits made in it, so each changed net
# loses its wires and has one pin joined again inside the session.
set changed [reroute_changed $base_nets]
set channel [open $out/rerouted_nets.txt w]
puts $channel [join [lsort $changed] \n]
close $channel
puts "eco route: [llength $changed] nets routed again"
check_placement -verbose
check_antennas -report_file $out/antenna.rpt
check_spares route

write_db $out/e3_route.odb
