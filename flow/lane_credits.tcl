# ECO of release 1.3: a fifth bit for each walker credit counter, on release 1.2's routed layout
#
# Each bank's counter keeps its four flops and their next-state logic, which already gives the low four bits
# of the five-bit sum. We add the fifth bit's flop, which toggles when that sum wraps, OR the fifth bit into the
# two-credit test (synthesis built the one-credit test on it), and clear the four low bits in reset, since the
# counter now resets to 16. Every other cell keeps its place, and only the nets that the edits touch are routed
# again.

source flow/lib.tcl

read_kit_libraries {slow fast}
read_db $::env(ECO_START)
read_constraints eco 1
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set stage_dir [file dirname [stage_path eco odb]]
file mkdir $stage_dir
set block [ord::get_db_block]
set banks 8

# cells of the edit
# Cells on the counters' late paths, behind the take, are of the fastest flavour.
set cell(and2) AND2x2_ASAP7_75t_R
set cell(and3) AND3x1_ASAP7_75t_R
set cell(or2) OR2x2_ASAP7_75t_R
set cell(nor2) NOR2x1_ASAP7_75t_R
set cell(maj) MAJx2_ASAP7_75t_R
set cell(xnor2) XNOR2x1_ASAP7_75t_R
set cell(inv) INVx1_ASAP7_75t_R
set cell(buf) BUFx4_ASAP7_75t_R
set cell(fast_and2) AND2x2_ASAP7_75t_SL
set cell(fast_inv) INVx1_ASAP7_75t_SL
set cell(fast_ao22) AO22x1_ASAP7_75t_SL

# registers by name, as the database keeps them with their brackets escaped
set counter_flops {}
set return_flops {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_walker\.u_issue\.credit\\\[(\d+)\\\]\$_SDFF_PP([01])_$} $name -> bit reset]} {
    dict set counter_flops $bit [list $inst $reset]
  } elseif {[regexp {^u_lanes\.walker_credit\\\[(\d+)\\\]\$} $name -> bit]} {
    dict set return_flops $bit $inst
  }
}
if {[dict size $counter_flops] != 4 * $banks || [dict size $return_flops] != 3 * $banks} {
  error "lane credits: found [dict size $counter_flops] counter flops and [dict size $return_flops] return flops"
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "lane credits: [$inst getName]/$pin is not connected"
  }
  $iterm getNet
}

proc touch {net} {
  dict set ::touched [$net getName] $net
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  touch $net
  return $net
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    touch [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

# A new cell starts on its neighbour's place, and legalization later moves it to the nearest free sites. It is
# named after the net that it drives, with a suffix, since a netlist can't give a cell and a net one name.
proc new_cell {kind name neighbour pins} {
  set master [[ord::get_db] findMaster $::cell($kind)]
  set inst [odb::dbInst_create $::block $master ${name}_cell]
  $inst setLocation {*}[$neighbour getLocation]
  $inst setPlacementStatus PLACED
  dict for {pin net} $pins {
    connect $inst $pin $net
  }
  lappend ::added $inst
  return $inst
}

proc output_net {inst name} {
  set net [new_net $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $net
      return $net
    }
  }
  error "lane credits: [$inst getName] has no output"
}

# The core reset reaches the counters through the buffer tree of its synchronizer's second flop. Each bank
# takes the copy nearest its counter.
set reset_flop [$block findInst {u_core_reset_sync.second$_DFF_P_}]
if {$reset_flop eq "NULL"} {
  error "lane credits: no core reset synchronizer"
}

# a net and the nets that buffers copy it to
proc buffered_nets {net} {
  set nets [list $net]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [[lindex $nets $i] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        foreach pin [$inst getITerms] {
          if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
            lappend nets [$pin getNet]
          }
        }
      }
    }
  }
  return $nets
}

proc distance {first second} {
  lassign [$first getLocation] x1 y1
  lassign [$second getLocation] x2 y2
  expr {abs($x1 - $x2) + abs($y1 - $y2)}
}

set reset_nets [buffered_nets [pin_net $reset_flop QN]]

proc nearest_reset {inst} {
  set best ""
  foreach net $::reset_nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set gap [distance [$iterm getInst] $inst]
      if {$best eq "" || $gap < [lindex $best 0]} {
        set best [list $gap $net]
      }
    }
  }
  lindex $best 1
}

# edits, bank by bank
set touched {}
set added {}
set places [instance_places]
remove_fillers
global_route -start_incremental

for {set bank 0} {$bank < $banks} {incr bank} {
  set prefix "lane_credits_$bank"
  set low {}
  set reset_one {}
  for {set bit 0} {$bit < 4} {incr bit} {
    lassign [dict get $counter_flops [expr {4 * $bank + $bit}]] flop reset
    lappend low $flop
    lappend reset_one $reset
  }
  set low_n [lmap flop $low { pin_net $flop QN }]
  set next [lmap flop $low { pin_net $flop D }]
  set return_n {}
  foreach bit {0 1 2} {
    set flop [dict get $return_flops [expr {3 * $bank + $bit}]]
    lappend return_n [pin_net $flop QN]
  }
  set anchor [lindex $low 0]
  set rst [nearest_reset $anchor]
  touch $rst

  # fifth bit, clocked and scanned like the counter's top bit
  set top [lindex $low 3]
  set high [odb::dbInst_create $block [$top getMaster] "u_walker.u_issue.credit_high\\\[$bank\\\]\$_SDFF_PP1_"]
  $high setLocation {*}[$top getLocation]
  $high setPlacementStatus PLACED
  lappend added $high
  connect $high CLK [pin_net $top CLK]
  connect $high SE [pin_net $top SE]
  connect $high SI [pin_net $top SI]
  set high_n [output_net $high "${prefix}_high_n"]
  connect $top SI $high_n

  # The two-credit test is an AND of the inverted low bits 1 to 3, and synthesis built the one-credit test on
  # it or on a wider AND of the same bits. Every such AND takes the inverted fifth bit too, as a gate on its
  # output. The counter's own sum reads these bits through other cells, which stay as they are. Repair may
  # have put buffers on the bits, so each bit is followed through them, and an AND that reads some of the
  # three bits but not all stops the script.
  set bit_nets {}
  foreach net [lrange $low_n 1 3] bit {1 2 3} {
    foreach copy [buffered_nets $net] {
      dict set bit_nets [$copy getName] $bit
    }
  }
  set test_gates {}
  dict for {name bit} $bit_nets {
    foreach iterm [[$block findNet $name] getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^AND\d+x} [[$inst getMaster] getName]] || $inst in $test_gates} continue
      set bits {}
      foreach pin [$inst getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL" && [dict exists $bit_nets [[$pin getNet] getName]]} {
          dict set bits [dict get $bit_nets [[$pin getNet] getName]] 1
        }
      }
      if {[dict size $bits] != 3} {
        error "lane credits: [$inst getName] in bank $bank reads [dict size $bits] of the counter's bits 1 to 3"
      }
      lappend test_gates $inst
    }
  }
  if {![llength $test_gates]} {
    error "lane credits: bank $bank has no two-credit test"
  }
  set test_index 0
  foreach gate $test_gates {
    set output NULL
    foreach pin [$gate getITerms] {
      if {[$pin isOutputSignal]} {
        set output [$pin getNet]
      }
    }
    set sinks {}
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks $iterm
      }
    }
    set fix [new_cell fast_and2 "${prefix}_test$test_index" $gate [dict create A $output B $high_n]]
    set fixed [output_net $fix "${prefix}_test$test_index"]
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect $fixed
    }
    incr test_index
  }

  # The fifth bit toggles when the five-bit sum wraps. With L the low bits, R the returned count and N the old
  # next state, that is when L + R is 16 or more and N is below 8, or L + R is 1 or less and N is 8 or more,
  # since the take is 0 to 2. Both outcomes are formed from the registers, and N's top bit, which comes late
  # through the take, only selects between them.
  # The returned count comes from the lanes' registers, which may stand some way off, so a buffer beside each
  # one drives the new inputs and the register's own net keeps its load.
  set return_copy {}
  foreach net $return_n bit {0 1 2} {
    set flop [dict get $return_flops [expr {3 * $bank + $bit}]]
    lappend return_copy [output_net [new_cell buf "${prefix}_return$bit" $flop [dict create A $net]] "${prefix}_return$bit"]
  }
  lassign $low_n l0 l1 l2 l3
  lassign $return_copy r0 r1 r2
  set n3 [lindex $next 3]
  set no_carry0 [output_net [new_cell or2 "${prefix}_no_carry0" $anchor [dict create A $l0 B $r0]] "${prefix}_no_carry0"]
  set no_carry2 [output_net [new_cell maj "${prefix}_no_carry2" $anchor [dict create A $l1 B $r1 C $no_carry0]] "${prefix}_no_carry2"]
  set no_carry3 [output_net [new_cell maj "${prefix}_no_carry3" $anchor [dict create A $l2 B $r2 C $no_carry2]] "${prefix}_no_carry3"]
  set sum_high [output_net [new_cell nor2 "${prefix}_sum_high" $anchor [dict create A $l3 B $no_carry3]] "${prefix}_sum_high"]
  set count_low [output_net [new_cell and3 "${prefix}_count_low" $anchor [dict create A $l3 B $l2 C $l1]] "${prefix}_count_low"]
  set return_low [output_net [new_cell and3 "${prefix}_return_low" $anchor [dict create A $r2 B $r1 C $no_carry0]] "${prefix}_return_low"]
  set sum_low [output_net [new_cell and2 "${prefix}_sum_low" $anchor [dict create A $count_low B $return_low]] "${prefix}_sum_low"]
  set toggle_low [output_net [new_cell xnor2 "${prefix}_toggle_low" $anchor [dict create A $high_n B $sum_low]] "${prefix}_toggle_low"]
  set toggle_high [output_net [new_cell xnor2 "${prefix}_toggle_high" $anchor [dict create A $high_n B $sum_high]] "${prefix}_toggle_high"]
  set high_if_top [output_net [new_cell or2 "${prefix}_high_if_top" $anchor [dict create A $rst B $toggle_low]] "${prefix}_high_if_top"]
  set high_if_not_top [output_net [new_cell or2 "${prefix}_high_if_not_top" $anchor [dict create A $rst B $toggle_high]] "${prefix}_high_if_not_top"]
  set n3_n [output_net [new_cell fast_inv "${prefix}_next_top_n" $top [dict create A $n3]] "${prefix}_next_top_n"]
  set high_d [output_net [new_cell fast_ao22 "${prefix}_high_d" $high \
    [dict create A1 $n3 A2 $high_if_top B1 $n3_n B2 $high_if_not_top]] "${prefix}_high_d"]
  connect $high D $high_d

  # The low bits reset to 0: bits that reset to 1 take the old next state only out of reset.
  set rst_n [output_net [new_cell inv "${prefix}_rst_n" $anchor [dict create A $rst]] "${prefix}_rst_n"]
  foreach flop $low reset $reset_one d $next bit {0 1 2 3} {
    if {$reset ne "1"} continue
    set gate [new_cell fast_and2 "${prefix}_clear$bit" $flop [dict create A $d B $rst_n]]
    connect $flop D [output_net $gate "${prefix}_next$bit"]
    # Synthesis names a register after its reset value, so the flop takes the name it has in the new netlist.
    $flop rename [regsub {PP1_$} [$flop getName] PP0_]
  }
}
puts "lane credits: [llength $added] cells added in $banks banks"

# legalization of the new cells alone
set status {}
foreach inst [$block getInsts] {
  dict set status $inst [$inst getPlacementStatus]
  if {$inst ni $added && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {inst placement} $status {
  $inst setPlacementStatus $placement
}
set moved 0
dict for {name place} $places {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [lrange $place 1 2] ne [$inst getLocation]} {
    incr moved
  }
}
if {$moved} {
  error "lane credits: legalization moved $moved cells of release 1.2"
}
global_connect

# wires of the touched nets
foreach net [concat [dict values $touched] [changed_nets $places]] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  touch $net
}
puts "lane credits: [dict size $touched] nets to route"
global_route -end_incremental
detailed_route -output_drc [file join $stage_dir drc.rpt] -verbose 1 {*}[tool_options detailed_route]
set drc_count [detailed_route_num_drvs]
filler_placement $kit_fill_cells
global_connect
check_placement
extract_routed eco

# checks
check_macros
check_supplies

# figures
set figures [cell_figures]
dict set figures cells_added [llength $added]
dict set figures nets_routed [dict size $touched]
dict set figures drc_violations $drc_count
dict set figures antenna_violations [check_antennas -report_file [file join $stage_dir antennas.rpt]]
set figures [dict merge $figures [timing_figures] [limit_figures] [report_clock_figures eco]]
write_figures eco $figures

save_stage eco def verilog
