# Timing reports of the final layout, one session for each mode and corner

source flow/lib.tcl

set mode $::env(TIMING_MODE)
set tag $::env(TIMING_CORNER)
set netlist $::env(TIMING_NETLIST)
set spef $::env(TIMING_SPEF)
set sdc $::env(TIMING_SDC)
set report_dir $::env(TIMING_REPORT_DIR)
set stage timing_${mode}_$tag
set top $::env(DESIGN_TOP)

foreach {what path} [list netlist $netlist parasitics $spef constraints $sdc] {
  if {![file isfile $path]} {
    error "timing: no $what file $path"
  }
}
set corner ""
foreach {name corner_tag} [array get kit_corner_tag] {
  if {$corner_tag eq $tag} {
    set corner $name
  }
}
if {$corner eq ""} {
  error "timing: the kit has no corner $tag"
}
file mkdir $report_dir [file dirname [stage_path $stage odb]]

# messages of a step that must hold no warning
proc quiet_step {name script {allowed {}}} {
  set text [uplevel 1 [list capture_log $::stage $name $script]]
  set faults [regexp -all -inline -line {^(?:\[(?:WARNING|ERROR) [A-Z]+-[0-9]+\]|Warning:|Error:).*$} $text]
  if {$allowed ne ""} {
    set faults [lsearch -all -inline -not -regexp $faults $allowed]
  }
  if {[llength $faults]} {
    error "timing: $name gave [llength $faults] warnings, first: [lindex $faults 0]"
  }
  return $text
}

# design and parasitics of this corner
start_from_netlist $netlist $top [list $corner]
quiet_step read_spef {
  read_spef $spef
}

# constraints as written
# scan_en stays under the mode's own case analysis, unlike in the layout stages, and port budgets refer to the
# built tree. Warnings on the libraries' arcs (STA-1122) are no faults of the constraints.
set ::scan_en_free 0
set ::clock_tree_built 1
quiet_step read_sdc {
  read_sdc $sdc
} {STA-1122}
set_propagated_clock [all_clocks]

# parasitics on every driven net
set text [capture_log $stage annotation {
  report_parasitic_annotation -report_unannotated
}]
set unloaded 0
set missing {}
foreach line [split $text "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  set pattern [string map {[ \\[ ] \\] * \\* ? \\?} $name]
  set driver [get_pins -quiet $pattern]
  if {![llength $driver]} {
    set driver [get_ports -quiet $pattern]
  }
  set net {}
  if {[llength $driver]} {
    set net [get_nets -quiet -of_objects $driver]
  }
  if {$net ni {{} NULL} && [llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    lappend missing $name
  } else {
    incr unloaded
  }
}
if {[llength $missing]} {
  error "timing: [llength $missing] driven nets have no parasitics in $spef, first at [lindex $missing 0]"
}
set annotation "every driven net annotated ($unloaded outputs without a load have none)"

# registers without a clock
set text [capture_log $stage check_setup {
  check_setup -verbose -no_clock
}]
if {[regexp -line {^Warning: .*} $text fault]} {
  error "timing: $fault"
}

# constraints in force
# The derates and uncertainties are read back from the timer, so that each header states what was applied.
proc constraints_in_force {} {
  set path [file join [file dirname [stage_path $::stage odb]] in_force.sdc]
  write_sdc -no_timestamp $path
  set channel [open $path]
  set lines [lsearch -all -inline -regexp [split [read $channel] "\n"] {^set_(timing_derate|clock_uncertainty) }]
  close $channel
  set derates {}
  foreach line $lines {
    if {![string match set_timing_derate* $line]} continue
    if {![regexp {^set_timing_derate ((?:-\w+ )+)([0-9.]+)(?: \[get_lib_cells \{([^\}]+)\}\])?$} $line -> flags value cells]} {
      error "timing: derate not understood: $line"
    }
    set edges [lsearch -all -inline -regexp $flags {^-(early|late)$}]
    set kinds [lsearch -all -inline -regexp $flags {^-(cell_delay|net_delay)$}]
    if {![llength $kinds]} {
      set kinds {-cell_delay -net_delay}
    }
    foreach edge $edges {
      foreach kind $kinds {
        dict set derates [list $cells [string trimleft $edge -] [string trimleft $kind -]] [expr {double($value)}]
      }
    }
  }
  if {![dict exists $derates [list {} late cell_delay]]} {
    error "timing: the constraints set no late cell derate"
  }
  return [list $derates $lines]
}

proc derate_text {derates cells} {
  set parts {}
  foreach {edge kind} {late cell_delay late net_delay early cell_delay early net_delay} {
    if {[dict exists $derates [list $cells $edge $kind]]} {
      lappend parts "$edge [lindex [split $kind _] 0] [format %g [dict get $derates [list $cells $edge $kind]]]"
    }
  }
  join $parts ", "
}

# fresh derates
# The constraints' late cell derate is 6% aging times 5% on-chip variation (plan, Clocks, resets and modes). A fresh
# layout keeps the variation alone, so every late cell derate, the macros' too, is divided by the aging share.
set aging_share 1.06
proc set_late_cell_derates {derates scale} {
  dict for {key value} $derates {
    lassign $key cells edge kind
    if {$edge ne "late" || $kind ne "cell_delay"} continue
    set value [format %.4f [expr {$value * $scale}]]
    if {$cells eq ""} {
      set_timing_derate -late -cell_delay $value
    } else {
      set_timing_derate -late -cell_delay $value [get_lib_cells $cells]
    }
  }
}

# report header
proc write_header {channel check aging derates lines} {
  global top mode tag netlist spef sdc annotation
  set clocks [join [lmap clock [all_clocks] { format "%s %g ps" [get_name $clock] [get_property $clock period] }] ", "]
  set uncertainty {}
  foreach line [lsearch -all -inline $lines set_clock_uncertainty*] {
    if {![regexp {^set_clock_uncertainty -(setup|hold) ([0-9.]+) (\S+)$} $line -> kind value clock]} {
      error "timing: uncertainty not understood: $line"
    }
    lappend uncertainty "$clock $kind [format %g $value]"
  }
  set uncertainty [join $uncertainty ", "]
  puts $channel "Timing report of $top: mode $mode, corner $tag, $check, $aging"
  puts $channel "netlist      $netlist"
  puts $channel "parasitics   $spef, read in this corner's own session; $annotation"
  puts $channel "libraries    ASAP7 $tag NLDM, RVT, LVT and SLVT; the macros' typical views"
  puts $channel "constraints  $sdc as written, clocks propagated through the built tree, every register clocked"
  puts $channel "clocks       $clocks"
  puts $channel "uncertainty  $uncertainty (ps)"
  puts $channel "derates      [derate_text $derates {}]"
  set macros {}
  foreach key [dict keys $derates] {
    set cells [lindex $key 0]
    if {$cells ne "" && $cells ni $macros} {
      lappend macros $cells
    }
  }
  foreach cells [lsort $macros] {
    puts $channel "             [lindex [split $cells /] end]: [derate_text $derates $cells]"
  }
  if {$aging eq "fresh"} {
    puts $channel "aging        fresh: the constraints' late cell derates divided by the aging share of $::aging_share;\
      early, net and clock margins as written"
  } else {
    puts $channel "aging        aged: the constraints' late cell derates as written, $::aging_share aging times\
      on-chip variation"
  }
  if {$check ne "setup"} {
    puts $channel "exceptions   the constraints give the clk and hclk crossings and the reset inputs no hold check"
  }
  puts $channel "paths        in each group, the three worst endpoints of each path group, each with its worst path"
  puts $channel "units        ps, fF"
  puts $channel "in force, as the timer writes it back:"
  foreach line $lines {
    puts $channel "  $line"
  }
}

# path groups
proc macros_of {master} {
  get_cells -quiet -filter "ref_name == $master" *
}

proc ports_of {prefix direction} {
  get_ports -quiet -filter "direction == $direction" ${prefix}_*
}

# The timer's is_macro is false for the macros, whose Liberty does not mark them, so they are taken out by name.
proc flops_of {clock} {
  lmap cell [all_registers -clock $clock -edge_triggered] {
    if {[get_property $cell ref_name] in $::kit_macros} continue
    set cell
  }
}

set clk_flops [flops_of clk]
set hclk_flops [flops_of hclk]
set groups [list \
  [list "every path group" {setup hold} {}] \
  [list "clk register to register" {setup hold} [list -from $clk_flops -to $clk_flops]]]
foreach {master role} {fakeregfile_128x64 counter fakeram_256x128 chunk fakeram7_256x32 "group and membership"} {
  lappend groups [list "into the $role macros ($master)" {setup hold} [list -to [macros_of $master]]]
  lappend groups [list "out of the $role macros ($master)" {setup hold} [list -from [macros_of $master]]]
}
lappend groups [list "clock gate enables" {setup hold} [list -to [get_cells -quiet -filter "ref_name =~ ICG*" *]]]
foreach prefix {desc cmpl memb ahb scan} {
  lappend groups [list "${prefix}_* inputs" {setup hold} [list -from [ports_of $prefix input]]]
  lappend groups [list "${prefix}_* outputs" {setup hold} [list -to [ports_of $prefix output]]]
}
lappend groups \
  [list "hclk register to register" {setup hold} [list -from $hclk_flops -to $hclk_flops]] \
  [list "clk to hclk, bounded" {setup} [list -from [get_clocks clk] -to [get_clocks hclk]]] \
  [list "hclk to clk, bounded" {setup} [list -from [get_clocks hclk] -to [get_clocks clk]]] \
  [list "reset inputs, bounded" {setup} [list -from [get_ports {rst_n hresetn}]]]

set fields {slew cap input_pins fanout}

proc write_report {check aging} {
  global groups fields report_dir mode tag
  set delay [expr {$check eq "setup" ? "max" : "min"}]
  lassign [constraints_in_force] derates lines
  set name [join [list $mode $tag $check {*}[expr {$check eq "setup" ? {} : $aging}]] _]
  # The report takes its name only once it is whole, so that no part of one is left for the excerpt.
  set path [file join $report_dir $name.rpt]
  set channel [open $path.part w]
  write_header $channel $check $aging $derates $lines
  foreach group $groups {
    lassign $group title checks arguments
    if {$check ni $checks} continue
    foreach {option objects} $arguments {
      if {![llength $objects]} {
        close $channel
        error "timing: group '$title' names nothing for $option"
      }
    }
    if {![llength [find_timing_paths -path_delay $delay {*}$arguments -group_path_count 1]]} {
      close $channel
      error "timing: group '$title' has no $check path in $mode at $tag"
    }
    puts $channel "\n=== group: $title"
    with_output_to_variable text {
      report_checks -path_delay $delay {*}$arguments -group_path_count 3 -endpoint_path_count 1 \
        -fields $fields -digits 1
    }
    puts $channel $text
  }

  # worst path with its clock network
  set worst [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
  puts $channel "\n=== worst path, clock network expanded"
  with_output_to_variable text {
    report_checks -path_delay $delay -to [get_property $worst endpoint] -format full_clock_expanded \
      -fields $fields -digits 1
  }
  puts $channel $text
  close $channel
  file rename -force $path.part $path
  puts "timing: $path written, worst $check slack [format %.1f [get_property $worst slack]] ps"
}

# reports
lassign [constraints_in_force] aged_derates
foreach report $::env(TIMING_CHECKS) {
  switch $report {
    setup {
      write_report setup aged
    }
    hold_aged {
      write_report hold aged
    }
    hold_fresh {
      set_late_cell_derates $aged_derates [expr {1.0 / $aging_share}]
      lassign [constraints_in_force] fresh_derates
      if {[dict size $fresh_derates] != [dict size $aged_derates]} {
        error "timing: the fresh derates do not match the constraints' own"
      }
      dict for {key value} $aged_derates {
        if {[lrange $key 1 2] eq {late cell_delay}} {
          set value [expr {$value / $aging_share}]
        }
        if {![dict exists $fresh_derates $key] || abs([dict get $fresh_derates $key] - $value) > 1e-4} {
          error "timing: the fresh derate [join $key] did not take"
        }
      }
      write_report hold fresh
      set_late_cell_derates $aged_derates 1.0
    }
    default {
      error "timing: no report $report"
    }
  }
}
