# Synthesis of the block with gatesyn, at the slow corner

lassign $argv out_dir
set top $::env(DESIGN_TOP)
set files $::env(DESIGN_FILES)
source flow/kit.tcl

set_thread_count $::env(THREADS)

# libraries
# The sequential library comes first, since the first file sets the time unit (ps), and the macros' views last.
foreach lib [kit_libs slow] {
  read_liberty $lib
}
# Physical views give the estimate of the layout its wires and the cells' sizes.
read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_macro_lefs] {
  read_lef $lef
}
# Scan flops stay out here, so that no enable is built from one, and the flow swaps every flop later.
set_dont_use [concat $kit_dont_use {SDF*_ASAP7*}]

# registers as written
# Registers keep their names and are neither dropped nor joined, so that sign-off can pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_n hresetn}

# Assertions describe the bench's checks, not hardware, so the netlist must not lean on them. Values that the
# language leaves free are fixed, as the word-level reference for the equivalence check needs.
read_rtl -top $top -ignore_assertions -undefined fixed {*}$files

# constraints
# scan_en stays free here, as in the layout flow. Sign-off holds it in each mode.
set ::scan_en_free 1
if {[info exists ::env(CLK_PERIOD_PS)]} {
  set ::clk_period_ps $::env(CLK_PERIOD_PS)
}
read_sdc -read_dir /opt/signoff constraints/func.sdc

# The word-level reading of the RTL, with the netlist's flops under their names, is the golden design of the
# register-by-register equivalence check.
synthesize -words [file join $out_dir words.v]

# results
report_results
report_cell_usage > [file join $out_dir cells.txt]
write_register_record [file join $out_dir registers.tsv]
write_netlist [file join $out_dir $top.v]
