# Slew at every pin of the clock trees, in one corner and mode, read by OpenSTA from the routed parasitics

set netlist $::env(CHECK_NETLIST)
set top $::env(CHECK_TOP)
set spef $::env(CHECK_SPEF)
set sdc_files $::env(CHECK_SDC)
set corner $::env(CHECK_CORNER)
source flow/kit.tcl

# design
foreach lib [kit_libs $corner] {
  read_liberty $lib
}
read_verilog $netlist
link_design $top

# constraints of the mode, as sign-off reads them behind the tree
set ::clock_tree_built 1
foreach file $sdc_files {
  read_sdc $file
}
set_propagated_clock [all_clocks]
read_spef $spef

# pins of the clock network
# A net belongs to a clock tree where the timer finds a clock on one of its pins. All its pins count: the
# drivers and loads of buffers, inverters and gates, and the clock pins of flops and macros.
set tree_pins {}
foreach net [get_nets *] {
  set pins [get_pins -quiet -of_objects $net]
  if {![llength $pins]} continue
  set clocked 0
  foreach pin $pins {
    if {[sta::is_clock $pin]} {
      set clocked 1
      break
    }
  }
  if {$clocked} {
    lappend tree_pins {*}$pins
  }
}
if {![llength $tree_pins]} {
  puts "ERROR no clock network found"
  exit 2
}

# clock gates
# With its test enable held at 1, as in shift mode, a gate passes no edge to its registers in the timer, but its
# output net keeps its slew. Both its clock input and its output must be among the tree's pins.
set on_tree [dict create]
foreach pin $tree_pins {
  dict set on_tree [get_full_name $pin] 1
}
set gates 0
foreach gate [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] {
  incr gates
  foreach name {CLK GCLK} {
    set pin [get_full_name [get_pins -of_objects $gate -filter "lib_pin_name == $name"]]
    if {![dict exists $on_tree $pin]} {
      puts "ERROR clock gate pin $pin is not on the clock network"
      exit 2
    }
  }
}
puts "GATES $gates"

# slews
foreach pin $tree_pins {
  set slew [get_property $pin slew_max]
  puts [format "SLEW %.2f %s" $slew [get_full_name $pin]]
}
puts "PINS [llength $tree_pins]"
