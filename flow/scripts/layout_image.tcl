# PICTURE
# Supply stripes and the top metals are hidden, so that cells, SRAMs, pins
# and keep-out bands show.
foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)
set options {}
foreach {control value} {
  Nets/Power false
  Nets/Ground false
  Layers/TopMetal1 false
  Layers/TopVia1 false
  Layers/Metal5 false
  Layers/Via4 false
  Misc/Instances/names false
  "Misc/Scale bar" true
  Blockages/Placement true
} {
  lappend options -display_option [list $control $value]
}
save_image -width $::env(IMAGE_WIDTH) {*}$options $::env(IMAGE_PNG)
