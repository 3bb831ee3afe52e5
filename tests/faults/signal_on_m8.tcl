# deliberate test bug: the routed signal net m_axis_tvalid gets 5 um of M8 from the start of its first wire piece
read_db build/flow/6_final.odb
set block [ord::get_db_block]
set net [$block findNet m_axis_tvalid]
if {$net eq "NULL" || [$net getWire] eq "NULL"} {
  error "signal on M8: m_axis_tvalid is missing or not routed"
}

# start of the first wire piece
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
$shapes begin [$net getWire]
set start ""
while {[$shapes next $shape]} {
  if {![$shape isVia]} {
    set box [$shape getBox]
    set start [list [$box xMin] [expr {([$box yMin] + [$box yMax]) / 2}]]
    break
  }
}
if {$start eq ""} {
  error "signal on M8: m_axis_tvalid has no wire piece"
}
lassign $start x y
set length [expr {round(5.0 * [$block getDbUnitsPerMicron])}]

set encoder [odb::dbWireEncoder]
$encoder append [$net getWire]
$encoder newPath [[ord::get_db_tech] findLayer M8] ROUTED
$encoder addPoint $x $y
$encoder addPoint [expr {$x + $length}] $y
$encoder end

write_db build/flow/6_final.odb.partial
file rename -force build/flow/6_final.odb.partial build/flow/6_final.odb
