# Hand-off views of the final layout, one view a session

source flow/lib.tcl

set view $::env(HANDOFF_VIEW)
set output $::env(HANDOFF_FILE)
set work_dir $::env(HANDOFF_WORK)
file mkdir [file dirname $output] $work_dir

# constraints without driving cells
# The timing model counts the driving cell of the clock port into every arc, so the view is written from copies
# of the constraints that leave set_driving_cell out.
proc model_constraints {dir} {
  foreach file [glob constraints/*.sdc] {
    set channel [open $file]
    set lines [split [read $channel] "\n"]
    close $channel
    set channel [open [file join $dir [file tail $file]] w]
    puts -nonewline $channel [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] "\n"]
    close $channel
  }
}

switch $view {
  abstract {
    start_from_stage final {}
    write_abstract_lef -bloat_occupied_layers $output
  }
  timing {
    # With several corners in one session, every view gets the slow corner's clock-to-output, so each corner
    # has a session of its own. scan_en stays free, as in the layout stages, so that the scan ports keep their arcs.
    start_from_stage final [list $::env(HANDOFF_CORNER)]
    read_spef [file join $flow_dir final final.spef]
    model_constraints $work_dir
    read_constraints handoff 1 [list [file join $work_dir func.sdc]]
    set_propagated_clock [all_clocks]
    report_checks -path_delay max -group_path_count 1 -format end
    report_checks -path_delay min -group_path_count 1 -format end
    # The model leaves out exceptions with -to, here those between clk and hclk, which bound only paths inside
    # the block.
    write_timing_model -library_name [file rootname [file tail $output]] $output
  }
  constraints {
    # The mode's own file, with scan_en held as the mode holds it. Each port budget refers to the register nearest
    # the mean clock arrival over the three corners.
    start_from_stage final {slow typical fast}
    read_spef [file join $flow_dir final final.spef]
    set ::clock_tree_built 1
    set text [capture_log handoff read_sdc {
      read_sdc [file join constraints $::env(HANDOFF_MODE).sdc]
    }]
    set faults [lsearch -all -inline -not -regexp [regexp -all -inline -line {^\[(?:WARNING|ERROR) STA-[0-9]+\].*$} $text] {STA-1122}]
    if {[llength $faults]} {
      error "handoff: [llength $faults] lines were not applied as written, first: [lindex $faults 0]"
    }
    set_propagated_clock [all_clocks]
    write_sdc $output
  }
  default {
    error "handoff: no view $view"
  }
}
puts "handoff: $view written to $output"
