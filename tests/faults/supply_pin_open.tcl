# deliberate test bug: the VDD pin of the first placed standard cell is disconnected from the grid
read_db build/flow/5_1_global.odb
set block [ord::get_db_block]
set cut ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "POWER" && [$iterm getNet] ne "NULL"} {
      set cut $iterm
      break
    }
  }
  if {$cut ne ""} {
    break
  }
}
if {$cut eq ""} {
  error "supply pin open: no standard cell has a connected power pin"
}
puts "supply pin open: [[$cut getInst] getName]/[[$cut getMTerm] getName]"
$cut disconnect

write_db build/flow/5_1_global.odb.partial
file rename -force build/flow/5_1_global.odb.partial build/flow/5_1_global.odb
