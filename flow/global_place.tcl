# Global placement and scan stitching by location

source [file dirname [info script]]/settings.tcl
set_thread_count $threads
read_kit
read_db $::env(FLOW_OUT)/4_grid.odb
read_sdc $::env(FLOW_SDC)
set_kit_rc
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
run_hook global_place

global_placement -timing_driven -keep_resize_below_overflow $global_resize_overflow \
  -density $place_density -random_seed $place_seed

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock port that a clock pin hangs on, through clock gates and buffers
proc clock_source {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst getFirstInput] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Scan flops by clock domain, with their places
array set domain_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_source [[$inst findITerm CLK] getNet]]
  if {![dict exists $scan_clock_chains $clock]} {
    error "scan stitch: [$inst getName] is clocked by '$clock', which has no chain"
  }
  lassign [$inst getLocation] x y
  lappend domain_flops($clock) [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Order a list of flops in bands of rows, running east and west by turns
proc snake {flops band upward} {
  set ordered {}
  set flops [lsort -real -index 2 -increasing $flops]
  if {!$upward} {
    set flops [lreverse $flops]
  }
  set rows {}
  foreach flop $flops {
    dict lappend rows [expr {int(floor([lindex $flop 2] / $band))}] $flop
  }
  set east 1
  foreach key [dict keys $rows] {
    set row [lsort -real -index 1 [dict get $rows $key]]
    if {!$east} {
      set row [lreverse $row]
    }
    lappend ordered {*}$row
    set east [expr {!$east}]
  }
  return $ordered
}

# Each domain is cut into vertical stripes, one a chain. A chain climbs the
# west half of its stripe and comes back down the east half, so both of its
# ends lie near the south edge.
set chains {}
dict for {clock range} $scan_clock_chains {
  lassign $range first last
  set count [expr {$last - $first + 1}]
  set flops [lsort -real -index 1 $domain_flops($clock)]
  set total [llength $flops]
  for {set chain 0} {$chain < $count} {incr chain} {
    set from [expr {$chain * $total / $count}]
    set to [expr {($chain + 1) * $total / $count - 1}]
    set stripe [lrange $flops $from $to]
    set half [expr {[llength $stripe] / 2}]
    set order [concat \
      [snake [lrange $stripe 0 [expr {$half - 1}]] $scan_band_height 1] \
      [snake [lrange $stripe $half end] $scan_band_height 0]]
    set order [lmap flop $order {lindex $flop 0}]

    # A chain never ends on a synchronizer's first stage
    set end [expr {[llength $order] - 1}]
    while {$end > 0 && [string match $sync_first_stage [[lindex $order $end] getName]]} {
      incr end -1
    }
    if {$end < [llength $order] - 1} {
      set last_flop [lindex $order $end]
      set order [concat [lreplace $order $end $end] [list $last_flop]]
    }
    dict set chains [expr {$first + $chain}] $order
  }
}

# Net that a flop's QN drives, made if the flop's output was unread
proc output_net {inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [$inst getBlock] [$inst getName].scan_out]
    $pin connect $net
  }
  return $net
}

# Stitch: scan_in, SI of each flop from the QN of the one before, scan_out
set old_output_nets {}
dict for {chain order} $chains {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  foreach inst $order {
    set pin [$inst findITerm SI]
    $pin disconnect
    $pin connect $net
    set net [output_net $inst]
  }
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {[$scan_out getNet] ne "NULL"} {
    lappend old_output_nets [$scan_out getNet]
    $scan_out disconnect
  }
  $scan_out connect $net
  puts "scan stitch: chain $chain, [llength $order] flops, from [[lindex $order 0] getName] to [[lindex $order end] getName]"
}

# The tie cells that held the scan inputs and outputs low now drive nothing
foreach net [concat [list [$block findNet scan_tie_low]] $old_output_nets] {
  if {$net eq "NULL"} {
    continue
  }
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach inst $drivers {
      if {[string match TIE* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
      }
    }
    odb::dbNet_destroy $net
  }
}

# Port buffers, scan controls included: their functional value is held by
# case analysis, which would leave them without buffers
foreach port $scan_control_ports {
  unset_case_analysis [get_ports $port]
}
buffer_ports -buffer_cell $port_buffer_cell
foreach port $scan_control_ports {
  set_case_analysis 0 [get_ports $port]
}
global_placement -incremental -timing_driven -keep_resize_below_overflow $global_resize_overflow \
  -density $place_density -random_seed $place_seed

# New buffers take their supplies from the stored connection rules
global_connect

write_db $::env(FLOW_OUT)/5_1_global.odb
write_def $::env(FLOW_OUT)/5_1_global.def
write_verilog $::env(FLOW_OUT)/5_1_global.v
