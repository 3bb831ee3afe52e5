# Worst setup slack of the placed design by unit: each clk endpoint goes to
# the unit of its register, and each unit lists its worst slack, its worst
# path and how many endpoints lie under 20, 40 and 80 ps

source [file dirname [info script]]/settings.tcl
set_thread_count $threads
read_kit
read_db $::env(GROUPS_DB)
read_sdc $::env(FLOW_SDC)
set_kit_rc
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# Unit of an endpoint: its first two hierarchy levels, or the port
proc unit_of {pin} {
  set parts [split [regsub {\$.*$} $pin {}] .]
  if {[llength $parts] <= 1} {
    return ports
  }
  set unit [lindex $parts 0]
  if {[llength $parts] > 2 && [regexp {^u_} [lindex $parts 1]]} {
    append unit .[lindex $parts 1]
  }
  return [regsub {\[.*$} $unit {}]
}

set worst [dict create]
set counts [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 -slack_max 80] {
  set slack [get_property $path slack]
  set end [get_full_name [get_property $path endpoint]]
  set start [get_full_name [get_property $path startpoint]]
  set unit [unit_of $end]
  if {![dict exists $worst $unit] || $slack < [lindex [dict get $worst $unit] 0]} {
    dict set worst $unit [list $slack $start $end]
  }
  foreach limit {20 40 80} {
    if {$slack < $limit} {
      dict incr counts $unit,$limit
    }
  }
}

set table [open $::env(GROUPS_OUT) w]
puts $table [format "%-34s %9s %6s %6s %6s  %s" unit worst_ps "<20" "<40" "<80" "worst path"]
set rows {}
dict for {unit entry} $worst {
  lappend rows [concat [list $unit] $entry]
}
foreach row [lsort -real -index 1 $rows] {
  lassign $row unit slack start end
  set line [format "%-34s %9.1f" $unit $slack]
  foreach limit {20 40 80} {
    set count 0
    if {[dict exists $counts $unit,$limit]} {
      set count [dict get $counts $unit,$limit]
    }
    append line [format " %6d" $count]
  }
  puts $table "$line  $start -> $end"
}
close $table
