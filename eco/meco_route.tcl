set out $::env(ECO_OUT)

# LIBRARIES AND DESIGN
foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}

# DATABASE OF THE SPLICED DEF
# Given the spliced DEF, the session only turns it into the flow's database,
# and writes it back for a check that nothing was lost on the way.
if {[info exists ::env(ECO_SPLICED)]} {
  read_def $::env(ECO_SPLICED)
  write_db $::env(ECO_ODB)
  write_def $out/database.def
  exit
}

read_def $::env(ECO_DEF)
set block [ord::get_db_block]

set changed [dict create]
set list [open $::env(ECO_CHANGED)]
foreach name [split [string trim [read $list]] "\n"] {
  if {[$block findNet $name] eq "NULL"} {
    error "changed net $name is not in $::env(ECO_DEF)"
  }
  dict set changed $name 1
}
close $list

# KEEP-OUTS BESIDE CLOCK WIRES
# Special wiring carries no non-default rule, so new wires could come to the
# layer's minimum spacing of a clock wire, closer than the base's route
# allowed, and the added coupling moved clock arrivals by up to 40 ps in a
# trial. Each wire of a net with a rule therefore gets a wider twin above
# Metal1, by the rule's spacing less the layer's, which only the scratch
# route sees. Clock wires without a rule get twice the minimum spacing,
# unless ECO_CLOCK_SPACING is 0, for a pin that can then not be reached.
set clock_spacing [expr {![info exists ::env(ECO_CLOCK_SPACING)] || $::env(ECO_CLOCK_SPACING) ne "0"}]
proc keepout {net layer} {
  if {[$layer getRoutingLevel] < 2} {
    return 0
  }
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL"} {
    return [expr {$::clock_spacing && [$net getSigType] eq "CLOCK" ? [$layer getSpacing] : 0}]
  }
  set layer_rule [$rule getLayerRule $layer]
  if {$layer_rule eq "NULL"} {
    return 0
  }
  return [expr {max(0, [$layer_rule getSpacing] - [$layer getSpacing])}]
}

# HELD NETS
# Every net that the change does not touch becomes special, its wires and
# vias copied shape for shape as special wiring, so that neither router can
# move or reroute it.
set held {}
set shapes 0
set keepouts {}
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    $net setSpecial
    lappend held $net
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      set box [$shape getBox]
      set layer [$shape getTechLayer]
      odb::dbSBox_create $special $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      set margin [keepout $net $layer]
      if {$margin > 0} {
        lappend keepouts [odb::dbSBox_create $special $layer [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
          [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}] NONE]
      }
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  foreach iterm [$net getITerms] {
    $iterm setSpecial
  }
  lappend held $net
}
puts "eco: [llength $held] nets held with $shapes shapes and [llength $keepouts] rule keep-outs, [dict size $changed] nets to route"

# ROUTING LAYERS
# As in the top's flow: the same layers and global-route adjustments, on the
# tracks that the DEF carries.
source $::env(ECO_FASTROUTE_TCL)

# ROUTE
set start [clock seconds]
global_route -congestion_iterations 30 -critical_nets_percentage 0 \
  -guide_file $out/scratch.guide -congestion_report_file $out/congestion.rpt -verbose
puts "eco: global route [expr {[clock seconds] - $start}] s"

# The router cures antennas with bridges alone, because a diode or repeater
# would be a new cell in the base layers.
set start [clock seconds]
detailed_route -output_drc $out/drc.rpt -droute_end_iter 64 -bridge_antennas -no_timing -verbose 1
puts "eco: detailed route [expr {[clock seconds] - $start}] s"

# CHECKS
# The keep-outs overlap each other where clock wires run side by side, so
# they go before the rule check runs again on the finished route.
foreach box $keepouts {
  odb::dbSBox_destroy $box
}

# The report of the check is empty when the route is clean, and lists one
# "violation type" entry a violation.
detailed_route -check_only -output_drc $out/drc_check.rpt -verbose 0
set report [open $out/drc_check.rpt]
set text [read $report]
close $report
set violations [regexp -all -line {^\s*violation type} $text]
if {$violations == 0 && [string trim $text] ne ""} {
  error "unparsed rule check report $out/drc_check.rpt"
}
puts "eco: drc violations $violations"

set antenna_nets 0
foreach name [dict keys $changed] {
  set count [check_antennas -net $name -verbose]
  if {$count > 0} {
    incr antenna_nets
    puts "eco: antenna violation on $name"
  }
}
puts "eco: changed nets with antenna violations $antenna_nets"

# SCRATCH DEF
# The held nets go back to plain nets without wires before the DEF is
# written: the splice takes only the changed nets from it, and the DEF writer
# refuses the narrow patches of signal wiring as special wires.
foreach net $held {
  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
  foreach iterm [$net getITerms] {
    $iterm clearSpecial
  }
  $net clearSpecial
}
write_def $out/scratch.def

if {$violations > 0 || $antenna_nets > 0} {
  error "the rerouted nets have $violations rule violations and $antenna_nets antenna violations"
}
