# Spare cell clusters for metal-only changes

# Register positions in microns, by instance name pattern, spares left out
proc spare_registers {block patterns} {
  set dbu [$block getDbUnitsPerMicron]
  set points {}
  foreach inst [$block getInsts] {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]] || [is_spare $inst]} {
      continue
    }
    set name [$inst getName]
    set hit 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set hit 1
        break
      }
    }
    if {!$hit} {
      continue
    }
    set box [$inst getBBox]
    lappend points [list $name [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  return $points
}

# Control registers of the encoder: vectors of at most spare_control_width
# bits (state, counters, addresses, flags); its data registers are wider
proc spare_encoder_control {points width} {
  set bits {}
  foreach point $points {
    set name [lindex $point 0]
    regsub {\\?\[[0-9]+\\?\].*$} $name {} base
    regsub {\$.*$} $base {} base
    dict incr bits $base
  }
  set kept {}
  foreach point $points {
    set name [lindex $point 0]
    regsub {\\?\[[0-9]+\\?\].*$} $name {} base
    regsub {\$.*$} $base {} base
    if {[dict get $bits $base] <= $width} {
      lappend kept $point
    }
  }
  return $kept
}

# k centres of a set of points (Lloyd's iterations from points spread evenly
# in x order), so that the clusters sit among the unit's registers
proc spare_centres {points k} {
  set points [lsort -real -index 1 $points]
  set count [llength $points]
  if {$count == 0} {
    error "spares: a control unit has no registers"
  }
  set centres {}
  for {set i 0} {$i < $k} {incr i} {
    set point [lindex $points [expr {int(($i + 0.5) * $count / $k)}]]
    lappend centres [list [lindex $point 1] [lindex $point 2]]
  }
  for {set round 0} {$round < 20} {incr round} {
    set sums {}
    for {set i 0} {$i < $k} {incr i} {
      lappend sums {0.0 0.0 0}
    }
    foreach point $points {
      lassign $point name x y
      set best 0
      set best_distance Inf
      for {set i 0} {$i < $k} {incr i} {
        lassign [lindex $centres $i] cx cy
        set d [expr {hypot($x - $cx, $y - $cy)}]
        if {$d < $best_distance} {
          set best $i
          set best_distance $d
        }
      }
      lassign [lindex $sums $best] sx sy n
      lset sums $best [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$n + 1}]]
    }
    for {set i 0} {$i < $k} {incr i} {
      lassign [lindex $sums $i] sx sy n
      if {$n > 0} {
        lset centres $i [list [expr {$sx / $n}] [expr {$sy / $n}]]
      }
    }
  }
  return $centres
}

# Where the clusters go: {name x y} in microns
proc spare_targets {block} {
  global spare_grid spare_control_units spare_control_width core_margin core_width core_height
  set targets {}
  lassign $spare_grid columns rows
  set step_x [expr {$core_width / $columns}]
  set step_y [expr {$core_height / $rows}]
  set index 0
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      lappend targets [list [format "g%02d" $index] \
        [expr {$core_margin + ($column + 0.5) * $step_x}] [expr {$core_margin + ($row + 0.5) * $step_y}]]
      incr index
    }
  }
  foreach {unit patterns count} $spare_control_units {
    set points [spare_registers $block $patterns]
    if {$unit eq "encoder"} {
      set points [spare_encoder_control $points $spare_control_width]
    }
    set index 0
    foreach centre [spare_centres $points $count] {
      lappend targets [list [format "%s%d" $unit $index] {*}$centre]
      incr index
    }
  }
  return $targets
}

# Free stretches of each row: the row's sites less the fixed cells on it
# (taps, end caps, spares already placed)
proc spare_row_map {block} {
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax] {}]
  }
  set rows [lsort -integer -index 2 $rows]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED} && ![is_spare $inst]} {
      continue
    }
    set box [$inst getBBox]
    for {set i 0} {$i < [llength $rows]} {incr i} {
      lassign [lindex $rows $i] row x0 y0 x1 y1 used
      if {[$box yMin] < $y1 && [$box yMax] > $y0 && [$box xMin] < $x1 && [$box xMax] > $x0} {
        lappend used [list [$box xMin] [$box xMax]]
        lset rows $i 5 $used
      }
    }
  }
  return $rows
}

# Leftmost site of a free stretch of the given width nearest x in a row, or
# "" if none
proc spare_slot {row_entry width x site} {
  lassign $row_entry row x0 y0 x1 y1 used
  set best ""
  set best_distance Inf
  set used [lsort -integer -index 0 $used]
  set start $x0
  foreach interval [concat $used [list [list $x1 $x1]]] {
    lassign $interval from to
    set free_to [expr {min($from, $x1)}]
    if {$free_to - $start >= $width} {
      set lo $start
      set hi [expr {$free_to - $width}]
      set want [expr {round($x - $width / 2.0)}]
      set at [expr {max($lo, min($hi, $want))}]
      set at [expr {$x0 + (($at - $x0 + $site - 1) / $site) * $site}]
      if {$at + $width <= $free_to} {
        set d [expr {abs($at + $width / 2.0 - $x)}]
        if {$d < $best_distance} {
          set best $at
          set best_distance $d
        }
      }
    }
    set start [expr {max($start, $to)}]
  }
  return $best
}

# The cluster's two rows of cells side by side on the nearest pair of
# adjacent rows with room within ten microns of the target. Rows cut by the
# macros come in segments, so each height may hold several.
proc spare_place_cluster {block rows_var name x y} {
  upvar 1 $rows_var rows
  global spare_rows spare_masters spare_prefix spare_cluster_offset spare_cluster_reach
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  set site [[[lindex [lindex $rows 0] 0] getSite] getWidth]
  set height [[[lindex [lindex $rows 0] 0] getSite] getHeight]
  set reach [expr {$spare_cluster_reach * $dbu}]
  set widths {}
  foreach group $spare_rows {
    set width 0
    foreach type $group {
      incr width [[$db findMaster [dict get $spare_masters $type]] getWidth]
    }
    lappend widths $width
  }
  # segments by the height of their bottom edge
  set heights {}
  for {set i 0} {$i < [llength $rows]} {incr i} {
    dict lappend heights [lindex [lindex $rows $i] 2] $i
  }
  set order {}
  foreach bottom [dict keys $heights] {
    if {[dict exists $heights [expr {$bottom + $height}]]} {
      lappend order [list $bottom [expr {abs($bottom + $height - $y)}]]
    }
  }
  foreach candidate [lsort -real -index 1 $order] {
    set bottom [lindex $candidate 0]
    set slots {}
    set want $x
    set limit $reach
    foreach width $widths offset {0 1} {
      set best ""
      set best_distance Inf
      foreach i [dict get $heights [expr {$bottom + $offset * $height}]] {
        set slot [spare_slot [lindex $rows $i] $width $want $site]
        if {$slot ne ""} {
          set d [expr {abs($slot + $width / 2.0 - $want)}]
          if {$d < $best_distance} {
            set best [list $i $slot]
            set best_distance $d
          }
        }
      }
      if {$best eq "" || $best_distance > $limit} {
        set slots {}
        break
      }
      lappend slots $best
      # The second row centres on the first, so that the cluster and its
      # tie nets stay within two rows and its own width
      set want [expr {[lindex $best 1] + $width / 2.0}]
      set limit [expr {$spare_cluster_offset * $dbu}]
    }
    if {[llength $slots] != 2} {
      continue
    }
    set placed {}
    foreach group $spare_rows slot $slots {
      lassign $slot i at
      set entry [lindex $rows $i]
      set row [lindex $entry 0]
      foreach type $group {
        set master [$db findMaster [dict get $spare_masters $type]]
        set inst [odb::dbInst_create $block $master ${spare_prefix}${name}_$type]
        $inst setOrient [$row getOrient]
        $inst setLocation $at [lindex $entry 2]
        $inst setPlacementStatus FIRM
        set box [$inst getBBox]
        set used [lindex $entry 5]
        lappend used [list [$box xMin] [$box xMax]]
        lset entry 5 $used
        dict set placed $type $inst
        incr at [$master getWidth]
      }
      lset rows $i $entry
    }
    return $placed
  }
  error "spares: no room for cluster $name near ([expr {double($x) / $dbu}], [expr {double($y) / $dbu}])"
}

# Ties: every input of a spare on its cluster's tie net of the given level.
# Combinational spares and the ties are held from repair and sweeps; the
# flop stays free, because a held flop stops the clock tree builder.
proc spare_tie_cluster {block name cells} {
  global spare_tie_of spare_prefix
  foreach level {lo hi} {
    set net [odb::dbNet_create $block ${spare_prefix}${name}_$level]
    [[dict get $cells tie_$level] getFirstOutput] connect $net
    dict set nets $level $net
  }
  dict for {type inst} $cells {
    if {[string match tie_* $type]} {
      $inst setDoNotTouch 1
      continue
    }
    set net [dict get $nets [dict get $spare_tie_of $type]]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $net
      }
    }
    if {$type ne "flop"} {
      $inst setDoNotTouch 1
    }
  }
  dict for {level net} $nets {
    $net setDoNotTouch 1
  }
}

proc insert_spares {block} {
  set rows [spare_row_map $block]
  set count 0
  set clusters 0
  foreach target [spare_targets $block] {
    lassign $target name x y
    set cells [spare_place_cluster $block rows $name $x $y]
    spare_tie_cluster $block $name $cells
    incr count [dict size $cells]
    incr clusters
  }
  puts "spares: $clusters clusters, $count cells"
  return $clusters
}
