# Iocaste-MRA functional mode

# clocks
# clk_period_ps is the core clock's period. The layout flow sets it for a trial of a faster grade, and every
# other reader takes the released 1.0 ns.
if {![info exists ::clk_period_ps]} {
  set ::clk_period_ps 1000
}
create_clock -name clk -period $::clk_period_ps [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]

# scan held off
# The layout flow sets scan_en_free, so that shift paths are timed and get hold repair there too.
if {![info exists ::scan_en_free] || !$::scan_en_free} {
  # scan_en is 0 in functional operation
  set_case_analysis 0 [get_ports scan_en]
}

source [file join [file dirname [info script]] common.sdc]
