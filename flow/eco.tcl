# ECO: timing on the extracted routed layout, and a round of repair and incremental routing where it misses

source flow/lib.tcl

start_from_stage route {slow fast}
read_constraints eco 1
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set stage_dir [file dirname [stage_path eco odb]]

# faults on the routed layout
extract_routed eco
set before [dict merge [timing_figures] [limit_figures]]
puts "eco: before $before"
set faults [eco_faults $before]

if {![llength $faults]} {
  puts "eco: nothing to mend, the routed layout passes on"
  set drc_count [stage_figure route drc_violations]
} else {
  puts "eco: mending [join $faults {, }]"

  # edits
  # Cells that stand keep their places, and only new and resized ones are legalized.
  remove_fillers
  set placed [instance_places]
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $eco_setup_margin_ps -skip_buffering
  allow_hold_cells
  repair_timing -hold -hold_margin $eco_hold_margin_ps
  bar_hold_cells
  detailed_placement
  global_connect

  # wires of the changed nets
  # A net whose cells were added, resized or moved loses its wire, so that the router lays it again.
  set changed [changed_nets $placed]
  foreach net $changed {
    odb::dbWire_destroy [$net getWire]
  }
  puts "eco: [llength $changed] nets to route again"
  global_route -end_incremental
  detailed_route -output_drc [file join $stage_dir drc.rpt] -verbose 1 {*}[tool_options detailed_route]
  set drc_count [detailed_route_num_drvs]
  filler_placement $kit_fill_cells
  global_connect
  check_placement
  extract_routed eco
}

# checks
check_macros
check_supplies

# figures
set figures [cell_figures]
dict set figures drc_violations $drc_count
dict set figures antenna_violations [check_antennas -report_file [file join $stage_dir antennas.rpt]]
set figures [dict merge $figures [timing_figures] [limit_figures] [report_clock_figures eco]]
write_figures eco $figures

save_stage eco def verilog
