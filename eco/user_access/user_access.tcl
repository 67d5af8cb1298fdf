# ECO of release 1.6: user accesses refused where they would change state, in the metal layers of release 1.5
#
# The fabric side's legal gains the term hprot[1] | ~(hwrite | (haddr[17] & ~haddr[16] & ~haddr[2])), built
# from spare gates beside the decode, with the port's input buffer and a repeater taken from spare buffers on
# the way. No cell is added, removed, moved or resized. ECO_STEP picks the session: map writes the patched DEF
# with the changed nets unrouted, route lays those nets with every other net held, and save reads the spliced
# DEF back for the final stages.

source flow/lib.tcl

set step $::env(ECO_STEP)
set eco_dir $::env(ECO_DIR)
file mkdir $eco_dir
read_kit_views
read_def $::env(ECO_START_DEF)
set block [ord::get_db_block]

proc eco_error {text} {
  error "user access ECO: $text"
}

proc read_lines {path} {
  set channel [open $path]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  return $lines
}

# netlist helpers
proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  eco_error "[$inst getName] has no output"
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc loads {net} {
  set result {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend result $iterm
    }
  }
  return $result
}

proc cell_kind {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^INV} $master]} {
    return inverter
  }
  if {[regexp {^(BUF|HB)} $master]} {
    return buffer
  }
  return logic
}

proc single_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
}

proc net_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    eco_error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not connected"
  }
  return $net
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc um {dbu} {
  format %.1f [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

if {$step eq "map"} {
  # legal, and its copies
  # Synthesis keeps register names only. legal is the net on phase_legal's data pin, and the nets that buffers
  # and inverters make of it are its copies, of either polarity. Every other load of a copy reads legal.
  set phase_legal NULL
  foreach inst [$block getInsts] {
    if {[regexp {^u_ahb\.u_fabric\.phase_legal\$} [$inst getName]]} {
      set phase_legal $inst
    }
  }
  if {$phase_legal eq "NULL"} {
    eco_error "no phase_legal register"
  }
  set root [net_of [$phase_legal findITerm D]]
  set polarity 1
  while {1} {
    set source [driver $root]
    if {$source eq "NULL" || [cell_kind [$source getInst]] eq "logic"} break
    if {[cell_kind [$source getInst]] eq "inverter"} {
      set polarity [expr {!$polarity}]
    }
    set root [net_of [single_input [$source getInst]]]
  }
  set copies [dict create [$root getName] $polarity]
  set users {}
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set sense [dict get $copies [$net getName]]
    foreach iterm [loads $net] {
      set inst [$iterm getInst]
      set kind [cell_kind $inst]
      if {$kind eq "logic" || [[$inst getMaster] getType] ne "CORE"} {
        lappend users [list $iterm $sense]
        continue
      }
      set next [[output_iterm $inst] getNet]
      if {$next eq "NULL"} continue
      dict set copies [$next getName] [expr {$kind eq "inverter" ? !$sense : $sense}]
      lappend queue $next
    }
  }
  set legal NULL
  dict for {name sense} $copies {
    if {$sense} {
      set legal [$block findNet $name]
    }
  }
  if {$legal eq "NULL"} {
    eco_error "no copy of legal with its own polarity"
  }

  # Each user must be phase_legal's data pin or lie in state's next-state logic, within eight cells of a state
  # register, so that a copy feeding anything else stops the ECO.
  proc reaches_state {iterm depth} {
    set inst [$iterm getInst]
    if {[regexp {^u_ahb\.u_fabric\.state\\?\[} [$inst getName]] && [[$iterm getMTerm] getName] eq "D"} {
      return 1
    }
    if {$depth == 0 || [regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]]} {
      return 0
    }
    set net [[output_iterm $inst] getNet]
    if {$net eq "NULL"} {
      return 0
    }
    foreach next [loads $net] {
      if {[reaches_state $next [expr {$depth - 1}]]} {
        return 1
      }
    }
    return 0
  }
  foreach user $users {
    lassign $user iterm sense
    if {$iterm eq [$phase_legal findITerm D]} continue
    if {![reaches_state $iterm 8]} {
      eco_error "[[$iterm getInst] getName] reads legal outside the fabric's state logic"
    }
  }

  # address phase inputs
  # Each port's net as its input buffers leave it.
  proc buffered_port {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
      eco_error "no port $name"
    }
    set net [$bterm getNet]
    while {1} {
      set next [loads $net]
      if {[llength $next] != 1 || [cell_kind [[lindex $next 0] getInst]] ne "buffer"} break
      set net [net_of [output_iterm [[lindex $next 0] getInst]]]
    }
    return $net
  }
  set address(16) [buffered_port {ahb_haddr[16]}]
  set address(17) [buffered_port {ahb_haddr[17]}]
  set address(2) [buffered_port {ahb_haddr[2]}]
  set write [buffered_port ahb_hwrite]
  set privilege_port [$block findBTerm {ahb_hprot[1]}]
  set privilege_net [$privilege_port getNet]
  if {[llength [$privilege_net getITerms]]} {
    eco_error "ahb_hprot[1] already has loads"
  }

  # free spares by group and kind
  # A spare is free while each of its inputs is on its group's tie-low net and its output drives nothing.
  set groups {}
  foreach inst [$block getInsts] {
    if {![regexp {^spare_(g\d+)_([a-z]+?)(2?2?)(\d+)$} [$inst getName] -> group kind arity index]} continue
    dict lappend groups $group [list $inst $kind$arity]
  }
  proc free_spares {members} {
    set tie NULL
    foreach member $members {
      lassign $member inst kind
      if {$kind eq "tielo"} {
        set tie [[output_iterm $inst] getNet]
      }
    }
    set free {}
    foreach member $members {
      lassign $member inst kind
      if {$kind in {tiehi tielo flop}} continue
      set tied 1
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne $tie} {
          set tied 0
        }
      }
      set output [[output_iterm $inst] getNet]
      if {$tied && ($output eq "NULL" || [llength [$output getITerms]] == 1)} {
        dict lappend free $kind $inst
      }
    }
    return $free
  }
  set free {}
  set places {}
  dict for {group members} $groups {
    dict set free $group [free_spares $members]
    set xs {}
    set ys {}
    foreach member $members {
      lassign [center [lindex $member 0]] x y
      lappend xs $x
      lappend ys $y
    }
    dict set places $group [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
      [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
  }

  # the nearest group, by a place, that has free spares of the kinds asked for
  proc nearest_group {point kinds {excluded {}} {west 0}} {
    global free places block
    set die [$block getDieArea]
    set middle [expr {([$die xMin] + [$die xMax]) / 2}]
    set best {}
    dict for {group place} $places {
      if {$group in $excluded} continue
      if {$west && [lindex $place 0] >= $middle} continue
      set counts {}
      foreach kind $kinds {
        dict incr counts $kind
      }
      set enough 1
      dict for {kind count} $counts {
        if {![dict exists $free $group $kind] || [llength [dict get $free $group $kind]] < $count} {
          set enough 0
        }
      }
      if {!$enough} continue
      set span [distance $point $place]
      if {$best eq "" || $span < [lindex $best 1]} {
        set best [list $group $span]
      }
    }
    if {$best eq ""} {
      eco_error "no group has free [join $kinds {, }]"
    }
    lindex $best 0
  }

  proc take_spare {group kind} {
    global free
    set spares [dict get $free $group $kind]
    dict set free $group $kind [lrange $spares 1 end]
    lindex $spares 0
  }

  # the mapping
  # The term's gates stand in the group nearest the driver of legal. Users of legal take the gated copy, those
  # of its complement the NAND's.
  set decode_place [center [[driver $legal] getInst]]
  set gate_kinds {nor2 aoi22 or2}
  set senses [lsort -unique [lmap user $users {lindex $user 1}]]
  if {1 in $senses} {
    lappend gate_kinds and2
  }
  if {0 in $senses} {
    lappend gate_kinds nand2
  }
  set decode_group [nearest_group $decode_place $gate_kinds]
  puts "user access ECO: legal is [$legal getName], root [$root getName], [llength $users] readers, gates in $decode_group"
  foreach user $users {
    lassign $user iterm sense
    puts "  reader [[$iterm getInst] getName]/[[$iterm getMTerm] getName] of [expr {$sense ? {legal} : {its complement}}]"
  }

  # The port's input buffer comes from the west group nearest its pin. In trials a spare buffer drove 54 um of the
  # router's wire with 52 to 69 ps of slew at the far pin in the slow corner, and 81 um with 78 ps, against the
  # 75 ps limit.
  # So each stage reaches at most 55 um, and repeaters are taken from the groups that bring the wire nearest the
  # gates within that reach.
  set pin_box [$privilege_port getBBox]
  set pin_place [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
  set port_group [nearest_group $pin_place {buf} {} 1]
  set stages [list $port_group]
  set target [dict get $places $decode_group]
  set span [distance [dict get $places $port_group] $target]
  set reach [expr {55 * [$block getDbUnitsPerMicron]}]
  while {[distance [dict get $places [lindex $stages end]] $target] > $reach} {
    set here [dict get $places [lindex $stages end]]
    set best {}
    dict for {group place} $places {
      if {$group in $stages || $group eq $decode_group} continue
      if {![dict exists $free $group buf] || ![llength [dict get $free $group buf]]} continue
      if {[distance $here $place] > $reach} continue
      set left [distance $place $target]
      if {$left < [distance $here $target] && ($best eq "" || $left < [lindex $best 1])} {
        set best [list $group $left]
      }
    }
    if {$best eq ""} {
      eco_error "no free spare buffer within reach of [lindex $stages end]"
    }
    lappend stages [lindex $best 0]
  }
  puts "user access ECO: input buffer in $port_group, [um $span] um from $decode_group, repeaters [lrange $stages 1 end]"

  # free spares of each group that the mapping uses, before it takes any
  set report [open [file join $eco_dir mapping.txt] w]
  puts $report "Free spares of the groups used, before the ECO"
  foreach group [lsort -unique [concat $stages $decode_group]] {
    set counts {}
    dict for {kind spares} [dict get $free $group] {
      lappend counts "$kind [llength $spares]"
    }
    puts $report "$group at [um [lindex [dict get $places $group] 0]] [um [lindex [dict get $places $group] 1]] um: [join $counts {, }]"
  }

  # edits
  set changed {}
  set used {}
  proc touch {net} {
    global changed
    if {$net ne "NULL"} {
      dict set changed [$net getName] $net
    }
  }
  proc free_spare {inst} {
    global used
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 0
        touch [$iterm getNet]
        $iterm disconnect
      }
    }
    lappend used $inst
  }
  proc attach {inst pins output} {
    global block
    free_spare $inst
    dict for {pin net} $pins {
      set iterm [$inst findITerm $pin]
      touch [$iterm getNet]
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
      $iterm connect $net
      touch $net
    }
    set net [odb::dbNet_create $block $output]
    [output_iterm $inst] connect $net
    touch $net
    return $net
  }

  set stage_net $privilege_net
  set index 0
  foreach group $stages {
    set name [expr {$index == 0 ? "eco_hprot1" : "eco_hprot1_$index"}]
    set stage_net [attach [take_spare $group buf] [dict create A $stage_net] $name]
    incr index
  }
  set low_bits_clear [attach [take_spare $decode_group nor2] [dict create A $address(16) B $address(2)] eco_low_word_bits]
  set user_allowed [attach [take_spare $decode_group aoi22] \
    [dict create A1 $address(17) A2 $low_bits_clear B1 $write B2 $write] eco_user_allowed]
  set permitted [attach [take_spare $decode_group or2] [dict create A $stage_net B $user_allowed] eco_permitted]
  set gated [dict create]
  if {1 in $senses} {
    dict set gated 1 [attach [take_spare $decode_group and2] [dict create A $legal B $permitted] eco_legal]
  }
  if {0 in $senses} {
    dict set gated 0 [attach [take_spare $decode_group nand2] [dict create A $legal B $permitted] eco_illegal]
  }
  foreach user $users {
    lassign $user iterm sense
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect [dict get $gated $sense]
  }

  # The changed nets lose their wires, and the router lays them again.
  puts $report "\nSpares used"
  foreach inst $used {
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
        lappend pins "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"
      }
    }
    lassign [center $inst] x y
    puts $report "[$inst getName] [[$inst getMaster] getName] at [um $x] [um $y] um: [join $pins {, }]"
  }
  puts $report "\nChanged nets: [dict size $changed]"
  set list [open [file join $eco_dir changed_nets.txt] w]
  foreach name [lsort [dict keys $changed]] {
    set net [dict get $changed $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts $list $name
    puts $report "  $name"
  }
  close $list
  close $report
  write_def [file join $eco_dir patched.def]
  puts "user access ECO: [llength $used] spares used, [dict size $changed] nets changed"
}

if {$step eq "route"} {
  # Every net but the changed ones becomes special, with its shapes as special wires, so that the router
  # neither moves nor reroutes it and sees it only as an obstacle.
  set changed [read_lines $::env(ECO_CHANGED)]
  foreach name $changed {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] ne "NULL"} {
      eco_error "changed net $name is missing or still routed"
    }
  }
  set held 0
  set shapes 0
  set shape [odb::dbShape]
  set walker [odb::dbWireShapeItr]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getName] in $changed} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set special [odb::dbSWire_create $net ROUTED]
      $walker begin $wire
      while {[$walker next $shape]} {
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set origin [$via getBBox]
          odb::dbSBox_create $special $via [expr {[$shape xMin] - [$origin xMin]}] [expr {[$shape yMin] - [$origin yMin]}] NONE
        } else {
          odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr shapes
      }
      odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
  }
  puts "user access ECO: $held nets held with $shapes shapes, [llength $changed] to route"

  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
  set global_log [capture_log eco global_route {
    global_route -congestion_report_file [file join $eco_dir congestion.rpt] -verbose
  }]
  puts "global route: overflow [global_route_overflow $global_log]"
  detailed_route -output_drc [file join $eco_dir drc.rpt] -verbose 1 {*}[tool_options detailed_route]
  set drc_count [detailed_route_num_drvs]
  puts "user access ECO: detailed route left $drc_count violations"
  set channel [open [file join $eco_dir figures.txt] w]
  puts $channel "drc_violations $drc_count"
  close $channel
  write_def [file join $eco_dir routed.def]
}

if {$step eq "save"} {
  # the spliced layout, its timing and the changed nets' slews
  read_kit_libraries {slow fast}
  read_constraints eco 1
  set_propagated_clock [all_clocks]
  extract_routed eco
  set changed [read_lines $::env(ECO_CHANGED)]
  set report [open [file join $eco_dir changed_timing.txt] w]
  set_case_analysis 0 [get_ports scan_en]
  foreach name $changed {
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
      set pin [get_pins -quiet [$iterm getName]]
      if {![llength $pin]} continue
      set slack_setup [get_property $pin slack_max]
      set slack_hold [get_property $pin slack_min]
      puts $report [format "%-24s %-40s slew %6.1f ps  setup slack %s  hold slack %s" $name [$iterm getName] \
        [get_property $pin slew_max] $slack_setup $slack_hold]
    }
  }
  unset_case_analysis [get_ports scan_en]
  close $report
  set figures [cell_figures]
  set route_figures [read_lines [file join $eco_dir route figures.txt]]
  if {![regexp {^drc_violations (\d+)$} [lindex $route_figures 0] -> drc_count]} {
    eco_error "the route session left no violation count"
  }
  dict set figures drc_violations $drc_count
  dict set figures antenna_violations [check_antennas -report_file [file join $eco_dir antennas.rpt]]
  dict set figures nets_changed [llength $changed]
  set figures [dict merge $figures [timing_figures] [limit_figures] [report_clock_figures eco]]
  write_figures eco $figures
  save_stage eco verilog
}
