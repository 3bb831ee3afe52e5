# ECO step 4: the new paths on extracted wires. Setup, hold and limit
# misses that the patch brought are repaired with new cells only, which are
# placed and routed like the patch itself.

source flow/settings.tcl
set_thread_count $threads
read_kit_corners
read_db $::env(ECO_OUT)/e3_route.odb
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

proc extract {name} {
  global platform_dir out
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $out/$name.spef
  read_spef $out/$name.spef
}

proc misses {} {
  set slews 0
  foreach check {max_slew max_capacitance max_fanout} {
    report_check_types -$check -violators > $::out/repair_limits.rpt
    set channel [open $::out/repair_limits.rpt]
    incr slews [regexp -all {VIOLATED} [read $channel]]
    close $channel
  }
  return [list [worst_slack -max] [worst_slack -min] $slews]
}

extract repair_before
lassign [misses] setup_before hold_before limits_before
puts [format "eco repair: before, setup %.1f ps, hold %.1f ps, %d limit misses" $setup_before $hold_before $limits_before]
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -format full -fields {fanout cap slew} -digits 1 > $out/repair_before_setup_$corner.rpt
  report_checks -path_delay min -corner $corner -format full -fields {fanout cap slew} -digits 1 > $out/repair_before_hold_$corner.rpt
}

# Cells of the base and the nets that the patch left alone are held. Those
# that the base already holds (the spares and their tie nets) are left out,
# because unset_dont_touch would clear their own hold as well.
set pins_before [all_net_items]
set held_nets {}
dict for {name items} $pins_before {
  if {[dict exists $base_nets $name] && [dict get $base_nets $name] eq $items && ![[$block findNet $name] isDoNotTouch]} {
    lappend held_nets $name
  }
}
set removed_fill {}
puts "eco repair: [remove_fill] fill cells taken out"
set held_cells {}
foreach inst [$block getInsts] {
  if {[dict exists $base_insts [$inst getName]] && ![$inst isDoNotTouch]} {
    lappend held_cells [$inst getName]
  }
}
set_dont_touch [get_nets $held_nets]
set_dont_touch [get_cells $held_cells]
puts "eco repair: [llength $held_nets] nets and [llength $held_cells] more cells of the base held"

repair_design
repair_timing -setup -setup_margin $route_setup_margin -max_utilization $max_utilization {*}$repair_failing_options
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $route_hold_margin -max_utilization $max_utilization {*}$repair_hold_options
set_dont_use $hold_delay_cells
unset_dont_touch [get_cells $held_cells]
unset_dont_touch [get_nets $held_nets]

# Repair cells take the ECO's prefix, so that the frozen compare can name them
set patch_cells {}
set channel [open $out/patch_insts.txt]
while {[gets $channel line] >= 0} {
  dict set patch_cells $line 1
}
close $channel
set repaired 0
foreach inst [new_cells] {
  if {![dict exists $patch_cells [$inst getName]]} {
    incr repaired
    $inst rename ${eco_prefix}_repair_$repaired
  }
}
puts "eco repair: $repaired repair cells"

place_new_cells
set displaced [restore_fill ${eco_prefix}_refill_]
if {$repaired > 0 || [llength $displaced] > 0} {
  set channel [open $out/displaced_fill.txt a]
  puts $channel [join [lsort $displaced] \n]
  close $channel
  set changed [reroute_changed $pins_before]
  puts "eco repair: [llength $changed] nets routed again"
  set channel [open $out/rerouted_nets.txt a]
  puts $channel [join [lsort $changed] \n]
  close $channel
}
check_placement -verbose

extract repair_after
lassign [misses] setup_after hold_after limits_after
puts [format "eco repair: after, setup %.1f ps, hold %.1f ps, %d limit misses" $setup_after $hold_after $limits_after]
check_spares repair

write_db $out/e4_repair.odb
