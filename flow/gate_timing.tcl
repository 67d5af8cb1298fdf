# Clock gate timing of the final layout at the slow corner in func: the worst enables into register gates, the
# clock at each gate against its registers, and the bank pipelines' add-and-bypass loop

source flow/lib.tcl
source flow/clock_gates.tcl

set netlist $::env(TIMING_NETLIST)
set spef $::env(TIMING_SPEF)
set report $::env(GATE_REPORT)
set top $::env(DESIGN_TOP)

start_from_netlist $netlist $top slow
read_spef $spef
set ::scan_en_free 0
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

file mkdir [file dirname $report]
set channel [open $report w]
puts $channel "Clock gate timing of $top: mode func, corner SS, aged, from $netlist and $spef (ps)"

# gates and the clock at their registers
# A gate's registers are the flops behind it, directly or through its leaf buffers.
proc gate_flops {gate} {
  set flops {}
  set nets [list [get_nets -of_objects [get_pins -of_objects $gate -filter "direction == output"]]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set ref [get_property $cell ref_name]
      if {[string match BUF* $ref]} {
        lappend nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      } elseif {[string match *DFF* $ref] || [string match SDF* $ref]} {
        lappend flops $pin
      }
    }
  }
  return $flops
}

set rows {}
foreach gate [get_cells -filter "ref_name =~ ICG*" *] {
  set flops [gate_flops $gate]
  if {![llength $flops]} continue
  set enable [get_pins -of_objects $gate -filter "lib_pin_name == ENA"]
  set slack [get_property $enable slack_max]
  set gate_arrival [get_property [get_pins -of_objects $gate -filter "lib_pin_name == CLK"] arrival_max_rise]
  set arrivals [lmap pin $flops { get_property $pin arrival_max_rise }]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  lappend rows [list $slack [get_full_name $gate] [llength $flops] $gate_arrival $mean]
}
set rows [lsort -real -index 0 $rows]
puts $channel ""
puts $channel "[llength $rows] register gates (copies included); the ten worst enables:"
puts $channel [format "%9s %6s %9s %9s %9s  %s" "slack" flops "clock@gate" "clock@regs" "earlier" gate]
foreach row [lrange $rows 0 9] {
  lassign $row slack name count gate_arrival mean
  puts $channel [format "%9.1f %6d %9.1f %9.1f %9.1f  %s" $slack $count $gate_arrival $mean \
    [expr {$mean - $gate_arrival}] $name]
}
set leads [lmap row $rows { expr {[lindex $row 4] - [lindex $row 3]} }]
puts $channel [format "the gates' clock pins see the edge %.1f to %.1f ps before their registers (mean %.1f)" \
  [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads] [expr {[tcl::mathop::+ {*}$leads] / [llength $leads]}]]

# worst enable path
puts $channel ""
puts $channel "worst enable path into a register gate:"
set enables [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "lib_pin_name == ENA"]
close $channel
report_checks -path_delay max -to $enables -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
set channel [open $report a]

# add-and-bypass loop
# The sum is made from the macro's read data or, through the bypass, from the write data register, and goes to the
# macro's write data and back into that register, which is now behind its gate.
set bypass [get_cells -filter "ref_name =~ *DF*" bank*.u_pipe_*.write_data_q*]
set counters [get_cells -filter "ref_name == fakeregfile_128x64" *]
puts $channel ""
puts $channel "worst path of the add-and-bypass loop into the write data registers:"
close $channel
report_checks -path_delay max -to $bypass -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
set channel [open $report a]
puts $channel ""
puts $channel "worst path of the add-and-bypass loop into the counter macros' write data:"
close $channel
report_checks -path_delay max -from [concat $counters $bypass] -to $counters -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $report
puts "gate timing: [llength $rows] register gates, worst enable slack [format %.1f [lindex $rows 0 0]] ps,\
  report in $report"
