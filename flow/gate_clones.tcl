# Clock gate clones. A gate whose registers lie far apart gets a copy for
# each part of them, with the same clock and enables, placed at that part's
# centre, so that no branch below a gate has to cross the block.

# Registers on a gate's output net; empty if anything but register clock
# pins hangs there
proc gate_registers {gate} {
  set registers {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] ne "CLK" || ![string match SDF* [[$inst getMaster] getName]]} {
      return {}
    }
    lappend registers $inst
  }
  return $registers
}

# Half the perimeter of the box around some instances, in database units
proc spread_of {insts} {
  set xs [lsort -integer [lmap inst $insts {lindex [$inst getLocation] 0}]]
  set ys [lsort -integer [lmap inst $insts {lindex [$inst getLocation] 1}]]
  return [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
}

# Halves along the longer side of the box until each part spreads no more
# than limit, or would leave a half under the smallest group worth a gate
proc split_registers {insts limit smallest} {
  if {[spread_of $insts] <= $limit || [llength $insts] < 2 * $smallest} {
    return [list $insts]
  }
  set xs [lsort -integer [lmap inst $insts {lindex [$inst getLocation] 0}]]
  set ys [lsort -integer [lmap inst $insts {lindex [$inst getLocation] 1}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lsort -integer -index 1 [lmap inst $insts {list $inst [lindex [$inst getLocation] $axis]}]]
  set half [expr {[llength $sorted] / 2}]
  set low [lmap item [lrange $sorted 0 $half-1] {lindex $item 0}]
  set high [lmap item [lrange $sorted $half end] {lindex $item 0}]
  return [concat [split_registers $low $limit $smallest] [split_registers $high $limit $smallest]]
}

proc place_at_centre {inst registers} {
  set x 0
  set y 0
  foreach register $registers {
    lassign [$register getLocation] register_x register_y
    incr x $register_x
    incr y $register_y
  }
  $inst setLocation [expr {$x / [llength $registers]}] [expr {$y / [llength $registers]}]
  $inst setPlacementStatus PLACED
}

# Every clock gate of the block; returns the number of clones made
proc clone_spread_gates {block limit smallest} {
  set dbu [$block getDbUnitsPerMicron]
  set clones 0
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} {
      continue
    }
    set registers [gate_registers $gate]
    if {![llength $registers]} {
      continue
    }
    set parts [split_registers $registers [expr {round($limit * $dbu)}] $smallest]
    place_at_centre $gate [lindex $parts 0]
    for {set index 1} {$index < [llength $parts]} {incr index} {
      set part [lindex $parts $index]
      set name "[$gate getName]_clone$index"
      set clone [odb::dbInst_create $block [$gate getMaster] $name]
      foreach pin {CLK ENA SE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[[[$gate findITerm GCLK] getNet] getName]_clone$index"]
      [$clone findITerm GCLK] connect $net
      foreach register $part {
        set clock [$register findITerm CLK]
        $clock disconnect
        $clock connect $net
      }
      place_at_centre $clone $part
      incr clones
    }
    puts [format "gate clones: %s, %d registers over %.1f um, %d parts" [$gate getName] [llength $registers] \
      [expr {[spread_of $registers] / double($dbu)}] [llength $parts]]
  }
  return $clones
}
