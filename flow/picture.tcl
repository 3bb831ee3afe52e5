# Picture of a layout from its DEF: the placed design for the run records,
# or the final one for the README

source [file dirname [info script]]/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The upper grid layers are left out so that the cells and the signal wire show
set block [ord::get_db_block]
set width [expr {double([[$block getDieArea] dx]) / [$block getDbUnitsPerMicron]}]
set options {}
foreach layer $::env(PICTURE_HIDDEN) {
  lappend options -display_option [list Layers/$layer false]
}
save_image -resolution [expr {$width / $::env(PICTURE_PIXELS)}] {*}$options [file normalize $::env(PICTURE_PNG)]
