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

source [file dirname [info script]]/scan_stitch.tcl

# Chains by location; a chain never ends on a synchronizer's first stage
set domains [scan_domains $block $scan_clock_chains]
set chains {}
dict for {clock range} $scan_clock_chains {
  lassign $range first last
  set chain $first
  foreach order [stripe_chains [dict get $domains $clock] [expr {$last - $first + 1}] $scan_band_height] {
    dict set chains $chain [end_off_sync $order $sync_first_stage]
    incr chain
  }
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

# Spare cells on free sites, fixed, before the legalization of the
# placement stage moves the logic around them
source [file dirname [info script]]/spares.tcl
insert_spares $block

# New buffers and the spares take their supplies from the stored connection rules
global_connect

write_db $::env(FLOW_OUT)/5_1_global.odb
write_def $::env(FLOW_OUT)/5_1_global.def
write_verilog $::env(FLOW_OUT)/5_1_global.v
