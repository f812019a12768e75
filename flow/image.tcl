# Layout picture from a DEF

source flow/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Show cells and macros without the supply straps
set options {}
foreach layer {M5 M6 M8 M9} {
  lappend options -display_option [list Layers/$layer false]
}
save_image -resolution 0.15 {*}$options $::env(IMAGE_FILE)
