# Clock buffer sizes by load. The clock tree stage gives each buffer of the
# tree the weakest size that keeps the pins it drives within the tree's
# transition aim at SS; global routing makes stronger any whose net then
# reads over the grade's clock limit less the route margin, before the
# router runs, so that no clock net is left for the ECO.

# Clock buffers of the tree with a size in sizes, leaf buffers first, the
# root buffers (whose input is a port) left out
proc tree_buffers {block sizes} {
  set leaves {}
  set others {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match clkbuf* $name] || [[$inst getMaster] getName] ni $sizes} {
      continue
    }
    if {[llength [[[$inst findITerm A] getNet] getBTerms]]} {
      continue
    }
    if {[string match clkbuf_leaf* $name]} {
      lappend leaves $inst
    } else {
      lappend others $inst
    }
  }
  return [concat $leaves $others]
}

# Weakest size of each buffer that keeps its loads within target ps
proc size_clock_buffers {block sizes target} {
  set changed 0
  set buffers [tree_buffers $block $sizes]
  foreach inst $buffers {
    set cell [get_cells [$inst getName]]
    set net [get_nets [[[$inst getFirstOutput] getNet] getName]]
    set master [[$inst getMaster] getName]
    set chosen $master
    foreach candidate [lrange $sizes 0 [lsearch -exact $sizes $master]-1] {
      replace_cell $cell $candidate
      if {[load_slew $net] <= $target} {
        set chosen $candidate
        break
      }
    }
    replace_cell $cell $chosen
    if {$chosen ne $master} {
      incr changed
    }
  }
  puts "clock sizes: $changed of [llength $buffers] tree buffers made weaker to their loads for $target ps"
  return $changed
}

# Next stronger size for every buffer whose loads read over target ps
proc strengthen_clock_buffers {block sizes target} {
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![string match clkbuf* $name] || $master ni $sizes} {
      continue
    }
    set cell [get_cells $name]
    set net [get_nets [[[$inst getFirstOutput] getNet] getName]]
    set index [lsearch -exact $sizes $master]
    while {[load_slew $net] > $target && $index < [llength $sizes] - 1} {
      incr index
      replace_cell $cell [lindex $sizes $index]
    }
    if {[lindex $sizes $index] ne $master} {
      incr changed
    }
  }
  puts "clock sizes: $changed clock buffers made stronger for $target ps"
  return $changed
}
