# PICTURE OF THE SPARE CLUSTERS
# The placed level with its supply and signal wires hidden, over the area
# given, for flow/scripts/spare_image.py to mark the clusters on.
foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)
set options {}
foreach {control value} {
  Nets/Power false
  Nets/Ground false
  Nets/Signal false
  Nets/Clock false
  Layers/TopMetal1 false
  Layers/TopVia1 false
  Misc/Instances/names false
  "Misc/Scale bar" true
} {
  lappend options -display_option [list $control $value]
}
save_image -width $::env(IMAGE_WIDTH) -area $::env(IMAGE_AREA) {*}$options $::env(IMAGE_PNG)
