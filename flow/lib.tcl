# Layout flow library: kit, stage databases, constraints and the checks that every stage makes

source flow/kit.tcl
source flow/settings.tcl

set flow_dir $::env(FLOW_DIR)
set_thread_count $::env(THREADS)

# tool hooks
# The layout tool may add steps and options of its own. tools/ names them, so that these scripts keep to
# OpenROAD's commands, and another build runs them without the hooks.
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
  source $::env(LAYOUT_HOOKS)
}

proc tool_step {name args} {
  if {[info procs ::tool_step_$name] ne ""} {
    uplevel #0 [list ::tool_step_$name {*}$args]
  }
}

proc tool_options {command} {
  if {[info exists ::tool_options($command)]} {
    return $::tool_options($command)
  }
  return {}
}

# kit and corners
proc read_kit_libraries {corners} {
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    foreach lib [kit_libs $corner] {
      if {[llength $corners] > 1} {
        read_liberty -corner $corner $lib
      } else {
        read_liberty $lib
      }
    }
  }
}

proc read_kit_views {} {
  global kit_tech_lef kit_cell_lefs kit_macro_lefs
  read_lef -tech $kit_tech_lef
  foreach lef [concat $kit_cell_lefs $kit_macro_lefs] {
    read_lef -library $lef
  }
}

# stage databases
proc stage_path {stage suffix} {
  global flow_dir
  file join $flow_dir $stage $stage.$suffix
}

proc start_from_netlist {netlist top corners} {
  read_kit_views
  read_kit_libraries $corners
  read_verilog $netlist
  link_design $top
}

proc start_from_stage {stage corners} {
  read_kit_libraries $corners
  read_db [stage_path $stage odb]
}

proc save_stage {stage args} {
  file mkdir [file dirname [stage_path $stage odb]]
  write_db [stage_path $stage odb]
  if {"def" in $args} {
    write_def [stage_path $stage def]
  }
  # Tap cells have no function and no Liberty view, so the netlist leaves them out.
  if {"verilog" in $args} {
    write_verilog -remove_cells [list $::kit_tap_cell] [stage_path $stage v]
  }
}

# messages of one step, as text
proc capture_log {stage name script} {
  set path [file join [file dirname [stage_path $stage odb]] $name.log]
  file mkdir [file dirname $path]
  log_begin $path
  set failed [catch {uplevel 1 $script} result]
  log_end
  set channel [open $path]
  set text [read $channel]
  close $channel
  if {$failed} {
    error $result
  }
  return $text
}

# tie cells shared by macro
# Each tie cell that holds pins of one macro alone joins the others of its kind at that macro, and the one
# nearest their middle stays. Repair would part a tie net of so many pins again, so the shared ones are
# marked dont_touch: a constant needs no buffering.
proc share_macro_ties {} {
  set block [ord::get_db_block]
  set groups {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^TIE(HI|LO)} [$master getName]]} continue
    set output NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output $iterm
      }
    }
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set net [$output getNet]
    set macros {}
    foreach iterm [$net getITerms] {
      if {$iterm ne $output} {
        dict set macros [$iterm getInst] 1
      }
    }
    if {[llength [$net getBTerms]] || [dict size $macros] != 1} continue
    set macro [lindex [dict keys $macros] 0]
    if {![[$macro getMaster] isBlock]} continue
    dict lappend groups [list [$macro getName] [$master getName]] $inst
  }
  set removed 0
  dict for {key ties} $groups {
    set ties [lmap entry [lsort -integer -index 1 [lmap tie $ties { list $tie [[$tie getBBox] yMin] }]] { lindex $entry 0 }]
    set keeper [lindex $ties [expr {[llength $ties] / 2}]]
    set shared_net [[$keeper findITerm [tie_output_name $keeper]] getNet]
    foreach tie $ties {
      if {$tie eq $keeper} continue
      set net [[$tie findITerm [tie_output_name $tie]] getNet]
      foreach iterm [$net getITerms] {
        if {[$iterm getInst] ne $tie} {
          $iterm disconnect
          $iterm connect $shared_net
        }
      }
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $net
      incr removed
    }
    $keeper setDoNotTouch 1
    $shared_net setDoNotTouch 1
  }
  puts "ties: $removed tie cells removed, [dict size $groups] left, one for each macro and level"
  return $removed
}

proc tie_output_name {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getMTerm] getName]
    }
  }
  error "ties: [$inst getName] has no output"
}

# drivers sized by load
# Repair meets the slew limit on data nets mostly with buffers, which scan flops need on most outputs, since
# each has only QN. Each driver whose net comes within the aim of the limit first takes the next drive of its
# family and flavour, and repair buffers only what that leaves.
proc next_drive {master} {
  global kit_dont_use
  if {![regexp {^(\w+?)x(\d+)(_ASAP7_75t_\w+)$} [$master getName] -> base drive flavour]} {
    return NULL
  }
  foreach larger {2 3 4 5 6 8 10 11 12 13 16} {
    if {$larger <= $drive} continue
    set name "${base}x${larger}${flavour}"
    set blocked 0
    foreach pattern $kit_dont_use {
      if {[string match $pattern $name]} {
        set blocked 1
      }
    }
    set candidate [[ord::get_db] findMaster $name]
    if {!$blocked && $candidate ne "NULL"} {
      return $candidate
    }
  }
  return NULL
}

proc net_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    set pin [get_pins -quiet [$iterm getName]]
    if {[llength $pin]} {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return $worst
}

proc size_drivers_by_load {aim rounds} {
  set total 0
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics -placement
    set resized 0
    foreach inst [[ord::get_db_block] getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$master getType] ne "CORE" || [$inst isDoNotTouch]} continue
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        if {[llength [$net getBTerms]] || [net_slew $net] <= $aim} continue
        set larger [next_drive $master]
        if {$larger ne "NULL"} {
          $inst swapMaster $larger
          incr resized
        }
        break
      }
    }
    incr total $resized
    if {!$resized} break
  }
  estimate_parasitics -placement
  puts "sizing: $total drivers took a larger drive for a slew aim of $aim ps"
  return $total
}

# constraints
# The flow leaves scan_en free, so that shift paths are timed and repaired with the functional ones. Stages behind
# the clock tree read the constraints again with tree_built set, so that port budgets follow the tree.
proc read_constraints {stage {tree_built 0} {files {constraints/func.sdc}}} {
  global kit_rc kit_dont_use
  set ::scan_en_free 1
  set ::clock_tree_built $tree_built
  if {[info exists ::env(CLK_PERIOD_PS)]} {
    set ::clk_period_ps $::env(CLK_PERIOD_PS)
  }
  set text [capture_log $stage read_sdc {
    foreach file $files {
      read_sdc $file
    }
  }]
  # Warnings on the libraries' arcs (STA-1122) come whenever timing first runs at a corner, and are no faults of the constraints.
  set faults [lsearch -all -inline -not -regexp [regexp -all -inline -line {^\[(?:WARNING|ERROR) STA-[0-9]+\].*$} $text] {STA-1122}]
  if {[llength $faults]} {
    error "constraints: [llength $faults] lines were not applied as written, first: [lindex $faults 0]"
  }
  source $kit_rc
  set_dont_use $kit_dont_use
}

# The check holds scan_en at 0, as the functional mode does. An endpoint that only a maximum delay bounds, as at
# an asynchronous input, counts as constrained.
proc check_constraints {stage} {
  set_case_analysis 0 [get_ports scan_en]
  set text [capture_log $stage check_setup {
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
  }]
  set faults {}
  set listing 0
  foreach line [split $text "\n"] {
    if {[regexp {^Warning: There (?:is|are) \d+ unconstrained endpoints?} $line]} {
      set listing 1
    } elseif {[regexp {^Warning: } $line]} {
      set listing 0
      lappend faults $line
    } elseif {$listing && [regexp {^\s+(\S+)$} $line -> name]} {
      set pin [get_pins -quiet [string map {[ \\[ ] \\] * \\* ? \\?} $name]]
      if {![llength $pin] || ![llength [find_timing_paths -to $pin -path_delay max]]} {
        lappend faults "unconstrained endpoint $name"
      }
    }
  }
  unset_case_analysis [get_ports scan_en]
  if {[llength $faults]} {
    error "constraints: [llength $faults] faults, first: [lindex $faults 0] (check_setup.log beside [stage_path $stage odb])"
  }
  puts "constraints: every endpoint is constrained and every register clocked"
}

# sizes
proc block_area {predicate} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$predicate $master]} {
      set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
  }
  return $area
}

proc is_macro {master} {
  $master isBlock
}

proc is_logic_cell {master} {
  expr {![$master isBlock] && [$master getType] ni {CORE_WELLTAP CORE_SPACER}}
}

proc is_tap {master} {
  expr {[$master getType] eq "CORE_WELLTAP"}
}

proc is_decap {master} {
  expr {[$master getType] eq "CORE_SPACER" && [string match $::kit_decap_pattern [$master getName]]}
}

proc core_area {} {
  set core [[ord::get_db_block] getCoreArea]
  expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}
}

# Cell counts, logic area and threshold flavour shares, with taps and macros counted apart
proc cell_figures {} {
  set figures {cells 0 flops 0 spares 0 taps 0 fillers 0 decaps 0 decap_area_um2 0.0 macros 0 cell_area_um2 0.0}
  set flavours {R 0 L 0 SL 0}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      dict incr figures macros
    } elseif {[is_tap $master]} {
      dict incr figures taps
    } elseif {[is_decap $master]} {
      dict incr figures decaps
      dict set figures decap_area_um2 [expr {[dict get $figures decap_area_um2] +
        [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    } elseif {[$master getType] eq "CORE_SPACER"} {
      dict incr figures fillers
    } else {
      dict incr figures cells
      if {[string match spare_* [$inst getName]]} {
        dict incr figures spares
      }
      dict set figures cell_area_um2 [expr {[dict get $figures cell_area_um2] +
        [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
      if {[$master isSequential]} {
        dict incr figures flops
      }
      if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
        dict incr flavours $flavour
      }
    }
  }
  set total [dict get $figures cells]
  dict set figures cell_area_um2 [format %.1f [dict get $figures cell_area_um2]]
  dict set figures decap_area_um2 [format %.1f [dict get $figures decap_area_um2]]
  foreach {flavour name} {SL slvt_pct L lvt_pct R rvt_pct} {
    dict set figures $name [format %.2f [expr {$total ? 100.0 * [dict get $flavours $flavour] / $total : 0.0}]]
  }
  return $figures
}

# macro legality
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set boxes {}
  set faults {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is not fixed in place"
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
          [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        lappend faults "$name overlaps $other"
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {[llength $faults]} {
    error "macros: [join $faults {; }]"
  }
  puts "macros: [expr {[llength $boxes] / 2}] fixed inside the core, on grid, without overlap"
}

# supply connections
proc check_supplies {} {
  set faults {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $faults]} {
    error "supplies: [llength $faults] supply pins are not on a supply net, first [lindex $faults 0]"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
  puts "supplies: every supply pin is connected and both grids are whole"
}

# stage figures, one 'name value' line each
proc write_figures {stage figures} {
  set channel [open [file join [file dirname [stage_path $stage odb]] figures.txt] w]
  dict for {name value} $figures {
    puts $channel "$name $value"
    puts "figure $name $value"
  }
  close $channel
}

# timing figures
# Setup is that of the functional mode at the slow corner and hold that of the fast corner, with scan_en held
# at 0. A session with one corner reads both from it.
proc timing_figures {} {
  set corners [lmap corner [sta::corners] { $corner name }]
  set slow [expr {"slow" in $corners ? "slow" : [lindex $corners 0]}]
  set fast [expr {"fast" in $corners ? "fast" : [lindex $corners 0]}]
  set_case_analysis 0 [get_ports scan_en]
  set figures [dict create \
    setup_wns_ps [format %.1f [worst_slack -max -corner $slow]] \
    setup_tns_ps [format %.1f [total_negative_slack -max -corner $slow]] \
    hold_wns_ps [format %.1f [worst_slack -min -corner $fast]] \
    hold_tns_ps [format %.1f [total_negative_slack -min -corner $fast]]]
  unset_case_analysis [get_ports scan_en]
  return $figures
}

# clock figures
# Insertion delay is the mean arrival of the rising edge at the flops' clock pins, skew the spread of those
# arrivals, and the macros' spread is given against the same mean. All are at the slow corner.
proc report_clock_figures {stage} {
  set corners [lmap corner [sta::corners] { $corner name }]
  set slow [expr {"slow" in $corners ? "slow" : [lindex $corners 0]}]
  set figures {}
  foreach clock {clk hclk} {
    set flops {}
    set macros {}
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival eq "" || $arrival eq "INF"} continue
      if {[get_property [get_cells -of_objects $pin] ref_name] in $::kit_macros} {
        lappend macros $arrival
      } else {
        lappend flops $arrival
      }
    }
    if {![llength $flops]} {
      error "clocks: $clock reaches no flop"
    }
    set mean [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
    set low [tcl::mathfunc::min {*}$flops]
    set high [tcl::mathfunc::max {*}$flops]
    dict set figures ${clock}_insertion_ps [format %.1f $mean]
    dict set figures ${clock}_skew_ps [format %.1f [expr {$high - $low}]]
    if {[llength $macros]} {
      dict set figures ${clock}_macro_offset_ps [format "%.1f..%.1f" \
        [expr {[tcl::mathfunc::min {*}$macros] - $mean}] [expr {[tcl::mathfunc::max {*}$macros] - $mean}]]
    }
    puts [format "clocks: %s at %s, flops %.1f to %.1f ps (mean %.1f), %d macro pins" $clock $slow $low $high $mean [llength $macros]]
  }
  return $figures
}

# clock gates on the register tree
# Every macro clock pin hangs behind its own clock gate, and each gate must take its clock from the tree
# that reaches the flops, not from a branch of its own at the root.
proc check_clock_gates_on_tree {} {
  set faults {}
  set gates 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^ICG} [[$inst getMaster] getName]]} continue
    incr gates
    set net [[$inst findITerm CLK] getNet]
    if {[llength [$net getBTerms]]} {
      lappend faults "[$inst getName] is fed from the clock port"
    }
  }
  if {[llength $faults]} {
    error "clock gates: [llength $faults] not on the register tree, first: [lindex $faults 0]"
  }
  puts "clock gates: $gates gates take their clock from the tree"
}

# hold delay cells
proc allow_hold_cells {} {
  global kit_hold_cells
  unset_dont_use $kit_hold_cells
}

proc bar_hold_cells {} {
  global kit_hold_cells
  set_dont_use $kit_hold_cells
}

# global route overflow, from the final congestion table of its messages
proc global_route_overflow {text} {
  if {![regexp -line {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$} $text -> horizontal vertical total]} {
    error "global route: no congestion table in its messages"
  }
  return $total
}

# parasitics of the routed wires, for timing
# The timer takes extracted parasitics only from a SPEF file, which is kept beside the stage's database.
proc extract_routed {stage} {
  global kit_rcx_rules
  set path [file join [file dirname [stage_path $stage odb]] $stage.spef]
  extract_parasitics -ext_model_file $kit_rcx_rules
  write_spef $path
  read_spef $path
  return $path
}

# limits on the layout
# Slew and capacitance misses over all corners, and the largest slew at any pin of a clock net.
proc limit_figures {} {
  set clock_slew 0.0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
      set pin [get_pins -quiet [$iterm getName]]
      if {[llength $pin]} {
        set clock_slew [expr {max($clock_slew, [get_property $pin slew_max])}]
      }
    }
  }
  dict create max_slew_violations [sta::max_slew_violation_count] \
    max_capacitance_violations [sta::max_capacitance_violation_count] \
    clock_slew_max_ps [format %.1f $clock_slew]
}

# what an ECO round must mend
proc eco_faults {figures} {
  global clock_slew_limit_ps
  set faults {}
  foreach {name text} {setup_wns_ps "setup" hold_wns_ps "hold"} {
    if {[dict get $figures $name] < 0} {
      lappend faults "$text at [dict get $figures $name] ps"
    }
  }
  foreach name {max_slew_violations max_capacitance_violations} {
    if {[dict get $figures $name] > 0} {
      lappend faults "[dict get $figures $name] $name"
    }
  }
  if {[dict get $figures clock_slew_max_ps] > $clock_slew_limit_ps} {
    lappend faults "clock slew of [dict get $figures clock_slew_max_ps] ps"
  }
  return $faults
}

# places and masters of all instances, to find what an edit changed
proc instance_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $places
}

proc changed_nets {places} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] &&
        [dict get $places $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        dict set nets $net 1
      }
    }
  }
  dict keys $nets
}

# a figure of an earlier stage
proc stage_figure {stage name} {
  set channel [open [file join [file dirname [stage_path $stage odb]] figures.txt]]
  set text [read $channel]
  close $channel
  if {![regexp -line "^$name (.*)\$" $text -> value]} {
    error "figures: $stage has no $name"
  }
  return $value
}

# clock nets above the leaf level
# A clock net that drives no clock pin of a register or a macro lies above the leaf level. A gate's clock pin does
# not make a leaf, so nets into gates, and gate outputs that feed leaf buffers, keep to the clock layers.
proc upper_clock_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set leaf 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {([[$iterm getMTerm] getSigType] eq "CLOCK" && ![regexp {^ICG} [$master getName]]) || [$master isBlock]} {
        set leaf 1
        break
      }
    }
    if {!$leaf} {
      lappend nets $net
    }
  }
  return $nets
}
