# Layout picture from a DEF

source flow/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Show cells and macros without the supply straps
set options {}
set hidden {M5 M6 M8 M9}
if {[info exists ::env(IMAGE_HIDE)]} {
  set hidden $::env(IMAGE_HIDE)
}
foreach layer $hidden {
  lappend options -display_option [list Layers/$layer false]
}
set resolution 0.15
if {[info exists ::env(IMAGE_RESOLUTION)]} {
  set resolution $::env(IMAGE_RESOLUTION)
}
save_image -resolution $resolution {*}$options $::env(IMAGE_FILE)
