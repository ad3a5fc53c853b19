# The flow's wire estimates leave the database's via resistances at a tenth of
# the kit's, so the cut layers take the technology LEF's values back before
# the corner is extracted with its own rules, as sign-off extracts it.
set tech [ord::get_db_tech]
set cuts 0
set layer NULL
set lef [open $::env(TECH_LEF)]
while {[gets $lef line] >= 0} {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line match name]} {
    set layer [$tech findLayer $name]
  } elseif {[regexp {^\s*END\s} $line]} {
    set layer NULL
  } elseif {$layer ne "NULL" && [$layer getType] eq "CUT" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line match ohms]} {
    $layer setResistance $ohms
    incr cuts
  }
}
close $lef
if {$cuts == 0} {
  utl::error FLW 41 "no cut layer resistance found in $::env(TECH_LEF)"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(VIEW_RULES)
