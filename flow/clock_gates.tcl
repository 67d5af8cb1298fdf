# Register clock gates: places, leaf buffers and drives

# registers behind a gate
# A register gate drives clock pins of flops; a macro gate drives a macro's clock pin.
proc gate_registers {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm getIoType] ne "INPUT" || [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
    if {[$master isBlock] || [regexp {^ICG} [$master getName]]} continue
    lappend sinks $iterm
  }
  return $sinks
}

# A gate is a register gate unless it drives a macro's clock pin.
proc register_gates {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^ICG} [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] < 2} continue
    set macro 0
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set macro 1
      }
    }
    if {!$macro} {
      lappend gates $inst
    }
  }
  return $gates
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc centre_of {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [inst_centre [$iterm getInst]] cx cy
    set x [expr {$x + $cx}]
    set y [expr {$y + $cy}]
  }
  list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
}

# Moves a cell so that its centre lies at x y, in database units; detailed placement makes it legal.
proc place_centred {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# macro gates
# Each macro gate stands just outside the face that holds its macro's clock pin, level with the pin. Left to the
# placer, one stood 6 um off round the macro's corner, and its output slew reached the clock limit.
proc place_macro_gates {offset} {
  set placed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^ICG} [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      set macro [$iterm getInst]
      if {![[$macro getMaster] isBlock]} continue
      set pin [$iterm getBBox]
      set box [$macro getBBox]
      set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
      if {$x - [$box xMin] < [$box xMax] - $x} {
        set x [expr {[$box xMin] - $offset}]
      } else {
        set x [expr {[$box xMax] + $offset}]
      }
      place_centred $inst $x $y
      incr placed
    }
  }
  puts "clock gates: $placed macro gates placed at their macros' clock pins"
  return $placed
}

# Cuts a set of clock pins into parts of about equal size, each time across the wider spread, and any part wider
# than the diameter in two again, as long as each half keeps at least the smallest count.
proc split_registers {sinks parts diameter {smallest 1}} {
  set points [lmap iterm $sinks { list $iterm {*}[inst_centre [$iterm getInst]] }]
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$parts <= 1 && ([llength $sinks] < 2 * $smallest || max($width, $height) <= $diameter)} {
    return [list $sinks]
  }
  set parts [expr {max($parts, 2)}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points]
  set first [expr {$parts / 2}]
  set count [expr {round(double([llength $sinks]) * $first / $parts)}]
  set low [lmap point [lrange $sorted 0 [expr {$count - 1}]] { lindex $point 0 }]
  set high [lmap point [lrange $sorted $count end] { lindex $point 0 }]
  concat [split_registers $low $first $diameter $smallest] \
    [split_registers $high [expr {$parts - $first}] $diameter $smallest]
}

# gates at the centre of their registers, with one level of leaf buffers above the limit
# A group spread wider than the region span gets a copy of its gate for each region, on the same clock, enable
# and test enable, so that no gate output runs the length of the die. Each copy keeps the smallest count of flops.
proc place_register_gates {limit diameter region smallest buffer_cell} {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster $buffer_cell]
  if {$buffer_master eq "NULL"} {
    error "clock gates: no cell $buffer_cell"
  }
  set gates [register_gates]
  if {![llength $gates]} {
    error "clock gates: no register gate found"
  }
  set buffers 0
  set copies 0
  set fanouts {}
  foreach gate $gates {
    set net [[$gate findITerm GCLK] getNet]
    set sinks [gate_registers $net]
    if {[llength $sinks] != [llength [$net getITerms]] - 1} {
      error "clock gates: [$gate getName] drives cells other than registers before the tree"
    }
    lappend fanouts [llength $sinks]
    set index 0
    foreach group [split_registers $sinks 1 $region $smallest] {
      if {$index == 0} {
        set copy $gate
        set output $net
      } else {
        set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy_$index"]
        set output [odb::dbNet_create $block "[$net getName]_copy_$index"]
        $output setSigType CLOCK
        foreach pin {CLK ENA SE} {
          [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        [$copy findITerm GCLK] connect $output
        foreach iterm $group {
          $iterm disconnect
          $iterm connect $output
        }
        incr copies
      }
      lassign [centre_of $group] x y
      place_centred $copy $x $y
      set parts [split_registers $group [expr {([llength $group] + $limit - 1) / $limit}] $diameter]
      incr index
      if {[llength $parts] < 2} continue
      set leaf_index 0
      foreach part $parts {
        set buffer [odb::dbInst_create $block $buffer_master "[$copy getName]_leaf_$leaf_index"]
        set leaf [odb::dbNet_create $block "[$output getName]_leaf_$leaf_index"]
        $leaf setSigType CLOCK
        [$buffer findITerm A] connect $output
        [$buffer findITerm Y] connect $leaf
        foreach iterm $part {
          $iterm disconnect
          $iterm connect $leaf
        }
        lassign [centre_of $part] bx by
        place_centred $buffer $bx $by
        incr buffers
        incr leaf_index
      }
    }
  }
  set sorted [lsort -integer $fanouts]
  set median [lindex $sorted [expr {[llength $sorted] / 2}]]
  puts "clock gates: [llength $gates] register gates of [lindex $sorted 0] to [lindex $sorted end] registers\
    (median $median), $copies copies for groups wider than $region database units, $buffers leaf buffers for\
    gates above $limit registers or $diameter database units"
  return [list register_gates [llength $gates] gate_copies $copies gate_fanout_max [lindex $sorted end] \
    gate_fanout_median $median gate_leaf_buffers $buffers]
}

# drives of gates and leaf buffers
# Each gate, and each leaf buffer below one, takes the next drive of its family while a pin of its output net is
# over the clock slew aim. Clocks must be propagated.
proc size_gate_drivers {aim rounds} {
  set drivers {}
  foreach gate [register_gates] {
    lappend drivers $gate
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
        lappend drivers $inst
      }
    }
  }
  set total 0
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics -placement
    set resized 0
    foreach inst $drivers {
      set output [expr {[regexp {^ICG} [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
      if {[net_slew [[$inst findITerm $output] getNet]] <= $aim} continue
      set larger [next_drive [$inst getMaster]]
      if {$larger ne "NULL"} {
        $inst swapMaster $larger
        incr resized
      }
    }
    incr total $resized
    if {!$resized} break
  }
  estimate_parasitics -placement
  set over 0
  foreach inst $drivers {
    set output [expr {[regexp {^ICG} [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
    if {[net_slew [[$inst findITerm $output] getNet]] > $aim} {
      incr over
    }
  }
  puts "clock gates: $total gates and leaf buffers took a larger drive for a slew aim of $aim ps, $over still over it"
  return $total
}
