# HIERARCHY
# Every module is kept, but logic is still optimised across the borders before
# its cells are grouped back into the modules.
set_keep_hierarchy -all -across

source [file join [file dirname [info script]] synth.tcl]

# CELLS BY INSTANCE
# Kept levels are joined by a slash in the cell names, flattened ones by a dot.
set kinds {}
foreach cell [all_registers -cells -edge_triggered] {
  dict set kinds [get_full_name $cell] flop
}
foreach cell [all_registers -cells -level_sensitive] {
  dict set kinds [get_full_name $cell] latch
}

set cell_list [open $out/cell_list.tsv w]
puts $cell_list "cell\tmaster\tarea\tkind"
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  if {[get_property $cell is_macro]} {
    set kind macro
  } elseif {[dict exists $kinds $name]} {
    set kind [dict get $kinds $name]
  } else {
    set kind logic
  }
  puts $cell_list [join [list $name [get_property $cell ref_name] [get_property $cell area] $kind] "\t"]
}
close $cell_list
