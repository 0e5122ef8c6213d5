# SETUP REPAIR AFTER PLACEMENT
# Setup only: hold waits for the clock tree, whose skew it must see. New
# buffers join the supplies before legalisation.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose
global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
