# PORT BUDGETS ON THE BUILT TREE
# The SDC is read again so that at_mean_arrival takes the registers' mean
# clock arrival as the port reference; the flow's copy still has ideal clocks.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
source $::env(LEVEL_SDC)
estimate_parasitics -placement

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
