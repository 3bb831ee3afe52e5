# deliberate test bug: work buffer 0's bank 0 data macro moves half a site east, off the placement grid
read_db build/flow/5_1_global.odb
set block [ord::get_db_block]
set inst [$block findInst u_work_buffer0.u_bank0_data.u_macro]
if {$inst eq "NULL"} {
  error "macro off grid: u_work_buffer0.u_bank0_data.u_macro is missing"
}
set half_site [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / 2}]
set status [$inst getPlacementStatus]
lassign [$inst getLocation] x y

# A fixed instance cannot move, so it is freed for the move and fixed again
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + $half_site}] $y
$inst setPlacementStatus $status

write_db build/flow/5_1_global.odb.partial
file rename -force build/flow/5_1_global.odb.partial build/flow/5_1_global.odb
