# Register clock gates at one corner in one mode: each gate's enable slack,
# its registers and the insertion from the gate to them
#
# Usage: make gate-report, or CHECK_DB=DATABASE CHECK_SPEF=PARASITICS
# CHECK_SDC=MODE.sdc CHECK_CORNER=slow|fast CHECK_OUT=FOLDER with the router
# on this script, PLATFORM_DIR set as for the flow.

source [file dirname [info script]]/../flow/settings.tcl

foreach variable {CHECK_DB CHECK_SPEF CHECK_SDC CHECK_CORNER CHECK_OUT} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    error "gate report: $variable is not set"
  }
}
set corner $::env(CHECK_CORNER)
if {$corner ni {slow fast}} {
  error "gate report: corner '$corner' is neither slow nor fast"
}
foreach file [list $::env(CHECK_DB) $::env(CHECK_SPEF) $::env(CHECK_SDC)] {
  if {![file exists $file]} {
    error "gate report: no file $file"
  }
}
set mode [file rootname [file tail $::env(CHECK_SDC)]]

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
read_spef $::env(CHECK_SPEF)

# Registers behind each gate, through the buffers of its branch
proc gate_sinks {inst} {
  set nets [list [[$inst getFirstOutput] getNet]]
  set sinks {}
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[regexp {^BUF} [$master getName]]} {
        lappend nets [[[$iterm getInst] getFirstOutput] getNet]
      } elseif {[regexp {^(SDF|DFF)} [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend sinks "[[$iterm getInst] getName]/CLK"
      }
    }
  }
  return $sinks
}

file mkdir $::env(CHECK_OUT)
set out $::env(CHECK_OUT)/gate_report_${mode}_$corner.txt
set report [open $out w]
puts $report "# Written by checks/gate_report.tcl from [file tail $::env(CHECK_DB)], mode $mode, corner $corner"
puts $report [format "%-48s %5s %9s %9s %9s %9s %9s %9s %9s" gate flops setup_ps hold_ps gate_clk_ps insert_min insert_max \
  spread_um offset_um]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]

set gates 0
set worst_setup ""
set worst_hold ""
set failures {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  incr gates
  set name [$inst getName]
  set enable [get_pins $name/ENA]
  set setup [get_property $enable slack_max]
  set hold [get_property $enable slack_min]
  set gate_clock [get_property [get_pins $name/CLK] arrival_max_rise]
  set sinks [gate_sinks $inst]
  set latencies {}
  foreach sink $sinks {
    set arrival [get_property [get_pins $sink] arrival_max_rise]
    if {[string is double -strict $arrival] && [string is double -strict $gate_clock]} {
      lappend latencies [expr {$arrival - $gate_clock}]
    }
  }
  if {![llength $sinks] || [llength $latencies] != [llength $sinks]} {
    lappend failures "$name: [llength $sinks] registers, [llength $latencies] with a clock arrival"
    continue
  }
  foreach {value kind} [list $setup setup $hold hold] {
    if {![string is double -strict $value] || abs($value) > 1e6} {
      lappend failures "$name: no $kind slack at its enable ($value)"
    }
  }
  # Spread of the registers (half the perimeter of their box) and the
  # distance from the gate to their centre
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign [[[ord::get_db_block] findInst [lindex [split $sink /] 0]] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set spread [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double($dbu)}]
  set centre_x [expr {([tcl::mathop::+ {*}$xs]) / double([llength $xs])}]
  set centre_y [expr {([tcl::mathop::+ {*}$ys]) / double([llength $ys])}]
  lassign [$inst getLocation] gate_x gate_y
  set offset [expr {(abs($gate_x - $centre_x) + abs($gate_y - $centre_y)) / double($dbu)}]
  set latencies [lsort -real $latencies]
  puts $report [format "%-48s %5d %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f" $name [llength $sinks] $setup $hold $gate_clock \
    [lindex $latencies 0] [lindex $latencies end] $spread $offset]
  if {$worst_setup eq "" || $setup < $worst_setup} {
    set worst_setup $setup
  }
  if {$worst_hold eq "" || $hold < $worst_hold} {
    set worst_hold $hold
  }
}
if {!$gates} {
  lappend failures "no clock gate in [file tail $::env(CHECK_DB)]"
} else {
  puts $report [format "gates %d worst_enable_setup_ps %.1f worst_enable_hold_ps %.1f" $gates $worst_setup $worst_hold]
}
close $report

set channel [open $out]
puts -nonewline [read $channel]
close $channel
foreach failure $failures {
  puts "gate report: FAIL $failure"
}
if {[llength $failures]} {
  error "gate report: [llength $failures] gates could not be reported"
}
puts "gate report: written ($mode, $corner corner)"
