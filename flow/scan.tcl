# Scan insertion on the database: flop swap after the floorplan, chains stitched by location after placement

# twins
proc scan_twin {master} {
  global kit_scan_twins
  if {![regexp {^(\w+)(_ASAP7_75t_\w+)$} [$master getName] -> base flavour] || ![dict exists $kit_scan_twins $base]} {
    return NULL
  }
  [ord::get_db] findMaster "[dict get $kit_scan_twins $base]$flavour"
}

proc scan_growth {} {
  set growth 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin $master]
    if {$twin ne "NULL"} {
      set growth [expr {$growth + [ord::dbu_to_microns [expr {[$twin getWidth] - [$master getWidth]}]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
  }
  return $growth
}

# swap
# Every plain flop becomes its scan twin under the same name, with SE on scan_en. SI stays open until stitching.
proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set twin [scan_twin [$inst getMaster]]
    if {$twin eq "NULL"} continue
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
  }
  set plain [scan_plain_flops]
  if {[llength $plain]} {
    error "scan: [llength $plain] flops have no scan twin, first [lindex $plain 0]"
  }
  puts "scan: $swapped flops swapped to scan flops"
  return $swapped
}

proc scan_plain_flops {} {
  set plain {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![regexp {^(SDF|ICG)} [$master getName]] && [$master getType] eq "CORE"} {
      lappend plain [$inst getName]
    }
  }
  return $plain
}

# clock domain of a flop
# The clock pin's net is followed back through clock gates and buffers to a block port.
proc scan_clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  error "scan: no clock port found behind [[$iterm getInst] getName]"
}

proc scan_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# chains by location
# The flops of a clock are cut into chains by x. Each chain runs north on the west half of its strip and back
# south on the east half, so both of its ends lie near the scan pins on the south edge.
proc scan_order {flops chains} {
  set sorted [lsort -integer -index 1 [lmap inst $flops { list $inst {*}[scan_centre $inst] }]]
  set count [llength $sorted]
  set order {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set strip [lrange $sorted [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
    set half [expr {[llength $strip] / 2}]
    set up [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
    lappend order [lmap entry [concat $up $down] { lindex $entry 0 }]
  }
  return $order
}

# No chain may end on a synchronizer's first stage, whose output would then reach a scan port, or on a spare
# flop, whose dont_touch keeps the port's buffer off its output.
proc scan_chain_end_clear {chain patterns} {
  set last [expr {[llength $chain] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    set name [[lindex $chain $index] getName]
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set matched 1
      }
    }
    if {!$matched} break
  }
  if {$index < 0} {
    error "scan: a chain holds only synchronizer first stages and spare flops"
  }
  if {$index == $last} {
    return $chain
  }
  set keeper [lindex $chain $index]
  concat [lreplace $chain $index $index] [list $keeper]
}

proc stitch_scan_chains {core_chains fabric_chains end_patterns} {
  set block [ord::get_db_block]
  set domains {clk {} hclk {}}
  foreach inst [$block getInsts] {
    if {![regexp {^SDF} [[$inst getMaster] getName]]} continue
    set port [scan_clock_port [$inst findITerm CLK]]
    if {![dict exists $domains $port]} {
      error "scan: [$inst getName] is clocked from $port"
    }
    dict lappend domains $port $inst
  }
  set chains [concat [scan_order [dict get $domains clk] $core_chains] [scan_order [dict get $domains hclk] $fabric_chains]]

  set lengths {}
  set index 0
  foreach chain $chains {
    set chain [scan_chain_end_clear $chain $end_patterns]
    set scan_in [[$block findBTerm "scan_in\[$index\]"] getNet]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set previous $scan_in
    foreach inst $chain {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    scan_drive_output $scan_out $previous
    lappend lengths [llength $chain]
    incr index
  }
  puts "scan: [llength $chains] chains of [join $lengths { }] flops"
  return $lengths
}

# The RTL ties each scan output low. The port takes the chain's last flop, and the cells that held it low go.
proc scan_drive_output {bterm net} {
  set old [$bterm getNet]
  $bterm disconnect
  if {$old ne "NULL"} {
    scan_remove_unread $old
  }
  $bterm connect $net
}

proc scan_remove_unread {net} {
  if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} return
  set inputs {}
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    scan_remove_unread $input
  }
}

# scan_en tree
# The scan enable reaches every flop, so its port may drive only the buffers at the root of a tree.
proc check_scan_enable_tree {} {
  set unbuffered {}
  foreach iterm [[[[ord::get_db_block] findBTerm scan_en] getNet] getITerms] {
    if {![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
      lappend unbuffered [[$iterm getInst] getName]
    }
  }
  if {[llength $unbuffered]} {
    error "scan: the scan_en port drives [llength $unbuffered] pins without a buffer, first [lindex $unbuffered 0]"
  }
  puts "scan: scan_en reaches the flops through a buffer tree"
}
