# Clock trees, the SRAM clock pins, and the repairs that need real clocks

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/size_drivers.tcl
source [file dirname [info script]]/macro_clock_lead.tcl
source [file dirname [info script]]/clock_sizes.tcl
source [file dirname [info script]]/gate_clones.tcl
set_thread_count $threads
read_kit_corners
read_db $::env(FLOW_OUT)/5_place.odb
read_layout_constraints
set_kit_rc
set_dont_use $layout_dont_use_cells

# Above the leaf level the clock wire stays on the grade's layers
set grade_mode rules
source $::env(GRADE_FILE)
set_routing_layers -signal $signal_layers -clock $grade_clock_layer_range
set_wire_rc -clock -layers $grade_clock_layers
run_hook clock_tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The tree builder gives SRAMs a tree of their own, clocked well ahead of the
# registers, so their clock pins leave the clock nets until the tree stands
set macro_nets {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm $macro_clock_pin]
  dict set macro_nets [$inst getName] [[$pin getNet] getName]
  $pin disconnect
}

# Clock gates whose registers lie far apart are cloned, one copy for each
# part of them, and every gate stands at the centre of its registers
puts "gate clones: [clone_spread_gates $block $gate_clone_spread $gate_smallest_group] made"
detailed_placement

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew -max_slew $clock_max_slew \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -no_inverters

# The root buffer of each clock stands a fixed distance inside its port. Left
# where the tree builder puts it, it can land in the row at the pin, and the
# router then joins the two with a jog on M3 that breaks the grade's layer
# rule for the trunk.
foreach port {clk pclk} {
  set bterm [$block findBTerm $port]
  set loads [lmap iterm [[$bterm getNet] getITerms] {$iterm getInst}]
  if {[llength $loads] != 1 || ![string match BUF* [[[lindex $loads 0] getMaster] getName]]} {
    error "clock tree: $port drives [llength $loads] cells, not one root buffer"
  }
  set root [lindex $loads 0]
  set pin_box [$bterm getBBox]
  set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - [[$root getMaster] getWidth] / 2}]
  set root_y [expr {round(($core_margin + $clock_root_inset) * $dbu)}]
  $root setLocation $root_x $root_y
  puts [format "clock tree: %s root buffer %s at %.2f um from the die edge" $port [$root getName] [expr {$root_y / double($dbu)}]]
}

# Nets of the tree below a net, through its buffers, and through clock
# gates too if asked
proc tree_nets {net {through {^BUF}}} {
  set found [list $net]
  for {set index 0} {$index < [llength $found]} {incr index} {
    foreach iterm [[lindex $found $index] getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp $through [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] in {A CLK}} {
        set output [[$inst getFirstOutput] getNet]
        if {$output ne "NULL" && $output ni $found} {
          lappend found $output
        }
      }
    }
  }
  return $found
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_register_clock {iterm} {
  return [expr {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[[$iterm getInst] getMaster] getName]]}]
}

# Leaf nets of the registers that drive an SRAM's inputs, through buffers
proc input_register_leaves {inst} {
  set leaves {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL" || [$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
      set driver [driver_of $net]
      if {$driver eq ""} {
        break
      }
      set source [$driver getInst]
      if {[string match SDF* [[$source getMaster] getName]]} {
        set leaf [[$source findITerm CLK] getNet]
        if {$leaf ni $leaves} {
          lappend leaves $leaf
        }
        break
      }
      if {![regexp {^(BUF|HB)} [[$source getMaster] getName]]} {
        break
      }
      set net [[$source getFirstInput] getNet]
    }
  }
  return $leaves
}

# Each SRAM clock pin gets a buffer of its own on the net two levels above a
# leaf of the registers at its inputs (the leaf whose buffer is nearest to
# its clock pin), within the tree of the net that it had. Its 25 fF would
# slow that net's edges, and a leaf net would put it behind a full leaf of
# registers. The buffer stands beside the driver of that net, so the way to
# the SRAM is driven by the buffer and not by the trunk.
estimate_parasitics -placement
set register_mean [mean_register_arrival $block]
dict for {name net_name} $macro_nets {
  set inst [$block findInst $name]
  set pin [$inst findITerm $macro_clock_pin]
  lassign [$pin getAvgXY] found pin_x pin_y
  set subtree [tree_nets [$block findNet $net_name]]
  set candidates {}
  foreach net [input_register_leaves $inst] {
    if {$net in $subtree} {
      lappend candidates $net
    }
  }
  if {![llength $candidates]} {
    set candidates $subtree
  }
  set best ""
  set best_distance Inf
  foreach net $candidates {
    set driver [driver_of $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set registers 0
    foreach iterm [$net getITerms] {
      incr registers [is_register_clock $iterm]
    }
    if {!$registers} {
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $net
    }
  }
  if {$best eq ""} {
    error "clock tree: no leaf buffer under $net_name for $name"
  }

  # Registers behind a clock gate have no leaf in the free tree, so an SRAM
  # whose write data is gated may find no leaf nearby, and a chain from a far
  # leaf clocks it late. It joins instead the net of the free tree from which
  # the chain to its pin, at macro_chain_delay a buffer, brings it closest
  # to macro_clock_lead ahead of the mean register without being later. The
  # lead control below trims what is left.
  set levels $macro_clock_levels
  if {$best_distance > $clock_max_wire * $dbu} {
    set target [expr {$register_mean - $macro_clock_lead}]
    set chosen ""
    set chosen_arrival -Inf
    foreach net $subtree {
      set driver [driver_of $net]
      if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      lassign [[$driver getInst] getLocation] x y
      set length [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
      set chain [expr {$length <= $clock_max_wire ? 1 : int(ceil($length / $clock_max_chain)) + 1}]
      set arrival [get_property [get_pins [[$driver getInst] getName]/Y] arrival_max_rise]
      if {![string is double -strict $arrival]} {
        continue
      }
      set arrival [expr {$arrival + $chain * $macro_chain_delay}]
      if {$arrival <= $target && $arrival > $chosen_arrival} {
        set chosen $net
        set chosen_arrival $arrival
      }
    }
    if {$chosen ne ""} {
      lassign [[[driver_of $chosen] getInst] getLocation] x y
      puts [format "clock tree: %s has no leaf within reach, joins %s for about %.1f ps, %.1f um off" $name \
        [$chosen getName] $chosen_arrival [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]]
      set best $chosen
      set best_distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      set levels 0
    }
  }

  # Near the chosen net one buffer beside its driver serves. A far SRAM
  # gets a chain from there to its pin, a buffer every clock_max_chain at
  # most, with the trunk layers between them.
  for {set level 0} {$level < $levels} {incr level} {
    set above [[[[driver_of $best] getInst] getFirstInput] getNet]
    if {$above ni $subtree} {
      break
    }
    set best $above
  }
  lassign [[[driver_of $best] getInst] getLocation] driver_x driver_y
  set length [expr {(abs($driver_x - $pin_x) + abs($driver_y - $pin_y)) / double($dbu)}]
  set buffers [expr {$length <= $clock_max_wire ? 1 : int(ceil($length / $clock_max_chain)) + 1}]
  $pin connect $best
  set load [get_pins $name/$macro_clock_pin]
  set stages [expr {max(1, $buffers - 1)}]
  for {set stage [expr {$buffers - 1}]} {$stage >= 0} {incr stage -1} {
    set x [expr {($driver_x + ($pin_x - $driver_x) * $stage / double($stages)) / $dbu}]
    set y [expr {($driver_y + ($pin_y - $driver_y) * $stage / double($stages)) / $dbu}]
    insert_buffer -buffer_cell $macro_clock_buffer -load_pins $load -location [list $x $y] \
      -buffer_name clkbuf_macro -net_name clknet_macro
    set driver [get_pins -of_objects [get_nets [[$pin getNet] getName]] -filter "direction == output"]
    set load [get_pins [get_full_name [get_cells -of_objects $driver]]/A]
    set pin [[$block findInst [get_full_name [get_cells -of_objects $driver]]] findITerm A]
  }
  puts [format "clock tree: %s from %s, %.1f um from the nearest leaf buffer" $name [$best getName] \
    [expr {$best_distance / double($dbu)}]]
}
detailed_placement

# Every net of the tree that reaches no register or SRAM is held to the
# grade's layers by name too, as the router's clock layers may not cover
# the nets into the clock gates
set trunk_nets {}
foreach port {clk pclk} {
  foreach net [tree_nets [[$block findBTerm $port] getNet] {^(BUF|ICG)}] {
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && ([is_register_clock $iterm] || [[[$iterm getInst] getMaster] isBlock])} {
        set leaf 1
      }
    }
    if {!$leaf && [driver_of $net] ne ""} {
      lappend trunk_nets [$net getName]
    }
  }
}
hold_nets_to_layers $trunk_nets $grade_clock_layer_range
puts "clock tree: [llength $trunk_nets] nets above the leaf level on $grade_clock_layer_range"

# Real clocks from here on, and port budgets that follow the tree
set ::clock_tree_built 1
read_layout_constraints
estimate_parasitics -placement

# The tree builder sizes its buffers from its own tables and left many a
# buffer stronger than its load needs: each takes the weakest size that keeps
# its pins within the tree's transition aim (flow/clock_sizes.tcl)
size_clock_buffers $block $clock_sizes $clock_max_slew
estimate_parasitics -placement

# Gate branches far from the mean register are moved up the tree or delayed,
# then SRAMs that lead the registers by too much get a buffer in front of
# their clock pins (flow/macro_clock_lead.tcl); global routing checks both
# again
gate_branch_control $block -placement
macro_clock_lead_control $block -placement
detailed_placement
estimate_parasitics -placement

# Chains again, now by leaf of the tree. Stitched by location before the
# tree, a chain crossed between flops of unrelated leaves at about one hop
# in eight, and each such hop needed hold buffers for the skew and the aged
# derate on the clock paths below the point where they part.
source [file dirname [info script]]/scan_stitch.tcl
set domains [scan_domains $block $scan_clock_chains]
set leaf_paths {}
dict for {clock flops} $domains {
  foreach flop $flops {
    set leaf [[[lindex $flop 0] findITerm CLK] getNet]
    if {![dict exists $leaf_paths $leaf]} {
      dict set leaf_paths $leaf [leaf_ancestry $leaf]
    }
  }
}
set chains {}
dict for {clock range} $scan_clock_chains {
  lassign $range first last
  set chain $first
  foreach order [leaf_chains [dict get $domains $clock] [expr {$last - $first + 1}] $scan_band_height \
      $leaf_paths $scan_leaf_ratio $scan_leaf_allowance $scan_leaf_weight] {
    dict set chains $chain [end_off_sync $order $sync_first_stage]
    incr chain
  }
}
set removed [restitch $block $chains]
dict for {chain order} $chains {
  set changes 0
  set losing 0
  set length 0
  for {set index 1} {$index < [llength $order]} {incr index} {
    lassign [[lindex $order $index-1] getLocation] x0 y0
    lassign [[lindex $order $index] getLocation] x1 y1
    incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set from [[[lindex $order $index-1] findITerm CLK] getNet]
    set to [[[lindex $order $index] findITerm CLK] getNet]
    if {$to ne $from} {
      incr changes
      if {[hop_loss $leaf_paths $from $to $scan_leaf_ratio] > $scan_leaf_allowance} {
        incr losing
      }
    }
  }
  puts [format "scan stitch: chain %d, %d flops, %d changes of leaf, %d of them losing more than %.0f ps of hold, %.0f um between flops" \
    $chain [llength $order] $changes $losing $scan_leaf_allowance [expr {double($length) / $dbu}]]
}
puts "scan stitch: $removed buffers of the old hops removed"
estimate_parasitics -placement

report_clock_skew
report_clock_latency

# Limits, drivers sized first, then setup and hold at both corners
free_scan_controls
size_weak_drivers [expr {$grade_max_transition_data * (100 - $size_slew_margin) / 100.0}] [driver_sizes $layout_dont_use_cells]
set_dont_use $slew_repair_dont_use
repair_design -slew_margin $place_slew_margin {*}$repair_design_options
unset_dont_use $slew_repair_dont_use
set_dont_use $layout_dont_use_cells
hold_scan_controls
estimate_parasitics -placement
# Only the failing paths are repaired here, a few cells at a time. The
# repair over all cells took in some 4,300 buffers for no gain in one run and
# none in the next of the same netlist, so the sizing of every cell waits for
# the repairs on global-route estimates, which close setup with sizing alone.
if {[add_shift_mode]} {
  estimate_parasitics -placement
}
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization {*}$repair_failing_options
# The kit's delay cells fall under the dont-use pattern of the fractional
# drives. Hold repair may use them, here and in the ECO, as one pads a short
# path where it would take two or three buffers.
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization {*}$repair_hold_options
set_dont_use $hold_delay_cells
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
foreach corner {slow fast} {
  report_checks -path_delay min_max -corner $corner -format end -group_path_count 3
}
report_clock_skew
report_clock_latency

# New buffers take their supplies from the stored connection rules
global_connect

write_db $::env(FLOW_OUT)/6_1_clock.odb
write_def $::env(FLOW_OUT)/6_1_clock.def
