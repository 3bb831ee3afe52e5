# Checks of the flow through global placement: every query of the
# constraints matches, every endpoint is timed, macros are legal and every
# supply pin reaches the grid

source [file dirname [info script]]/settings.tcl
set_thread_count $threads
read_kit
read_db $::env(FLOW_OUT)/5_1_global.odb

set failures {}
set reports $::env(FLOW_OUT)/reports
file mkdir $reports

# A query that finds nothing is an error while the constraints are read. So
# is one name of a list that finds nothing, which the timer only warns about
# while the rest of the list matches.
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query flow_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [flow_QUERY {*}$args]
    if {"-quiet" in $args} {
      return $found
    }
    if {![llength $found]} {
      error "constraint matches nothing: QUERY $args"
    }
    if {"-of_objects" in $args || "-regexp" in $args} {
      return $found
    }
    set options {}
    set patterns {}
    for {set index 0} {$index < [llength $args]} {incr index} {
      set word [lindex $args $index]
      if {$word in {-filter -hsc}} {
        lappend options $word [lindex $args [incr index]]
      } elseif {[string match -* $word]} {
        lappend options $word
      } else {
        lappend patterns {*}$word
      }
    }
    if {[llength $patterns] > 1} {
      foreach pattern $patterns {
        if {![llength [flow_QUERY {*}$options $pattern]]} {
          error "constraint matches nothing: QUERY $pattern, in QUERY $args"
        }
      }
    }
    return $found
  }]
}
if {[catch {read_sdc $::env(FLOW_SDC)} message]} {
  lappend failures "constraints: $message"
}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query {}
  rename flow_$query $query
}

# Every endpoint timed, every register clocked, no loop
set setup_report $reports/ci_check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -loops > $setup_report
set channel [open $setup_report]
set setup_text [read $channel]
close $channel
# The spare flops' clock pins are tied low, so they are the only unclocked
# register pins allowed
set warning ""
set spare_clocks 0
foreach line [split $setup_text \n] {
  if {[string match Warning* $line] || [string match Error* $line]} {
    set warning $line
    if {![regexp {^Warning: There are \d+ unclocked register/latch pins\.$} $line]} {
      lappend failures "timing setup: $line"
    }
  } elseif {[regexp {^\s+(\S+)$} $line -> pin] && [string match "*unclocked register/latch*" $warning]} {
    if {[string match ${spare_prefix}*_flop/CLK $pin]} {
      incr spare_clocks
    } else {
      lappend failures "timing setup: unclocked register pin $pin"
    }
  }
}
if {[regexp {There are (\d+) unclocked register/latch pins} $setup_text -> unclocked] && $unclocked != $spare_clocks} {
  lappend failures "timing setup: $unclocked unclocked register pins, $spare_clocks of them spare flops"
}
puts "ci check: $spare_clocks spare flops unclocked, their clock pins tied"

# Macros inside the core, on the row and site grid, apart, and fixed
set block [ord::get_db_block]
set core [$block getCoreArea]
set rows [$block getRows]
set row [lindex $rows 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % $site_width != 0 || ([$box yMin] - [$core yMin]) % $row_height != 0} {
    lappend failures "macro $name is off the placement grid"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  lassign [lindex $macros $i] name_a ax0 ay0 ax1 ay1
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    lassign [lindex $macros $j] name_b bx0 by0 bx1 by1
    if {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
      lappend failures "macros $name_a and $name_b overlap"
    }
  }
}
if {[llength $macros] != 12} {
  lappend failures "[llength $macros] macros, not 12"
}

# Supplies: every supply pin on its net, and each net one connected grid
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr unconnected
      if {$unconnected <= 10} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$unconnected > 10} {
  lappend failures "[expr {$unconnected - 10}] more supply pins off their nets"
}
# The cells are not on their rows yet, so the grid is checked as at the floorplan
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "grid $net: $message"
  }
}

foreach failure $failures {
  puts "ci check: FAIL $failure"
}
if {[llength $failures]} {
  error "ci check: [llength $failures] failures"
}
puts "ci check: PASS ([llength $macros] macros, constraints and endpoints, VDD and VSS)"
