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
    if {![string match SDF* [[$inst getMaster] getName]] || [is_spare $inst]} {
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

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# First buffer of the chain that feeds an SRAM's clock pin from the tree
proc chain_head {inst} {
  global macro_clock_pin
  set head ""
  set driver [net_driver [[$inst findITerm $macro_clock_pin] getNet]]
  while {$driver ne "" && [string match clkbuf_macro* [$driver getName]]} {
    set head $driver
    set driver [net_driver [[$head findITerm A] getNet]]
  }
  return $head
}

# Every macro instance of the block, with its clock pin; returns the number
# of buffers added. estimate names the estimate to refresh after each. An
# SRAM later than the mean register first moves the head of its chain to the
# net above the one it joins, up to macro_clock_climb levels.
proc macro_clock_lead_control {block estimate} {
  global macro_clock_pin macro_clock_delay_buffer macro_clock_lead macro_clock_delays macro_clock_climb
  global grade_clock_layer_range
  set dbu [$block getDbUnitsPerMicron]
  set register_mean [mean_register_arrival $block]
  set total 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set pin [get_pins $name/$macro_clock_pin]
    set climbed 0
    while {$climbed < $macro_clock_climb} {
      if {$register_mean - [get_property $pin arrival_max_rise] >= 0} {
        break
      }
      set head [chain_head $inst]
      if {$head eq ""} {
        break
      }
      set driver [net_driver [[$head findITerm A] getNet]]
      if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        break
      }
      set above [[$driver findITerm A] getNet]
      if {$above eq "NULL"} {
        break
      }
      [$head findITerm A] disconnect
      [$head findITerm A] connect $above
      estimate_parasitics $estimate
      incr climbed
    }
    set added 0
    while {1} {
      set lead [expr {$register_mean - [get_property $pin arrival_max_rise]}]
      if {$lead <= $macro_clock_lead || $added >= $macro_clock_delays} {
        break
      }
      set iterm [$inst findITerm $macro_clock_pin]
      lassign [$iterm getAvgXY] found pin_x pin_y
      set feed [[$iterm getNet] getName]
      insert_buffer -buffer_cell $macro_clock_delay_buffer -load_pins $pin \
        -location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]] \
        -buffer_name clkbuf_macro_delay -net_name clknet_macro_delay
      # The net into the new buffer reaches no sink now, so it keeps to the
      # grade's layers as the rest of the trunk does
      hold_nets_to_layers [list $feed] $grade_clock_layer_range
      estimate_parasitics $estimate
      incr added
    }
    incr total $added
    puts [format "macro clock lead: %s leads the registers by %.1f ps at SS (%s), %d levels up, %d buffers added" \
      $name $lead [string trimleft $estimate -] $climbed $added]
  }
  return $total
}

# Registers behind a clock gate, through the buffers of its branch
proc gate_branch_registers {gate} {
  set nets [list [[$gate findITerm GCLK] getNet]]
  set registers {}
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match BUF* $master]} {
        lappend nets [[[$iterm getInst] getFirstOutput] getNet]
      } elseif {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend registers [$iterm getInst]
      }
    }
  }
  return $registers
}

# Branch balance behind the clock gates. The tree builder times a gate's
# branch on its own estimate, and a gate that it hangs deep in the tree can
# clock its registers well after the rest. A gate whose registers come out
# more than gate_branch_late ps after the mean register moves its clock pin
# to the net above, up to macro_clock_climb levels; one whose registers come
# more than gate_branch_early ps before it gets a buffer in front of its
# clock pin, up to two. Returns the number of gates changed.
proc gate_branch_control {block estimate} {
  global gate_branch_late gate_branch_early macro_clock_climb macro_clock_buffer grade_clock_layer_range
  set dbu [$block getDbUnitsPerMicron]
  set register_mean [mean_register_arrival $block]
  set changed 0
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} {
      continue
    }
    set registers [gate_branch_registers $gate]
    if {![llength $registers]} {
      continue
    }
    set pins [lmap register $registers {get_pins [$register getName]/CLK}]
    set moves {}
    for {set step 0} {$step < $macro_clock_climb} {incr step} {
      set sum 0.0
      foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
      }
      set offset [expr {$sum / [llength $pins] - $register_mean}]
      if {$offset > $gate_branch_late} {
        set driver [net_driver [[$gate findITerm CLK] getNet]]
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
          break
        }
        set above [[$driver findITerm A] getNet]
        [$gate findITerm CLK] disconnect
        [$gate findITerm CLK] connect $above
        lappend moves up
      } elseif {$offset < -$gate_branch_early && [llength [lsearch -all $moves delay]] < 2} {
        # The delay buffer stands beside the net's driver and drives the
        # wire to the gate itself. At the gate, a gate moved up the trunk
        # left up to 100 um of unbuffered stub on the trunk net, and its
        # pins read 75 ps of transition.
        set iterm [$gate findITerm CLK]
        set feed [[$iterm getNet] getName]
        set driver [net_driver [$iterm getNet]]
        if {$driver ne ""} {
          lassign [[$driver getFirstOutput] getAvgXY] found pin_x pin_y
        } else {
          lassign [$iterm getAvgXY] found pin_x pin_y
        }
        insert_buffer -buffer_cell $macro_clock_buffer -load_pins [get_pins [$gate getName]/CLK] \
          -location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]] \
          -buffer_name clkbuf_gate_delay -net_name clknet_gate_delay
        hold_nets_to_layers [list $feed] $grade_clock_layer_range
        lappend moves delay
      } else {
        break
      }
      estimate_parasitics $estimate
    }
    if {[llength $moves]} {
      incr changed
      puts [format "gate branch: %s, %d registers %+.1f ps from the mean register at SS (%s), moved: %s" \
        [$gate getName] [llength $registers] $offset [string trimleft $estimate -] [join $moves]]
    }
  }
  return $changed
}
