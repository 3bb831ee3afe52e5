# Planned buffer trees by region, built before the limit repair: one for the
# scan enable, and one for every other net of high fan-out. Left to that
# repair, the scan enable's 12,488 loads took 945 buffers of every size, and
# nets of over 64 loads some six buffers each. Here a net's loads are cut into
# regions, each region gets one buffer at the centre of its loads, and the
# buffers of one level are grouped the same way into the level above, until
# the net's own driver drives no more than the group count.

# Cuts a list of {pin x y} across its longer side into as few parts as
# hold at most count items each, two at a time, each cut in proportion to
# the parts on either side
proc region_split {items count} {
  set parts [expr {int(ceil([llength $items] / double($count)))}]
  if {$parts <= 1} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $items]
  set half [expr {int(round([llength $sorted] * ($parts / 2) / double($parts)))}]
  return [concat [region_split [lrange $sorted 0 $half-1] $count] \
                 [region_split [lrange $sorted $half end] $count]]
}

# Input pins of a net with their places in microns
proc net_load_places {net dbu} {
  set items {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    lappend items [list $iterm [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  return $items
}

# Builds a tree below a net: its loads are cut into regions of at most
# leaf_count, each region gets a leaf_cell at the centre of its loads, and
# each level above groups the buffers below by group_count with group_cell,
# until the net's own driver has no more than group_count loads. Returns the
# names of the tree's nets, the given net first.
proc region_tree {block net prefix leaf_count leaf_cell group_count group_cell} {
  set dbu [$block getDbUnitsPerMicron]
  set root [$net getName]
  set level 0
  set count $leaf_count
  set cell $leaf_cell
  set buffers {}
  while {[llength [net_load_places $net $dbu]] > $group_count} {
    incr level
    set regions [region_split [net_load_places $net $dbu] $count]
    set index 0
    foreach region $regions {
      set x 0.0
      set y 0.0
      set pins {}
      foreach item $region {
        lassign $item iterm item_x item_y
        set x [expr {$x + $item_x}]
        set y [expr {$y + $item_y}]
        lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
      set x [expr {$x / [llength $region]}]
      set y [expr {$y / [llength $region]}]
      set name ${prefix}_${level}_$index
      insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $y] \
        -buffer_name $name -net_name ${name}_net
      lappend buffers $name
      incr index
    }
    set count $group_count
    set cell $group_cell
  }
  set nets [list $root]
  foreach inst [$block getInsts] {
    if {[string match ${prefix}_* [$inst getName]]} {
      lappend nets [[[$inst getFirstOutput] getNet] getName]
    }
  }
  return [list $level [llength $buffers] $nets]
}

# The scan enable's tree, below the net that the port's buffer drives
proc scan_enable_tree {block port leaf_count leaf_cell group_count group_cell} {
  set net [[$block findBTerm $port] getNet]
  set loads [lmap iterm [$net getITerms] {if {[$iterm isOutputSignal]} continue; set iterm}]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set net [[[[lindex $loads 0] getInst] getFirstOutput] getNet]
  }
  lassign [region_tree $block $net ${port}_tree $leaf_count $leaf_cell $group_count $group_cell] levels buffers nets
  puts "scan enable tree: $buffers buffers in $levels levels below [$net getName]"
  return $nets
}

# Trees for every other signal net with more than min_loads loads, before
# the limit repair: that repair chains buffers of its own along such a net,
# some six to a net of over 64 loads. Clock nets and nets named in skip are
# left alone. Returns the number of buffers.
proc fanout_trees {block min_loads leaf_count leaf_cell group_count group_cell skip} {
  set dbu [$block getDbUnitsPerMicron]
  set targets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getName] in $skip} {
      continue
    }
    # A net that reaches a clock pin is the clock tree's, gated or not
    set loads 0
    set driver ""
    set clock 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        incr loads
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {CLK clk}} {
          set clock 1
        }
      }
    }
    if {$loads <= $min_loads || $driver eq "" || $clock} {
      continue
    }
    if {[string match TIE* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    lappend targets $net
  }
  set total 0
  set index 0
  foreach net $targets {
    lassign [region_tree $block $net fanout_tree_$index $leaf_count $leaf_cell $group_count $group_cell] levels buffers nets
    incr total $buffers
    incr index
  }
  puts "fan-out trees: $total buffers on [llength $targets] nets of over $min_loads loads"
  return $total
}
