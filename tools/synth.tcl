# LIBRARIES
# The standard cells come first because the first library sets the units.
read_liberty {*}$::env(SYNTH_LIBS)
read_lef {*}$::env(SYNTH_LEFS)
set_dont_use $::env(SYNTH_DONT_USE)
# The kit's Liberty bars the scan clock gate, which the RTL's clock gate
# wrapper instantiates.
unset_dont_use $::env(SYNTH_ALLOWED)
set_thread_count $::env(SYNTH_THREADS)

# DESIGN RULES
# Registers keep their names and stay even where constant or equal, so that the
# netlist pairs with the RTL register by register at sign-off.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {*}$::env(SYNTH_RESETS)

# CLOCK GATING
# Registers behind the RTL's own gates get no second gate.
set gating [info exists ::env(SYNTH_CLOCK_GATE)]
if {$gating} {
  set_clock_gating -cells $::env(SYNTH_CLOCK_GATE) -min_bits $::env(SYNTH_GATE_MIN_BITS) -not_behind_gates
}

# SOURCES
set boxes {}
foreach module $::env(SYNTH_BLACKBOX) {
  lappend boxes -blackbox $module
}
read_rtl -top $::env(SYNTH_TOP) {*}$boxes {*}$::env(SYNTH_FILES)

# CONSTRAINTS
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# BUILD
set out $::env(SYNTH_OUT)
file mkdir $out
synthesize -stages $out/stages

# REPORTS
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt

write_netlist $out/$::env(SYNTH_TOP).v
if {$gating} {
  write_hints $out/hints
}
