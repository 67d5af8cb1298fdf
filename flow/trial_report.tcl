# Timing trial: every setup endpoint of a stage at the slow corner, and the worst paths point by point

source flow/lib.tcl

set stage $::env(TRIAL_STAGE)
set out_dir $::env(TRIAL_OUT)
file mkdir $out_dir

start_from_stage $stage slow
if {$stage eq "place"} {
  read_constraints trial_$stage
} else {
  read_constraints trial_$stage 1
  set_propagated_clock [all_clocks]
}
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement

# path groups
# An endpoint takes the first group whose pattern matches its endpoint or its startpoint, with the escapes of
# bus bits taken out. The first five are the groups within 80 ps of the period in release 1.6.
set path_groups {
  {clock-gate enables} {u_icg/(ENA|SE)$} {^$}
  {membership input} {^(memb_|u_membership\.)} {^memb_}
  {completion handshake} {^(cmpl_|u_cmpl_out\.)} {^cmpl_}
  {counter read-modify-write} {^bank\[[0-9]\]\.u_bank\.u_pipe} {^$}
  {bank queue merge} {^bank\[[0-9]\]\.u_bank\.u_queue} {^$}
  {descriptor input} {^(desc_|u_desc_in\.)} {^desc_}
  {other bank logic} {^bank\[} {^$}
  {lanes} {^u_lanes\.} {^$}
  {walker} {^u_walker\.} {^$}
  {group table} {^u_group_table\.} {^$}
  {AHB-Lite fabric side} {^(ahb_|u_ahb\.u_fabric)} {^ahb_}
  {AHB-Lite core side} {^u_ahb\.} {^$}
  {scan} {^scan_} {^scan_}
}

proc path_group {endpoint startpoint} {
  set endpoint [string map {\\ {}} $endpoint]
  set startpoint [string map {\\ {}} $startpoint]
  foreach {name end_pattern start_pattern} $::path_groups {
    if {[regexp $end_pattern $endpoint] || [regexp $start_pattern $startpoint]} {
      return $name
    }
  }
  return other
}

# endpoints
# One path to each endpoint, so that the listing counts endpoints, not paths.
set path_ends [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1000000 -endpoint_path_count 1]
set channel [open [file join $out_dir endpoints.tsv] w]
puts $channel "group\tendpoint\tstartpoint\tslack_ps"
foreach path_end $path_ends {
  set slack [get_property $path_end slack]
  if {$slack eq "INF"} {
    continue
  }
  set endpoint [get_full_name [get_property $path_end endpoint]]
  set startpoint [get_full_name [get_property $path_end startpoint]]
  set group [path_group $endpoint $startpoint]
  puts $channel [join [list $group $endpoint $startpoint [format %.1f $slack]] "\t"]
  lappend group_ends($group) $path_end
  lappend worst_ends $path_end
}
close $channel

# points of the worst paths
# Each line is one pin of a path with its arrival and the cell that owns it, so that the table can split a
# path's delay between cells and wires. The worst paths of the block come first, then those of each group.
proc write_points {channel label path_ends limit} {
  set count 0
  foreach path_end [lrange $path_ends 0 [expr {$limit - 1}]] {
    incr count
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      set instance ""
      set master ""
      set cell [$pin instance]
      if {$cell ne "NULL" && $cell ne "" && [get_full_name $cell] ne ""} {
        set instance [get_full_name $cell]
        set master [get_property $cell ref_name]
      }
      puts $channel [join [list $label $count [get_full_name $pin] [get_property $pin direction] \
        [format %.2f [get_property $point arrival]] $instance $master] "\t"]
    }
  }
}

set channel [open [file join $out_dir points.tsv] w]
puts $channel "set\tpath\tpin\tdirection\tarrival_ps\tinstance\tmaster"
write_points $channel worst $worst_ends $::env(TRIAL_WORST_PATHS)
foreach group [lsort [array names group_ends]] {
  write_points $channel $group $group_ends($group) $::env(TRIAL_GROUP_PATHS)
}
close $channel

# instances of the stage, with their cells
set channel [open [file join $out_dir instances.tsv] w]
foreach inst [[ord::get_db_block] getInsts] {
  puts $channel "[$inst getName]\t[[$inst getMaster] getName]"
}
close $channel
puts "trial report: $stage, [llength $worst_ends] timed endpoints in [array size group_ends] groups"
