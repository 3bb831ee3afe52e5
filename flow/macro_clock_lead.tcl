# SRAM clock lead. The SRAMs' clock pins join the register tree above its
# leaves, so they are clocked a little ahead of the registers around them.
# The specification bounds skew at 80 ps counting the macros' clock pins, so
# an SRAM that leads the mean register arrival at SS by more than
# macro_clock_lead ps gets a buffer in front of its clock pin, and another,
# up to macro_clock_delays of them. The clock tree stage runs this on
# placement estimates and global routing again on its own.

proc mean_register_arrival {block} {
  set sum 0.0
  set count 0
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    if {[string is double -strict $arrival]} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    error "macro clock lead: no register has a clock arrival"
  }
  return [expr {$sum / $count}]
}

# Every macro instance of the block, with its clock pin; returns the number
# of buffers added. estimate names the estimate to refresh after each.
proc macro_clock_lead_control {block estimate} {
  global macro_clock_pin macro_clock_buffer macro_clock_lead macro_clock_delays grade_clock_layer_range
  set dbu [$block getDbUnitsPerMicron]
  set register_mean [mean_register_arrival $block]
  set total 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set pin [get_pins $name/$macro_clock_pin]
    set added 0
    while {1} {
      set lead [expr {$register_mean - [get_property $pin arrival_max_rise]}]
      if {$lead <= $macro_clock_lead || $added >= $macro_clock_delays} {
        break
      }
      set iterm [$inst findITerm $macro_clock_pin]
      lassign [$iterm getAvgXY] found pin_x pin_y
      set feed [[$iterm getNet] getName]
      insert_buffer -buffer_cell $macro_clock_buffer -load_pins $pin \
        -location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]] \
        -buffer_name clkbuf_macro_delay -net_name clknet_macro_delay
      # The net into the new buffer reaches no sink now, so it keeps to the
      # grade's layers as the rest of the trunk does
      hold_nets_to_layers [list $feed] $grade_clock_layer_range
      estimate_parasitics $estimate
      incr added
    }
    incr total $added
    puts [format "macro clock lead: %s leads the registers by %.1f ps at SS (%s), %d buffers added" \
      $name $lead [string trimleft $estimate -] $added]
  }
  return $total
}
