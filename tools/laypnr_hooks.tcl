# laypnr's own steps and options, called by the layout scripts through tool_step and tool_options

# repair settings
# Setup repair gives slack beyond its target back for area, which keeps it from buffering paths that meet.
proc tool_step_repair_settings {} {
  set_opt_config -spend_slack 1
}

# clock tree
# Without a bound the tree builder spends skew on setup, and the port budgets need the registers near their mean.
set tool_options(clock_tree_synthesis) [list -max_skew $clock_skew_limit_ps -max_slew $clock_slew_aim_ps]

# clock layers
# set_routing_layers -clock steers the global routes, but a net between neighbouring cells needs none, and the
# detailed router then takes the lower layers. Each net above the leaf level is held to the clock layers.
proc tool_step_clock_layers {nets layers} {
  foreach net $nets {
    set_net_routing -layers $layers [$net getName]
  }
  puts "clock layers: [llength $nets] nets above the leaf level held to $layers"
}

# setup repair behind the clock tree
# -skip_buffering alone still let the repair's buffering row through: 7,292 buffers for four endpoints at -16 ps.
# The move list holds it to sizing, pin swaps and threshold swaps.
set tool_options(repair_timing_setup) {-sequence size,swap,vt_swap}
