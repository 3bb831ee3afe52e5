# deliberate test bug: the die grows by 1.08 um to the east, off the frozen outline
read_db build/flow/5_place.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set grown [odb::Rect]
$grown init [$die xMin] [$die yMin] [expr {[$die xMax] + round(1.08 * [$block getDbUnitsPerMicron])}] [$die yMax]
$block setDieArea $grown
write_db build/flow/5_place.odb.partial
file rename -force build/flow/5_place.odb.partial build/flow/5_place.odb
