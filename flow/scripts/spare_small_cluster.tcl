# SMALL SPARE CLUSTER
# The derivative's cluster: the smallest of which two neighbours hold a
# change the size of IRQ_MASK (three NAND2, two NOR2, three inverters, two
# multiplexers, an AND-OR-invert gate and a flip-flop), with one delay gate
# for hold and none extra beside SRAM pins. No share is budgeted, so the
# reach alone sets the count.
set ::spare_share 0.0
set ::spare_content {
  nand2_0 sg13g2_nand2_1 high
  nand2_1 sg13g2_nand2_1 high
  nor2_0 sg13g2_nor2_1 low
  inv_0 sg13g2_inv_2 high
  inv_1 sg13g2_inv_2 low
  mux2_0 sg13g2_mux2_1 low
  aoi_0 sg13g2_a21oi_1 high
  delay_0 sg13g2_dlygate4sd1_1 low
}
set ::spare_extra_delays {}
