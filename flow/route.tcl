# Routing: global route and its congestion map, antennas, detailed route and fill

source flow/lib.tcl

start_from_stage cts {slow fast}
read_constraints route 1
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set stage_dir [file dirname [stage_path route odb]]

# clock layers
tool_step clock_layers [upper_clock_nets] [join $clock_layers -]

# global route
set global_log [capture_log route global_route {
  global_route -congestion_report_file [file join $stage_dir congestion.rpt] -verbose
}]
set overflow [global_route_overflow $global_log]
puts "global route: overflow $overflow"
if {$overflow > 0} {
  error "global route: $overflow gcell edges overflow, map in [file join $stage_dir congestion.rpt]"
}
estimate_parasitics -global_routing
set global_timing [timing_figures]
puts "global route: $global_timing"

# antennas
set antennas [check_antennas -report_file [file join $stage_dir antennas_global.rpt]]
if {$antennas} {
  repair_antennas
}

# detailed route
detailed_route -output_drc [file join $stage_dir drc.rpt] -verbose 1 {*}[tool_options detailed_route]
set drc_count [detailed_route_num_drvs]
set antennas [check_antennas -report_file [file join $stage_dir antennas.rpt]]

# fill
# Every gap takes the kit's decaps from the widest that fits, and the single-site filler closes what is left.
# Taps stay.
filler_placement $kit_fill_cells
global_connect
check_placement

# checks
check_macros
check_supplies

# figures
extract_routed route
set figures [cell_figures]
dict set figures global_route_overflow $overflow
dict for {name value} $global_timing {
  dict set figures global_$name $value
}
dict set figures drc_violations $drc_count
dict set figures antenna_violations $antennas
set figures [dict merge $figures [timing_figures]]
set figures [dict merge $figures [report_clock_figures route]]
write_figures route $figures

save_stage route def
