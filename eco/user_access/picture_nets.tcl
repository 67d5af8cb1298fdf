# Layout picture with only the nets listed in PICTURE_NETS drawn, highlighted over the cells and macros

source flow/kit.tcl

read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_macro_lefs] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

foreach kind {Power Ground Signal Clock} {
  gui::set_display_controls "Nets/$kind" visible false
}
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
set channel [open $::env(PICTURE_NETS)]
set names [split [string trim [read $channel]] \n]
close $channel
foreach name $names {
  select -type Net -name $name -highlight 0
}

# The offscreen viewer has no size until it has drawn once, and that first drawing fails and writes nothing.
save_image $::env(PICTURE_PNG)
gui::fit
file delete $::env(PICTURE_PNG)
save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
if {![file exists $::env(PICTURE_PNG)]} {
  puts stderr "picture: $::env(PICTURE_PNG) was not written"
  exit 1
}
puts "picture: [llength $names] nets drawn"
exit
