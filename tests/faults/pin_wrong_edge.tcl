# deliberate test bug: the m_axis_tvalid pin moves from the north edge straight down to the south edge
read_db build/flow/5_place.odb
set block [ord::get_db_block]
set bterm [$block findBTerm m_axis_tvalid]
set pins [$bterm getBPins]
if {[llength $pins] != 1} {
  error "pin wrong edge: m_axis_tvalid has [llength $pins] pins"
}
set box [lindex [[lindex $pins 0] getBoxes] 0]
set layer [$box getTechLayer]
set x0 [$box xMin]
set x1 [$box xMax]
set height [expr {[$box yMax] - [$box yMin]}]
set bottom [[$block getDieArea] yMin]
odb::dbBPin_destroy [lindex $pins 0]
set pin [odb::dbBPin_create $bterm]
odb::dbBox_create $pin $layer $x0 $bottom $x1 [expr {$bottom + $height}]
$pin setPlacementStatus PLACED
write_db build/flow/5_place.odb.partial
file rename -force build/flow/5_place.odb.partial build/flow/5_place.odb
