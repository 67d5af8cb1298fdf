# A counter macro moved onto the one of the bank above
set block [ord::get_db_block]
set counters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    lappend counters [$inst getName]
  }
}
set counters [lsort $counters]
set moved [$block findInst [lindex $counters 2]]
set other [[$block findInst [lindex $counters 0]] getBBox]
$moved setPlacementStatus PLACED
$moved setLocation [$other xMin] [expr {[$other yMin] + [ord::microns_to_dbu 1.0]}]
$moved setPlacementStatus FIRM
set case_check check_macros
