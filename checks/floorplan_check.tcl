# Floorplan and scan targets, held on a placed database and the flow's settings
#
# Usage: make floorplan-check, or CHECK_DB=DATABASE with the router on this script
# in any OpenROAD session, PLATFORM_DIR set as for the flow

source [file dirname [info script]]/../flow/settings.tcl
read_kit
if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
  error "floorplan check: no database (CHECK_DB)"
}
read_db $::env(CHECK_DB)

set failures {}
proc fail {message} {
  global failures
  lappend failures $message
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}
set core [$block getCoreArea]
set die [$block getDieArea]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]

# Settings against the specification's floorplan: base C's frozen outline,
# or the compact derivative's square inside its slot
if {$layout_config eq "compact"} {
  set expected_utilization 0.61
  set expected_aspect 1.0
  if {$die_width > $slot_size || $die_height > $slot_size} {
    fail [format "settings: die %.3f x %.3f um, over the slot of %.1f um" $die_width $die_height $slot_size]
  }
  foreach {name value} [list width [um [$die dx]] height [um [$die dy]]] {
    if {$value > $slot_size} {
      fail [format "die %s %.3f um, over the slot of %.1f um" $name $value $slot_size]
    }
  }
} else {
  set expected_utilization 0.50
  set expected_aspect 1.6
}
if {$core_utilization != $expected_utilization} {
  fail "settings: starting utilization $core_utilization, not $expected_utilization"
}
if {$core_aspect != $expected_aspect} {
  fail "settings: aspect $core_aspect, not $expected_aspect"
}
if {[lindex [split $signal_layers -] end] ne "M7" || [lindex [split $clock_layers -] end] ne "M7"} {
  fail "settings: signal layers $signal_layers and clock layers $clock_layers must end at M7"
}

# Outline and utilization
foreach {name value expected} [list "die width" [um [$die dx]] $die_width "die height" [um [$die dy]] $die_height \
    "core width" [um [$core dx]] $core_width "core height" [um [$core dy]] $core_height] {
  if {abs($value - $expected) > 0.001} {
    fail [format "%s %.3f um, not the frozen %.3f um" $name $value $expected]
  }
}
set aspect [expr {double([$core dx]) / [$core dy]}]
if {abs($aspect - $core_aspect) > 0.02} {
  fail [format "core aspect %.3f, not %.1f" $aspect $core_aspect]
}

# Starting utilization, as the floorplan stage measured it on the synthesized
# netlist. The outline was frozen with the RTL at 50% of that netlist's cells
# (release 1.0). A later netlist with fewer cells starts lower in the same
# outline, which the frozen width and height above hold; it may not start
# higher.
set start_report [file join [file dirname $::env(CHECK_DB)] reports floorplan_start.txt]
set start_utilization ""
if {[file exists $start_report]} {
  set channel [open $start_report]
  foreach line [split [read $channel] \n] {
    if {[regexp {^start_utilization_pct ([0-9.]+)$} $line -> value]} {
      set start_utilization $value
    }
  }
  close $channel
}
if {$start_utilization eq ""} {
  fail "no starting utilization in $start_report"
} elseif {$start_utilization > 100.0 * $core_utilization + 0.5} {
  fail [format "starting utilization %.2f%%, over %.0f%% by more than half a point" $start_utilization [expr {100.0 * $core_utilization}]]
}
set used 0.0
set cells {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]]} {
    continue
  }
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    dict set macros [$inst getName] $inst
  } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    lappend cells $inst
  }
}
set utilization [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
if {$utilization < 100.0 * $core_utilization || $utilization > $max_placed_utilization} {
  fail [format "utilization %.1f%% outside %.0f to %.0f%%" $utilization [expr {100.0 * $core_utilization}] $max_placed_utilization]
}

# Macros: twelve, on the grid, in their columns, pin faces into the channels
set expected {}
foreach buffer {0 1} {
  foreach bank {0 1} {
    lappend expected u_work_buffer$buffer.u_bank${bank}_data.u_macro u_work_buffer$buffer.u_bank${bank}_pos.u_macro
  }
}
foreach bank {0 1 2 3} {
  lappend expected u_index_store.u_bank$bank.u_macro
}
foreach name $expected {
  if {![dict exists $macros $name]} {
    fail "macro $name is missing"
  }
}
if {[dict size $macros] != [llength $expected]} {
  fail "[dict size $macros] macros, not [llength $expected]"
}
if {[llength $failures]} {
  foreach failure $failures {
    puts "floorplan check: FAIL $failure"
  }
  error "floorplan check: [llength $failures] failures"
}

# The signal pins of these macros all lie on one vertical edge
proc pin_face {inst} {
  set box [$inst getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  set west 0
  set east 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    if {[$pin xMax] < $centre} {
      incr west
    } else {
      incr east
    }
  }
  if {$west && $east} {
    return mixed
  }
  return [expr {$west ? "west" : "east"}]
}
proc edge_x {inst face} {
  set box [$inst getBBox]
  return [expr {$face eq "west" ? [$box xMin] : [$box xMax]}]
}

dict for {name inst} $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
    fail "$name is off the placement grid"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is not fixed"
  }
}

# Work columns: data on position, within one step of the grid that puts
# their pins on tracks, west bank 0 and east bank 1, the outer
# column flush with the core edge, pin faces across one channel
set site_um [um $site_width]
foreach {bank side} {0 west 1 east} {
  set faces {}
  foreach buffer {0 1} {
    set data [dict get $macros u_work_buffer$buffer.u_bank${bank}_data.u_macro]
    set position [dict get $macros u_work_buffer$buffer.u_bank${bank}_pos.u_macro]
    set data_face [pin_face $data]
    set position_face [pin_face $position]
    if {$data_face ne $position_face || $data_face eq "mixed"} {
      fail "work buffer $buffer bank $bank: data faces $data_face, position $position_face"
    }
    if {[[$data getBBox] yMin] < [[$position getBBox] yMax] || [[$data getBBox] yMin] - [[$position getBBox] yMax] >= round($macro_grid * $dbu)} {
      fail "work buffer $buffer bank $bank: data macro does not sit on its position macro"
    }
    if {[[$position getBBox] yMin] != [$core yMin]} {
      fail "work buffer $buffer bank $bank: column not on the south core edge"
    }
    dict set faces $buffer $data_face
    set face_x($buffer) [edge_x $data $data_face]
    set column_box($buffer) [$data getBBox]
  }
  if {$side eq "west"} {
    set outer_ok [expr {[$column_box(0) xMin] - [$core xMin] < $site_width}]
    set facing [expr {[dict get $faces 0] eq "east" && [dict get $faces 1] eq "west"}]
    set channel [um [expr {$face_x(1) - $face_x(0)}]]
  } else {
    set outer_ok [expr {[$core xMax] - [$column_box(0) xMax] < $site_width}]
    set facing [expr {[dict get $faces 0] eq "west" && [dict get $faces 1] eq "east"}]
    set channel [um [expr {$face_x(0) - $face_x(1)}]]
  }
  if {!$outer_ok} {
    fail "bank $bank: outer column is not flush with the $side core edge"
  }
  if {!$facing} {
    fail "bank $bank: pin faces [dict values $faces] do not face across the channel"
  }
  if {abs($channel - $work_channel) > $site_um} {
    fail [format "bank %d: channel %.2f um, not %.2f" $bank $channel $work_channel]
  }
}

# Index banks: facing pairs on the south edge either side of the centre
set centre [expr {([$core xMin] + [$core xMax]) / 2}]
foreach {west east} {0 1 2 3} {
  set west_inst [dict get $macros u_index_store.u_bank$west.u_macro]
  set east_inst [dict get $macros u_index_store.u_bank$east.u_macro]
  if {[pin_face $west_inst] ne "east" || [pin_face $east_inst] ne "west"} {
    fail "index banks $west and $east do not face each other"
  }
  set channel [um [expr {[edge_x $east_inst west] - [edge_x $west_inst east]}]]
  if {abs($channel - $index_channel) > $site_um} {
    fail [format "index banks %d and %d: channel %.2f um, not %.2f" $west $east $channel $index_channel]
  }
  foreach inst [list $west_inst $east_inst] {
    if {[[$inst getBBox] yMin] != [$core yMin]} {
      fail "[$inst getName] is not on the south core edge"
    }
  }
}
if {[[[dict get $macros u_index_store.u_bank1.u_macro] getBBox] xMax] > $centre ||
    [[[dict get $macros u_index_store.u_bank2.u_macro] getBBox] xMin] < $centre} {
  fail "index pairs do not sit either side of the centre"
}
# Compact: the outer bank of each pair stands under its inner column's data
# macro, beside the column's position macro
if {$floorplan_style eq "compact"} {
  foreach {bank work} {0 u_work_buffer1.u_bank0 3 u_work_buffer1.u_bank1} {
    set index_box [[dict get $macros u_index_store.u_bank$bank.u_macro] getBBox]
    set data_box [[dict get $macros ${work}_data.u_macro] getBBox]
    set position_box [[dict get $macros ${work}_pos.u_macro] getBBox]
    set slack [expr {round($index_macro_gap * $dbu) + $site_width}]
    if {[$index_box xMin] < [$data_box xMin] - $slack || [$index_box xMax] > [$data_box xMax] + $slack ||
        [$index_box yMax] > [$data_box yMin]} {
      fail "index bank $bank is not under the data macro of its inner column"
    }
    set gap [expr {max([$index_box xMin] - [$position_box xMax], [$position_box xMin] - [$index_box xMax])}]
    if {$gap < round($index_macro_gap * $dbu) || $gap > $slack} {
      fail [format "index bank %d stands %.3f um from the position macro beside it, not %.3f" $bank [um $gap] $index_macro_gap]
    }
  }
}

# Keep-outs: no row, and no cell once legal, within the halo of a macro
set halo_x [expr {round($macro_halo_x * $dbu)}]
set halo_y [expr {round($macro_halo_y * $dbu)}]
set keep_outs {}
dict for {name inst} $macros {
  set box [$inst getBBox]
  lappend keep_outs [list $name [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
    [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
}
proc in_keep_out {box} {
  global keep_outs
  foreach keep_out $keep_outs {
    lassign $keep_out name x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      return $name
    }
  }
  return ""
}
set intruding_rows {}
foreach placement_row [$block getRows] {
  set name [in_keep_out [$placement_row getBBox]]
  if {$name ne ""} {
    dict incr intruding_rows $name
  }
}
dict for {name count} $intruding_rows {
  fail "$count rows enter the keep-out of $name"
}
set legal [expr {[string match *5_place* $::env(CHECK_DB)] || [info exists ::env(CHECK_LEGAL)]}]
if {$legal} {
  set intruders 0
  foreach inst $cells {
    if {[in_keep_out [$inst getBBox]] ne ""} {
      incr intruders
    }
  }
  if {$intruders} {
    fail "$intruders cells inside macro keep-outs"
  }
}

# Ports: stream on the north edge in the page assembler's order over the
# centre, the rest on the south edge with clk at its centre, all on M1 to M7
set north {}
for {set byte 0} {$byte < 16} {incr byte} {
  foreach bus {s_axis_tdata m_axis_tdata} {
    for {set bit 0} {$bit < 8} {incr bit} {
      lappend north "$bus\[[expr {8 * $byte + $bit}]\]"
    }
  }
}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend north "s_axis_tkeep\[$bit\]"
}
lappend north s_axis_tlast s_axis_tvalid s_axis_tready
for {set bit 0} {$bit < 16} {incr bit} {
  lappend north "m_axis_tkeep\[$bit\]"
}
lappend north m_axis_tuser m_axis_tlast m_axis_tvalid m_axis_tready

set allowed_layers {M1 M2 M3 M4 M5 M6 M7}
set north_x {}
set south_count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} {
    fail "port $name has [llength $pins] pins"
    continue
  }
  set boxes [[lindex $pins 0] getBoxes]
  set shape [lindex $boxes 0]
  set layer [[$shape getTechLayer] getName]
  if {$layer ni $allowed_layers} {
    fail "port $name is on $layer"
  }
  set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
  if {[$shape yMax] == [$die yMax]} {
    set edge north
  } elseif {[$shape yMin] == [$die yMin]} {
    set edge south
  } else {
    set edge side
  }
  if {$name in $north} {
    if {$edge ne "north"} {
      fail "port $name is on the $edge edge, not north"
    }
    dict set north_x $name $x
  } else {
    if {$edge ne "south"} {
      fail "port $name is on the $edge edge, not south"
    }
    incr south_count
    if {$name eq "clk" && abs([um [expr {$x - ([$die xMin] + [$die xMax]) / 2}]]) > 1.0} {
      fail "clk is [format %.2f [um [expr {$x - ([$die xMin] + [$die xMax]) / 2}]]] um from the south centre"
    }
  }
}
set previous ""
foreach name $north {
  if {![dict exists $north_x $name]} {
    fail "port $name is missing from the north edge"
    continue
  }
  if {$previous ne "" && [dict get $north_x $name] <= [dict get $north_x $previous]} {
    fail "port $name is not east of $previous"
  }
  set previous $name
}
if {$north_pin_span eq "centre"} {
  set west_columns [expr {[[[dict get $macros u_work_buffer1.u_bank0_data.u_macro] getBBox] xMax]}]
  set east_columns [expr {[[[dict get $macros u_work_buffer1.u_bank1_data.u_macro] getBBox] xMin]}]
  if {[dict get $north_x [lindex $north 0]] < $west_columns || [dict get $north_x [lindex $north end]] > $east_columns} {
    fail "north ports reach over the bank columns"
  }
} else {
  set half_span [expr {round($north_pin_span / 2.0 * $dbu)}]
  set middle [expr {([$core xMin] + [$core xMax]) / 2}]
  if {[dict get $north_x [lindex $north 0]] < $middle - $half_span - $site_width ||
      [dict get $north_x [lindex $north end]] > $middle + $half_span + $site_width} {
    fail [format "north ports reach outside their span of %.3f um" $north_pin_span]
  }
}

# Routing layers: M8 and M9 carry only the supply nets, in special and in
# routed wire
set routed_shape [odb::dbShape]
set routed_shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach wire [$net getSWires] {
    foreach shape [$wire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getName] in {M8 M9}} {
        fail "signal net [$net getName] has wire on [[$shape getTechLayer] getName]"
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $routed_shapes begin $wire
  while {[$routed_shapes next $routed_shape]} {
    if {![$routed_shape isVia] && [[$routed_shape getTechLayer] getName] in {M8 M9}} {
      fail "signal net [$net getName] is routed on [[$routed_shape getTechLayer] getName]"
      break
    }
  }
}
foreach net {VDD VSS} {
  set supply [$block findNet $net]
  if {$supply eq "NULL" || ![$supply isSpecial]} {
    fail "supply net $net is missing"
  }
}

# Scan: sixteen chains from scan_in to scan_out, through buffers and
# inverters only between flops; chains 0 to 14 on clk and 15 on pclk, each
# flop in one chain
proc is_buffer {inst} {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}
proc is_inverter {inst} {
  return [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]
}
proc reach {net} {
  set found {}
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        set out [[$inst getFirstOutput] getNet]
        if {$out ne "NULL"} {
          lappend queue $out
        }
      } elseif {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      }
    }
  }
  return $found
}
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      set net [[$driver getFirstInput] getNet]
    }
  }
  return ""
}

# Spare flops stand apart, in no chain and off scan_en, but for those that a
# metal-only change uses (its binding table in SPARE_USED), which are
# registers like any other
set used_spares {}
if {[info exists ::env(SPARE_USED)] && $::env(SPARE_USED) ne ""} {
  set channel [open $::env(SPARE_USED)]
  while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    if {[string index $line 0] ne "#" && [lindex $fields 1] eq "flop"} {
      dict set used_spares [lindex $fields 2] 1
    }
  }
  close $channel
}
proc is_spare_apart {inst} {
  return [expr {[string match ${::spare_prefix}* [$inst getName]] && ![dict exists $::used_spares [$inst getName]]}]
}

set scan_flops 0
foreach inst $cells {
  if {[is_spare_apart $inst]} {
    continue
  }
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  } elseif {[regexp {^(DFF|DHL|DLL|SDFL)} [[$inst getMaster] getName]]} {
    fail "[$inst getName] is a [[$inst getMaster] getName], not a scan flop"
  }
}
set chained 0
set chain_lengths {}
for {set chain 0} {$chain < 16} {incr chain} {
  set clock [expr {$chain < 15 ? "clk" : "pclk"}]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set last ""
  while {1} {
    set found [reach $net]
    set flops [lsearch -all -inline -index 0 $found flop]
    set ports [lsearch -all -inline -index 0 $found port]
    if {[llength $flops] + [llength $ports] != 1} {
      fail "chain $chain breaks after $length flops: [llength $flops] flops and [llength $ports] ports next"
      break
    }
    if {[llength $ports]} {
      if {[lindex $ports 0 1] ne "scan_out\[$chain\]"} {
        fail "chain $chain ends at [lindex $ports 0 1]"
      }
      break
    }
    set last [lindex $flops 0 1]
    if {[clock_port $last] ne $clock} {
      fail "chain $chain holds [$last getName], clocked by '[clock_port $last]'"
    }
    incr length
    set net [[$last findITerm QN] getNet]
    if {$net eq "NULL" || $length > $scan_flops} {
      fail "chain $chain breaks at [$last getName]"
      break
    }
  }
  if {$last ne "" && [string match $sync_first_stage [$last getName]]} {
    fail "chain $chain ends on the synchronizer stage [$last getName]"
  }
  lappend chain_lengths $length
  incr chained $length
}
if {$chained != $scan_flops} {
  fail "$chained flops in chains, $scan_flops scan flops"
}

# Scan enable: every scan flop and clock gate under scan_en, through buffers
# and an even number of inverters
set enable_nets {}
set queue [list [list [[$block findBTerm scan_en] getNet] 0]]
while {[llength $queue]} {
  lassign [lindex $queue 0] net inverted
  set queue [lrange $queue 1 end]
  if {!$inverted} {
    dict set enable_nets [$net getId] 1
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [is_buffer $inst]} {
      lappend queue [list [[$inst getFirstOutput] getNet] [expr {$inverted ^ [is_inverter $inst]}]]
    }
  }
}
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[is_spare_apart $inst]} {
    if {[string match SDFH* $master]} {
      set net [[$inst findITerm SE] getNet]
      if {$net ne "NULL" && [dict exists $enable_nets [$net getId]]} {
        fail "spare flop [$inst getName] is on scan_en"
      }
    }
    continue
  }
  if {[string match SDFH* $master] || [string match ICG* $master]} {
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL" || ![dict exists $enable_nets [$net getId]]} {
      fail "[$inst getName]/SE is not on scan_en"
    }
  }
}

foreach failure $failures {
  puts "floorplan check: FAIL $failure"
}
if {[llength $failures]} {
  error "floorplan check: [llength $failures] failures"
}
puts [format "floorplan check: PASS (%s, die %.3f x %.3f um, starting utilization %s%%, utilization %.1f%%, %d ports, %d scan flops in chains of %s)" \
  [file tail $::env(CHECK_DB)] [um [$die dx]] [um [$die dy]] $start_utilization $utilization [llength [$block getBTerms]] $scan_flops [join $chain_lengths /]]
