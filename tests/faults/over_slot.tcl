# deliberate test bug: the compact derivative's die grows by 1.08 um to the east, past its slot
set database $::env(FLOW_OUT)/5_place.odb
read_db $database
set block [ord::get_db_block]
set die [$block getDieArea]
set grown [odb::Rect]
$grown init [$die xMin] [$die yMin] [expr {[$die xMax] + round(1.08 * [$block getDbUnitsPerMicron])}] [$die yMax]
$block setDieArea $grown
write_db $database.partial
file rename -force $database.partial $database
