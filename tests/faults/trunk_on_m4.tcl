# deliberate test bug: the clk trunk net clknet_3_0_0_clk gets 5 um of M4 beside its first M6 piece
read_db build/flow/6_final.odb
set block [ord::get_db_block]
set net [$block findNet clknet_3_0_0_clk]
if {$net eq "NULL" || [$net getWire] eq "NULL"} {
  error "trunk on M4: clknet_3_0_0_clk is missing or not routed"
}

# start of the first M6 piece
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
$shapes begin [$net getWire]
set start ""
while {[$shapes next $shape]} {
  if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M6"} {
    set box [$shape getBox]
    set start [list [$box xMin] [expr {([$box yMin] + [$box yMax]) / 2}]]
    break
  }
}
if {$start eq ""} {
  error "trunk on M4: clknet_3_0_0_clk has no M6 wire"
}
lassign $start x y
set length [expr {round(5.0 * [$block getDbUnitsPerMicron])}]

set encoder [odb::dbWireEncoder]
$encoder append [$net getWire]
$encoder newPath [[ord::get_db_tech] findLayer M4] ROUTED
$encoder addPoint $x $y
$encoder addPoint [expr {$x + $length}] $y
$encoder end

write_db build/flow/6_final.odb.partial
file rename -force build/flow/6_final.odb.partial build/flow/6_final.odb
