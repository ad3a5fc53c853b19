source $::env(SLICE_FLOORPLAN_VALUES)

set block [ord::get_db_block]

# SRAMS
# Instances are found by master and taken in name order, so the lower-numbered
# bank of each pair lies to the west.
proc place_srams {master places} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  set found [lsort -dictionary $found]
  if {[llength $found] != [llength $places]} {
    error "expected [llength $places] instances of $master, found [llength $found]"
  }
  foreach name $found place $places {
    lassign $place x y orient
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
  }
}

# The slice's SRAM masters, branch-state first, come from its flow settings.
lassign $::env(CHN_SLICE_SRAMS) branch_master fft_master
place_srams $branch_master $floorplan_branch_srams
place_srams $fft_master $floorplan_fft_srams

# KEEP-OUTS
# Nothing is placed in the narrow gap between the two SRAMs of a pair.
foreach gap $floorplan_pair_gaps {
  create_blockage -region $gap
}

# PINS
set die [$block getDieArea]
set die_left [ord::dbu_to_microns [$die xMin]]
set die_right [ord::dbu_to_microns [$die xMax]]
set die_top [ord::dbu_to_microns [$die yMax]]

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched [get_ports -quiet $pattern]
    if {![llength $matched]} {
      error "no port matches $pattern"
    }
    set group {}
    foreach port $matched {
      lappend group [get_name $port]
    }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}

# Pins go in order from a start point, one step apart along the edge.
proc place_pin_row {names layer x y dx dy} {
  foreach name $names {
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    set x [expr {$x + $dx}]
    set y [expr {$y + $dy}]
  }
}

# Samples enter on the west edge, below the branch-state SRAMs.
set names [port_names {smp_valid smp_i[*] smp_q[*]}]
place_pin_row $names Metal3 $die_left $floorplan_west_samples_top 0 -2.52

# Coefficients arrive on the north edge at the east corner, beside the branch-state SRAMs.
set names [port_names {coef_first coef_res[*] coef_data[*]}]
place_pin_row $names Metal2 $floorplan_north_coef_left $die_top 1.44 0

# Results, control, status and scan face the hub on the east edge near the north end.
set names [port_names {chan_valid chan_ready chan_flag chan_index[*] chan_data[*]
  cfg_* sts_* scan_en test_mode scan_in[*] scan_out[*]}]
place_pin_row $names Metal3 $die_right $floorplan_east_top 0 -1.26

# The top's clock trunk runs along the slices' east sides, so clock and reset
# enter there, half way between the SRAM rows.
place_pin_row {clk rst_n} Metal3 $die_right $floorplan_east_clock 0 -5.04
