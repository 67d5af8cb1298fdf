# Placement: global placement, scan chains by location, placement again, repair and legal places

source flow/lib.tcl
source flow/scan.tcl
source flow/spares.tcl

start_from_stage pdn slow
read_constraints place
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# tie cells, one for each load until placement
repair_tie_fanout

# first placement, for the chains' order
# Global placement only moves cells here. The netlist changes in the repair steps below, where they can be counted.
global_placement -timing_driven -keep_resize_below_overflow 0 -density $place_density

# spare cells
# The groups are placed and fixed once global placement has spread the logic, so the chains take their flops.
set spare_figures [insert_spare_groups]

# scan chains
stitch_scan_chains $scan_core_chains $scan_fabric_chains [list $sync_first_stage_pattern spare_*]
spare_flops_dont_touch 1

# placement again, with port buffers and the chains
buffer_ports
global_placement -incremental -timing_driven -keep_resize_below_overflow 0 -density $place_density

# shared tie cells
# The counter macros' write masks are tied high pin by pin, and once placed each macro keeps one tie cell.
share_macro_ties

# repair
size_drivers_by_load $slew_aim_ps $sizing_rounds
repair_design
tool_step repair_settings
repair_timing -setup
detailed_placement
global_connect
check_placement

# checks
check_scan_enable_tree
check_constraints place
check_macros
check_supplies

# figures
# Timing is that of the functional mode, with scan_en held at 0.
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max
set figures [cell_figures]
set macros [block_area is_macro]
set taps [block_area is_tap]
dict set figures utilization_pct [format %.2f [expr {100 * ([dict get $figures cell_area_um2] + $taps + $macros) / [core_area]}]]
dict set figures setup_wns_ps [format %.1f [worst_slack -max]]
dict set figures setup_tns_ps [format %.1f [total_negative_slack -max]]
set figures [dict merge $figures $spare_figures]
write_figures place $figures
unset_case_analysis [get_ports scan_en]

save_stage place def verilog
