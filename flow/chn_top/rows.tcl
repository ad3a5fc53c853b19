source $::env(CHN_OUTLINE_TCL)

# ROWS
# The kit needs no well taps. Rows are cut under the slices and SRAMs with a
# small halo, so that the channels keep rows for repeaters.
cut_rows -halo_width_x 2 -halo_width_y 2

# CHANNELS
# Channels A, B and C are kept free of cells, which are there for wires:
# repeaters on the nets along them stand at their mouths. A density limit
# instead let global placement fill them and then had the legalizer move
# cells by up to 900 um. The strips and the margins along the die edge stay
# open, because the sample and AXI port logic belongs beside its pins.
foreach channel $::chn_channels {
  lassign $channel name direction x0 y0 x1 y1
  if {$name in {A B C}} {
    create_blockage -region [list $x0 $y0 $x1 $y1]
    puts "channel $name: no cells over ($x0 $y0) ($x1 $y1)"
  }
}
