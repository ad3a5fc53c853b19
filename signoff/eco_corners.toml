# KIT UPDATE
# The kit update raises the wire capacitance of Metal1 to Metal5 by 10%, in
# the extraction rules that eco/kit_update.py writes, one set a corner with
# the spread of the kit's maximum and minimum RC built in.
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"
rcx = "build/kit/ihp-sg13g2/rcx_patterns.max.rules"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"
rcx = "build/kit/ihp-sg13g2/rcx_patterns.nom.rules"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"
rcx = "build/kit/ihp-sg13g2/rcx_patterns.min.rules"
