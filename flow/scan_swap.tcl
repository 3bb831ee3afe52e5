# Scan swap: every DFFHQN becomes its SDFH twin, and every clock gate takes
# its test enable from scan_en

source [file dirname [info script]]/settings.tcl
set_thread_count $threads
read_kit
read_db $::env(FLOW_OUT)/2_floorplan.odb
run_hook scan_swap

set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan swap: scan_en has no net"
}

# Scan inputs stay low until the chains are stitched after global placement
set tie_master [$db findMaster $tie_low_cell]
set tie [odb::dbInst_create $block $tie_master scan_tie_low]
set tie_net [odb::dbNet_create $block scan_tie_low]
[$tie findITerm L] connect $tie_net

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(L|R|SL)$} $master_name -> drive flavour]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} {
    error "scan swap: $master_name has no scan twin"
  }

  # The scan flop takes over the name, so the register keeps its source name
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  $inst rename ${name}.unswapped
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm SI] connect $tie_net
  odb::dbInst_destroy $inst
  incr swapped
}

set gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set test_enable [$inst findITerm SE]
    if {[$test_enable getNet] ne $scan_enable} {
      $test_enable disconnect
      $test_enable connect $scan_enable
    }
    incr gates
  }
}

set left 0
foreach inst [$block getInsts] {
  if {[regexp {^DFF} [[$inst getMaster] getName]]} {
    incr left
  }
}
puts "scan swap: $swapped flops to scan flops, $gates clock gates on scan_en, $left flops left"
if {$left > 0} {
  error "scan swap: $left flops have no scan twin"
}

write_db $::env(FLOW_OUT)/3_scan.odb
