# Scan chains are stitched by place, so a first placement must exist. The stock
# step skips it when every pin is fixed, as the floorplan leaves them.
set block [ord::get_db_block]
set db [ord::get_db]

if {[all_pins_placed]} {
  global_placement -skip_io -density [place_density_with_lb_addon]
}

# ORDER
# Flops are taken in a serpentine through horizontal strips of eight rows,
# bottom to top, then cut into equal chains. Each chain is a run of
# neighbouring strips.
set chains 4
set strip [ord::microns_to_dbu [expr {8 * 3.78}]]
set keyed {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set band [expr {$y / $strip}]
  lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] [$inst getName]]
}
set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
  lindex $entry 2
}]
set count [llength $ordered]
if {$count < $chains} {
  error "scan stitch found only $count scan flip-flops"
}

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

# The RTL drives scan_out low; that driver and any tie cell behind it go.
proc free_output_port {net} {
  set block [ord::get_db_block]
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
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last [expr {($chain + 1) * $count / $chains - 1}]
  set members [lrange $ordered $first $last]
  if {[regexp $synchroniser_first [lindex $members end]]} {
    set members [linsert [lrange $members 0 end-2] end [lindex $members end] [lindex $members end-1]]
  }

  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set index 0
  foreach name $members {
    set inst [$block findInst $name]
    [$inst findITerm SCD] connect $net
    set net [output_net $inst Q "scan_chain_${chain}_$index"]
    incr index
  }

  # The lockup latch holds the last bit through the high phase, so the next
  # chain may be clocked later without losing it.
  set tail [$block findInst [lindex $members end]]
  set latch [odb::dbInst_create $block $lockup "scan_lockup_$chain"]
  set tie [odb::dbInst_create $block $tiehi "scan_tie_$chain"]
  set tie_net [odb::dbNet_create $block "scan_lockup_reset_$chain"]
  [$tie findITerm L_HI] connect $tie_net
  [$latch findITerm RESET_B] connect $tie_net
  [$latch findITerm D] connect $net
  # A revision with clock gates hangs the latch on the root clock net
  # (CHN_LOCKUP_ROOT_CLOCK), so that no latch sits behind a gate.
  if {[info exists ::env(CHN_LOCKUP_ROOT_CLOCK)] && $::env(CHN_LOCKUP_ROOT_CLOCK)} {
    set latch_clock [[$block findBTerm clk] getNet]
  } else {
    set latch_clock [[$tail findITerm CLK] getNet]
  }
  [$latch findITerm GATE_N] connect $latch_clock
  lassign [$tail getLocation] x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED

  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  free_output_port $out_net
  [$latch findITerm Q] connect $out_net
  puts "Scan chain $chain: [llength $members] flip-flops, from [lindex $members 0] to [lindex $members end]"
}

global_connect
