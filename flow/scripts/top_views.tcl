# One corner a session, as for the slice's views: with several loaded, the
# fast view would carry the slow clock-to-output.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEW_DB)

set corner $::env(CORNERS)
set out $::env(VIEW_OUT)
file mkdir $out

# MODE SDC
# A mode's SDC is read in a session of its own, as sign-off reads it: on the
# corner's parasitics with the tree built and clocks propagated. Written back,
# each port delay names the register clock pin that the helper picked at this
# corner, so the hand-off file is plain SDC and differs from corner to corner.
if {[info exists ::env(VIEW_MODE)]} {
  read_spef $out/chn_top_$corner.spef
  set ::clock_tree_built 1
  read_sdc $::env(VIEW_SDC)
  set_propagated_clock [all_clocks]
  write_sdc -digits 6 $out/chn_top_$::env(VIEW_MODE)_$corner.sdc
  exit
}

read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

# PARASITICS
# Each corner is extracted with its own rules, which carry sign-off's spread.
source [file join [file dirname [info script]] corner_parasitics.tcl]
write_spef $out/chn_top_$corner.spef
read_spef $out/chn_top_$corner.spef

# VIEWS
write_timing_model -corner $corner -library_name chn_top_$corner $out/chn_top_$corner.lib
# ABSTRACT
# The writer blocks the whole bounding box on every layer. The top is an L
# around the chip's channel switch, and TopMetal2 is the chip's, so each
# blockage is cut to the L, TopMetal2 is left free, and the L is stated on
# the overlap layer for the chip's floorplan.
if {$corner eq "slow"} {
  # NETLIST
  # The flow's netlist leaves out every physical-only cell. The hand-off keeps
  # the antenna diodes, which are devices in the GDS and load their nets, and
  # leaves out only the fill cells, which hold none.
  set db [ord::get_db]
  set remove {}
  foreach name [find_physical_only_masters] {
    if {[[$db findMaster $name] getType] ne "CORE_ANTENNACELL"} {
      lappend remove $name
    }
  }
  write_verilog -remove_cells $remove $out/chn_top.v

  source $::env(CHN_OUTLINE_TCL)
  lassign $::chn_notch notch_x notch_y
  set width $::chn_outline_width
  set height $::chn_outline_height
  set box_rect [format {RECT  0 0 %s %s ;} $width $height]
  set l_rects [list [format {RECT  0 0 %s %s ;} $width $notch_y] [format {RECT  0 %s %s %s ;} $notch_y $notch_x $height]]

  write_abstract_lef -bloat_occupied_layers $out/chn_top_box.lef
  set source [open $out/chn_top_box.lef]
  set lef [open $out/chn_top.lef w]
  set in_obs 0
  set skip 0
  set cut 0
  while {[gets $source line] >= 0} {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
      puts $lef $line
      puts $lef "    LAYER OVERLAP ;"
      foreach rect $l_rects {
        puts $lef "     $rect"
      }
      continue
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
      set in_obs 0
      set skip 0
    } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line match layer]} {
      set skip [expr {$layer eq "TopMetal2"}]
    } elseif {$in_obs && !$skip && [string trim $line] eq $box_rect} {
      foreach rect $l_rects {
        puts $lef "     $rect"
      }
      incr cut
      continue
    }
    if {!$skip} {
      puts $lef $line
    }
  }
  close $source
  close $lef
  file delete $out/chn_top_box.lef
  if {$cut == 0} {
    utl::error FLW 40 "no blockage of the whole bounding box was found to cut to the L"
  }
  puts "abstract: $cut blockages cut to the L"
}
