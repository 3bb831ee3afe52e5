# Picture of the placed design for the README

source [file dirname [info script]]/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(FLOW_OUT)/5_place.def

# About 900 pixels across; the upper grid layers are left out so that the
# cells show
set block [ord::get_db_block]
set width [expr {double([[$block getDieArea] dx]) / [$block getDbUnitsPerMicron]}]
set options {}
foreach layer {M2 M3 M4 M5 M6 M7 M8 M9} {
  lappend options -display_option [list Layers/$layer false]
}
save_image -resolution [expr {$width / 900.0}] {*}$options [file normalize $::env(FLOW_OUT)/reports/place.png]
