# One clock with the block's clock slew limit and scan_en held at 1, as in shift mode, in ps and fF
create_clock -name clk -period 10000 [get_ports clk]
set_case_analysis 1 [get_ports scan_en]
set_max_transition -clock_path 40 [all_clocks]
