# Scan chain order and stitching, for global placement and the clock tree stage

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
    if {![string match SDFH* [[$inst getMaster] getName]] || [is_spare $inst]} {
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

# Flops of a list grouped by clock leaf net, each group with its centroid
# and the height of its southmost flop: {net x y flops south}
proc leaf_groups {flops} {
  set members {}
  foreach flop $flops {
    dict lappend members [[[lindex $flop 0] findITerm CLK] getNet] $flop
  }
  set groups {}
  dict for {net list} $members {
    set x 0.0
    set y 0.0
    set south Inf
    foreach flop $list {
      set x [expr {$x + [lindex $flop 1]}]
      set y [expr {$y + [lindex $flop 2]}]
      set south [expr {min($south, [lindex $flop 2])}]
    }
    set count [llength $list]
    lappend groups [list $net [expr {$x / $count}] [expr {$y / $count}] $list $south]
  }
  return $groups
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Clock path of a leaf net up to its port: each net with the clock arrival
# at the pin that drives it
proc leaf_ancestry {net} {
  set steps {}
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [driver_iterm $net]
    if {$driver eq ""} {
      lappend steps [list $net 0.0]
      break
    }
    set inst [$driver getInst]
    set pin [get_pins [$inst getName]/[[$driver getMTerm] getName]]
    lappend steps [list $net [get_property $pin arrival_min_rise]]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      set net [[$inst getFirstInput] getNet]
    }
  }
  return $steps
}

# Hold lost on a hop from a flop of leaf "from" to one of leaf "to". Below
# the net where their clock paths part, the capture path is timed late and
# the launch path early, so the capture side counts ratio times its delay
# against the launch side's. The ancestry of a leaf lists each net of its
# clock path from the leaf up, with the clock arrival at that net.
proc hop_loss {ancestry from to ratio} {
  set above {}
  foreach step [dict get $ancestry $from] {
    dict set above [lindex $step 0] [lindex $step 1]
  }
  set launch [lindex [dict get $ancestry $from] 0 1]
  set capture [lindex [dict get $ancestry $to] 0 1]
  foreach step [dict get $ancestry $to] {
    lassign $step net arrival
    if {[dict exists $above $net]} {
      return [expr {$ratio * ($capture - $arrival) - ($launch - $arrival)}]
    }
  }
  return [expr {$ratio * $capture - $launch}]
}

# Price of a run of leaves: the way between their centroids, and for every
# change of leaf the hold that the hop loses beyond a free allowance, which
# a hold repair would otherwise pay for with buffers. Where the chain runs
# down the run, each pair's upper leaf launches.
proc leaf_run_price {run losses allowance weight downward} {
  set price 0.0
  set previous ""
  foreach group $run {
    lassign $group net x y
    if {$previous ne ""} {
      set price [expr {$price + abs($x - $previous_x) + abs($y - $previous_y)}]
      if {[dict size $losses]} {
        set pair [expr {$downward ? [list $net $previous] : [list $previous $net]}]
        set price [expr {$price + $weight * max(0.0, [dict get $losses $pair] - $allowance)}]
      }
    }
    set previous $net
    set previous_x $x
    set previous_y $y
  }
  return $price
}

# Leaves of a half stripe from its south end, the first leaf given, the
# others by centroid from south to north. The order is then improved a leaf
# at a time: each move of one leaf to another place in the run that lowers
# the price is taken, until none does.
proc leaf_run {first groups ancestry ratio allowance weight downward} {
  set losses {}
  set all [concat [list $first] $groups]
  if {[dict size $ancestry]} {
    foreach from $all {
      foreach to $all {
        if {$from ne $to} {
          dict set losses [list [lindex $from 0] [lindex $to 0]] \
            [hop_loss $ancestry [lindex $from 0] [lindex $to 0] $ratio]
        }
      }
    }
  }
  set run [concat [list $first] [lsort -real -index 2 -increasing $groups]]
  set price [leaf_run_price $run $losses $allowance $weight $downward]
  set count [llength $run]
  for {set pass 0} {$pass < 400} {incr pass} {
    set best ""
    for {set from 1} {$from < $count} {incr from} {
      set rest [lreplace $run $from $from]
      for {set to 1} {$to < $count} {incr to} {
        if {$to == $from} {
          continue
        }
        set trial [linsert $rest $to [lindex $run $from]]
        set trial_price [leaf_run_price $trial $losses $allowance $weight $downward]
        if {$trial_price < $price - 1e-6} {
          set price $trial_price
          set best $trial
        }
      }
    }
    if {$best eq ""} {
      break
    }
    set run $best
  }
  return $run
}

# Chains of one clock by leaf of the clock tree. The leaves are taken west
# to east and cut into stripes of equal flop counts. A chain starts and ends
# in the two leaves of its stripe that reach furthest south, climbs the
# leaves of the west half and comes back down those of the east half, and
# runs through every leaf in one go, so that a hop between two flops crosses
# from one leaf to another only where the chain changes leaf. Given the
# ancestry of each leaf, the order of the leaves also keeps the hold that a
# change of leaf loses within the allowance where it can.
proc leaf_chains {flops count band {ancestry {}} {ratio 1.0} {allowance 0.0} {weight 0.0}} {
  set ordered {}
  foreach group [lsort -real -index 1 [leaf_groups $flops]] {
    lappend ordered {*}[lsort -real -index 1 [lindex $group 3]]
  }
  set total [llength $ordered]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set from [expr {$chain * $total / $count}]
    set to [expr {($chain + 1) * $total / $count - 1}]
    set groups [lsort -real -index 4 [leaf_groups [lrange $ordered $from $to]]]
    lassign [lsort -real -index 1 [lrange $groups 0 1]] head tail
    set groups [lsort -real -index 1 [lrange $groups 2 end]]

    set west {}
    set east {}
    set taken [llength [lindex $head 3]]
    set half [expr {($to - $from + 1) / 2}]
    foreach group $groups {
      if {$taken < $half} {
        lappend west $group
      } else {
        lappend east $group
      }
      incr taken [llength [lindex $group 3]]
    }
    set order {}
    foreach group [leaf_run $head $west $ancestry $ratio $allowance $weight 0] {
      lappend order {*}[snake [lindex $group 3] $band 1]
    }
    foreach group [lreverse [leaf_run $tail $east $ancestry $ratio $allowance $weight 1]] {
      lappend order {*}[snake [lindex $group 3] $band 0]
    }
    lappend chains [lmap flop $order {lindex $flop 0}]
  }
  return $chains
}

# Stitch chains anew in a placed design whose ports already have buffers.
# Every scan input is cut first, then each chain runs from the net behind
# its scan_in buffer to the input of its scan_out buffer. Buffers and
# inverters left driving nothing, such as those that a repair put on the old
# hops, are removed.
proc restitch {block chains} {
  set heads {}
  set tails {}
  dict for {chain order} $chains {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set buffers {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        lappend buffers [$iterm getInst]
      }
    }
    if {[llength $buffers] != 1} {
      error "scan stitch: scan_in\[$chain\] has [llength $buffers] buffers, not one"
    }
    dict set heads $chain [[[lindex $buffers 0] getFirstOutput] getNet]

    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set driver [driver_iterm [$scan_out getNet]]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      error "scan stitch: scan_out\[$chain\] has no buffer"
    }
    dict set tails $chain [[$driver getInst] getFirstInput]
  }

  dict for {chain order} $chains {
    foreach inst $order {
      [$inst findITerm SI] disconnect
    }
    [dict get $tails $chain] disconnect
  }
  dict for {chain order} $chains {
    set net [dict get $heads $chain]
    foreach inst $order {
      [$inst findITerm SI] connect $net
      set net [output_net $inst]
    }
    [dict get $tails $chain] connect $net
  }

  set removed 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] || [is_spare $inst]} {
        continue
      }
      set output [$inst getFirstOutput]
      if {$output eq "NULL"} {
        continue
      }
      set net [$output getNet]
      if {$net ne "NULL" && ([llength [$net getBTerms]] || [llength [$net getITerms]] > 1)} {
        continue
      }
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
      set changed 1
    }
  }
  return $removed
}
