# Metal-only ECO step 2: routes the changed nets alone, on M2 to M7, in a
# scratch session from the DEF. The router moves any wire of a regular net
# that it finds in the way, so every other net becomes a special net here,
# its shapes held as fixed special wires; only the changed nets are left to
# route. eco/metal_wires.py writes their wires out for the final stage.

source flow/settings.tcl
set_thread_count $threads
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
set out $::env(ECO_OUT)
read_def $out/m1_connect.def

set block [ord::get_db_block]
set changed {}
set channel [open $out/changed_nets.txt]
foreach name [split [string trim [read $channel]] \n] {
  dict set changed $name 1
}
close $channel

set held 0
set shapes 0
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $net setSpecial
  set swire [odb::dbSWire_create $net ROUTED]
  set items [odb::dbWireShapeItr]
  $items begin $wire
  while {[$items next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
  incr held
}
puts "metal route: $held nets held as $shapes fixed shapes, [dict size $changed] nets to route"

# Leaf nets may use every signal layer; no net above a leaf is routed here
lassign [split $signal_layers -] bottom_layer top_layer
set_routing_layers -signal $signal_layers -clock $signal_layers
set reports $out/reports
global_route -congestion_report_file $reports/metal_route_congestion.rpt -verbose
detailed_route -output_drc $reports/metal_route_drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -verbose 1

if {[file size $reports/metal_route_drc.rpt] > 0} {
  error "metal route: the router left violations, see $reports/metal_route_drc.rpt"
}

# Every changed net is connected in full
set open_nets {}
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {[llength [concat [$net getITerms] [$net getBTerms]]] > 1 && [$net getWire] eq "NULL"} {
    lappend open_nets $name
  }
}
if {[llength $open_nets]} {
  error "metal route: unrouted nets $open_nets"
}

write_def $out/m2_scratch.def
