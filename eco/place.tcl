# ECO step 2: the new cells go into free sites of the existing rows. Every
# cell of the base, spares included, stays where it is.

source flow/settings.tcl
set_thread_count $threads
read_kit_corners
read_db $::env(ECO_OUT)/e1_patch.odb
set ::clock_tree_built 1
read_layout_constraints
set_kit_rc
set_dont_use $dont_use_cells

set grade_mode rules
source $::env(GRADE_FILE)
set_routing_layers -signal $signal_layers -clock $grade_clock_layer_range

set db [ord::get_db]
set block [ord::get_db_block]
set out $::env(ECO_OUT)
set dbu [$block getDbUnitsPerMicron]
set site_height [[[lindex [$block getRows] 0] getSite] getHeight]

source eco/common.tcl
read_base $out

set removed_fill {}
puts "eco place: [remove_fill] fill cells taken out"
place_new_cells
set displaced [restore_fill ${eco_prefix}_fill_]
set channel [open $out/displaced_fill.txt w]
puts $channel [join [lsort $displaced] \n]
close $channel
puts "eco place: [llength [new_cells]] new cells placed"
check_spares place

write_db $out/e2_place.odb
