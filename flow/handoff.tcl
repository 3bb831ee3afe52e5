# Hand-off views of the final block, one mode at one corner a session

source [file dirname [info script]]/settings.tcl
set_thread_count $threads
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set out $::env(HANDOFF_OUT)
set reports $::env(FLOW_OUT)/reports
file mkdir $out $reports
if {$corner ni {slow fast} || $mode ni {func func_aged shift shift_aged}} {
  error "handoff: no views for mode '$mode' at corner '$corner'"
}
set corner_name [dict get {slow SS fast FF} $corner]
set functional [expr {$mode in {func func_aged}}]
set model_name calambac_dict_${mode}_[string tolower $corner_name]
set constraints constraints
if {[info exists ::env(HANDOFF_CONSTRAINTS)]} {
  set constraints $::env(HANDOFF_CONSTRAINTS)
}

# One corner per session: with both loaded the fast model takes the slow
# clock to output, which hides hold at the top
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
set corner_libs [dict get [list slow $slow_libs fast $fast_libs] $corner]
foreach lib [concat $corner_libs $macro_libs] {
  read_liberty $lib
}
read_db $::env(FLOW_OUT)/6_final.odb
run_hook handoff

# The ports' driving cell would be counted into every arc of the model, so
# the constraints are read without it. The derates that end up in force are
# noted for the model's header and for the arcs that are scaled below.
set ::clock_tree_built 1
set derates {}
rename set_driving_cell handoff_set_driving_cell
proc set_driving_cell {args} {}
rename set_timing_derate handoff_set_timing_derate
proc set_timing_derate {args} {
  set side [expr {"-late" in $args ? "late" : "early"}]
  set kind [expr {"-net_delay" in $args ? "wire" : "cell"}]
  set value [lsearch -inline -regexp $args {^[0-9.]+$}]
  set last [lindex $args end]
  if {$last ne $value && ![string match -* $last]} {
    set kind sram
  }
  dict set ::derates $kind $side $value
  uplevel 1 [list handoff_set_timing_derate {*}$args]
}
read_sdc $constraints/$mode.sdc
rename set_timing_derate {}
rename handoff_set_timing_derate set_timing_derate
rename set_driving_cell {}
rename handoff_set_driving_cell set_driving_cell
foreach kind {cell wire sram} {
  foreach side {late early} {
    if {![dict exists $derates $kind $side]} {
      error "handoff: $constraints/$mode.sdc sets no $side $kind derate"
    }
  }
}

# The kit has one set of extraction rules, so both corners read the same
# wires. The func_aged session of each corner extracts them for the others.
set spef $out/calambac_dict_$corner.spef
if {$mode eq "func_aged"} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
}
read_spef $spef

# A written view starts with a comment line that stamps the writer; ours
# takes its place
proc replace_stamp {path header} {
  set channel [open $path]
  set lines [split [read $channel] \n]
  close $channel
  if {![regexp {^(#.*|/\*.*\*/)$} [lindex $lines 0]]} {
    error "handoff: [file tail $path] does not start with the writer's stamp"
  }
  set channel [open $path w]
  puts -nonewline $channel [join [concat $header [lrange $lines 1 end]] \n]
  close $channel
}

# Constraints of the mode as the controller reads them around the block, from
# the slow session. The grade's derates and transition limits are left to the
# grade file beside it, so that a new grade needs no new SDC.
if {$corner eq "slow"} {
  set sdc $out/calambac_dict_$mode.sdc
  write_sdc -no_timestamp $sdc
  set channel [open $sdc]
  set lines [split [read $channel] \n]
  close $channel
  set kept {}
  set dropped 0
  foreach line $lines {
    if {[regexp {^set_(timing_derate|max_transition) } $line]} {
      incr dropped
    } elseif {$line eq "# Design Rules"} {
      lappend kept "# Long-life grade: derates and transition limits"
      lappend kept "set grade_mode [expr {[string match *_aged $mode] ? "aged" : "fresh"}]"
      lappend kept {source [file join [file dirname [info script]] long_life.tcl]}
      lappend kept "unset grade_mode"
    } elseif {![string match "# libraries:*" $line]} {
      lappend kept $line
    }
  }
  if {!$dropped || "unset grade_mode" ni $kept} {
    error "handoff: no derates or design rules found in the written constraints of $mode"
  }
  set channel [open $sdc w]
  puts -nonewline $channel [join $kept \n]
  close $channel
  replace_stamp $sdc [list \
    "# Calambac-DICT constraints, mode $mode, written by flow/handoff.tcl from 6_final.odb and" \
    "# $constraints/$mode.sdc without its set_driving_cell lines. Port budgets count from the" \
    "# clock pin of the register nearest the mean clock arrival at the slow corner. It sources" \
    "# long_life.tcl from its own folder."]
}

# Timing model and port slacks of the functional modes
if {$functional} {
  # Worst slack at each port, for the model's check against the flat block
  set ports_report [open $reports/handoff_ports_${mode}_$corner.txt w]
  puts $ports_report "# Written by flow/handoff.tcl from 6_final.odb: worst slack at each port in ps, mode $mode, corner $corner, no driving cell"
  foreach port [lsort [lmap object [concat [all_inputs] [all_outputs]] {get_full_name $object}]] {
    set object [get_ports $port]
    set setup [get_property $object slack_max]
    set hold [get_property $object slack_min]
    puts $ports_report [format "%-22s %-6s %s %s" $port [get_property $object direction] $setup $hold]
  }
  close $ports_report

  # Paths between the ports and the SRAMs, which would rest on their typical views
  set macro_inputs {}
  set macro_clocks {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] eq $macro_clock_pin} {
          lappend macro_clocks $pin
        } else {
          lappend macro_inputs $pin
        }
      }
    }
  }
  set sram_paths [expr {[llength [find_timing_paths -from [all_inputs] -to $macro_inputs]] \
    + [llength [find_timing_paths -from $macro_clocks -to [all_outputs]]]}]

  # Timing model
  set lib $out/$model_name.lib
  write_timing_model -library_name $model_name -cell_name calambac_dict $lib

  # write_timing_model leaves the derates off the clock-to-output and clock
  # tree arcs, while its setup and hold arcs carry them. We scale those delay
  # tables by the cell derates: late for the groups of latest times, early for
  # the groups with an sdf_cond, which hold the earliest ones. Wires take the
  # cell figure too, which errs on the safe side by a few picoseconds.
  set scaled {rising_edge falling_edge max_clock_tree_path min_clock_tree_path}
  set channel [open $lib]
  set lines [split [read $channel] \n]
  close $channel
  set result {}
  set type ""
  set early 0
  set table 0
  set groups 0
  foreach line $lines {
    if {[regexp {^\s*timing\(\) \{} $line]} {
      set type ""
      set early 0
    } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
      set early [expr {$type eq "min_clock_tree_path"}]
    } elseif {[regexp {^\s*sdf_cond :} $line]} {
      set early 1
    } elseif {[regexp {^\s*cell_(rise|fall)\(} $line]} {
      set table [expr {$type in $scaled}]
      incr groups $table
    } elseif {[regexp {^\s*\}} $line]} {
      set table 0
    } elseif {$table} {
      set factor [dict get $derates cell [expr {$early ? "early" : "late"}]]
      set values [regexp -all -inline -- {-?[0-9.]+(?:[eE][-+]?[0-9]+)?} [regsub {^\s*values\(} $line ""]]
      set scaled_values [lmap value $values {format %.2f [expr {$value * $factor}]}]
      set line [regsub {\(?"[^"]*"} $line "[expr {[string match *values(* $line] ? "(" : ""}]\"[join $scaled_values ,]\""]
    }
    lappend result $line
  }
  if {!$groups} {
    error "handoff: no clock-to-output or clock tree table found in $model_name.lib"
  }
  set channel [open $lib w]
  puts -nonewline $channel [join $result \n]
  close $channel

  set flavours [lmap flavour $cell_flavours {dict get {L LVT R RVT SL SLVT} $flavour}]
  set header [list \
    "/* Calambac-DICT timing model, mode $mode, $corner_name corner." \
    "   Written by flow/handoff.tcl from 6_final.odb with write_timing_model, with only the" \
    "   $corner_name views loaded, from $constraints/$mode.sdc without its set_driving_cell lines," \
    "   on the extracted wires of calambac_dict_$corner.spef." \
    "   Derates: cells [dict get $derates cell late] late and [dict get $derates cell early] early, wires [dict get $derates wire late] and [dict get $derates wire early]," \
    "   SRAMs [dict get $derates sram late] and [dict get $derates sram early]. The clock-to-output and clock tree tables are" \
    "   scaled by the cell derates after writing, since the writer leaves them out there." \
    "   Cells: the kit's [join $flavours { and }] views at $corner_name." \
    "   SRAMs: [join [lmap path $macro_libs {file tail $path}] { and }], typical corner only." \
    "   [expr {$sram_paths ? "Some ports have paths to or from an SRAM, so their arcs are estimates." : "No port has a path to or from an SRAM, so no arc here rests on their views."}] */"]
  replace_stamp $lib $header
}

# Views that do not depend on the mode or corner
if {$mode eq "func_aged" && $corner eq "slow"} {
  # Netlist
  write_verilog $out/calambac_dict.v

  # Pin order: every port with its edge, layer and centre, west to east on
  # each edge
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set rows {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pin [$bterm getBPins] {
      set box [lindex [$pin getBoxes] 0]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      set edge [expr {[$box yMax] == [$die yMax] ? "north" : [$box yMin] == [$die yMin] ? "south" : "side"}]
      lappend rows [list $edge $x $y [[$box getTechLayer] getName] [$bterm getName] [string tolower [$bterm getIoType]]]
    }
  }
  set pins [open $out/calambac_dict_pins.txt w]
  puts $pins "# Written by flow/handoff.tcl from 6_final.odb: edge, x and y of the pin centre in um, layer, port, direction"
  foreach row [lsort -index 0 [lsort -real -index 1 $rows]] {
    puts $pins [format "%-6s %9.3f %9.3f %-3s %-22s %s" {*}$row]
  }
  close $pins

  # Abstract. The supply pins are where the controller's bumps land: one pad
  # of each rail every bump pitch, centred on the nearest M9 strap of its net,
  # and the pin shapes are the pad's cover of that net's M8 and M9 straps. The
  # database in this session is changed for that and never written back.
  set die_width [expr {[$die dx] / double($dbu)}]
  set die_height [expr {[$die dy] / double($dbu)}]
  set half_pad [expr {round($bump_pad_width / 2.0 * $dbu)}]
  dict for {net offset} $bump_offsets {
    lassign $offset x_offset y_offset
    set straps {}
    foreach wire [[$block findNet $net] getSWires] {
      foreach box [$wire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] in {M8 M9}} {
          lappend straps $box
        }
      }
    }
    set m9_centres [lmap box $straps {
      if {[[$box getTechLayer] getName] ne "M9"} continue
      expr {([$box xMin] + [$box xMax]) / 2}
    }]
    if {![llength $m9_centres]} {
      error "handoff: $net has no M9 strap"
    }
    set bterm [$block findBTerm $net]
    foreach pin [$bterm getBPins] {
      odb::dbBPin_destroy $pin
    }
    set pin [odb::dbBPin_create $bterm]
    set shapes 0
    for {set y [expr {$y_offset * $bump_pitch}]} {$y < $die_height} {set y [expr {$y + $bump_pitch}]} {
      for {set x [expr {$x_offset * $bump_pitch}]} {$x < $die_width} {set x [expr {$x + $bump_pitch}]} {
        set x_dbu [expr {round($x * $dbu)}]
        set centre ""
        foreach candidate $m9_centres {
          if {$centre eq "" || abs($candidate - $x_dbu) < abs($centre - $x_dbu)} {
            set centre $candidate
          }
        }
        set y_dbu [expr {round($y * $dbu)}]
        set pad [list [expr {$centre - $half_pad}] [expr {$y_dbu - $half_pad}] [expr {$centre + $half_pad}] [expr {$y_dbu + $half_pad}]]
        foreach box $straps {
          set x1 [expr {max([$box xMin], [lindex $pad 0])}]
          set y1 [expr {max([$box yMin], [lindex $pad 1])}]
          set x2 [expr {min([$box xMax], [lindex $pad 2])}]
          set y2 [expr {min([$box yMax], [lindex $pad 3])}]
          if {$x1 < $x2 && $y1 < $y2} {
            odb::dbBox_create $pin [$box getTechLayer] $x1 $y1 $x2 $y2
            incr shapes
          }
        }
      }
    }
    if {!$shapes} {
      error "handoff: no pad of $net lies over one of its straps"
    }
    $pin setPlacementStatus FIRM
  }
  set lef_path $out/calambac_dict.lef
  write_abstract_lef -bloat_occupied_layers $lef_path

  # The writer's obstructions cover the whole die on every layer, pins
  # included, and many routers then take the pins as blocked. On each pin
  # layer we cut a window out of the obstruction around every pin shape, grown
  # by the layer's spacing to wide metal and clipped to the die, so a signal
  # pin's window runs from the die edge to its inner end plus that spacing. A
  # router may take the obstruction for wide metal, so the minimum spacing
  # would not do.
  set channel [open $lef_path]
  set lines [split [read $channel] \n]
  close $channel
  set tech [ord::get_db_tech]
  set units 0
  set section ""
  set windows {}
  foreach line $lines {
    set words [string map {; ""} $line]
    switch -regexp -- $line {
      {^\s*DATABASE MICRONS } { set units [lindex $words 2] }
      {^\s*PIN } { set section pin }
      {^\s*OBS$} { set section obs }
      {^\s*LAYER } { set layer [lindex $words 1] }
      {^\s*RECT } {
        if {$section eq "pin"} {
          set wide [expr {1000 * [$tech getDbUnitsPerMicron]}]
          set spacing [expr {round([[$tech findLayer $layer] getSpacing $wide $wide] * $units / double([$tech getDbUnitsPerMicron]))}]
          lassign [lmap value [lrange $words 1 4] {expr {round($value * $units)}}] x1 y1 x2 y2
          dict lappend windows $layer [list \
            [expr {max($x1 - $spacing, 0)}] [expr {max($y1 - $spacing, 0)}] \
            [expr {min($x2 + $spacing, round($die_width * $units))}] [expr {min($y2 + $spacing, round($die_height * $units))}]]
        }
      }
    }
  }
  if {!$units || ![dict size $windows]} {
    error "handoff: no units or no pin shapes read from [file tail $lef_path]"
  }

  # An obstruction less the windows, as the rectangles of horizontal bands,
  # each carried up while the band above has the same gap
  proc cut_windows {rect windows} {
    lassign $rect left bottom right top
    set cuts {}
    set levels [list $bottom $top]
    foreach window $windows {
      lassign $window x1 y1 x2 y2
      set x1 [expr {max($x1, $left)}]
      set y1 [expr {max($y1, $bottom)}]
      set x2 [expr {min($x2, $right)}]
      set y2 [expr {min($y2, $top)}]
      if {$x1 < $x2 && $y1 < $y2} {
        lappend cuts [list $x1 $y1 $x2 $y2]
        lappend levels $y1 $y2
      }
    }
    set levels [lsort -integer -unique $levels]
    set pieces {}
    set open {}
    foreach low [lrange $levels 0 end-1] high [lrange $levels 1 end] {
      set spans {}
      foreach cut $cuts {
        lassign $cut x1 y1 x2 y2
        if {$y1 <= $low && $y2 >= $high} {
          lappend spans [list $x1 $x2]
        }
      }
      set x $left
      set gaps {}
      foreach span [lsort -integer -index 0 $spans] {
        lassign $span x1 x2
        if {$x1 > $x} {
          lappend gaps [list $x $x1]
        }
        set x [expr {max($x, $x2)}]
      }
      if {$x < $right} {
        lappend gaps [list $x $right]
      }
      set next {}
      foreach gap $gaps {
        dict set next $gap [expr {[dict exists $open $gap] ? [dict get $open $gap] : $low}]
      }
      dict for {gap start} $open {
        if {![dict exists $next $gap]} {
          lappend pieces [list [lindex $gap 0] $start [lindex $gap 1] $low]
        }
      }
      set open $next
    }
    dict for {gap start} $open {
      lappend pieces [list [lindex $gap 0] $start [lindex $gap 1] $top]
    }
    return $pieces
  }

  set result {}
  set section ""
  set cut_layers {}
  foreach line $lines {
    set words [string map {; ""} $line]
    if {[regexp {^\s*OBS$} $line]} {
      set section obs
    } elseif {[regexp {^\s*LAYER } $line]} {
      set layer [lindex $words 1]
    } elseif {$section eq "obs" && [regexp {^(\s*)RECT } $line -> indent] && [dict exists $windows $layer]} {
      set rect [lmap value [lrange $words 1 4] {expr {round($value * $units)}}]
      foreach piece [cut_windows $rect [dict get $windows $layer]] {
        set numbers [lmap value $piece {regsub {\.?0+$} [format %.6f [expr {$value / double($units)}]] ""}]
        lappend result "${indent}RECT  [join $numbers] ;"
      }
      dict incr cut_layers $layer
      continue
    }
    lappend result $line
  }
  if {[dict size $cut_layers] != [dict size $windows]} {
    error "handoff: pins on [lsort [dict keys $windows]] but obstructions cut on [lsort [dict keys $cut_layers]]"
  }
  set channel [open $lef_path w]
  puts -nonewline $channel [join $result \n]
  close $channel
  dict for {layer shapes} $windows {
    puts "handoff: [llength $shapes] pin windows in the $layer obstruction"
  }

  replace_stamp $lef_path [list \
    "# Calambac-DICT abstract, written by flow/handoff.tcl from 6_final.odb. Signal pins on M5 at" \
    "# the die edge, supply pins under the bump pads (pitch $bump_pitch um, pad $bump_pad_width um), and" \
    "# obstructions over the whole die on every layer that the block uses, open around each pin" \
    "# by the layer's spacing to wide metal."]
}
