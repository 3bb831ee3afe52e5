# Hand-off views of the final block at one corner: its Liberty model and
# SPEF, and from the slow session also the abstract, netlist, constraints
# and pin order

source [file dirname [info script]]/settings.tcl
set_thread_count $threads
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_OUT)
file mkdir $out

# One corner per session: with both loaded the fast model takes the slow
# clock to output, which hides hold at the top
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat [dict get [list slow $slow_libs fast $fast_libs] $corner] $macro_libs] {
  read_liberty $lib
}
read_db $::env(FLOW_OUT)/6_final.odb
run_hook handoff

# The ports' driving cell would be counted into every arc of the model, so
# the constraints are read without it
set ::clock_tree_built 1
rename set_driving_cell handoff_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(HANDOFF_SDC)
rename set_driving_cell {}
rename handoff_set_driving_cell set_driving_cell

# The kit has one set of extraction rules, so both corners read the same wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/calambac_dict_$corner.spef
read_spef $out/calambac_dict_$corner.spef
write_timing_model -library_name calambac_dict_$corner -cell_name calambac_dict $out/calambac_dict_$corner.lib

# Views that do not depend on the corner come from the slow session
if {$corner eq "slow"} {
  write_abstract_lef $out/calambac_dict.lef
  write_verilog $out/calambac_dict.v
  write_sdc $out/calambac_dict.sdc

  # Pin order: every port with its edge, layer and centre, west to east on
  # each edge
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set rows {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pin [$bterm getBPins] {
      set box [lindex [$pin getBoxes] 0]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      set edge [expr {[$box yMax] == [$die yMax] ? "north" : [$box yMin] == [$die yMin] ? "south" : "side"}]
      lappend rows [list $edge $x $y [[$box getTechLayer] getName] [$bterm getName] [string tolower [$bterm getIoType]]]
    }
  }
  set pins [open $out/calambac_dict_pins.txt w]
  puts $pins "# Written by flow/handoff.tcl from 6_final.odb: edge, x and y of the pin centre in um, layer, port, direction"
  foreach row [lsort -index 0 [lsort -real -index 1 $rows]] {
    puts $pins [format "%-6s %9.3f %9.3f %-3s %-22s %s" {*}$row]
  }
  close $pins
}
