# Metal-only ECO step 1: the bound spares joined to the logic of the change
# on the routed base. Cells stay as they are; only connections change.

source flow/settings.tcl
set_thread_count $threads
read_kit_corners
read_db $::env(ECO_BASE)

set block [ord::get_db_block]
set out $::env(ECO_OUT)
set prefix $::env(ECO_NAME)
file mkdir $out/reports

# The floorplan check reads its start from the base
file copy -force [file join [file dirname $::env(ECO_BASE)] reports floorplan_start.txt] $out/reports

# Cells of the base, to show at the end that none was added, moved or resized
proc cell_records {} {
  set records {}
  foreach inst [$::block getInsts] {
    lappend records [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return [lsort $records]
}
set base_cells [cell_records]

# Outputs of base cells that drive a load, to show at the end that the
# change leaves none of them without one
proc driven_outputs {} {
  set driven {}
  foreach inst [$::block getInsts] {
    if {[string match ${::spare_prefix}* [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend driven [list $inst $iterm]
      }
    }
  }
  return $driven
}
set base_driven [driven_outputs]

proc find_iterm {inst_name pin} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "metal connect: no cell $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "metal connect: $inst_name has no pin $pin"
  }
  return $iterm
}

proc find_or_create_net {name} {
  set net [$::block findNet $name]
  if {$net ne "NULL"} {
    return $net
  }
  if {![string match $::prefix* $name]} {
    error "metal connect: no net $name in the base"
  }
  return [odb::dbNet_create $::block $name]
}

# Dont-touch on a spare or a tie net would refuse the edit, so it is lifted
# for the edit and set again
proc move_pin {iterm net} {
  set inst [$iterm getInst]
  set touch [$inst isDoNotTouch]
  set old [$iterm getNet]
  set old_touch [expr {$old ne "NULL" && [$old isDoNotTouch]}]
  $inst setDoNotTouch 0
  if {$old_touch} {
    $old setDoNotTouch 0
  }
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  $inst setDoNotTouch $touch
  if {$old_touch} {
    $old setDoNotTouch 1
  }
}

# Edits from the binding
set changed {}
set insertions {}
set channel [open $out/edits.txt]
while {[gets $channel line] >= 0} {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  switch [lindex $line 0] {
    connect {
      lassign $line - inst_name pin net_name
      move_pin [find_iterm $inst_name $pin] [find_or_create_net $net_name]
    }
    scan_insert {
      lappend insertions [lrange $line 1 end]
    }
    changed_nets {
      set changed [lindex $line 1]
    }
    default {
      error "metal connect: unknown edit $line"
    }
  }
}
close $channel

# Each new flop goes ahead of its successor in the chain: it has taken the
# successor's scan input, and the successor now shifts from its output
foreach insertion $insertions {
  lassign $insertion spare successor net_name
  move_pin [find_iterm $successor SI] [find_or_create_net $net_name]
}

# Every net whose pins changed loses its wires; the route step draws them again
set rerouted 0
foreach name $changed {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "metal connect: changed net $name is missing"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "metal connect: [llength $changed] nets changed, $rerouted of them lose their wires"

set unloaded {}
foreach item $base_driven {
  lassign $item inst iterm
  set net [$iterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    lappend unloaded "[$inst getName]/[[$iterm getMTerm] getName]"
  }
}
if {[llength $unloaded]} {
  error "metal connect: base cell outputs left without a load: $unloaded"
}

if {[cell_records] ne $base_cells} {
  error "metal connect: a cell was added, removed, moved or resized"
}
puts "metal connect: [llength $base_cells] cells as in the base"

set channel [open $out/changed_nets.txt w]
puts $channel [join [lsort $changed] \n]
close $channel

write_db $out/m1_connect.odb
write_def $out/m1_connect.def
