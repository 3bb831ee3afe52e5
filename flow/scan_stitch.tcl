# Scan chain order and stitching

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

# Scan flops by clock port, each with its place in microns
proc scan_domains {block clock_chains} {
  set dbu [$block getDbUnitsPerMicron]
  set domains {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set clock [clock_source [[$inst findITerm CLK] getNet]]
    if {![dict exists $clock_chains $clock]} {
      error "scan stitch: [$inst getName] is clocked by '$clock', which has no chain"
    }
    lassign [$inst getLocation] x y
    dict lappend domains $clock [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  return $domains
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

# A chain never ends on a synchronizer's first stage: the last other flop
# moves to the end
proc end_off_sync {order pattern} {
  set end [expr {[llength $order] - 1}]
  while {$end > 0 && [string match $pattern [[lindex $order $end] getName]]} {
    incr end -1
  }
  if {$end < [llength $order] - 1} {
    set last_flop [lindex $order $end]
    set order [concat [lreplace $order $end $end] [list $last_flop]]
  }
  return $order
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

# Chains of one clock by location: the domain is cut into vertical stripes,
# one a chain, and a chain climbs the west half of its stripe and comes back
# down the east half, so both of its ends lie near the south edge
proc stripe_chains {flops count band} {
  set flops [lsort -real -index 1 $flops]
  set total [llength $flops]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set from [expr {$chain * $total / $count}]
    set to [expr {($chain + 1) * $total / $count - 1}]
    set stripe [lrange $flops $from $to]
    set half [expr {[llength $stripe] / 2}]
    set order [concat \
      [snake [lrange $stripe 0 [expr {$half - 1}]] $band 1] \
      [snake [lrange $stripe $half end] $band 0]]
    lappend chains [lmap flop $order {lindex $flop 0}]
  }
  return $chains
}
