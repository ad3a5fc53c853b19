# One corner a session: with several loaded, the fast view would carry the
# slow clock-to-output and hide hold misses at the top.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEW_DB)
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

set corner $::env(CORNERS)
set out $::env(VIEW_OUT)
file mkdir $out

# PARASITICS
# The slice's clock latency goes into the arcs, so its tree is propagated.
# Each corner is extracted with its own rules, which carry sign-off's spread.
set_propagated_clock [all_clocks]
set ::env(VIEW_RULES) $::env(VIEW_RULES_DIR)/rcx_patterns.[dict get {slow max typ nom fast min} $corner].rules
source [file join [file dirname [info script]] corner_parasitics.tcl]
write_spef $out/chn_slice_$corner.spef
read_spef $out/chn_slice_$corner.spef

write_timing_model -corner $corner -library_name chn_slice_$corner $out/chn_slice_$corner.lib

# ABSTRACT
# Every routing layer in use is blocked over the whole slice, which the
# router reads with access kept at the signal pins. TopMetal1 holds only the
# slice's supply stripes, which are pins, so its blockage is left out: over
# the stripes it made the top's supply wiring a short.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/chn_slice_full.lef
  set source [open $out/chn_slice_full.lef]
  set lef [open $out/chn_slice.lef w]
  set in_obs 0
  set skip 0
  while {[gets $source line] >= 0} {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
      set in_obs 0
      set skip 0
    } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line match layer]} {
      set skip [expr {$layer eq "TopMetal1"}]
    }
    if {!$skip} {
      puts $lef $line
    }
  }
  close $source
  close $lef
  file delete $out/chn_slice_full.lef
}
