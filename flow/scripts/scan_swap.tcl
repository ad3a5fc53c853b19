set block [ord::get_db_block]
set db [ord::get_db]
set twins {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# A twin that the kit bars, as its update does the drive-1 scan flip-flops,
# gives way to its drive-2 form.
dict for {plain twin} $twins {
  if {[info exists ::env(DONT_USE_CELLS)] && $twin in $::env(DONT_USE_CELLS)} {
    dict set twins $plain [regsub {_1$} $twin _2]
  }
}

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_en has no net"
}

# SWAP
# A twin has more pins than the plain flop, so it is made anew under the old
# name and takes over the connections, with SCE on scan_en. SCD stays open
# until the chains are stitched. The power grid, which comes later, joins
# the new cells to the supplies.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $twins $master]} {
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set twin [odb::dbInst_create $block [$db findMaster [dict get $twins $master]] $name]
  foreach {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $scan_enable
  incr swapped
}

# CLOCK GATES
# Synthesis ties the test enable of the gates that it infers low. Every gate
# takes scan_en, so that shift clocks every flip-flop, and a tie cell left
# without loads goes.
set gates 0
set freed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set enable [$inst findITerm SCE]
  set net [$enable getNet]
  if {$net eq $scan_enable} {
    continue
  }
  $enable disconnect
  $enable connect $scan_enable
  incr gates
  if {$net ne "NULL" && [llength [$net getITerms]] == 1} {
    lappend freed $net
  }
}
foreach net $freed {
  set tie [[lindex [$net getITerms] 0] getInst]
  if {![string match sg13g2_tie* [[$tie getMaster] getName]]} {
    error "a clock gate's test enable was driven by [$tie getName]"
  }
  odb::dbInst_destroy $tie
  odb::dbNet_destroy $net
}
puts "Clock gates put on scan_en: $gates"

set remaining 0
foreach inst [$block getInsts] {
  if {[dict exists $twins [[$inst getMaster] getName]]} {
    incr remaining
  }
}
if {$remaining || !$swapped} {
  error "scan swap left $remaining plain flip-flops and swapped $swapped"
}
puts "Scan swap: $swapped flip-flops replaced by their scan twins"
