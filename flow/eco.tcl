# ECO on the routed design: the last setup, hold and slew misses on
# extracted wires, repaired in place and routed again where they changed

source [file dirname [info script]]/settings.tcl
set_thread_count $threads
read_kit_corners
read_db $::env(FLOW_OUT)/6_3_route.odb
set ::clock_tree_built 1
read_layout_constraints
set_kit_rc
set_dont_use $dont_use_cells

set grade_mode rules
source $::env(GRADE_FILE)
set_routing_layers -signal $signal_layers -clock $grade_clock_layer_range
run_hook eco

set block [ord::get_db_block]
set reports $::env(FLOW_OUT)/reports
file mkdir $reports

# Extra hold uncertainty where sign-off reads tighter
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
set port_clock_pins {}
foreach end [get_fanout -from $port_inputs -endpoints_only -flat] {
  set clock_pin [get_pins -quiet [get_full_name [get_cells -of_objects $end]]/CLK]
  if {[llength $clock_pin]} {
    lappend port_clock_pins $clock_pin
  }
}
set_clock_uncertainty -hold $route_port_hold_uncertainty [lsort -unique $port_clock_pins]
set macro_clock_pins [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*"] -filter "lib_pin_name == $macro_clock_pin"]
set_clock_uncertainty -hold $route_macro_hold_uncertainty $macro_clock_pins

# Registers behind the stream inputs may take more, so that the hand-off
# model, which reads their hold below the flat block's, keeps its margin
set stream_clock_pins {}
if {$route_stream_hold_uncertainty > $route_port_hold_uncertainty} {
  foreach end [get_fanout -from [get_ports {s_axis_* m_axis_tready} -filter "direction == input"] -endpoints_only -flat] {
    set clock_pin [get_pins -quiet [get_full_name [get_cells -of_objects $end]]/CLK]
    if {[llength $clock_pin]} {
      lappend stream_clock_pins $clock_pin
    }
  }
  set stream_clock_pins [lsort -unique $stream_clock_pins]
  set_clock_uncertainty -hold $route_stream_hold_uncertainty $stream_clock_pins
  puts "eco: hold uncertainty $route_stream_hold_uncertainty ps at [llength $stream_clock_pins] registers behind stream inputs"
}
puts "eco: hold uncertainty $route_port_hold_uncertainty ps at [llength [lsort -unique $port_clock_pins]] registers behind input ports, $route_macro_hold_uncertainty ps at [llength $macro_clock_pins] SRAMs"
# A shift mode of its own takes the same hold uncertainties
if {[add_shift_mode]} {
  set_mode shift
  set_clock_uncertainty -hold $route_port_hold_uncertainty [lsort -unique $port_clock_pins]
  set_clock_uncertainty -hold $route_macro_hold_uncertainty $macro_clock_pins
  if {[llength $stream_clock_pins]} {
    set_clock_uncertainty -hold $route_stream_hold_uncertainty $stream_clock_pins
  }
  set_mode func
}

# The hand-off model times the stream outputs' hold from the earliest
# register of the tree, so their minimum output delay here is lowered by the
# spread that the model loses against the flat block
set stream_outputs [get_ports {s_axis_tready m_axis_*}]
set_output_delay {*}[at_mean_arrival clk] -min [expr {-$route_output_hold_spread}] $stream_outputs
puts "eco: stream outputs held $route_output_hold_spread ps past the edge"

# Timing on the extracted wires, as sign-off reads them
proc extract {name} {
  global platform_dir reports
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $reports/$name.spef
  read_spef $reports/$name.spef
}

proc misses {} {
  set slews 0
  foreach check {max_slew max_capacitance max_fanout} {
    report_check_types -$check -violators > [file join $::reports eco_limits.rpt]
    set channel [open [file join $::reports eco_limits.rpt]]
    incr slews [regexp -all {VIOLATED} [read $channel]]
    close $channel
  }
  return [list [worst_slack -max] [worst_slack -min] $slews]
}

extract eco_before
lassign [misses] setup_before hold_before limits_before
puts [format "eco: before, setup %.1f ps, hold %.1f ps, %d limit misses" $setup_before $hold_before $limits_before]

if {$setup_before >= $route_setup_margin && $hold_before >= $route_hold_margin && $limits_before == 0} {
  puts "eco: nothing to repair"
} else {
  # Pins and places of every net, to find the nets that the repair touches
  proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
      if {[$net isSpecial]} {
        continue
      }
      set items {}
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend items "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[[$inst getMaster] getName]"
      }
      dict set pins [$net getName] [lsort $items]
    }
    return $pins
  }
  set pins_before [net_pins]
  set masters_before {}
  foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
  }

  remove_fillers
  global_route -start_incremental

  # Clock nets are left alone by the limit repair, so a clock net over its
  # transition limit gets the next stronger buffer as its driver
  report_check_types -max_slew -violators > $reports/eco_clock_slew.rpt
  set channel [open $reports/eco_clock_slew.rpt]
  set slew_report [read $channel]
  close $channel
  set stronger {}
  for {set index 0} {$index < [llength $clock_sizes] - 1} {incr index} {
    dict set stronger [lindex $clock_sizes $index] [lindex $clock_sizes [expr {$index + 1}]]
  }
  set resized {}
  foreach {line name} [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $slew_report] {
    set pin [get_pins -quiet $name]
    if {![llength $pin] || ![llength [get_property $pin clocks]]} {
      continue
    }
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL"} {
      continue
    }
    foreach iterm [[$iterm getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        set master [[$driver getMaster] getName]
        if {[dict exists $stronger $master] && $driver ni $resized} {
          $driver swapMaster [[ord::get_db] findMaster [dict get $stronger $master]]
          lappend resized $driver
        }
      }
    }
  }
  puts "eco: [llength $resized] clock drivers made stronger"

  # A clock net whose driver is already the strongest size and still misses
  # the slew is too long for one stage: a repeater of that size goes halfway
  # from the driver to the centre of its loads. The pclk root of the compact
  # derivative stands at its port, 80 um from its leaf buffers, which read
  # up to 52.8 ps.
  set strongest [lindex $clock_sizes end]
  report_check_types -max_slew -violators > $reports/eco_clock_slew_after_sizing.rpt
  set channel [open $reports/eco_clock_slew_after_sizing.rpt]
  set slew_report [read $channel]
  close $channel
  set long_nets {}
  foreach {line name} [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $slew_report] {
    set pin [get_pins -quiet $name]
    set iterm [$block findITerm $name]
    if {![llength $pin] || ![llength [get_property $pin clocks]] || $iterm eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [[[$driver getInst] getMaster] getName] eq $strongest && $net ni $long_nets} {
        lappend long_nets $net
      }
    }
  }
  foreach net $long_nets {
    set loads {}
    set load_x 0.0
    set load_y 0.0
    set leaf 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        lassign [$inst getLocation] driver_x driver_y
        continue
      }
      lappend loads [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      lassign [$inst getLocation] x y
      set load_x [expr {$load_x + $x}]
      set load_y [expr {$load_y + $y}]
      set leaf [expr {$leaf || ![regexp {^(BUF|ICG)} [[$inst getMaster] getName]]}]
    }
    set dbu [$block getDbUnitsPerMicron]
    set x [expr {($driver_x + $load_x / [llength $loads]) / 2.0 / $dbu}]
    set y [expr {($driver_y + $load_y / [llength $loads]) / 2.0 / $dbu}]
    set first [$block findITerm [get_full_name [lindex $loads 0]]]
    insert_buffer -buffer_cell $strongest -load_pins $loads -location [list $x $y] \
      -buffer_name clkbuf_repeat -net_name clknet_repeat
    if {!$leaf} {
      hold_nets_to_layers [[$first getNet] getName] $grade_clock_layer_range
    }
    puts [format "eco: %s gets a repeater at (%.1f, %.1f) um for %d loads" [$net getName] $x $y [llength $loads]]
  }

  # Registers that the clock reaches after route_insertion_aim have the
  # weakest clock buffers above them made one size stronger, once. The clock
  # report holds clk insertion to 340 ps at SS, and the final extraction can
  # read a few ps more than this one. Stronger buffers higher up move the
  # mean arrival, which the port budgets follow: on the compact derivative,
  # all 21 buffers above the late registers took 9 ps off the mean, and the
  # final timing read the hold of scan_in[7] 6 ps under the ECO's.
  set route_insertion_aim 335.0
  set late_buffers {}
  set nets [list [[$block findBTerm clk] getNet]]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin_name [[$iterm getMTerm] getName]
      if {[regexp {^(BUF|ICG)} [$master getName]] && $pin_name in {A CLK}} {
        lappend nets [[$inst getFirstOutput] getNet]
        continue
      }
      if {[$master isBlock] ? $pin_name ne $macro_clock_pin : $pin_name ne "CLK"} {
        continue
      }
      set arrival [get_property [get_pins [$inst getName]/$pin_name] arrival_max_rise]
      if {![string is double -strict $arrival] || $arrival <= $route_insertion_aim} {
        continue
      }
      set net [$iterm getNet]
      set path {}
      while {$net ne "NULL"} {
        set driver ""
        foreach candidate [$net getITerms] {
          if {[$candidate isOutputSignal]} {
            set driver [$candidate getInst]
          }
        }
        if {$driver eq ""} {
          break
        }
        set size [lsearch -exact $clock_sizes [[$driver getMaster] getName]]
        if {$size >= 0 && $size < [llength $clock_sizes] - 1} {
          lappend path [list $size $driver]
        }
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
          set input [$driver findITerm CLK]
        }
        set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
      }
      set weakest [lindex [lsort -integer -index 0 $path] 0 0]
      foreach item $path {
        lassign $item size driver
        if {$size == $weakest && $driver ni $late_buffers} {
          lappend late_buffers $driver
        }
      }
    }
  }
  set late_resized 0
  foreach driver $late_buffers {
    if {$driver ni $resized} {
      $driver swapMaster [[ord::get_db] findMaster [dict get $stronger [[$driver getMaster] getName]]]
      lappend resized $driver
      incr late_resized
    }
  }
  puts "eco: $late_resized weakest clock buffers above registers later than $route_insertion_aim ps made stronger"

  free_scan_controls
  repair_design
  hold_scan_controls
  repair_timing -setup -setup_margin $route_setup_margin -max_utilization $max_utilization {*}$repair_failing_options
  unset_dont_use $hold_delay_cells
  repair_timing -hold -hold_margin $route_hold_margin -max_utilization $max_utilization {*}$repair_hold_options
  set_dont_use $hold_delay_cells
  # Hold repair may size cells on paths that had setup to spare; the setup
  # margin is won back on the failing paths alone
  repair_timing -setup -setup_margin $route_setup_margin -max_utilization $max_utilization {*}$repair_failing_options

  # Only new and resized cells move; the rest are held where they are routed
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters_before $name] &&
        [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }

  # Wires of every net whose pins changed or moved are routed afresh
  set changed 0
  dict for {name pins} [net_pins] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
      set net [$block findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr changed
    }
  }
  puts "eco: $changed nets rerouted"
  global_route -end_incremental

  lassign [split $signal_layers -] bottom_layer top_layer
  detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -verbose 1
  filler_placement $filler_cells
  global_connect
  check_placement -verbose

  extract eco_after
  lassign [misses] setup_after hold_after limits_after
  puts [format "eco: after, setup %.1f ps, hold %.1f ps, %d limit misses" $setup_after $hold_after $limits_after]
}

write_db $::env(FLOW_OUT)/6_4_eco.odb
write_def $::env(FLOW_OUT)/6_4_eco.def
