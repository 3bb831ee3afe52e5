# deliberate test bug: the compact derivative's index bank 0 moves 10.8 um east, out from under its inner column
set database $::env(FLOW_OUT)/5_place.odb
read_db $database
set block [ord::get_db_block]
set bank [$block findInst u_index_store.u_bank0.u_macro]
lassign [$bank getLocation] x y
$bank setPlacementStatus PLACED
$bank setLocation [expr {$x + round(10.8 * [$block getDbUnitsPerMicron])}] $y
$bank setPlacementStatus FIRM
write_db $database.partial
file rename -force $database.partial $database
