# AXI RESET SYNCHRONISER
# In shift mode the release of axi_rst_n is checked for removal at the AXI
# reset synchroniser. Its minimum delay counts from the mean arrival of the
# core clock, and the synchroniser's own clock ends later than that mean, so
# two of the shortest delay gates in front of each of the synchroniser's
# clears give the check its margin. Recovery has the rest of the period.
set block [ord::get_db_block]
set clears {}
set x 0
set y 0
foreach inst [$block getInsts] {
  if {[string match {u_axi_reset.stages*} [$inst getName]]
      && [string match sg13g2_*dfr* [[$inst getMaster] getName]]} {
    lappend clears "[$inst getName]/RESET_B"
    lassign [$inst getLocation] x y
  }
}
if {[llength $clears] != 2} {
  error "the AXI reset synchroniser has [llength $clears] clear pins, not 2"
}
set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
# Repair removes buffers that no limit needs, so the gates are kept from it.
foreach clear $clears {
  foreach gate {0 1} {
    set delay [insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins [get_pins $clear] -location $location \
      -buffer_name axi_reset_delay -net_name axi_reset_delayed]
    [$block findInst [get_full_name $delay]] setDoNotTouch 1
  }
}
puts "axi_rst_n reaches each clear of the AXI reset synchroniser through two delay gates"
