# Supply feed points on the M9 straps, as a bump array above the block
# would give them, printed as the [power] sources of the sign-off configuration
#
# Usage: the router on this script with FLOW_OUT and PLATFORM_DIR set as for
# the flow; it reads 6_final.odb and prints TOML lines.

source [file dirname [info script]]/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $::env(FLOW_OUT)/6_final.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]

# A bump's pad is centred on the nearest strap of its net and feeds every
# strap of that net that it covers, at points along the strap across the pad

# Centres of each net's M9 straps, which run north to south
proc strap_centres {name} {
  set centres {}
  foreach wire [[[ord::get_db_block] findNet $name] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend centres [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
      }
    }
  }
  if {![llength $centres]} {
    error "power sources: $name has no M9 strap"
  }
  return $centres
}

# A slot further east in the controller's row sees the bump array shifted:
# BUMP_SHIFT_X (um) moves the array west by that much, modulo the pitch
set shift_x 0.0
if {[info exists ::env(BUMP_SHIFT_X)] && $::env(BUMP_SHIFT_X) ne ""} {
  set shift_x $::env(BUMP_SHIFT_X)
}

dict for {net offset} $bump_offsets {
  lassign $offset x_offset y_offset
  set x_offset [expr {fmod(fmod($x_offset * $bump_pitch - $shift_x, $bump_pitch) + $bump_pitch, $bump_pitch) / $bump_pitch}]
  set straps [strap_centres $net]
  set points {}
  for {set y [expr {$y_offset * $bump_pitch}]} {$y < $height} {set y [expr {$y + $bump_pitch}]} {
    for {set x [expr {$x_offset * $bump_pitch}]} {$x < $width} {set x [expr {$x + $bump_pitch}]} {
      # The pad is centred on the nearest strap of its net
      set pad_x ""
      foreach strap $straps {
        set centre [expr {[lindex $strap 0] / double($dbu)}]
        if {$pad_x eq "" || abs($centre - $x) < abs($pad_x - $x)} {
          set pad_x $centre
        }
      }
      foreach strap $straps {
        lassign $strap centre bottom top
        if {abs($centre / double($dbu) - $pad_x) > $bump_pad_width / 2.0} {
          continue
        }
        foreach step $bump_pad_points {
          set point_y [expr {$y + $step}]
          set point_dbu [expr {round($point_y * $dbu)}]
          if {$point_dbu >= $bottom && $point_dbu <= $top} {
            lappend points [format {["M9", %.3f, %.3f]} [expr {$centre / double($dbu)}] $point_y]
          }
        }
      }
    }
  }
  if {![llength $points]} {
    error "power sources: no pad of $net lies over one of its straps"
  }
  puts "sources.$net = \[[join $points {, }]\]"
}
