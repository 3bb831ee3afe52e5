# ECO 1, step 1: the functional patch on the routed database of release 1.2.
# The edits come from eco/functional_patch.py; clocks, scan enables and the
# scan chain of the new registers are chosen here, by place.

source flow/settings.tcl
set_thread_count $threads
read_kit_corners
read_db $::env(ECO_BASE)
set ::clock_tree_built 1
read_layout_constraints
set_kit_rc

set db [ord::get_db]
set eco_prefix eco1
set block [ord::get_db_block]
set out $::env(ECO_OUT)
set dbu [$block getDbUnitsPerMicron]

# The ECO keeps the floorplan, and the floorplan check reads its start
file mkdir $out/reports
file copy -force [file join [file dirname $::env(ECO_BASE)] reports floorplan_start.txt] $out/reports

# Pins of every net before the patch, for the routing step
set channel [open $out/base_pins.txt w]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set items {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend items "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[[$inst getMaster] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend items "port/[$bterm getName]"
  }
  puts $channel [list [$net getName] [lsort $items]]
}
close $channel

set start_insts {}
set channel [open $out/base_insts.txt w]
foreach inst [$block getInsts] {
  dict set start_insts [$inst getName] 1
  puts $channel [$inst getName]
}
close $channel

# Edits
proc eco_find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "eco patch: no net $name"
  }
  return $net
}

proc eco_find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco patch: no instance $name"
  }
  return $inst
}

proc eco_inst {name master_name} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco patch: no master $master_name"
  }
  lappend ::new_insts [odb::dbInst_create $::block $master $name]
}

proc eco_net {name} {
  odb::dbNet_create $::block $name
}

proc eco_connect {inst pin net} {
  set iterm [[eco_find_inst $inst] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco patch: $inst has no pin $pin"
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect [eco_find_net $net]
}

proc eco_disconnect {inst pin} {
  [[eco_find_inst $inst] findITerm $pin] disconnect
}

proc eco_remove {inst} {
  lappend ::removed_insts $inst
  odb::dbInst_destroy [eco_find_inst $inst]
}

proc eco_clock {inst pin domain} {
  lappend ::clock_pins [list $inst $pin $domain]
}

proc eco_scan_enable {inst pin} {
  lappend ::scan_enable_pins [list $inst $pin]
}

proc eco_scan {inst domain} {
  lappend ::scan_flops [list $inst $domain]
}

set new_insts {}
set removed_insts {}
set clock_pins {}
set scan_enable_pins {}
set scan_flops {}
source $out/edits.tcl
puts "eco patch: [llength $new_insts] cells added, [llength $removed_insts] removed"

# Nets left without any pin by the sweep
set empty 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr empty
  }
}
puts "eco patch: $empty empty nets removed"

# Starting places: each new cell at the mean of the cells that it connects
# to, repeated until cells between new cells settle too. Clock, scan and
# supply nets, and nets of more than 24 pins, are left out of the mean.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set new_names {}
foreach inst $new_insts {
  dict set new_names [$inst getName] 1
}
set fixed_sum {}
set links {}
foreach inst $new_insts {
  set name [$inst getName]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  set big_x 0.0
  set big_y 0.0
  set big_count 0
  set neighbours {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] in {CLK SE SI}} {
      continue
    }
    set pins [$net getITerms]
    if {[llength $pins] > 24} {
      foreach other [lrange $pins 0 99] {
        lassign [centre [$other getInst]] x y
        set big_x [expr {$big_x + $x}]
        set big_y [expr {$big_y + $y}]
        incr big_count
      }
      continue
    }
    foreach other $pins {
      set neighbour [$other getInst]
      if {$neighbour eq $inst} {
        continue
      }
      if {[dict exists $new_names [$neighbour getName]]} {
        lappend neighbours [$neighbour getName]
      } else {
        lassign [centre $neighbour] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
  }
  if {$count == 0 && ![llength $neighbours]} {
    lassign [list $big_x $big_y $big_count] sum_x sum_y count
  }
  dict set fixed_sum $name [list $sum_x $sum_y $count]
  dict set links $name $neighbours
}

set places {}
foreach inst $new_insts {
  lassign [dict get $fixed_sum [$inst getName]] sum_x sum_y count
  dict set places [$inst getName] [expr {$count ? [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] : {}}]
}
for {set round 0} {$round < 400} {incr round} {
  dict for {name neighbours} $links {
    lassign [dict get $fixed_sum $name] sum_x sum_y count
    foreach neighbour $neighbours {
      set place [dict get $places $neighbour]
      if {$place ne {}} {
        set sum_x [expr {$sum_x + [lindex $place 0]}]
        set sum_y [expr {$sum_y + [lindex $place 1]}]
        incr count
      }
    }
    if {$count > 0} {
      dict set places $name [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}
foreach inst $new_insts {
  set place [dict get $places [$inst getName]]
  if {$place eq {}} {
    error "eco patch: [$inst getName] connects to nothing placed"
  }
  $inst setLocation [expr {round([lindex $place 0])}] [expr {round([lindex $place 1])}]
  $inst setPlacementStatus PLACED
}

# Clock domain of a net, traced up through buffers, inverters and gates.
# With free set, a net behind a clock gate has no domain.
proc clock_root {net {free 0}} {
  for {set depth 0} {$depth < 40} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {$free && [string match ICG* $master]} {
      return ""
    }
    set input [expr {[string match ICG* $master] ? "CLK" : "A"}]
    set iterm [$driver findITerm $input]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      return ""
    }
    set net [$iterm getNet]
  }
  return ""
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Leaf nets of the free clock trees: nets driven by a tree buffer that clock
# registers directly, with no gate above them, by domain
set leaves {clk {} pclk {}}
set leaf_driver {}
set leaf_sinks {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver NULL
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      incr sinks
    }
  }
  if {$driver eq "NULL" || $sinks == 0 || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  set root [clock_root $net 1]
  if {$root ni {clk pclk}} {
    continue
  }
  dict lappend leaves $root $net
  dict set leaf_driver [$net getName] $driver
  dict set leaf_sinks [$net getName] $sinks
}
puts "eco patch: [llength [dict get $leaves clk]] clk and [llength [dict get $leaves pclk]] pclk leaf nets"

# The new registers of a domain get leaf buffers of their own, at most 20
# registers each: a copy of the nearest leaf buffer, on that buffer's input
# net, so that they arrive with the leaves beside them and no leaf of the
# tree takes more load. A new clock gate, with its own copies of the leaf
# buffer behind it, takes the net two levels above the nearest leaf. Its
# registers then come about 33 ps after the mean register, because the gate
# is slower than the tree buffer that it stands in for. Three levels up they
# would be on time, but the gate's load on that trunk net delayed an SRAM
# clock chain below it and took the SRAM's write-enable hold from 12.0 to
# 7.2 ps.
set leaf_count 0
proc nearest_leaf {domain place} {
  set best ""
  set best_distance 1e18
  foreach net [dict get $::leaves $domain] {
    set driver [dict get $::leaf_driver [$net getName]]
    set d [distance $place [centre $driver]]
    if {$d < $best_distance} {
      set best $net
      set best_distance $d
    }
  }
  if {$best eq ""} {
    error "eco patch: no $domain leaf near $place"
  }
  return $best
}

foreach domain {clk pclk} {
  set sinks {}
  foreach item $clock_pins {
    lassign $item name pin item_domain
    set inst [eco_find_inst $name]
    if {$item_domain ne $domain} {
      continue
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set leaf [nearest_leaf $domain [centre $inst]]
      set model [dict get $leaf_driver [$leaf getName]]
      set parent [[$model findITerm A] getNet]
      set ancestor $parent
      for {set level 1} {$level < 2} {incr level} {
        set driver NULL
        foreach iterm [$ancestor getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
          }
        }
        set ancestor [[$driver findITerm A] getNet]
      }
      [$inst findITerm $pin] connect $ancestor
      set gated [[$inst findITerm GCLK] getNet]
      $gated setSigType CLOCK

      # The gate drives copies of the leaf buffer, at most 20 registers each
      set gated_sinks {}
      foreach iterm [$gated getITerms] {
        if {![$iterm isOutputSignal]} {
          lassign [centre [$iterm getInst]] x y
          lappend gated_sinks [list $x $y $iterm]
        }
      }
      set gated_sinks [lsort -integer -index 0 $gated_sinks]
      set groups [expr {([llength $gated_sinks] + 19) / 20}]
      set buffers {}
      for {set group 0} {$group < $groups} {incr group} {
        set members [lrange $gated_sinks [expr {$group * [llength $gated_sinks] / $groups}] \
          [expr {($group + 1) * [llength $gated_sinks] / $groups - 1}]]
        incr leaf_count
        set buffer [odb::dbInst_create $block [$model getMaster] ${::eco_prefix}_clock_leaf_$leaf_count]
        lappend new_insts $buffer
        lappend buffers [$buffer getName]
        set sum_x 0
        set sum_y 0
        foreach member $members {
          incr sum_x [lindex $member 0]
          incr sum_y [lindex $member 1]
        }
        $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block ${::eco_prefix}_clock_leaf_net_$leaf_count]
        $net setSigType CLOCK
        foreach member $members {
          set iterm [lindex $member 2]
          $iterm disconnect
          $iterm connect $net
        }
        [$buffer findITerm A] connect $gated
        [$buffer findITerm Y] connect $net
      }
      puts "eco patch: $name/$pin on [$ancestor getName], two levels above [$leaf getName], with $buffers behind it"
      continue
    }
    lassign [centre $inst] x y
    lappend sinks [list $x $y $inst $pin]
  }
  set sinks [lsort -integer -index 0 $sinks]
  set groups [expr {([llength $sinks] + 19) / 20}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $sinks [expr {$group * [llength $sinks] / $groups}] [expr {($group + 1) * [llength $sinks] / $groups - 1}]]
    set sum_x 0
    set sum_y 0
    foreach member $members {
      incr sum_x [lindex $member 0]
      incr sum_y [lindex $member 1]
    }
    set place [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
    set leaf [nearest_leaf $domain $place]
    set model [dict get $leaf_driver [$leaf getName]]
    incr leaf_count
    set buffer [odb::dbInst_create $block [$model getMaster] ${::eco_prefix}_clock_leaf_$leaf_count]
    lappend new_insts $buffer
    $buffer setLocation {*}$place
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [[$model findITerm A] getNet]
    set net [odb::dbNet_create $block ${::eco_prefix}_clock_leaf_net_$leaf_count]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach member $members {
      [[lindex $member 2] findITerm [lindex $member 3]] connect $net
    }
    puts "eco patch: [$buffer getName] ([[$model getMaster] getName]) beside [$model getName] for [llength $members] $domain registers"
  }
}

# Scan enables: the tree net of the nearest existing scan flop
set enable_sinks {}
foreach inst [$block getInsts] {
  if {[dict exists $start_insts [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
    lappend enable_sinks $inst
  }
}
foreach item $scan_enable_pins {
  lassign $item name pin
  set inst [eco_find_inst $name]
  set place [centre $inst]
  set best ""
  set best_distance 1e18
  foreach sink $enable_sinks {
    set d [distance $place [centre $sink]]
    if {$d < $best_distance} {
      set best [[$sink findITerm SE] getNet]
      set best_distance $d
    }
  }
  [$inst findITerm $pin] connect $best
}

# Scan chains: the new flops of each domain go ahead of the scan-out of the
# chain of that domain whose last flop lies nearest, in nearest-neighbour order
proc chain_end {index} {
  set port [$::block findBTerm "scan_out\[$index\]"]
  set port_net [$port getNet]
  set buffer NULL
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  set net [[$buffer findITerm A] getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {[string match SDFH* [[$driver getMaster] getName]]} {
      return [list $buffer $net $driver]
    }
    set net [[$driver findITerm A] getNet]
  }
  error "eco patch: scan_out\[$index\] has no flop behind it"
}

foreach domain {clk pclk} {
  set flops {}
  foreach item $scan_flops {
    if {[lindex $item 1] eq $domain} {
      lappend flops [eco_find_inst [lindex $item 0]]
    }
  }
  if {![llength $flops]} {
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach flop $flops {
    lassign [centre $flop] x y
    incr sum_x $x
    incr sum_y $y
  }
  set middle [list [expr {$sum_x / [llength $flops]}] [expr {$sum_y / [llength $flops]}]]
  set best ""
  set best_distance 1e18
  for {set index 0} {$index < 16} {incr index} {
    lassign [chain_end $index] buffer net last
    if {[clock_root [[$last findITerm CLK] getNet]] ne $domain} {
      continue
    }
    set d [distance $middle [centre $last]]
    if {$d < $best_distance} {
      set best [list $index $buffer $net $last]
      set best_distance $d
    }
  }
  lassign $best index buffer net last
  set previous_net $net
  set previous_place [centre $last]

  # One clock leaf at a time, so that only the hops between leaves see the
  # skew between them. Leaves of the free tree come first and the gated ones
  # last, so that a single hop enters the later gated clock.
  set by_leaf {}
  foreach flop $flops {
    set leaf [[$flop findITerm CLK] getNet]
    set gated [expr {[clock_root $leaf 1] eq "" ? 1 : 0}]
    dict lappend by_leaf [list $gated [$leaf getName]] $flop
  }
  foreach key [lsort -index 0 -integer [lsort -index 1 [dict keys $by_leaf]]] {
    set left [dict get $by_leaf $key]
    while {[llength $left]} {
      set nearest 0
      set nearest_distance 1e18
      for {set i 0} {$i < [llength $left]} {incr i} {
        set d [distance $previous_place [centre [lindex $left $i]]]
        if {$d < $nearest_distance} {
          set nearest $i
          set nearest_distance $d
        }
      }
      set flop [lindex $left $nearest]
      set left [lreplace $left $nearest $nearest]
      [$flop findITerm SI] connect $previous_net
      set previous_net [[$flop findITerm QN] getNet]
      set previous_place [centre $flop]
    }
  }
  set output [$buffer findITerm A]
  $output disconnect
  $output connect $previous_net
  puts "eco patch: [llength $flops] $domain flops ahead of scan_out\[$index\], after [$last getName]"
}

write_db $out/e1_patch.odb
