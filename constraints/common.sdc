# Iocaste-MRA constraints shared by both modes, in ps and fF

# port groups
set fabric_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set fabric_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set fabric_scan_inputs [get_ports {scan_in[11]}]
set fabric_scan_outputs [get_ports {scan_out[11]}]

# clock uncertainty
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# aging and on-chip variation
set_timing_derate -late -cell_delay 1.113
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -net_delay 0.95

# macros with a typical view only
# The macros have no slow or fast Liberty, so they get 10% more on top of the block's derates, 1.113 x 1.10 late
# and 0.95 x 0.90 early.
foreach macro {fakeregfile_128x64 fakeram_256x128 fakeram7_256x32} {
  set_timing_derate -late -cell_delay 1.2243 [get_lib_cells */$macro]
  set_timing_derate -early -cell_delay 0.855 [get_lib_cells */$macro]
}

# transition limits
set_max_transition 75 [current_design]
set_max_transition -clock_path 40 [all_clocks]

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set fabric_outside [at_mean_arrival hclk]

# descriptor, north edge
set_input_delay {*}$core_outside -max 400 [get_ports {desc_valid desc_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {desc_valid desc_data[*]}]
set_output_delay {*}$core_outside -max 400 [get_ports desc_ready]
set_output_delay {*}$core_outside -min 0 [get_ports desc_ready]

# completion, south edge
set_input_delay {*}$core_outside -max 500 [get_ports cmpl_ready]
set_input_delay {*}$core_outside -min 0 [get_ports cmpl_ready]
set_output_delay {*}$core_outside -max 500 [get_ports {cmpl_valid cmpl_data[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {cmpl_valid cmpl_data[*]}]

# membership, east edge
set_input_delay {*}$core_outside -max 500 [get_ports {memb_valid memb_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {memb_valid memb_data[*]}]
set_output_delay {*}$core_outside -max 500 [get_ports memb_ready]
set_output_delay {*}$core_outside -min 0 [get_ports memb_ready]

# AHB-Lite, west edge
set_input_delay {*}$fabric_outside -max 1100 $fabric_inputs
set_input_delay {*}$fabric_outside -min 0 $fabric_inputs
set_output_delay {*}$fabric_outside -max 1100 $fabric_outputs
set_output_delay {*}$fabric_outside -min 0 $fabric_outputs

# scan, south edge
set_input_delay {*}$core_outside -max 200 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 200 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$fabric_outside -max 200 $fabric_scan_inputs
set_input_delay {*}$fabric_outside -min 0 $fabric_scan_inputs
set_output_delay {*}$fabric_outside -max 200 $fabric_scan_outputs
set_output_delay {*}$fabric_outside -min 0 $fabric_scan_outputs

# one functional clk period, in both modes
if {![info exists ::clk_period_ps]} {
  set ::clk_period_ps 1000
}

# reset synchronizers
# rst_n and hresetn are asynchronous and each enters only the first stage of a two-flop synchronizer, so the wire is bounded to one clk period.
set_max_delay -ignore_clock_latency $::clk_period_ps -from [get_ports {rst_n hresetn}]
# A reset edge is asynchronous to both clocks, so it has no hold check.
set_false_path -hold -from [get_ports {rst_n hresetn}]

# clk and hclk handshake
# The only paths between the clocks are the request and acknowledge lines and the reset states, each into a two-flop
# synchronizer, and the request and response words that the handshake holds stable. Both directions are bounded to one clk period.
set_max_delay -ignore_clock_latency $::clk_period_ps -from [get_clocks hclk] -to [get_clocks clk]
# The fabric to core crossings are asynchronous, so they have no hold check.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
# The core to fabric crossings have the same bound.
set_max_delay -ignore_clock_latency $::clk_period_ps -from [get_clocks clk] -to [get_clocks hclk]
# The core to fabric crossings are asynchronous, so they have no hold check.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
