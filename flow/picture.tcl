# Layout picture of a stage, drawn from its DEF, with the supply grid hidden so that cells and macros show

source flow/kit.tcl

read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_macro_lefs] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false

# The offscreen viewer has no size until it has drawn once, and that first drawing fails and writes nothing.
save_image $::env(PICTURE_PNG)
gui::fit
save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
if {![file exists $::env(PICTURE_PNG)]} {
  puts stderr "picture: $::env(PICTURE_PNG) was not written"
  exit 1
}
exit
