# A macro whose VDD pin was left off the supply net
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    [$inst findITerm VDD] disconnect
    break
  }
}
set case_check check_supplies
