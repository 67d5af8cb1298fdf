# A scan flop whose enable hangs on the scan_en port itself
set block [ord::get_db_block]
set port_net [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set enable [$inst findITerm SE]
    $enable disconnect
    $enable connect $port_net
    break
  }
}
set case_check check_scan_enable_tree
