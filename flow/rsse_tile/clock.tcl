source flow/lib/repair.tcl

# PORT BUDGETS AFTER THE TREE
# The SDC is read again so that port delays count from the tree's mean
# arrival at the registers, then timing is repaired against them.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
estimate_parasitics -placement

# REPAIR
repair_timing_helper
detailed_placement
estimate_parasitics -placement
remove_buffer_chains
check_placement -verbose
