# Iocaste-MRA functional mode

# clocks
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]

# scan held off
# The layout flow sets scan_en_free, so that shift paths are timed and get hold repair there too.
if {![info exists ::scan_en_free] || !$::scan_en_free} {
  # scan_en is 0 in functional operation
  set_case_analysis 0 [get_ports scan_en]
}

source [file join [file dirname [info script]] common.sdc]
