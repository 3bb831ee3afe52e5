# deliberate test bug: index bank 0 is turned to R0 in its own place, so its pins face west, away from bank 1
read_db build/flow/5_place.odb
set inst [[ord::get_db_block] findInst u_index_store.u_bank0.u_macro]
if {$inst eq "NULL" || [$inst getOrient] ne "MY"} {
  error "turned macro: u_index_store.u_bank0.u_macro is not placed MY"
}
set before [$inst getBBox]
set x [$before xMin]
set y [$before yMin]

# A fixed instance cannot be turned, so it is freed for the turn and fixed again
$inst setPlacementStatus PLACED
$inst setOrient R0
lassign [$inst getLocation] origin_x origin_y
set after [$inst getBBox]
$inst setLocation [expr {$origin_x + $x - [$after xMin]}] [expr {$origin_y + $y - [$after yMin]}]
$inst setPlacementStatus FIRM
write_db build/flow/5_place.odb.partial
file rename -force build/flow/5_place.odb.partial build/flow/5_place.odb
