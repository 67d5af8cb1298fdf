# Idle power of the final layout: clocks running, no traffic, from the idle bench's dump

source flow/lib.tcl

set netlist $::env(IDLE_NETLIST)
set spef $::env(IDLE_SPEF)
set vcd $::env(IDLE_VCD)
set scope $::env(IDLE_SCOPE)
set window $::env(IDLE_WINDOW_NS)
set stated $::env(IDLE_MACRO_MW)
set report $::env(IDLE_REPORT)
set top $::env(DESIGN_TOP)

foreach {what path} [list netlist $netlist parasitics $spef dump $vcd] {
  if {![file isfile $path]} {
    error "idle power: no $what file $path"
  }
}

# design at the typical corner, which sign-off's power check takes
start_from_netlist $netlist $top typical
read_spef $spef
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# activity of the idle window
# The dump holds the window alone.
lassign $window start end
capture_log idle_power read_vcd {
  read_vcd -scope $scope $vcd
}
set text [capture_log idle_power annotation {
  report_activity_annotation
}]
if {![regexp -line {^vcd\s+(\d+)$} $text -> annotated] || ![regexp -line {^unannotated\s+(\d+)$} $text -> missing]} {
  error "idle power: no activity annotation read from the dump"
}
# As in sign-off's power check, the dump must give the activity of 95% of the pins.
if {$missing > 0.05 * ($annotated + $missing)} {
  error "idle power: the dump leaves $missing of [expr {$annotated + $missing}] pins without activity"
}

# power by group, in mW
set json_path [file join [file dirname [stage_path idle_power odb]] power.json]
report_power -format json -digits 4 > $json_path
set channel [open $json_path]
set text [read $channel]
close $channel
set groups {}
foreach name {Sequential Combinational Clock Macro Pad Total} {
  if {![regexp -nocase "\"$name\"\\s*:\\s*\\{(\[^\}\]*)\\}" $text -> body]} {
    error "idle power: report_power gave no group $name"
  }
  set values {}
  foreach field {internal switching leakage total} {
    if {![regexp "\"$field\"\\s*:\\s*(\[-0-9.eE+\]+)" $body -> value]} {
      error "idle power: no $field power for $name"
    }
    dict set values $field [expr {1000.0 * $value}]
  }
  dict set groups $name $values
}

# stated macro power
# Sign-off adds the specification's stated power of each macro to the Liberty figures.
set stated_mw 0.0
foreach {macro mw} $stated {
  set count [llength [get_cells -quiet -hierarchical -filter "ref_name == $macro"]]
  set stated_mw [expr {$stated_mw + $count * $mw}]
}

file mkdir [file dirname $report]
set channel [open $report w]
puts $channel "# idle power of $netlist at the typical corner, window $start to $end ns of the idle bench, in mW"
puts $channel [format "%-14s %9s %9s %9s %9s" group internal switching leakage total]
foreach name {Sequential Clock Combinational Macro Pad Total} {
  set values [dict get $groups $name]
  puts $channel [format "%-14s %9.3f %9.3f %9.3f %9.3f" $name [dict get $values internal] \
    [dict get $values switching] [dict get $values leakage] [dict get $values total]]
}
set liberty [dict get $groups Total total]
puts $channel [format "stated macro power %.3f" $stated_mw]
puts $channel [format "IDLE POWER %.3f mW (Liberty %.3f, stated macros %.3f)" [expr {$liberty + $stated_mw}] $liberty $stated_mw]
close $channel
puts [format "idle power: %.3f mW (Liberty %.3f, stated macros %.3f), report in %s" \
  [expr {$liberty + $stated_mw}] $liberty $stated_mw $report]
