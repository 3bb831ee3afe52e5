# Spares of the global placement made again from the current settings, for
# the spare check's fault run

source [file dirname [info script]]/../flow/settings.tcl
source [file dirname [info script]]/../flow/spares.tcl
read_kit
read_db $::env(FLOW_OUT)/5_1_global.odb
set block [ord::get_db_block]

set spare_nets [lsearch -all -inline -glob [lmap net [$block getNets] {$net getName}] ${spare_prefix}*]
foreach name $spare_nets {
  [$block findNet $name] setDoNotTouch 0
}
foreach inst [$block getInsts] {
  if {[is_spare $inst]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
}
foreach name $spare_nets {
  odb::dbNet_destroy [$block findNet $name]
}

insert_spares $block
write_def $::env(FLOW_OUT)/spare_trial.def
