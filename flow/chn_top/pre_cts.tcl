# SRAM CLOCKS
# The SRAMs leave the clock net while the tree is built, so that the tree does
# not balance them with the registers. After the tree each is hung on a tree
# net that arrives ahead of its pin registers.
set ::chn_sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  set iterm [$inst findITerm A_CLK]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "SRAM [$inst getName] has no clock"
  }
  lappend ::chn_sram_clocks [$inst getName] [$net getName]
  $iterm disconnect
}
puts "SRAM clocks taken off the tree: [expr {[llength $::chn_sram_clocks] / 2}]"
