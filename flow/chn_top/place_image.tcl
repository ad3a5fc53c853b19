foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Layers are left out: the supply grid and the slices' obstructions would
# cover everything at this scale. Cells are drawn only above a size in
# pixels, hence the width.
set options {}
foreach control {Nets/Power Nets/Ground Misc/Instances/Pins Layers/Metal1 Layers/Metal2 Layers/Metal3 Layers/Metal4
                 Layers/Metal5 Layers/TopMetal1 Layers/Via1 Layers/Via2 Layers/Via3 Layers/Via4 Layers/TopVia1} {
  lappend options -display_option [list $control false]
}
save_image -width $::env(IMAGE_WIDTH) {*}$options $::env(IMAGE_PNG)
