# Floorplan: outline from the synthesized area, macros of the plan, pins by edge, taps and scan flops

source flow/lib.tcl
source flow/scan.tcl

start_from_netlist $::env(SYNTH_NETLIST) $::env(DESIGN_TOP) slow
read_constraints floorplan
check_constraints floorplan
set synthesized [cell_figures]

# outline
# The core was sized at RTL freeze to hold the synthesized cells, their growth to scan flops and the
# macros at the starting utilization; the area needed now is printed against it.
set site [[[ord::get_db] findMaster $kit_tap_cell] getSite]
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
set cell_area [block_area is_logic_cell]
set macro_area [block_area is_macro]
set growth [scan_growth]
set needed [expr {($cell_area + $growth + $macro_area) / $core_utilization}]
puts [format "outline: cells %.1f um2, scan growth %.1f um2, macros %.1f um2, at %.0f%% a core of %.1f um2" \
  $cell_area $growth $macro_area [expr {100 * $core_utilization}] $needed]
puts [format "outline: the frozen core of %.1f um2 gives a starting utilization of %.1f%%" \
  [expr {$core_width * $core_height}] [expr {100 * ($cell_area + $growth + $macro_area) / ($core_width * $core_height)}]]
puts [format "outline: core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height \
  [expr {$core_width + 2 * $core_margin_x}] [expr {$core_height + 2 * $core_margin_y}]]

initialize_floorplan -site $kit_site \
  -die_area [list 0 0 [expr {$core_width + 2 * $core_margin_x}] [expr {$core_height + 2 * $core_margin_y}]] \
  -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]
source $kit_tracks

# core geometry
set core_left $core_margin_x
set core_right [expr {$core_margin_x + $core_width}]
set core_bottom $core_margin_y
set core_top [expr {$core_margin_y + $core_height}]
set middle [expr {$core_left + round($core_width / 2 / $site_width) * $site_width}]
set walker_top [expr {$core_top - $north_strip_height}]
set banks_top [expr {$walker_top - $walker_region_height}]
set banks_bottom [expr {$core_bottom + $south_strip_height}]
set bank_height [expr {($banks_top - $banks_bottom) / 8}]

# macro queries
# Macros are found by master and by the path of their wrapper, never by their own instance name.
proc macros_of {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp -- $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $found
}

proc macro_size {inst} {
  set master [$inst getMaster]
  list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

# Every macro pin sits on its west side, so MY turns the pins east and R0 keeps them west. place_macro moves
# the macro a little further so that its pins lie on the routing tracks, which the router needs to reach them.
proc place_block {inst x y orient} {
  global core_bottom row_height
  set y [expr {$core_bottom + floor(($y - $core_bottom) / $row_height + 0.5) * $row_height}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macro: %-50s %-3s at %.3f %.3f" [$inst getName] $orient \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}

proc expect_count {what list count} {
  if {[llength $list] != $count} {
    error "macros: found [llength $list] $what, the plan has $count"
  }
}

# walker region
set chunks [macros_of fakeram_256x128 .]
expect_count "chunk macros" $chunks 2
lassign [macro_size [lindex $chunks 0]] chunk_width chunk_height
place_block [lindex $chunks 0] $core_left [expr {$walker_top - $chunk_height}] MY
place_block [lindex $chunks 1] [expr {$core_right - $chunk_width}] [expr {$walker_top - $chunk_height}] R0

# The group macros stand in two stacked back-to-back pairs, each macro facing the channel on its side.
set groups [macros_of fakeram7_256x32 $group_table_pattern]
expect_count "group macros" $groups 4
lassign [macro_size [lindex $groups 0]] word_width word_height
foreach {left right} $groups row {1 2} {
  set y [expr {$walker_top - $row * $word_height}]
  place_block $left [expr {$middle - $word_width}] $y R0
  place_block $right $middle $y MY
}

# bank slices
# The counter macros stand on the west and east edges, facing in, centred in each slice.
set bank_macros {}
foreach inst [macros_of fakeregfile_128x64 $bank_pattern] {
  regexp -- $bank_pattern [$inst getName] -> bank
  dict lappend bank_macros $bank $inst
}
expect_count "banks with counter macros" [dict keys $bank_macros] 8
if {$bank_height < [lindex [macro_size [lindex [dict get $bank_macros 0] 0]] 1] + 2 * $macro_halo} {
  error [format "macros: bank slices of %.2f um can't hold the counter macros" $bank_height]
}
dict for {bank pair} $bank_macros {
  expect_count "counter macros in bank $bank" $pair 2
  lassign [macro_size [lindex $pair 0]] counter_width counter_height
  set y [expr {$banks_top - ($bank + 0.5) * $bank_height - $counter_height / 2}]
  place_block [lindex $pair 0] $core_left $y MY
  place_block [lindex $pair 1] [expr {$core_right - $counter_width}] $y R0
}

# membership macros
# They stand back to back in the middle, across the line between banks 6 and 7.
set members [macros_of fakeram7_256x32 $membership_pattern]
expect_count "membership macros" $members 2
set y [expr {$banks_top - 7 * $bank_height - $word_height / 2}]
place_block [lindex $members 0] [expr {$middle - $word_width}] $y R0
place_block [lindex $members 1] $middle $y MY
check_macros

# pins
# The pins are frozen at their places in release 1.0, where they were placed by edge from the data flow: desc_* on
# the north edge, cmpl_* and scan_* on the south edge, memb_* on the east edge, and ahb_* and the clocks and
# resets around mid-height on the west edge. The generated file holds each pin's layer and shape.
source flow/frozen_pins.tcl
set units [[ord::get_db_block] getDbUnitsPerMicron]
foreach {name layer x1 y1 x2 y2} $frozen_pins {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "pins: the frozen pin $name is no port of the design"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] {*}[lmap value [list $x1 $y1 $x2 $y2] {
    expr {round($value * $units)}
  }]
  $bpin setPlacementStatus PLACED
}
set unplaced {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE" || [$bterm getFirstPinPlacementStatus] eq "UNPLACED"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "pins: [llength $unplaced] ports have no frozen place, first [lindex $unplaced 0]"
}

# taps
# Tap insertion cuts the rows around each macro by its halo, which keeps cells off the macro edges.
tapcell -distance $tap_distance -tapcell_master $kit_tap_cell -endcap_master $kit_tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# scan flops
swap_scan_flops

# figures
set figures [dict create core_width_um [format %.3f $core_width] core_height_um [format %.3f $core_height]]
dict for {name value} $synthesized {
  dict set figures synth_$name $value
}
set cells [block_area is_logic_cell]
set taps [block_area is_tap]
set core [core_area]
dict set figures scan_cell_area_um2 [format %.1f $cells]
dict set figures utilization_pct [format %.2f [expr {100 * ($cells + $macro_area) / $core}]]
dict set figures utilization_with_taps_pct [format %.2f [expr {100 * ($cells + $taps + $macro_area) / $core}]]
write_figures floorplan $figures

save_stage floorplan def
