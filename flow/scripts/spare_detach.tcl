# SPARE CLOCK GATES OFF THE TREE
# The spare clock gates leave their clock nets while the tree is built, so
# that the tree builder balances the registers alone; spare_leaves.tcl hangs
# them on the built tree's leaves.
set block [ord::get_db_block]
set ::spare_gate_clocks {}
foreach inst [$block getInsts] {
  if {![regexp {^spare\d+_gate$} [$inst getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set net [$clock_pin getNet]
  if {$net eq "NULL"} {
    error "spare detach: [$inst getName] CLK is on no net"
  }
  set domain ""
  foreach bterm [$net getBTerms] {
    set domain [$bterm getName]
  }
  if {$domain eq ""} {
    error "spare detach: [$inst getName] CLK is on [$net getName], not on a clock port's net"
  }
  $clock_pin disconnect
  dict set ::spare_gate_clocks [$inst getName] $domain
}
if {![dict size $::spare_gate_clocks]} {
  error "spare detach: no spare clock gate found"
}
puts "spare clock gates taken off their clock nets: [dict size $::spare_gate_clocks]"
