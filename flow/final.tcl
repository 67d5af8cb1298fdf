# Final: the layout's DEF and netlist for sign-off, and its parasitics for the flow's own checks

source flow/lib.tcl

start_from_stage eco {slow fast}
read_constraints final 1
set_propagated_clock [all_clocks]
set top $::env(DESIGN_TOP)
set final_dir [file dirname [stage_path final odb]]

# layout and netlist
# The DEF is written before extraction, which drops the router's patches from the database.
write_def [file join $final_dir $top.def]
set physical {}
foreach master [[ord::get_db] getLibs] {
  foreach cell [$master getMasters] {
    if {[$cell getType] in {CORE_WELLTAP CORE_SPACER}} {
      lappend physical [$cell getName]
    }
  }
}
write_verilog -remove_cells $physical [file join $final_dir $top.v]

# parasitics
extract_routed final

# figures
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
set figures [cell_figures]
dict set figures utilization_pct [format %.2f [expr {100 * ([dict get $figures cell_area_um2] + [block_area is_tap] + [block_area is_macro]) / [core_area]}]]
set figures [dict merge $figures [timing_figures] [limit_figures] [report_clock_figures final]]
write_figures final $figures

save_stage final
