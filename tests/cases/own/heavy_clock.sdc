# One clock with the block's clock slew limit, in ps and fF
create_clock -name clk -period 1000 [get_ports clk]
set_max_transition -clock_path 40 [all_clocks]
