# Weak drivers sized before any buffering. A net over its transition target
# gets the smallest stronger cell of its driver's function and threshold
# voltage that brings it under, and the limit repair buffers only what no
# size of its driver can carry.

# Stronger cells of the same function and threshold voltage, by area, for
# each master that sizing may change; cells that match a dont-use pattern
# are left out
proc driver_sizes {dont_use} {
  set families {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if {![regexp {^(.+?)x(\d+p\d+|\d+)f?_ASAP7_75t_([A-Z]+)$} $name -> stem drive vt]} {
        continue
      }
      set barred 0
      foreach pattern $dont_use {
        if {[string match $pattern $name]} {
          set barred 1
        }
      }
      if {$barred || ![llength [get_lib_cells -quiet */$name]]} {
        continue
      }
      dict lappend families $stem/$vt [list [expr {[$master getWidth] * [$master getHeight]}] $name]
    }
  }
  set sizes {}
  dict for {family members} $families {
    set names [lmap member [lsort -integer -index 0 $members] {lindex $member 1}]
    for {set index 0} {$index < [llength $names]} {incr index} {
      dict set sizes [lindex $names $index] [lrange $names $index+1 end]
    }
  }
  return $sizes
}

# Worst transition at the loads of a net, in the SDC's time unit
proc load_slew {net} {
  set worst 0
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

# One pass over every single-output cell whose master has stronger sizes.
# Nets named in skip are left alone. Returns the number of cells resized.
proc size_drivers {target sizes {skip {}}} {
  set resized 0
  foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {![dict exists $sizes $master] || ![llength [dict get $sizes $master]]} {
      continue
    }
    set pin [get_pins -quiet -of_objects $cell -filter "direction == output"]
    if {[llength $pin] != 1} {
      continue
    }
    # Clock buffers are the tree's to size
    if {[get_property $pin is_clock]} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    # An output that drives nothing reads as NULL
    if {![llength $net] || $net eq "NULL" || [get_full_name $net] in $skip} {
      continue
    }
    set slew [load_slew $net]
    if {$slew <= $target} {
      continue
    }
    set best $master
    set best_slew $slew
    foreach candidate [dict get $sizes $master] {
      replace_cell $cell $candidate
      set now [load_slew $net]
      # A size that gains under a picosecond is not worth its area
      if {$now < $best_slew - 1.0} {
        set best $candidate
        set best_slew $now
      }
      if {$now <= $target} {
        break
      }
    }
    replace_cell $cell $best
    if {$best ne $master} {
      incr resized
    }
  }
  return $resized
}

# Sizing passes until one resizes nothing, at most three: a driver made
# larger loads the net before it a little more
proc size_weak_drivers {target sizes {skip {}}} {
  set total 0
  for {set pass 1} {$pass <= 3} {incr pass} {
    set resized [size_drivers $target $sizes $skip]
    incr total $resized
    puts [format "size drivers: pass %d, %d cells made stronger for %.0f ps" $pass $resized $target]
    if {$resized == 0} {
      break
    }
  }
  return $total
}
