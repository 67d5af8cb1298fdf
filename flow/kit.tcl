# ASAP7 views used by synthesis and layout

set kit_dir [file join $::env(FLOW_HOME) platforms asap7]
set kit_lib_dir [file join $kit_dir lib NLDM]
set kit_lef_dir [file join $kit_dir lef]

# threshold flavours, by cell name suffix
set kit_flavours {R L SL}
array set kit_flavour_name {R RVT L LVT SL SLVT}

# physical views
set kit_tech_lef [file join $kit_lef_dir asap7_tech_1x_201209.lef]
set kit_cell_lefs {}
foreach flavour $kit_flavours {
  lappend kit_cell_lefs [file join $kit_lef_dir asap7sc7p5t_28_${flavour}_1x_220121a.lef]
}
set kit_macros {fakeregfile_128x64 fakeram_256x128 fakeram7_256x32}
set kit_macro_lefs [lmap macro $kit_macros { file join $kit_lef_dir $macro.lef }]
set kit_site asap7sc7p5t
set kit_tap_cell TAPCELL_ASAP7_75t_R
set kit_tracks [file join $kit_dir openRoad make_tracks.tcl]
set kit_rc [file join $kit_dir setRC.tcl]
set kit_rcx_rules [file join $kit_dir rcx_patterns.rules]

# layouts
# The macros have no layout in the kit, so the merged GDS holds them as empty cells.
set kit_layer_tech [file join $kit_dir KLayout asap7.lyt]
set kit_cell_gds [lmap flavour $kit_flavours { file join $kit_dir gds asap7sc7p5t_28_${flavour}_220121a.gds }]
set kit_empty_cells {fake(ram|regfile).*}
# Fill cells come in each threshold flavour, since a filler must match the implant of its neighbours. The decaps,
# four to 22 sites wide, fill each gap from the widest that fits, and the single-site filler takes the rest.
set kit_decap_pattern DECAPx*_ASAP7_75t_*
set kit_fill_cells {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_*
  FILLERxp5_ASAP7_75t_*}

# timing views by corner
# The macros have one typical view, which every corner reads.
array set kit_corner_tag {slow SS typical TT fast FF}
proc kit_libs {corner} {
  global kit_lib_dir kit_flavours kit_flavour_name kit_corner_tag kit_macros
  set tag $kit_corner_tag($corner)
  set libs {}
  foreach flavour $kit_flavours {
    set vt $kit_flavour_name($flavour)
    lappend libs [file join $kit_lib_dir asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib]
    lappend libs [file join $kit_lib_dir asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz]
    foreach group {AO OA SIMPLE} {
      lappend libs [file join $kit_lib_dir asap7sc7p5t_${group}_${vt}_${tag}_nldm_211120.lib.gz]
    }
  }
  foreach macro $kit_macros {
    lappend libs [file join $kit_lib_dir $macro.lib]
  }
  return $libs
}

# cells kept out of the netlist
# Fractional-drive cells crowd the pins (as the kit's own flow bars them), and these flops have no scan twin.
set kit_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*}

# hold delay cells, among the fractional drives above
set kit_hold_cells {HB1xp67_ASAP7* HB2xp67_ASAP7* HB3xp67_ASAP7* HB4xp67_ASAP7*}

# scan twins
# Each plain flop becomes the scan flop of the same drive, edge and flavour.
set kit_scan_twins {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
  DFFLQNx1 SDFLx1
  DFFLQNx2 SDFLx2
  DFFLQNx3 SDFLx3
}
