# Wire estimates from the extraction rules, so that placement, the clock tree
# and global routing see the parasitics that sign-off will extract. laypnr
# keeps the rules in force when the platform scripts set layer values again.
source $::env(PLATFORM_DIR)/setRC.tcl
set_extraction_rules_file -flow $::env(RCX_RULES)
