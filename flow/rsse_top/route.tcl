# GLOBAL ROUTING
# The placer's routability model takes the router's own layers and
# adjustments. With Metal2 at 0.65 here and 0.45 in the router, the placer
# inflated cells in the column for congestion that the router no longer
# meets, and u_lms's cells spread over the column's whole height.
source flow/rsse_top/route_layers.tcl
