# ECO step 1: the functional patch on the routed database of the base. The
# edits come from eco/functional_patch.py; clocks, scan enables and the scan
# chains of the new registers are chosen here, by place.

source flow/settings.tcl
set_thread_count $threads
read_kit_corners
read_db $::env(ECO_BASE)
set ::clock_tree_built 1
read_layout_constraints
set_kit_rc

set db [ord::get_db]
set block [ord::get_db_block]
set out $::env(ECO_OUT)
set dbu [$block getDbUnitsPerMicron]
source eco/common.tcl

# The ECO keeps the floorplan, and the floorplan check reads its start
file mkdir $out/reports
file copy -force [file join [file dirname $::env(ECO_BASE)] reports floorplan_start.txt] $out/reports

# Pins of every net, the cells and the spares before the patch, for the
# later stages
set channel [open $out/base_pins.txt w]
dict for {name items} [all_net_items] {
  puts $channel [list $name $items]
}
close $channel

set channel [open $out/base_insts.txt w]
foreach inst [$block getInsts] {
  puts $channel [$inst getName]
}
close $channel

set channel [open $out/base_spares.txt w]
foreach inst [$block getInsts] {
  if {[is_spare $inst]} {
    puts $channel [list [$inst getName] [spare_record $inst]]
  }
}
close $channel
read_base $out

# Edits. A spare cell or its tie net is never named by a functional patch.
proc eco_find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "eco patch: no net $name"
  }
  if {[string match ${::spare_prefix}* $name]} {
    error "eco patch: the edits reach the spare net $name"
  }
  return $net
}

proc eco_find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco patch: no instance $name"
  }
  if {[is_spare $inst]} {
    error "eco patch: the edits reach the spare cell $name"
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

proc eco_gated_clock {inst pin gate} {
  lappend ::gated_pins [list $inst $pin $gate]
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
set gated_pins {}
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

# Clock domain of a net, traced up through buffers and gates. With free set,
# a net behind a clock gate has no domain.
proc clock_root {net {free 0}} {
  for {set depth 0} {$depth < 40} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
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

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc nearest_net {nets place} {
  set best ""
  set best_distance 1e18
  foreach net $nets {
    set d [distance $place [centre [driver_of $net]]]
    if {$d < $best_distance} {
      set best $net
      set best_distance $d
    }
  }
  if {$best eq ""} {
    error "eco patch: no clock net near $place"
  }
  return $best
}

# Nets of the free clock trees by clock port: the leaves, driven by a tree
# buffer that clocks registers directly, and the nets on which the tree
# builder hung the clock gates
set leaves {}
set gate_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [driver_of $net]
  if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  set registers 0
  set gates 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "CLK"} {
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match SDFH* $master]} {
      incr registers
    } elseif {[string match ICG* $master]} {
      incr gates
    }
  }
  if {!$registers && !$gates} {
    continue
  }
  set root [clock_root $net 1]
  if {$root eq ""} {
    continue
  }
  if {$registers} {
    dict lappend leaves $root $net
  }
  if {$gates} {
    dict lappend gate_nets $root $net
  }
}
dict for {root nets} $leaves {
  set gated [expr {[dict exists $gate_nets $root] ? [llength [dict get $gate_nets $root]] : 0}]
  puts "eco patch: $root has [llength $nets] leaf nets and $gated nets with clock gates"
}

# Clock sinks {x y iterm} in groups of at most leaf_size, by x
set leaf_size 20
proc sink_groups {sinks} {
  set sinks [lsort -integer -index 0 $sinks]
  set count [llength $sinks]
  set groups [expr {($count + $::leaf_size - 1) / $::leaf_size}]
  set result {}
  for {set group 0} {$group < $groups} {incr group} {
    lappend result [lrange $sinks [expr {$group * $count / $groups}] [expr {($group + 1) * $count / $groups - 1}]]
  }
  return $result
}

proc centre_of {sinks} {
  set sum_x 0
  set sum_y 0
  foreach sink $sinks {
    incr sum_x [lindex $sink 0]
    incr sum_y [lindex $sink 1]
  }
  return [list [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]]
}

# A copy of the leaf buffer MODEL on the net INPUT, at the centre of its
# sinks, so that they arrive with the leaves beside them and no leaf of the
# tree takes more load
set leaf_count 0
proc leaf_copy {model input sinks} {
  incr ::leaf_count
  set buffer [odb::dbInst_create $::block [$model getMaster] ${::eco_prefix}_clock_leaf_$::leaf_count]
  lappend ::new_insts $buffer
  $buffer setLocation {*}[centre_of $sinks]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $::block ${::eco_prefix}_clock_leaf_net_$::leaf_count]
  $net setSigType CLOCK
  foreach sink $sinks {
    set iterm [lindex $sink 2]
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
  }
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  return $buffer
}

# New clock gates. Each stands at the centre of its registers, with its
# clock pin on the nearest net that carries gates of the base, the level at
# which the tree builder hangs every gate, and drives copies of the nearest
# leaf buffer. The branches below that net were balanced without the new
# gate, so its load there moves them all, SRAM clock chains included; the
# clock and gate reports of the checks show by how much.
set free_sinks {}
foreach item $clock_pins {
  lassign $item name pin domain
  set inst [eco_find_inst $name]
  if {![dict exists $leaves $domain]} {
    error "eco patch: $name is clocked by $domain, which has no leaf net"
  }
  if {![string match ICG* [[$inst getMaster] getName]]} {
    lassign [centre $inst] x y
    dict lappend free_sinks $domain [list $x $y [$inst findITerm $pin]]
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {![$iterm isOutputSignal]} {
      lassign [centre [$iterm getInst]] x y
      lappend sinks [list $x $y $iterm]
    }
  }
  if {![llength $sinks]} {
    error "eco patch: the new gate $name clocks nothing"
  }
  set place [centre_of $sinks]
  $inst setLocation {*}$place
  set model [driver_of [nearest_net [dict get $leaves $domain] $place]]

  # A clock without gates in the base takes the gate one level above its
  # leaves, on the input of the nearest leaf buffer
  if {[dict exists $gate_nets $domain]} {
    set input [nearest_net [dict get $gate_nets $domain] $place]
  } else {
    set input [[$model findITerm A] getNet]
  }
  [$inst findITerm $pin] connect $input
  $gated setSigType CLOCK
  set buffers {}
  foreach group [sink_groups $sinks] {
    lappend buffers [[leaf_copy $model $gated $group] getName]
  }
  puts "eco patch: $name/$pin on [$input getName], with $buffers behind it"
}

# New registers on the free trees: copies of the nearest leaf buffer, at
# most leaf_size registers each
dict for {domain sinks} $free_sinks {
  foreach group [sink_groups $sinks] {
    set model [driver_of [nearest_net [dict get $leaves $domain] [centre_of $group]]]
    set buffer [leaf_copy $model [[$model findITerm A] getNet] $group]
    puts "eco patch: [$buffer getName] ([[$model getMaster] getName]) beside [$model getName] for [llength $group] $domain registers"
  }
}

# New registers behind a gate of the base join, as one more sink, the
# nearest leaf below that gate or below its clones, which share its enable
foreach item $gated_pins {
  lassign $item name pin gate_name
  set inst [eco_find_inst $name]
  set enable [[[eco_find_inst $gate_name] findITerm ENA] getNet]
  set below {}
  foreach iterm [$enable getITerms] {
    set gate [$iterm getInst]
    if {[string match ICG* [[$gate getMaster] getName]] && [[$iterm getMTerm] getName] eq "ENA"} {
      lappend below [[$gate findITerm GCLK] getNet]
    }
  }
  set gate_leaves {}
  for {set index 0} {$index < [llength $below]} {incr index} {
    set net [lindex $below $index]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "CLK" && $net ni $gate_leaves} {
        lappend gate_leaves $net
      } elseif {[string match BUF* $master]} {
        set output [[[$iterm getInst] getFirstOutput] getNet]
        if {$output ne "NULL"} {
          lappend below $output
        }
      }
    }
  }
  if {![llength $gate_leaves]} {
    error "eco patch: no register below $gate_name"
  }
  set leaf [nearest_net $gate_leaves [centre $inst]]
  [$inst findITerm $pin] connect $leaf
  puts "eco patch: $name/$pin on [$leaf getName], below $gate_name"
}

# Scan enables: the tree net of the nearest scan flop of the base. The
# spare flops are left out, because their SE is on a tie net.
set enable_sinks {}
foreach inst [$block getInsts] {
  if {[dict exists $base_insts [$inst getName]] && ![is_spare $inst] && [string match SDFH* [[$inst getMaster] getName]]} {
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

# Chain ends: the scan-out buffer of each chain, the net into it and the
# last flop, by the clock that the chain shifts on
proc chain_end {port} {
  set buffer [driver_of [$port getNet]]
  if {$buffer eq "NULL" || [$buffer findITerm A] eq "NULL"} {
    error "eco patch: [$port getName] has no buffer"
  }
  set net [[$buffer findITerm A] getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    if {[string match SDFH* [[$driver getMaster] getName]]} {
      return [list $buffer $net $driver]
    }
    if {[$driver findITerm A] eq "NULL"} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  error "eco patch: [$port getName] has no flop behind it"
}

set chains {}
foreach port [$block getBTerms] {
  if {[string match {scan_out\[*\]} [$port getName]]} {
    set end [chain_end $port]
    set clock [clock_root [[[lindex $end 2] findITerm CLK] getNet]]
    dict lappend chains $clock [list [$port getName] {*}$end]
  }
}

# The new flops of each clock go ahead of the scan-out of the chain of that
# clock whose last flop lies nearest, in nearest-neighbour order
foreach domain [lsort -unique [lmap item $scan_flops {lindex $item 1}]] {
  set flops {}
  foreach item $scan_flops {
    if {[lindex $item 1] eq $domain} {
      lappend flops [eco_find_inst [lindex $item 0]]
    }
  }
  if {![dict exists $chains $domain]} {
    error "eco patch: no scan chain shifts on $domain"
  }
  set middle [centre_of [lmap flop $flops {centre $flop}]]
  set best ""
  set best_distance 1e18
  foreach chain [dict get $chains $domain] {
    set d [distance $middle [centre [lindex $chain 3]]]
    if {$d < $best_distance} {
      set best $chain
      set best_distance $d
    }
  }
  lassign $best port buffer net last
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
  puts "eco patch: [llength $flops] $domain flops ahead of $port, after [$last getName]"
}

# The patch's own cells, which the repair step tells from its own
set channel [open $out/patch_insts.txt w]
foreach inst $new_insts {
  puts $channel [$inst getName]
}
close $channel
check_spares patch

write_db $out/e1_patch.odb
