# Iocaste-MRA scan shift mode

# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]

# scan held on
# scan_en is 1 while the chains shift
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]
