# Layout settings by stage, in um unless named otherwise

# floorplan
set core_utilization 0.52
set core_aspect 5
# outline fixed at RTL freeze from the measured areas
set core_width 80.838
set core_height 404.190
set core_margin_x 0.324
set core_margin_y 1.62
set north_strip_height 8
set walker_region_height 92
set south_strip_height 8
set macro_halo 1.0
set bank_pattern {bank\\?\[([0-9]+)\\?\]}
set group_table_pattern {u_group_table}
set membership_pattern {u_membership}

# taps
set tap_distance 25

# power grid
set supply_pin_layer M9
set rail_width 0.018
set rail_pitch 0.54
set strap_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set strap_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set strap_m7 {width 0.544 spacing 0.4 pitch 10.0 offset 2.5}
set strap_m8 {width 1.6 spacing 1.0 pitch 20.0 offset 5.0}
set strap_m9 {width 1.6 spacing 1.0 pitch 20.0 offset 5.0}
set cut_pitch_m6_m7 {0.34 0.08}
set cut_pitch_upper {0.114 0.114}

# routing
set signal_layers {M2 M7}
set clock_layers {M5 M7}

# clock tree
set clock_wire_layers {M6 M7}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_cluster_size 24
set clock_cluster_diameter 30
# A register gate drives up to this many flops within this span itself, and more through leaf buffers, each
# driving at most as many within the span.
set gate_leaf_limit 20
set gate_leaf_span 24
# A group spread wider than this has a copy of its gate in each part, each copy with at least as many flops as
# the fewest that a register gate may drive.
set gate_region_span 60
set gate_smallest 8
set gate_leaf_buffer BUFx4_ASAP7_75t_L
# A macro gate's centre stands this far outside its macro's clock pin face, beyond the halo.
set macro_gate_offset 1.6
# in ps, against the 40 ps limit on clock slew and sign-off's 30 ps bound on port registers
set clock_slew_aim_ps 32
set clock_skew_limit_ps 25

# repair after the tree, in ps
set setup_margin_ps 10
set hold_margin_ps 5
set eco_setup_margin_ps 5
set eco_hold_margin_ps 3
set clock_slew_limit_ps 40

# scan
set scan_core_chains 11
set scan_fabric_chains 1
set sync_first_stage_pattern {*_sync.first*}

# placement
set place_density 0.70
# Drivers are sized up to this slew, 80% of the 75 ps limit, before repair buffers what is left.
set slew_aim_ps 60
set sizing_rounds 4

# spare cells
# Each group holds this mix of kinds and cells of the primary threshold, and groups beside a macro's pin face
# add the extra delay cells, which a fix that re-sources a macro input needs for hold. Places are in um.
set spare_flavour R
set spare_mix {inv INVx1 inv INVx2 nand2 NAND2x1 nor2 NOR2x1 and2 AND2x2 or2 OR2x2 xor2 XOR2x1 xnor2 XNOR2x1
  aoi22 AOI22x1 oai22 OAI22x1 buf BUFx2 dly HB1xp67 dly HB1xp67 tiehi TIEHIx1 tielo TIELOx1 flop SDFHx1 flop SDFHx1}
set spare_face_extra {dly HB1xp67 dly HB1xp67 dly HB1xp67}
set spare_pitch 28
set spare_end_offset 6
# A group's centre stands this far from a macro's pin face, which leaves the pin channel to hold buffers.
set spare_face_offset 6.5
set spare_side_offset 3
# The rows between two banks' counter macros are 3.4 um high, so a place this close to a macro's top or bottom
# counts as beside it.
set spare_stack_gap 2.5
set spare_search 8
# Control logic gets groups of its own: a name pattern whose group names the part, the groups for each part, and
# their clock (empty for the region's).
set spare_dense {
  {^u_walker\.u_issue\.()} 2 {}
  {^bank\\?\[([0-9]+)\\?\]\.u_bank\.u_queue\.} 1 {}
  {^u_ahb\.u_core\.()} 2 {}
  {^u_ahb\.u_fabric\.()} 1 hclk
}
# Row segment to its nearest group, and row site to the nearest spare of each kind, between cell origins. With
# columns 25.5 um apart and a pitch of 27 um, a site midway between four groups is 26 um from their centres, and a
# kind stands up to 2 um from its group's centre.
set spare_reach 20
set spare_kind_reach 28
