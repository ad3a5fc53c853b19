# Scan chains are stitched by place, so a first placement must exist. The stock
# step skips it when every pin is fixed, as the floorplan leaves them.
set block [ord::get_db_block]
set db [ord::get_db]

if {[all_pins_placed]} {
  global_placement -skip_io -density [place_density_with_lb_addon]
}

# CLOCK DOMAINS
# Each clock port is followed through buffers and clock gates to the scan
# flip-flops that it clocks. Any other load on a clock net stops the step,
# because its registers would be left out of every chain.
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match sg13g2_sdfrbp* $master] && $pin eq "CLK"} {
      lappend sinks $inst
    } elseif {[[$inst getMaster] isBlock]} {
      continue
    } elseif {[regexp {^sg13g2_(buf|inv|slgcp)_} $master] && $pin in {A CLK}} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend sinks {*}[clock_sinks [$out getNet]]
        }
      }
    } else {
      error "clock net [$net getName] reaches [$inst getName] ($master/$pin)"
    }
  }
  return $sinks
}

proc port_net {name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

# ORDER
# Flops are taken in a serpentine through horizontal strips of eight rows,
# bottom to top.
proc serpentine {insts} {
  set strip [ord::microns_to_dbu [expr {8 * 3.78}]]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {$y / $strip}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] [$inst getName]]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

set core_flops [serpentine [clock_sinks [port_net clk]]]
set axi_flops [serpentine [clock_sinks [port_net axi_clk]]]
set swapped 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
    incr swapped
  }
}
if {[llength $core_flops] + [llength $axi_flops] != $swapped} {
  error "scan stitch found [llength $core_flops] clk and [llength $axi_flops] axi_clk flip-flops of $swapped"
}

# CHAINS
# Chains 0 to 3 run through the four slices in the RTL and leave slice 3 on
# its scan_out pins. The clk flip-flops are cut into four runs of
# neighbours, one behind each of those pins. Chain 4 takes the axi_clk
# flip-flops from scan_in[4].
set chains {}
set runs 4
set count [llength $core_flops]
for {set chain 0} {$chain < $runs} {incr chain} {
  set first [expr {$chain * $count / $runs}]
  set last [expr {($chain + 1) * $count / $runs - 1}]
  set slice_pin [[$block findInst u_slice3] findITerm "scan_out\[$chain\]"]
  set link [$slice_pin getNet]
  if {$link eq [port_net "scan_out\[$chain\]"]} {
    $slice_pin disconnect
    set link [odb::dbNet_create $block "scan_link_$chain"]
    $slice_pin connect $link
  }
  lappend chains $chain $link [lrange $core_flops $first $last]
}
lappend chains 4 [port_net "scan_in\[4\]"] $axi_flops

# A chain never ends on the first stage of a synchroniser, whose capture
# the crossing check must see alone.
set synchroniser_first {\.stages\[0\]}

proc output_net {inst pin name} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# The RTL drives scan_out[4] low; that driver and any tie cell behind it go.
proc free_output_port {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    set inputs {}
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $driver
    foreach input $inputs {
      set loads 0
      set tie ""
      foreach pin [$input getITerms] {
        if {[$pin isOutputSignal]} {
          set tie [$pin getInst]
        } else {
          incr loads
        }
      }
      if {!$loads && [llength [$input getBTerms]] == 0 && $tie ne ""} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $input
      }
    }
  }
}

# STITCH
set lockup [$db findMaster sg13g2_dllrq_1]
set tiehi [$db findMaster sg13g2_tiehi]
foreach {chain net members} $chains {
  if {[llength $members] < 2} {
    error "scan chain $chain has [llength $members] flip-flops"
  }
  if {[regexp $synchroniser_first [lindex $members end]]} {
    set members [linsert [lrange $members 0 end-2] end [lindex $members end] [lindex $members end-1]]
  }
  set index 0
  foreach name $members {
    set inst [$block findInst $name]
    [$inst findITerm SCD] connect $net
    set net [output_net $inst Q "scan_chain_${chain}_$index"]
    incr index
  }

  # The lockup latch holds the last bit through the high phase, so the
  # tester or the next chain may sample on the following edge.
  set tail [$block findInst [lindex $members end]]
  set latch [odb::dbInst_create $block $lockup "scan_lockup_$chain"]
  set tie [odb::dbInst_create $block $tiehi "scan_tie_$chain"]
  set tie_net [odb::dbNet_create $block "scan_high_$chain"]
  [$tie findITerm L_HI] connect $tie_net
  [$latch findITerm RESET_B] connect $tie_net
  [$latch findITerm D] connect $net
  # The latch takes the clock net of its chain's last flip-flop, which can lie
  # behind a clock gate. A grade may hang it on its clock's root net instead
  # (CHN_LOCKUP_ROOT_CLOCK), so that the tree balances it with the registers:
  # shift opens every clock gate, and the latch serves the shift alone.
  if {[info exists ::env(CHN_LOCKUP_ROOT_CLOCK)] && $::env(CHN_LOCKUP_ROOT_CLOCK)} {
    set latch_clock [port_net [expr {$chain == 4 ? "axi_clk" : "clk"}]]
  } else {
    set latch_clock [[$tail findITerm CLK] getNet]
  }
  [$latch findITerm GATE_N] connect $latch_clock
  lassign [$tail getLocation] x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  # Repair would let the lockup latches near the scan_out pins share one
  # tie cell, whose net then runs from pin to pin with no wire of its own.
  $tie setDoNotTouch 1

  set out_net [port_net "scan_out\[$chain\]"]
  free_output_port $out_net
  [$latch findITerm Q] connect $out_net
  puts "Scan chain $chain: [llength $members] flip-flops, from [lindex $members 0] to [lindex $members end]"
}

global_connect
