# SRAM CLOCK PINS
# The SRAMs are clocked ahead of their pin-side registers, so their clock pins
# leave the clock net while the tree is built and the tree balances the
# registers alone. cts_sram_clock.tcl hangs them on the tree again.
set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock == 1"] {
    if {![llength [get_property $pin clocks]]} {
      continue
    }
    set name [get_full_name $pin]
    set iterm [$block findITerm $name]
    $iterm disconnect
    lappend ::sram_clock_pins $name
  }
}
if {![llength $::sram_clock_pins]} {
  error "no SRAM clock pin is on a clock"
}
puts "SRAM clock pins taken off the clock net: [llength $::sram_clock_pins]"
