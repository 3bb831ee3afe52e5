# Procedures shared by the ECO's stages

set eco_prefix $::env(ECO_NAME)

proc net_items {net} {
  set items {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend items "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[[$inst getMaster] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend items "port/[$bterm getName]"
  }
  return [lsort $items]
}

proc all_net_items {} {
  set pins {}
  foreach net [$::block getNets] {
    if {![$net isSpecial]} {
      dict set pins [$net getName] [net_items $net]
    }
  }
  return $pins
}

# Everything that would show a spare cell moved, swapped or reconnected
proc spare_record {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus] \
    [$inst isDoNotTouch] $pins]
}

# Cells, nets and spares of the base, as step 1 wrote them
proc read_base {out} {
  set ::base_nets {}
  set channel [open $out/base_pins.txt]
  while {[gets $channel line] >= 0} {
    dict set ::base_nets [lindex $line 0] [lindex $line 1]
  }
  close $channel
  set ::base_insts {}
  set channel [open $out/base_insts.txt]
  while {[gets $channel line] >= 0} {
    dict set ::base_insts $line 1
  }
  close $channel
  set ::base_spares {}
  set channel [open $out/base_spares.txt]
  while {[gets $channel line] >= 0} {
    dict set ::base_spares [lindex $line 0] [lindex $line 1]
  }
  close $channel
}

# The spares belong to a later metal-only change, so a stage that moved,
# removed or reconnected one stops here
proc check_spares {stage} {
  set faults 0
  dict for {name record} $::base_spares {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
      puts "eco $stage: spare $name is gone"
      incr faults
    } elseif {[spare_record $inst] ne $record} {
      puts "eco $stage: spare $name was {$record}, is {[spare_record $inst]}"
      incr faults
    }
  }
  if {$faults} {
    error "eco $stage: $faults spare cells changed"
  }
  puts "eco $stage: [dict size $::base_spares] spare cells as in the base"
}

proc new_cells {} {
  set cells {}
  foreach inst [$::block getInsts] {
    if {![dict exists $::base_insts [$inst getName]] && ![string match FILLER* [[$inst getMaster] getName]]} {
      lappend cells $inst
    }
  }
  return $cells
}

# Takes every fill cell out, and keeps its name, master, place and
# orientation, so that restore_fill can put back all that still fits
proc remove_fill {} {
  set removed 0
  foreach filler [$::block getInsts] {
    set master [[$filler getMaster] getName]
    if {[string match FILLER* $master]} {
      lassign [$filler getLocation] x y
      lappend ::removed_fill [list [$filler getName] $master $x $y [$filler getOrient]]
      odb::dbInst_destroy $filler
      incr removed
    }
  }
  return $removed
}

# Legalizes the new cells with every start cell locked. Cells that are
# already fixed (macros, taps, spares) keep their status.
proc place_new_cells {} {
  set held {}
  foreach inst [$::block getInsts] {
    set status [$inst getPlacementStatus]
    if {[dict exists $::base_insts [$inst getName]] && $status ni {FIRM LOCKED COVER}} {
      lappend held [list $inst $status]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach item $held {
    lassign $item inst status
    $inst setPlacementStatus $status
  }
  check_placement
}

# Fill that the new cells left room for goes back under its own name and
# place. The rest of the gaps get new fill with the given prefix. Returns
# the fill cells of the base that new cells displaced.
proc restore_fill {prefix} {
  set new_boxes {}
  foreach inst [new_cells] {
    set box [$inst getBBox]
    dict lappend new_boxes [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set displaced {}
  set restored 0
  foreach item $::removed_fill {
    lassign $item name master x y orient
    set width [[$::db findMaster $master] getWidth]
    set clash 0
    if {[dict exists $new_boxes $y]} {
      foreach span [dict get $new_boxes $y] {
        if {[lindex $span 1] > $x && [lindex $span 0] < $x + $width} {
          set clash 1
          break
        }
      }
    }
    if {$clash} {
      if {[dict exists $::base_insts $name]} {
        lappend displaced $name
      }
      continue
    }
    set filler [odb::dbInst_create $::block [$::db findMaster $master] $name]
    $filler setOrient $orient
    $filler setLocation $x $y
    $filler setPlacementStatus PLACED
    incr restored
  }
  filler_placement -prefix $prefix $::filler_cells
  global_connect
  check_placement -verbose
  set ::removed_fill {}
  puts "eco fill: [llength $displaced] fill cells of the base displaced, $restored put back"
  return $displaced
}

# Nets whose pins changed since PINS lose their wires and are routed again
proc reroute_changed {pins} {
  global_route -start_incremental
  set changed {}
  foreach net [$::block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {[dict exists $pins $name] && [dict get $pins $name] eq [net_items $net]} {
      continue
    }
    lappend changed $name
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set iterm [lindex [$net getITerms] 0]
    if {$iterm ne ""} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  global_route -end_incremental
  lassign [split $::signal_layers -] bottom_layer top_layer
  detailed_route -output_drc $::out/route_drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -verbose 1
  global_connect
  return $changed
}
