# Spare cells: groups on a grid over the standard-cell area, placed and fixed after global placement

# macro faces
# A macro's pin face is the side nearest the mean of its signal pins.
proc spare_macros {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set sum 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
      set pin [$iterm getBBox]
      set sum [expr {$sum + ([$pin xMin] + [$pin xMax]) / 2.0}]
      incr count
    }
    set middle [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set face [expr {$count && $sum / $count > $middle ? "east" : "west"}]
    lappend macros [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
      [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]] $face]
  }
  return $macros
}

# group places
# A place inside a macro or its pin channel moves out sideways, to spare_face_offset from a pin face or just
# clear of another side. A place within spare_stack_gap above or below a macro counts as beside it, so the side
# columns keep to the counter macros' faces across the narrow rows between the banks. A group that ends up beside
# a pin face takes the extra delay cells.
proc spare_clear_place {x y macros left right} {
  global spare_face_offset spare_side_offset spare_stack_gap spare_pitch
  set blocked {}
  foreach macro $macros {
    lassign $macro x1 y1 x2 y2 face
    if {$y < $y1 - $spare_stack_gap || $y > $y2 + $spare_stack_gap} continue
    set west_gap [expr {$face eq "west" ? $spare_face_offset : $spare_side_offset}]
    set east_gap [expr {$face eq "east" ? $spare_face_offset : $spare_side_offset}]
    lappend blocked [list [expr {$x1 - $west_gap}] [expr {$x2 + $east_gap}]]
  }

  # Macros standing back to back block one span together.
  set merged {}
  foreach span [lsort -real -index 0 $blocked] {
    lassign $span low high
    if {[llength $merged] && $low <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max($high, [lindex $merged end 1])}]
    } else {
      lappend merged $span
    }
  }
  # A place near the middle of a span takes the west and east sides in turn up the block, so that both pin faces
  # of macros standing back to back get groups.
  foreach span $merged {
    lassign $span low high
    if {$x <= $low || $x >= $high} continue
    set east [expr {abs(($high - $x) - ($x - $low)) < 2.0 ? round($y / $spare_pitch) % 2 : $high - $x < $x - $low}]
    if {$low < $left || ($high <= $right && $east)} {
      set x $high
    } else {
      set x $low
    }
  }

  set face_group 0
  foreach macro $macros {
    lassign $macro x1 y1 x2 y2 face
    if {$y < $y1 - $spare_stack_gap || $y > $y2 + $spare_stack_gap} continue
    if {($face eq "west" && abs($x - $x1) <= $spare_face_offset + 1.0) ||
        ($face eq "east" && abs($x - $x2) <= $spare_face_offset + 1.0)} {
      set face_group 1
    }
  }
  list $x $y $face_group
}

# The bank slices get three columns, beside each counter macro's pin face and on the middle line, with the middle
# column staggered. The walker region gets a column in each channel between its macros, and the strips a group at
# each end and in the middle. The control logic named in spare_dense gets groups of its own at its cells' centres.
proc spare_group_places {} {
  global core_margin_x core_margin_y core_width core_height north_strip_height walker_region_height \
    south_strip_height spare_pitch spare_end_offset spare_dense spare_face_offset
  set macros [spare_macros]
  set left $core_margin_x
  set right [expr {$core_margin_x + $core_width}]
  set bottom $core_margin_y
  set top [expr {$core_margin_y + $core_height}]
  set middle [expr {($left + $right) / 2}]
  set walker_top [expr {$top - $north_strip_height}]
  set banks_top [expr {$walker_top - $walker_region_height}]
  set banks_bottom [expr {$bottom + $south_strip_height}]

  # bank slices
  set places {}
  set count [expr {round(($banks_top - $banks_bottom) / $spare_pitch)}]
  set pitch [expr {($banks_top - $banks_bottom) / $count}]
  for {set k 0} {$k < $count} {incr k} {
    set y [expr {$banks_bottom + ($k + 0.5) * $pitch}]
    lappend places [list $left $y] [list $right $y]
    if {$k > 0} {
      lappend places [list $middle [expr {$banks_bottom + $k * $pitch}]]
    }
  }

  # walker region, above the full rows under its edge macros
  set walker_bottom $top
  foreach macro $macros {
    lassign $macro x1 y1 x2 y2
    if {$y1 > $banks_top && $y1 < $walker_bottom} {
      set walker_bottom $y1
    }
  }
  set count [expr {max(1, round(($walker_top - $walker_bottom) / $spare_pitch))}]
  set pitch [expr {($walker_top - $walker_bottom) / $count}]
  for {set k 0} {$k < $count} {incr k} {
    set y [expr {$walker_bottom + ($k + 0.5) * $pitch}]
    lappend places [list [expr {($left + $middle) / 2}] $y] [list [expr {($middle + $right) / 2}] $y]
  }

  # strips
  foreach y [list [expr {($bottom + $banks_bottom) / 2}] [expr {($banks_top + $walker_bottom) / 2}] \
      [expr {($walker_top + $top) / 2}]] {
    lappend places [list [expr {$left + $spare_end_offset}] $y] [list $middle $y] [list [expr {$right - $spare_end_offset}] $y]
  }

  # control logic
  foreach {pattern groups clock} $spare_dense {
    set centres {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {![regexp -- $pattern [$inst getName] -> part]} continue
      lassign [scan_centre $inst] x y
      dict lappend centres $part [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
    if {![dict size $centres]} {
      error "spares: no cell matches $pattern"
    }
    dict for {part points} $centres {
      set points [lsort -real -index 1 $points]
      for {set k 0} {$k < $groups} {incr k} {
        set share [lrange $points [expr {$k * [llength $points] / $groups}] [expr {($k + 1) * [llength $points] / $groups - 1}]]
        set x [expr {[tcl::mathop::+ {*}[lmap point $share { lindex $point 0 }]] / [llength $share]}]
        set y [expr {[tcl::mathop::+ {*}[lmap point $share { lindex $point 1 }]] / [llength $share]}]
        lappend places [list $x $y $clock]
      }
    }
  }

  # The side columns start at the core's edges, inside the counter macros, which move them out to the pin faces.
  set cleared {}
  foreach place $places {
    lassign $place x y clock
    set x [expr {min(max($x, $left + $spare_end_offset), $right - $spare_end_offset)}]
    lappend cleared [concat [spare_clear_place $x $y $macros $left $right] [list $clock]]
  }
  return $cleared
}

# rows
# Free spans of each row, in database units, with the taps and any fixed cell taken out.
proc spare_rows {} {
  set rows {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
  }
  set taken {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER} || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
  list $rows $taken
}

proc spare_free_span {segments taken width centre} {
  set best {}
  foreach segment $segments {
    lassign $segment low high orient site
    set spans [list [list $low $high]]
    foreach used [lsort -integer -index 0 $taken] {
      lassign $used used_low used_high
      set next {}
      foreach span $spans {
        lassign $span span_low span_high
        if {$used_high <= $span_low || $used_low >= $span_high} {
          lappend next $span
          continue
        }
        if {$used_low > $span_low} {
          lappend next [list $span_low $used_low]
        }
        if {$used_high < $span_high} {
          lappend next [list $used_high $span_high]
        }
      }
      set spans $next
    }
    foreach span $spans {
      lassign $span span_low span_high
      if {$span_high - $span_low < $width} continue
      set start [expr {$low + round(($centre - $width / 2 - $low) / double($site)) * $site}]
      set start [expr {max($start, $low + (($span_low - $low + $site - 1) / $site) * $site)}]
      set start [expr {min($start, $low + (($span_high - $width - $low) / $site) * $site)}]
      if {$start < $span_low} continue
      set distance [expr {abs($start + $width / 2 - $centre)}]
      if {![llength $best] || $distance < [lindex $best 0]} {
        set best [list $distance $start $orient]
      }
    }
  }
  return $best
}

# region clock
# A group of the grid takes the clock of most of the flops nearest its place. The fabric's own group takes hclk,
# since the fabric's few flops lie among the core's.
proc spare_region_clock {x y flops} {
  set nearest [lrange [lsort -real -index 0 [lmap flop $flops {
    lassign $flop fx fy port
    list [expr {abs($fx - $x) + abs($fy - $y)}] $port
  }]] 0 7]
  set votes {}
  foreach entry $nearest {
    dict incr votes [lindex $entry 1]
  }
  lindex [lsort -integer -decreasing -stride 2 -index 1 $votes] 0
}

# groups
# Each group's cells fill three neighbouring rows, widest first into the emptiest row, centred on its place.
# Gate inputs and flop data inputs hang on the group's tie-low cell, and gate outputs stay open. The flops take
# the region's clock port and scan_en, so the tree and the chains include them like any flop. Every spare is
# locked, and every spare and tie net is dont_touch, so that repair can't resize a cell in place. The flops take
# dont_touch once the chains are stitched, and are free of it while the trees are built, since the tree builder
# stops at a dont_touch flop.
proc insert_spare_groups {} {
  global spare_mix spare_face_extra spare_flavour spare_search
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set flops {}
  foreach inst [$block getInsts] {
    if {![regexp {^SDF} [[$inst getMaster] getName]]} continue
    lassign [scan_centre $inst] x y
    lappend flops [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [scan_clock_port [$inst findITerm CLK]]]
  }

  lassign [spare_rows] rows taken
  set row_levels [lsort -integer [dict keys $rows]]
  set places [spare_group_places]
  set index 0
  set cells 0
  set face_groups 0
  set clocks {}
  foreach place $places {
    lassign $place x y face_group clock_port
    set group [format g%02d $index]
    set mix $spare_mix
    if {$face_group} {
      set mix [concat $mix $spare_face_extra]
      incr face_groups
    }

    # cells into rows
    set centre_y [ord::microns_to_dbu $y]
    set level [lindex $row_levels 0]
    foreach candidate $row_levels {
      if {$candidate <= $centre_y} {
        set level $candidate
      }
    }
    set position [lsearch -exact -integer $row_levels $level]
    set position [expr {max(1, min($position, [llength $row_levels] - 2))}]
    set levels [lrange $row_levels [expr {$position - 1}] [expr {$position + 1}]]
    set kinds {}
    set cells_of_group {}
    foreach {kind cell} $mix {
      set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_$spare_flavour]
      if {$master eq "NULL"} {
        error "spares: no master ${cell}_ASAP7_75t_$spare_flavour"
      }
      set name spare_${group}_$kind[expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : 0}]
      dict incr kinds $kind
      lappend cells_of_group [list $name $master [$master getWidth] $kind]
    }
    set fill [dict create {*}[concat {*}[lmap level $levels { list $level {} }]]]
    set used [dict create {*}[concat {*}[lmap level $levels { list $level 0 }]]]
    foreach cell [lsort -integer -decreasing -index 2 $cells_of_group] {
      set emptiest [lindex [lsort -integer -stride 2 -index 1 $used] 0]
      dict lappend fill $emptiest $cell
      dict incr used $emptiest [lindex $cell 2]
    }

    # places and connections
    set low [odb::dbNet_create $block spare_${group}_low]
    if {$clock_port eq ""} {
      set clock_port [spare_region_clock $x $y $flops]
    }
    dict incr clocks $clock_port
    set clock_net [[$block findBTerm $clock_port] getNet]
    set centre_x [ord::microns_to_dbu $x]
    dict for {level members} $fill {
      set width [dict get $used $level]
      set span [spare_free_span [dict get $rows $level] [expr {[dict exists $taken $level] ? [dict get $taken $level] : {}}] \
        $width $centre_x]
      if {![llength $span] || [lindex $span 0] > [ord::microns_to_dbu $spare_search]} {
        error [format "spares: no free span of %.3f um within %.1f um of group %s at %.2f %.2f" \
          [ord::dbu_to_microns $width] $spare_search $group $x [ord::dbu_to_microns $level]]
      }
      lassign $span distance start orient
      dict lappend taken $level [list $start [expr {$start + $width}]]
      foreach member $members {
        lassign $member name master cell_width kind
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation $start $level
        $inst setPlacementStatus LOCKED
        set start [expr {$start + $cell_width}]
        incr cells
        if {$kind eq "flop"} {
          [$inst findITerm QN] connect [odb::dbNet_create $block ${name}_qn]
          [$inst findITerm D] connect $low
          [$inst findITerm SE] connect $scan_enable
          [$inst findITerm CLK] connect $clock_net
          continue
        }
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal] && $kind eq "tielo"} {
            $iterm connect $low
          } elseif {[$iterm isInputSignal]} {
            $iterm connect $low
          }
        }
        $inst setDoNotTouch 1
      }
    }
    $low setDoNotTouch 1
    puts [format "spares: group %s at %.2f %.2f on %s%s" $group $x $y $clock_port [expr {$face_group ? ", beside a pin face" : ""}]]
    incr index
  }
  puts "spares: $index groups of $cells cells, $face_groups beside macro pin faces, clocks $clocks"
  return [list spare_groups $index spare_cells $cells spare_face_groups $face_groups]
}

proc spare_flops_dont_touch {value} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]] && [[$inst getMaster] isSequential]} {
      $inst setDoNotTouch $value
    }
  }
}
