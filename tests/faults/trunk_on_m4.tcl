# deliberate test bug: the clk trunk net out of the root buffer gets 5 um of M4 beside its first M6 piece
read_db build/flow/6_final.odb
set block [ord::get_db_block]
set loads [[[$block findBTerm clk] getNet] getITerms]
if {[llength $loads] != 1} {
  error "trunk on M4: clk drives [llength $loads] cells, not one root buffer"
}
set net [[[lindex $loads 0] getInst] getFirstOutput]
if {$net ne "NULL"} {
  set net [$net getNet]
}
if {$net eq "NULL" || [$net getWire] eq "NULL"} {
  error "trunk on M4: the root buffer's output net is missing or not routed"
}
set name [$net getName]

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
  error "trunk on M4: $name has no M6 wire"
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
