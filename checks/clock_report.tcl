# Clock tree targets at one corner, clock wire by layer, utilization and the placed instance count
#
# Usage: make clock-report, or CHECK_DB=DATABASE CHECK_CORNER=slow|fast CHECK_OUT=FOLDER
# with the router on this script, PLATFORM_DIR set as for the flow. CHECK_SPEF
# names the parasitics; without it a routed database is extracted here.

source [file dirname [info script]]/../flow/settings.tcl

foreach variable {CHECK_DB CHECK_CORNER CHECK_OUT} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    error "clock report: $variable is not set"
  }
}
set corner $::env(CHECK_CORNER)
if {$corner ni {slow fast}} {
  error "clock report: corner '$corner' is neither slow nor fast"
}
if {![file exists $::env(CHECK_DB)]} {
  error "clock report: no database $::env(CHECK_DB)"
}

# Targets of the specification, and the planned size with its tolerance
set grade_mode rules
source $::env(GRADE_FILE)
set transition_limit $grade_max_transition_clock
set skew_limit 80.0
set insertion_limit 340.0
set planned_cells 50000
set planned_tolerance 0.20

# A trunk net reaches its buffers' M1 pins through via stacks, whose short
# jogs on the lower layers are pin access, not routing. Longer pieces break
# the clock layer rule.
set access_length 1.0

# One corner per session, so that every arrival is that corner's
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat [expr {$corner eq "slow" ? $slow_libs : $fast_libs}] $macro_libs] {
  read_liberty $lib
}
read_db $::env(CHECK_DB)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}
proc fail {message} {
  global failures
  lappend failures $message
}

# Clock network from each clock port: every net through buffers and clock
# gates, and the sinks, which are register and SRAM clock pins
proc is_sink {iterm} {
  set master [[$iterm getInst] getMaster]
  set pin [[$iterm getMTerm] getName]
  if {[$master isBlock]} {
    return [expr {$pin eq $::macro_clock_pin}]
  }
  return [expr {$pin eq "CLK" && [regexp {^(SDF|DFF)} [$master getName]]}]
}
proc clock_network {port} {
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  set sinks {}
  set leaves {}
  for {set index 0} {$index < [llength $nets]} {incr index} {
    set net [lindex $nets $index]
    set leaf 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[is_sink $iterm]} {
        lappend sinks $iterm
        set leaf 1
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|ICG)} $master] && [[$iterm getMTerm] getName] in {A CLK}} {
        set output [[$inst getFirstOutput] getNet]
        if {$output ne "NULL" && $output ni $nets} {
          lappend nets $output
        }
      }
    }
    if {$leaf} {
      lappend leaves $net
    }
  }
  return [list $nets $leaves $sinks]
}

# Parasitics: the given SPEF, else an extraction of the routed wires
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
  set parasitics [file tail $::env(CHECK_SPEF)]
} elseif {$routed} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $::env(CHECK_OUT)/clock_report_$corner.spef
  read_spef $::env(CHECK_OUT)/clock_report_$corner.spef
  set parasitics extracted
} else {
  error "clock report: [file tail $::env(CHECK_DB)] is not routed and no CHECK_SPEF is given"
}

file mkdir $::env(CHECK_OUT)
set report [open $::env(CHECK_OUT)/clock_report_$corner.txt w]
puts $report "# Written by checks/clock_report.tcl from [file tail $::env(CHECK_DB)], corner $corner, $parasitics parasitics"

# Latest arrival of the rising edge at every sink, late derates included
foreach {clock port} {clk clk pclk pclk} {
  lassign [clock_network $port] nets leaves sinks
  if {![llength $sinks]} {
    fail "$clock reaches no register"
    continue
  }
  set arrivals {}
  set macros 0
  foreach iterm $sinks {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set arrival [get_property [get_pins $name] arrival_max_rise]
    if {![string is double -strict $arrival]} {
      fail "$name has no clock arrival"
      continue
    }
    lappend arrivals [list $arrival $name]
    incr macros [[[$iterm getInst] getMaster] isBlock]
  }
  set arrivals [lsort -real -index 0 $arrivals]
  set register_sum 0.0
  set registers 0
  foreach item $arrivals {
    if {![string match *.u_macro/* [lindex $item 1]]} {
      set register_sum [expr {$register_sum + [lindex $item 0]}]
      incr registers
    }
  }
  set register_mean [expr {$register_sum / max($registers, 1)}]
  foreach item $arrivals {
    if {[string match *.u_macro/* [lindex $item 1]]} {
      puts $report [format "%s sram %s arrival_ps %.1f offset_ps %+.1f" $clock [lindex $item 1] [lindex $item 0] \
        [expr {[lindex $item 0] - $register_mean}]]
    }
  }
  lassign [lindex $arrivals 0] earliest earliest_pin
  lassign [lindex $arrivals end] latest latest_pin
  set skew [expr {$latest - $earliest}]
  puts $report [format "%s sinks %d (%d SRAM) insertion_ps %.1f mean_register_ps %.1f skew_ps %.1f earliest %s latest %s" \
    $clock [llength $arrivals] $macros $latest $register_mean $skew $earliest_pin $latest_pin]
  if {$clock eq "clk"} {
    if {$latest > $insertion_limit} {
      fail [format "clk insertion %.1f ps at %s, over %.0f ps" $latest $latest_pin $insertion_limit]
    }
    if {$skew > $skew_limit} {
      fail [format "clk skew %.1f ps from %s to %s, over %.0f ps" $skew $earliest_pin $latest_pin $skew_limit]
    }
  }
  set clock_nets($clock) [list $nets $leaves]

  # Transition at every pin of the clock network, the tree's own buffers
  # and gates included, which sign-off holds only to the data limit
  set worst {0.0 ""}
  set over 0
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      set slew [get_property [get_pins $name] slew_max]
      if {![string is double -strict $slew]} {
        fail "$name has no transition"
        continue
      }
      if {$slew > [lindex $worst 0]} {
        set worst [list $slew $name]
      }
      if {$slew > $transition_limit} {
        incr over
      }
    }
  }
  puts $report [format "%s transition_ps %.1f at %s, %d pins over %.0f ps" $clock {*}$worst $over $transition_limit]
  if {$over} {
    fail [format "%s transition %.1f ps at %s, %d clock pins over %.0f ps" $clock {*}$worst $over $transition_limit]
  }
}

# Clock wire by layer, above the leaf level and at it, and the longest
# piece of each net outside the grade's layers
proc wire_by_layer {nets} {
  global grade_clock_layers dbu
  set lengths {}
  set longest {0 ""}
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        continue
      }
      set box [$shape getBox]
      set length [expr {max([$box dx], [$box dy]) - min([$box dx], [$box dy])}]
      set layer [[$shape getTechLayer] getName]
      dict incr lengths $layer $length
      if {$layer ni $grade_clock_layers && $length > [lindex $longest 0]} {
        set longest [list $length "[$net getName] on $layer"]
      }
    }
  }
  return [list $lengths [expr {[lindex $longest 0] / double($dbu)}] [lindex $longest 1]]
}
set layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend layers [$layer getName]
  }
}
puts $report [format "%-6s %-6s %s" clock level [join [lmap layer $layers {format %9s ${layer}_um}]]]
foreach clock {clk pclk} {
  lassign $clock_nets($clock) nets leaves
  set trunk {}
  foreach net $nets {
    if {$net ni $leaves} {
      lappend trunk $net
    }
  }
  foreach {level level_nets} [list trunk $trunk leaf $leaves] {
    lassign [wire_by_layer $level_nets] lengths longest longest_net
    set row {}
    set total 0.0
    set outside 0.0
    foreach layer $layers {
      set length [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] / double($dbu) : 0.0}]
      lappend row [format %9.1f $length]
      set total [expr {$total + $length}]
      if {$layer ni $grade_clock_layers} {
        set outside [expr {$outside + $length}]
      }
    }
    puts $report [format "%-6s %-6s %s" $clock $level [join $row]]
    if {$level eq "trunk" && $total == 0.0 && [llength $level_nets]} {
      fail "$clock has [llength $level_nets] trunk nets and no trunk wire"
    }
    if {$level eq "trunk" && $longest > $access_length} {
      fail [format "%s has %.1f um of trunk wire outside %s, with a piece of %.2f um (%s)" \
        $clock $outside $grade_clock_layers $longest $longest_net]
    }
  }
}

# Utilization and the placed instance count, without taps, fill and decap
set placed 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
    incr placed
  }
}
set core [$block getCoreArea]
set utilization [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
puts $report [format "utilization_pct %.1f placed_cells %d planned %d" $utilization $placed $planned_cells]
if {$utilization > $max_placed_utilization} {
  fail [format "utilization %.1f%% over %d%%" $utilization $max_placed_utilization]
}
if {abs($placed - $planned_cells) > $planned_tolerance * $planned_cells} {
  fail [format "%d placed cells, %+.1f%% from the planned %d" $placed [expr {100.0 * ($placed - $planned_cells) / $planned_cells}] $planned_cells]
}
close $report

set channel [open $::env(CHECK_OUT)/clock_report_$corner.txt]
puts -nonewline [read $channel]
close $channel
foreach failure $failures {
  puts "clock report: FAIL $failure"
}
if {[llength $failures]} {
  error "clock report: [llength $failures] failures at the $corner corner"
}
puts "clock report: PASS ($corner corner)"
