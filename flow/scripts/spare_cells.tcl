# Spare clusters for metal-only changes, put in after detailed placement,
# where the registers stand where they will stay, and legalized at once, ahead
# of the clock tree. The level's hook sets, before sourcing:
#   ::spare_share      share of the standard-cell area to spend on spares
#   ::spare_control    regexp of control registers, which draw clusters closer
#   ::spare_keep_outs  list of {name x0 y0 x1 y1} in um where no cluster goes
#   ::spare_exception  regexp of registers that are the stated exception to the reach
#   ::spare_exception_areas  list of {name x0 y0 x1 y1} whose registers are that exception
# and may set:
#   ::spare_content    the cluster's gates as {role cell tie ...}, in place of the default
#   ::spare_extra_delays  roles of the delay gates added beside SRAM pins
#   ::spare_site_margin   um in x between a cluster's centre and a keep-out, 12 by default
set block [ord::get_db_block]
set db [ord::get_db]
set scripts [file dirname [info script]]

# CLUSTER CONTENT
# Cells that release 1.2's netlists use, none of them on the updated kit's
# ban list. Inputs go to the cluster's own tie cells; outputs stay open.
set spare_logic {
  nand2_0 sg13g2_nand2_1 high
  nand2_1 sg13g2_nand2_1 high
  nor2_0 sg13g2_nor2_1 low
  nor2_1 sg13g2_nor2_1 low
  inv_0 sg13g2_inv_2 high
  inv_1 sg13g2_inv_2 low
  mux2_0 sg13g2_mux2_1 low
  aoi_0 sg13g2_a21oi_1 high
  buf_0 sg13g2_buf_2 low
  delay_0 sg13g2_dlygate4sd1_1 low
  delay_1 sg13g2_dlygate4sd1_1 high
}
set spare_extra_delays {delay_2 delay_3}
if {[info exists ::spare_content]} {
  set spare_logic $::spare_content
}
if {[info exists ::spare_extra_delays]} {
  set spare_extra_delays $::spare_extra_delays
}
set ::spare_banned [split [string trim [read [open $::env(PLATFORM_DIR)/banned_cells.txt]]]]

proc master {name} {
  set found [[ord::get_db] findMaster $name]
  if {$found eq "NULL"} {
    error "spare cells: no master $name"
  }
  if {$name in $::spare_banned} {
    error "spare cells: $name is banned by the kit update"
  }
  return $found
}

proc area_um2 {master} {
  expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

set cluster_area [expr {[area_um2 [master sg13g2_sdfrbpq_2]] + [area_um2 [master sg13g2_slgcp_1]] \
  + [area_um2 [master sg13g2_tielo]] + [area_um2 [master sg13g2_tiehi]]}]
foreach {role cell tie} $spare_logic {
  set cluster_area [expr {$cluster_area + [area_um2 [master $cell]]}]
}

# BUDGET
set cell_area 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    set cell_area [expr {$cell_area + [area_um2 [$inst getMaster]]}]
  }
}
set count [expr {max(1, round($::spare_share * $cell_area / $cluster_area))}]
puts [format "spare cells: %.0f um2 of standard cells, %.1f um2 a cluster, %d clusters in the budget" \
  $cell_area $cluster_area $count]

# KEEP-OUTS
# SRAMs with the rows' halo, placement blockages, regions such as the slice's
# bands along the SRAM pin edges, and the level's own list.
proc um {value} {
  ord::dbu_to_microns $value
}
set ::spare_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::spare_boxes [list [$inst getName] [expr {[um [$box xMin]] - 28}] [expr {[um [$box yMin]] - 2}] \
      [expr {[um [$box xMax]] + 28}] [expr {[um [$box yMax]] + 2}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend ::spare_boxes [list blockage [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend ::spare_boxes [list "region [$region getName]" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}
lappend ::spare_boxes {*}$::spare_keep_outs

proc kept_out {x y margin_x margin_y} {
  foreach box $::spare_boxes {
    lassign $box name x0 y0 x1 y1
    if {$x > $x0 - $margin_x && $x < $x1 + $margin_x && $y > $y0 - $margin_y && $y < $y1 + $margin_y} {
      return 1
    }
  }
  return 0
}

# Registers in the level's exception areas (the top's channels and strips)
# are the stated exception to the reach. Those beside SRAMs, blockages and
# other keep-outs are not, so clusters are drawn to them from outside.
proc in_exception_area {x y} {
  foreach box $::spare_exception_areas {
    lassign $box name x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

# SITES
# Candidate centres on a grid of 10 um along every other row, where the row
# runs at least 15 um to either side, and 12 um clear of every keep-out in y
# and by the margin in x. The cluster's cells spread 12 um to either side of
# the centre in x before legalization.
set site_margin [expr {[info exists ::spare_site_margin] ? $::spare_site_margin : 12}]
set sites {}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] / $row_height % 2} {
    continue
  }
  set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
  for {set x [expr {ceil(([um [$box xMin]] + 15) / 10) * 10}]} {$x < [um [$box xMax]] - 15} {set x [expr {$x + 10}]} {
    if {![kept_out $x $y $site_margin 12]} {
      lappend sites [list $x $y]
    }
  }
}

# REGISTERS
# Each scan flip-flop with its clock domain, reset net and weight. A domain
# is named after its clock port and followed through buffers, inverters and
# clock gates.
proc clock_sinks {net domain} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdfrbp* $master]} {
      dict set ::spare_domains [$inst getName] $domain
    } elseif {[regexp {^sg13g2_(buf|inv|slgcp)_} $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          clock_sinks [$out getNet] $domain
        }
      }
    }
  }
}

set ::spare_domains {}
foreach port {clk axi_clk} {
  set clock_port [$block findBTerm $port]
  if {$clock_port ne "NULL"} {
    clock_sinks [$clock_port getNet] $port
  }
}
# A register without a reset has its reset pin on a tie cell's net.
proc tied {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set registers {}
set resets {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  if {![dict exists $::spare_domains $name]} {
    error "spare cells: register $name is on no clock port"
  }
  set domain [dict get $::spare_domains $name]
  set reset [[$inst findITerm RESET_B] getNet]
  if {![tied $reset]} {
    dict incr resets "$domain [$reset getName]"
  }
  lassign [$inst getLocation] x y
  set x [um $x]
  set y [um $y]
  set weight [expr {[regexp $::spare_control $name] ? 3.0 : 1.0}]
  set out [expr {[in_exception_area $x $y] || [regexp $::spare_exception $name]}]
  lappend registers [format {{"name": "%s", "x": %.2f, "y": %.2f, "domain": "%s", "weight": %.1f, "kept_out": %s}} \
    [string map {\\ \\\\ \" \\\"} $name] $x $y $domain $weight [expr {$out ? "true" : "false"}]]
}

# The reset of a domain is the net on most of its registers' reset pins,
# leaving out the registers that have none.
set domain_reset {}
foreach key [lsort [dict keys $resets]] {
  lassign $key domain net
  if {![dict exists $domain_reset $domain] || [dict get $resets $key] > [dict get $resets "$domain [dict get $domain_reset $domain]"]} {
    dict set domain_reset $domain $net
  }
}

# SRAM PIN ROWS
# The edge of each SRAM that carries its signal pins, with its span in x.
set pin_rows {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![string match RM_IHPSG13* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set low 0
  set high 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    if {[$pin yMin] - [$box yMin] < [$box yMax] - [$pin yMax]} {
      incr low
    } else {
      incr high
    }
  }
  set edge [expr {$low > $high ? [um [$box yMin]] : [um [$box yMax]]}]
  lappend pin_rows [format {[%.2f, %.2f, %.2f]} [um [$box xMin]] [um [$box xMax]] $edge]
}

# CHOICE
# Clusters are drawn to within 140 um of every register, so that the reach
# of 150 um still holds once repair and legalization have moved the cells.
set reach 140.0
set work [file join $::env(RESULTS_DIR) spares]
file mkdir $work
set out [open $work/sites_in.json w]
puts $out "\{\"count\": $count, \"reach\": $reach, \"spacing\": 40.0, \"pin_reach\": 80.0,"
puts $out "\"default_domain\": \"[lindex [dict keys $domain_reset] 0]\","
puts $out "\"pin_rows\": \[[join $pin_rows {, }]\],"
puts $out "\"sites\": \[[join [lmap site $sites {format {[%.2f, %.2f]} {*}$site}] {, }]\],"
puts $out "\"registers\": \[[join $registers ",\n"]\]\}"
close $out
puts [exec python3 $scripts/spare_sites.py $work/sites_in.json $work/sites_out.json $work/sites_out.txt]
set chosen [read [open $work/sites_out.txt]]

# CELLS
proc spare_net {name} {
  set block [ord::get_db_block]
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} {
    error "spare cells: net $name exists"
  }
  return $net
}

proc spare_inst {cluster role cell x y} {
  set block [ord::get_db_block]
  set name [format "spare%02d_%s" $cluster $role]
  set inst [odb::dbInst_create $block [master $cell] $name]
  if {$inst eq "NULL"} {
    error "spare cells: instance $name exists"
  }
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

set scan_enable [[$block findBTerm scan_en] getNet]
set test_mode [[$block findBTerm test_mode] getNet]
set spare_flops {}
foreach {cluster x y domain beside_pins} $chosen {
  set prefix [format "spare%02d" $cluster]

  # Cells in three rows around the centre; legalisation finds their sites.
  set low_tie [spare_inst $cluster tielo sg13g2_tielo $x $y]
  set high_tie [spare_inst $cluster tiehi sg13g2_tiehi [expr {$x + 2}] $y]
  set low [spare_net ${prefix}_low]
  set high [spare_net ${prefix}_high]
  [$low_tie findITerm L_LO] connect $low
  [$high_tie findITerm L_HI] connect $high
  set roles $spare_logic
  if {$beside_pins} {
    foreach role $spare_extra_delays {
      lappend roles $role sg13g2_dlygate4sd1_1 low
    }
  }
  set slot 0
  foreach {role cell tie} $roles {
    set inst [spare_inst $cluster $role $cell [expr {$x - 12 + 4 * ($slot % 7)}] [expr {$y + 3.78 * (1 - $slot / 7)}]]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect [set $tie]
      }
    }
    $inst setDoNotTouch 1
    incr slot
  }
  $low_tie setDoNotTouch 1
  $high_tie setDoNotTouch 1

  # The flip-flop stays free of dont_touch, so that the tree builder takes
  # it and its gate. The gate's enable is held by test_mode and not by the
  # tie cell, because the timer takes a gate whose enable is a constant 0 as
  # shut in shift too, and would leave the chains through the spares untimed.
  # The gate is shut in function and opens for shift and capture in test.
  set gate [spare_inst $cluster gate sg13g2_slgcp_1 [expr {$x - 8}] [expr {$y - 3.78}]]
  set flop [spare_inst $cluster flop sg13g2_sdfrbpq_2 [expr {$x + 4}] [expr {$y - 3.78}]]
  set clock [spare_net ${prefix}_clock]
  [$gate findITerm CLK] connect [[$block findBTerm $domain] getNet]
  [$gate findITerm GATE] connect $test_mode
  [$gate findITerm SCE] connect $scan_enable
  [$gate findITerm GCLK] connect $clock
  [$flop findITerm CLK] connect $clock
  [$flop findITerm D] connect $low
  [$flop findITerm SCE] connect $scan_enable
  [$flop findITerm RESET_B] connect [$block findNet [dict get $domain_reset $domain]]
  $low setDoNotTouch 1
  $high setDoNotTouch 1
  lappend spare_flops $flop $domain
  puts [format "spare cells: %s at (%.1f, %.1f), %s%s" $prefix $x $y $domain [expr {$beside_pins ? ", beside SRAM pins" : ""}]]
}

# SCAN
# Each spare flip-flop goes into its domain's chain right after the nearest
# register of that domain, ahead of the register's chain successor.
proc chain_successor {net} {
  foreach iterm [$net getITerms] {
    set name [[$iterm getMTerm] getName]
    set inst [$iterm getInst]
    if {($name eq "SCD" && [string match sg13g2_sdfrbp* [[$inst getMaster] getName]])
        || ($name eq "D" && [string match scan_lockup_* [$inst getName]])} {
      return $iterm
    }
  }
  return ""
}

set chain_members {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]] && ![string match spare* $name]
      && ![regexp {\.stages\\?\[0\\?\]} $name]} {
    lappend chain_members $inst
  }
}
foreach {flop domain} $spare_flops {
  lassign [$flop getLocation] x y
  set ranked {}
  foreach inst $chain_members {
    if {[dict get $::spare_domains [$inst getName]] ne $domain} {
      continue
    }
    lassign [$inst getLocation] px py
    lappend ranked [list [expr {abs($px - $x) + abs($py - $y)}] $inst]
  }
  set placed 0
  foreach entry [lsort -integer -index 0 $ranked] {
    set before [lindex $entry 1]
    set link [[$before findITerm Q] getNet]
    if {$link eq "NULL"} {
      continue
    }
    set successor [chain_successor $link]
    if {$successor eq ""} {
      continue
    }
    set out [spare_net "[$flop getName]_scan"]
    $successor disconnect
    $successor connect $out
    [$flop findITerm SCD] connect $link
    [$flop findITerm Q] connect $out
    puts "spare cells: [$flop getName] follows [$before getName] in its chain"
    set placed 1
    break
  }
  if {!$placed} {
    error "spare cells: no chain place for [$flop getName]"
  }
}

# LEGALISATION
# The spares are legalized among the placed cells, which move only as far as
# they must to make room.
global_connect
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
set violations [check_placement -verbose]
if {[string is integer -strict $violations] && $violations > 0} {
  error "spare cells: $violations placement violations after legalisation"
}
puts "spare cells: [llength [dict keys $domain_reset]] domains, resets [join [dict values $domain_reset] {, }]"
