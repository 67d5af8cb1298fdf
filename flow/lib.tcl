# Layout flow library: kit, stage databases, constraints and the checks that every stage makes

source flow/kit.tcl
source flow/settings.tcl

set flow_dir $::env(FLOW_DIR)
set_thread_count $::env(THREADS)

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

# constraints
# The flow leaves scan_en free, so that shift paths are timed and repaired with the functional ones. Stages behind
# the clock tree read the constraints again with tree_built set, so that port budgets follow the tree.
proc read_constraints {stage {tree_built 0} {files {constraints/func.sdc}}} {
  global kit_rc kit_dont_use
  set ::scan_en_free 1
  set ::clock_tree_built $tree_built
  set text [capture_log $stage read_sdc {
    foreach file $files {
      read_sdc $file
    }
  }]
  set faults [regexp -all -inline -line {^\[(?:WARNING|ERROR) STA-[0-9]+\].*$} $text]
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
  expr {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"}
}

proc is_tap {master} {
  expr {[$master getType] eq "CORE_WELLTAP"}
}

proc core_area {} {
  set core [[ord::get_db_block] getCoreArea]
  expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}
}

# Cell counts, logic area and threshold flavour shares, with taps and macros counted apart
proc cell_figures {} {
  set figures {cells 0 flops 0 taps 0 macros 0 cell_area_um2 0.0}
  set flavours {R 0 L 0 SL 0}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      dict incr figures macros
    } elseif {[is_tap $master]} {
      dict incr figures taps
    } else {
      dict incr figures cells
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
