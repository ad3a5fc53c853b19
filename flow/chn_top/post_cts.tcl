# Port budgets count from the built tree, so the SDC is read again once the
# tree exists, before timing is repaired.
set ::clock_tree_built 1
read_sdc $::env(CHN_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc sta_pin {iterm} {
  return [sta::db_to_sta_pin $iterm]
}

proc arrival {iterm} {
  return [get_property [sta_pin $iterm] arrival_max_rise]
}

# Nets of a tree below one net, through its buffers and inverters. Gated
# branches are left out.
proc tree_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
      continue
    }
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lappend nets {*}[tree_nets [$out getNet]]
      }
    }
  }
  return $nets
}

# Registers behind an output, through repair buffers.
proc loads_of {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdfrbp* $master]} {
      lappend found $inst
    } elseif {[regexp {^sg13g2_buf_} $master]} {
      set out [$inst findITerm X]
      if {[$out getNet] ne "NULL"} {
        lappend found {*}[loads_of [$out getNet]]
      }
    }
  }
  return $found
}

# SRAM CLOCKS
# Each SRAM is clocked about 0.5 ns ahead of the registers at its output
# pins, as in the slice: the read gains that much, and its inputs, which are
# launched later, need that much less hold delay. Tree nets are tried in the
# order of their driver's arrival and distance, and the first one that puts
# the SRAM within 0.1 ns of its aim is kept. A net already at the fanout
# limit of 8 is passed over.
set advance 0.5
set fanout_limit 8
foreach {name root} $::chn_sram_clocks {
  set sram [$block findInst $name]
  set registers {}
  foreach iterm [$sram getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend registers {*}[loads_of [$iterm getNet]]
    }
  }
  if {[llength $registers] == 0} {
    error "SRAM $name drives no register"
  }
  set sum 0.0
  foreach register $registers {
    set sum [expr {$sum + [arrival [$register findITerm CLK]]}]
  }
  set mean [expr {$sum / [llength $registers]}]
  set target [expr {$mean - $advance}]

  set clock_pin [$sram findITerm A_CLK]
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  set ranked {}
  foreach net [tree_nets [$block findNet $root]] {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > $fanout_limit} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [$driver getAvgXY] found x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    lappend ranked [list [expr {abs([arrival $driver] - $target) + $distance / 2000.0}] $net]
  }
  set kept ""
  foreach entry [lrange [lsort -real -index 0 $ranked] 0 19] {
    set net [lindex $entry 1]
    $clock_pin connect $net
    estimate_parasitics -placement
    set sram_arrival [arrival $clock_pin]
    if {abs($sram_arrival - $target) < 0.1} {
      set kept $net
      break
    }
    $clock_pin disconnect
  }
  if {$kept eq ""} {
    error "no tree net below $root clocks SRAM $name within 0.1 ns of [format %.3f $target] ns"
  }
  puts [format "SRAM %s on %s: clock at %.3f ns, its %d pin registers at %.3f ns, %.3f ns ahead" \
    $name [$kept getName] $sram_arrival [llength $registers] $mean [expr {$mean - $sram_arrival}]]
}

# AXI CLOCK
# axi_clk has a port and a small tree of its own, which arrives long before
# the core tree, because that tree waits for the slices' own trees. The
# handover between the two domains is timed at the core period, so buffers
# at the axi_clk port delay its tree to the mean of the core registers.
proc clock_registers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdfrbp* $master]} {
      lappend found $iterm
    } elseif {[regexp {^sg13g2_(buf|inv|slgcp)_} $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found {*}[clock_registers [$out getNet]]
        }
      }
    }
  }
  return $found
}

proc mean_arrival {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [arrival $iterm]}]
  }
  return [expr {$sum / [llength $iterms]}]
}

set core_clock [clock_registers [[$block findBTerm clk] getNet]]
set axi_port [$block findBTerm axi_clk]
set box [$axi_port getBBox]
set port_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
set port_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu + 10.0}]
set core_mean [mean_arrival $core_clock]
set axi_mean [mean_arrival [clock_registers [$axi_port getNet]]]
set delays 0
while {$core_mean - $axi_mean > 0.04 && $delays < 40} {
  insert_buffer -buffer_cell sg13g2_buf_2 -net [[$axi_port getNet] getName] -location [list $port_x $port_y] \
    -buffer_name axi_clk_delay -net_name axi_clk_delay
  incr delays
  estimate_parasitics -placement
  set axi_mean [mean_arrival [clock_registers [$axi_port getNet]]]
}
puts [format "axi_clk: %d delay buffers, registers at %.3f ns, core registers at %.3f ns" $delays $axi_mean $core_mean]

# REPAIR
repair_timing_helper
detailed_placement

set ::chn_stage 4_cts
source $::env(CHN_TOP_FLOW_DIR)/stage_report.tcl
