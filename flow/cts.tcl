# Clock tree: trees for clk and hclk above M4, macro gates on the register tree, then setup and hold repair

source flow/lib.tcl
source flow/scan.tcl
source flow/clock_gates.tcl
source flow/spares.tcl

start_from_stage place {slow fast}
read_constraints cts
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# clock wires
# Nets above the leaf level run on M5 to M7, so the tree is planned with the resistance of M6 and M7.
set_wire_rc -clock -layers $clock_wire_layers
estimate_parasitics -placement

# register clock gates
# Each gate sits at the centre of its registers and drives them itself, or through one level of leaf buffers.
set units [[ord::get_db_block] getDbUnitsPerMicron]
set gate_figures [place_register_gates $gate_leaf_limit [expr {round($gate_leaf_span * $units)}] \
  [expr {round($gate_region_span * $units)}] $gate_smallest $gate_leaf_buffer]
place_macro_gates [expr {round($macro_gate_offset * $units)}]
detailed_placement
global_connect

# The enables and test enables of the moved gates run further now, so their slew is repaired again.
estimate_parasitics -placement
repair_design
detailed_placement

# trees
# The trees start at the clock ports and end at the gates, which keep the nets behind them. The builder counts
# the delay behind each gate when it balances the tree. Gates and leaf buffers are sized on the first tree, and
# the second balances the sizes they took.
set clock_nets [lmap port {clk hclk} { [[[ord::get_db_block] findBTerm $port] getNet] getName }]
spare_flops_dont_touch 0
foreach pass {first second} {
  clock_tree_synthesis -clk_nets $clock_nets -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
    {*}[tool_options clock_tree_synthesis]
  if {$pass eq "first"} {
    set_propagated_clock [all_clocks]
    size_gate_drivers $clock_slew_aim_ps 4
    detailed_placement
  }
}
report_cts
check_clock_gates_on_tree
spare_flops_dont_touch 1

# timing behind the tree
# Port budgets count from the mean arrival at the registers, so the constraints are read again now.
read_constraints cts 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_figures cts

# setup
# Setup repair sizes cells only. With buffering allowed it laid some 9,000 buffers for a few paths that
# sizing alone closes with more slack.
tool_step repair_settings
repair_timing -setup -setup_margin $setup_margin_ps -skip_buffering {*}[tool_options repair_timing_setup]
detailed_placement

# hold
# The hold delay cells are barred with the other fractional drives, and only hold repair takes them.
# The constraints' early and late derates already make the fast corner's hold check pessimistic.
estimate_parasitics -placement
allow_hold_cells
repair_timing -hold -hold_margin $hold_margin_ps
bar_hold_cells
detailed_placement
global_connect
check_placement

# checks
estimate_parasitics -placement
check_scan_enable_tree
check_macros
check_supplies

# figures
set figures [cell_figures]
dict set figures utilization_pct [format %.2f [expr {100 * ([dict get $figures cell_area_um2] + [block_area is_tap] + [block_area is_macro]) / [core_area]}]]
set figures [dict merge $figures $gate_figures [timing_figures] [report_clock_figures cts]]
write_figures cts $figures

save_stage cts def verilog
