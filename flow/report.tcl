# Reports of the placed design: timing in func_aged at SS, size, utilization

source [file dirname [info script]]/settings.tcl
set_thread_count $threads
read_kit
read_db $::env(FLOW_OUT)/5_place.odb
read_sdc $::env(FLOW_SDC)
set_kit_rc
set_routing_layers -signal $signal_layers -clock $clock_layers
run_hook report
estimate_parasitics -placement

set reports $::env(FLOW_OUT)/reports
file mkdir $reports

# Timing
report_checks -path_delay max -group_path_count $report_paths -sort_by_slack -format full \
  -fields {fanout cap slew input_pins} -digits 1 > $reports/place_setup_paths.rpt
report_checks -path_delay min -group_path_count $report_paths -sort_by_slack -format full \
  -fields {fanout cap slew input_pins} -digits 1 > $reports/place_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
set electrical [open $reports/place_electrical.rpt]
set electrical_violations [regexp -all {VIOLATED} [read $electrical]]
close $electrical

# Worst endpoints, one path each: slack, start, end and the cells between
set rows {}
foreach path [find_timing_paths -path_delay max -group_path_count $report_paths -endpoint_path_count 1 -sort_by_slack] {
  set stages [expr {[llength [get_property $path points]] / 2 - 1}]
  lappend rows [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]] $stages]
}
set table [open $reports/place_worst_paths.txt w]
puts $table [format "%9s  %6s  %s" slack_ps stages "startpoint -> endpoint"]
foreach row [lrange [lsort -real -index 0 $rows] 0 [expr {$report_paths - 1}]] {
  lassign $row slack start end stages
  puts $table [format "%9.1f  %6d  %s -> %s" $slack $stages $start $end]
}
close $table

# Cells by kind; taps, fill and decap are not counted as placed cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set placed 0
set cell_area 0.0
set taps 0
set tap_area 0.0
set macro_area 0.0
array set flavours {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    incr taps
    set tap_area [expr {$tap_area + $area}]
  } else {
    incr placed
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
      incr flavours($flavour)
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]

set summary [open $reports/place_summary.txt w]
foreach {key value} [list \
    setup_wns_ps [format %.1f [worst_slack -max]] \
    setup_tns_ps [format %.1f [total_negative_slack -max]] \
    hold_wns_ideal_ps [format %.1f [worst_slack -min]] \
    electrical_violations $electrical_violations \
    placed_cells $placed \
    cell_area_um2 [format %.1f $cell_area] \
    tap_cells $taps \
    macro_area_um2 [format %.1f $macro_area] \
    core_area_um2 [format %.1f $core_area] \
    utilization_pct [format %.1f $utilization] \
    lvt_cells $flavours(L) \
    rvt_cells $flavours(R) \
    slvt_cells $flavours(SL) \
    slvt_pct [format %.2f [expr {100.0 * $flavours(SL) / max($placed, 1)}]]] {
  puts $summary "$key $value"
  puts "report: $key $value"
}
close $summary
