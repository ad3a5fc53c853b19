foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# The supply grid and TopMetal1 would cover everything at this scale, so
# only the signal layers and the cells are drawn.
set options {}
foreach control {Nets/Power Nets/Ground Misc/Instances/Pins Layers/TopMetal1 Layers/TopVia1} {
  lappend options -display_option [list $control false]
}
save_image -width $::env(IMAGE_WIDTH) {*}$options $::env(IMAGE_PNG)
