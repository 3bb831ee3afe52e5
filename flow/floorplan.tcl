# Floorplan: outline, macro columns, ports, rows and taps

source [file dirname [info script]]/settings.tcl
set_thread_count $threads
read_kit
read_verilog $::env(FLOW_NETLIST)
link_design calambac_dict
read_sdc $::env(FLOW_SDC)
run_hook floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Fixed outline; the netlist gives its starting utilization
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
# The spare cells that global placement adds count from the start
lassign $spare_grid spare_columns spare_rows
set spare_clusters [expr {$spare_columns * $spare_rows}]
foreach {unit patterns count} $spare_control_units {
  incr spare_clusters $count
}
set spare_area 0.0
dict for {type name} $spare_masters {
  set master [[ord::get_db] findMaster $name]
  set spare_area [expr {$spare_area + $spare_clusters * double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set start_utilization [expr {100.0 * ($cell_area + $spare_area + $macro_area) / ($core_width * $core_height)}]

set site NULL
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite $site_name] ne "NULL"} {
    set site [$lib findSite $site_name]
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
foreach {size pitch} [list $core_width $site_width $core_height $row_height $core_margin $row_height] {
  if {abs($size / $pitch - round($size / $pitch)) > 1e-6} {
    error "floorplan: $size um is not a whole number of $pitch um steps"
  }
}
puts [format "floorplan: cells %.1f um2, spares %.1f um2, macros %.1f um2, core %.2f x %.2f um, starting utilization %.2f%%" \
  $cell_area $spare_area $macro_area $core_width $core_height $start_utilization]
file mkdir $::env(FLOW_OUT)/reports
set report [open $::env(FLOW_OUT)/reports/floorplan_start.txt w]
puts $report [format "cell_area_um2 %.2f\nspare_area_um2 %.2f\nmacro_area_um2 %.2f\ncore_width_um %.3f\ncore_height_um %.3f\nstart_utilization_pct %.2f" \
  $cell_area $spare_area $macro_area $core_width $core_height $start_utilization]
close $report

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

set core_left $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_bottom $core_margin

# Macros by a query on their wrapper instances
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {^u_work_buffer([01])\.u_bank([01])_(data|pos)\.u_macro$} $name -> buffer bank kind]} {
    dict set macros work_${buffer}_${bank}_$kind $name
  } elseif {[regexp {^u_index_store\.u_bank([0-3])\.u_macro$} $name -> bank]} {
    dict set macros index_$bank $name
  } else {
    error "floorplan: macro $name has no place in the floorplan"
  }
}
if {[dict size $macros] != 12} {
  error "floorplan: [dict size $macros] macros found, 12 expected"
}

proc macro_size {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# Snap down to the site and row grid of the core
proc on_grid {value origin pitch} {
  return [expr {$origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch}]
}

# A column is a data macro stacked on its position macro
proc place_column {data position data_x position_x orient} {
  global core_bottom core_left site_width macro_grid
  lassign [macro_size $position] position_width position_height
  set data_y [expr {$core_bottom + ceil($position_height / $macro_grid - 1e-6) * $macro_grid}]
  place_macro -macro_name $position -location [list [on_grid $position_x $core_left $site_width] $core_bottom] \
    -orientation $orient -exact
  place_macro -macro_name $data -location [list [on_grid $data_x $core_left $site_width] $data_y] \
    -orientation $orient -exact
}

lassign [macro_size [dict get $macros work_0_0_data]] data_width data_height
lassign [macro_size [dict get $macros work_0_0_pos]] position_width position_height
lassign [macro_size [dict get $macros index_0]] index_width index_height
set column_height [expr {ceil($position_height / $macro_grid - 1e-6) * $macro_grid + $data_height}]
if {$column_height + $macro_halo_y > $core_height} {
  error "floorplan: a bank column of $column_height um does not fit the core height of $core_height um"
}

# Work bank 0 of both buffers on the west, pins facing across stream A's
# channel. The outer column lies flush with the core edge, the inner one lines
# up its pin faces on the channel.
set west_inner_face [expr {$core_left + $data_width + $work_channel}]
place_column [dict get $macros work_0_0_data] [dict get $macros work_0_0_pos] \
  $core_left $core_left MY
place_column [dict get $macros work_1_0_data] [dict get $macros work_1_0_pos] \
  $west_inner_face $west_inner_face R0

# Work bank 1 mirrored on the east, around stream B's channel
set east_inner_face [expr {$core_right - $data_width - $work_channel}]
place_column [dict get $macros work_0_1_data] [dict get $macros work_0_1_pos] \
  [expr {$core_right - $data_width}] [expr {$core_right - $position_width}] R0
place_column [dict get $macros work_1_1_data] [dict get $macros work_1_1_pos] \
  [expr {$east_inner_face - $data_width}] [expr {$east_inner_face - $position_width}] MY

# The four index banks in facing pairs on the south edge, either side of the clock entry
set centre_x [expr {$core_left + $core_width / 2.0}]
if {$floorplan_style eq "compact"} {
  # The outer bank of each pair stands under its inner column's data macro,
  # back to back with that column's position macro, and its partner faces it
  # across the index channel; the clock gap is what the centre leaves
  proc macro_edge {name side} {
    set box [[[ord::get_db_block] findInst $name] getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {double($side eq "west" ? [$box xMin] : [$box xMax]) / $dbu}]
  }
  # A gap of index_macro_gap at least, to whole sites, between the backs
  set west_x [expr {[macro_edge [dict get $macros work_1_0_pos] east] + $index_macro_gap}]
  set west_x [expr {$core_left + ceil(($west_x - $core_left) / $site_width - 1e-6) * $site_width}]
  set east_x [expr {[macro_edge [dict get $macros work_1_1_pos] west] - $index_macro_gap - $index_width}]
  set east_x [on_grid $east_x $core_left $site_width]
  set pair_west_face [expr {$west_x + $index_width}]
  set pair_east_face [expr {$east_x - $index_channel}]
  set clock_gap [expr {$pair_east_face - $index_width - ($pair_west_face + $index_channel + $index_width)}]
  puts [format "floorplan: index pairs against the inner columns, clock gap %.2f um" $clock_gap]
} else {
  set pair_west_face [expr {$centre_x - $clock_gap / 2.0 - $index_width - $index_channel}]
  set pair_east_face [expr {$centre_x + $clock_gap / 2.0 + $index_width}]
}
foreach {bank face pins_east} [list \
    0 $pair_west_face 1 \
    1 [expr {$pair_west_face + $index_channel}] 0 \
    2 $pair_east_face 1 \
    3 [expr {$pair_east_face + $index_channel}] 0] {
  if {$pins_east} {
    set x [expr {$face - $index_width}]
    set orient MY
  } else {
    set x $face
    set orient R0
  }
  place_macro -macro_name [dict get $macros index_$bank] \
    -location [list [on_grid $x $core_left $site_width] $core_bottom] -orientation $orient -exact
}

# No two macros overlap, and the clock entry keeps rows between the pairs
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    foreach other $boxes {
      lassign $other name x0 y0 x1 y1
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        error "floorplan: [$inst getName] overlaps $name"
      }
    }
    lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {$clock_gap < 2 * $macro_halo_x + 2.0} {
  error [format "floorplan: a clock gap of %.2f um leaves no rows for the clock entry" $clock_gap]
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# North ports over the centre: byte lanes of input and output alternate from
# byte 0 in the west, the other stream signals follow in port order
set north_pins {}
for {set byte 0} {$byte < 16} {incr byte} {
  for {set bit 0} {$bit < 8} {incr bit} {
    lappend north_pins "s_axis_tdata\[[expr {8 * $byte + $bit}]\]"
  }
  for {set bit 0} {$bit < 8} {incr bit} {
    lappend north_pins "m_axis_tdata\[[expr {8 * $byte + $bit}]\]"
  }
}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend north_pins "s_axis_tkeep\[$bit\]"
}
lappend north_pins s_axis_tlast s_axis_tvalid s_axis_tready
for {set bit 0} {$bit < 16} {incr bit} {
  lappend north_pins "m_axis_tkeep\[$bit\]"
}
lappend north_pins m_axis_tuser m_axis_tlast m_axis_tvalid m_axis_tready

set pin_layer_obj [[ord::get_db_tech] findLayer $pin_layer]
set pin_pitch [expr {double([$pin_layer_obj getPitch]) / $dbu}]
set pin_offset [expr {double([$pin_layer_obj getOffset]) / $dbu}]

# Ports on the pin layer's tracks, spread evenly between two x positions
proc place_row {pins x_from x_to y} {
  global pin_layer pin_pitch pin_offset
  set count [llength $pins]
  set step [expr {($x_to - $x_from) / max($count - 1, 1)}]
  if {$step < 2 * $pin_pitch} {
    error "floorplan: [llength $pins] pins do not fit between $x_from and $x_to"
  }
  set index 0
  foreach pin $pins {
    set x [expr {$x_from + $index * $step}]
    set x [expr {$pin_offset + round(($x - $pin_offset) / $pin_pitch) * $pin_pitch}]
    place_pin -pin_name $pin -layer $pin_layer -location [list $x $y] -force_to_die_boundary
    incr index
  }
}

if {$north_pin_span eq "centre"} {
  set centre_west [expr {$west_inner_face + $data_width + $macro_halo_x + $pin_edge_margin}]
  set centre_east [expr {$east_inner_face - $data_width - $macro_halo_x - $pin_edge_margin}]
} else {
  # A span of this width centred on the die, over the band above the columns
  set centre_west [expr {$centre_x - $north_pin_span / 2.0}]
  set centre_east [expr {$centre_x + $north_pin_span / 2.0}]
}
place_row $north_pins $centre_west $centre_east $die_height

# South ports: APB west of the index banks, scan east of them, clocks and
# resets in the gap between the pairs with clk at the centre
set apb_pins {}
foreach {bus width} {apb_paddr 12} {
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend apb_pins "$bus\[$bit\]"
  }
}
lappend apb_pins apb_psel apb_penable apb_pwrite
for {set bit 0} {$bit < 32} {incr bit} {
  lappend apb_pins "apb_pwdata\[$bit\]"
}
for {set bit 0} {$bit < 32} {incr bit} {
  lappend apb_pins "apb_prdata\[$bit\]"
}
lappend apb_pins apb_pready apb_pslverr

set scan_pins {scan_en scan_mode}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend scan_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}

if {$floorplan_style eq "compact"} {
  # The index pairs fill the centre, so the APB pins run from the west
  # channel to the clock gap and the scan pins from the clock gap to the east
  # channel, under the inner columns and the index pairs
  set south_west_from [expr {$core_left + $data_width + $macro_halo_x + $pin_edge_margin}]
  set south_west_to [expr {$centre_x - $clock_gap / 2.0 - $pin_edge_margin}]
  set south_east_from [expr {$centre_x + $clock_gap / 2.0 + $pin_edge_margin}]
  set south_east_to [expr {$core_right - $data_width - $macro_halo_x - $pin_edge_margin}]
} else {
  set south_west_from [expr {$west_inner_face + $data_width + $macro_halo_x + $pin_edge_margin}]
  set south_west_to [expr {$pair_west_face - $index_width - $macro_halo_x - $pin_edge_margin}]
  set south_east_from [expr {$pair_east_face + $index_channel + $index_width + $macro_halo_x + $pin_edge_margin}]
  set south_east_to [expr {$east_inner_face - $data_width - $macro_halo_x - $pin_edge_margin}]
}
place_row $apb_pins $south_west_from $south_west_to 0
place_row $scan_pins $south_east_from $south_east_to 0

set clock_step [expr {$clock_gap / 6.0}]
place_pin -pin_name pclk -layer $pin_layer -location [list [expr {$centre_x - 2 * $clock_step}] 0] -force_to_die_boundary
place_pin -pin_name prst_n -layer $pin_layer -location [list [expr {$centre_x - $clock_step}] 0] -force_to_die_boundary
place_pin -pin_name clk -layer $pin_layer -location [list $centre_x 0] -force_to_die_boundary
place_pin -pin_name rst_n -layer $pin_layer -location [list [expr {$centre_x + $clock_step}] 0] -force_to_die_boundary

foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "floorplan: port [$bterm getName] has no place"
  }
}

# Rows around the macros, taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

write_db $::env(FLOW_OUT)/2_floorplan.odb
