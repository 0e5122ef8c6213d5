# Settings of the stages after the clock tree. Kept apart from config.mk, so
# that a change here reruns only routing and what follows.
include flow/rsse_tile/config.mk

# GLOBAL ROUTING
export PRE_GLOBAL_ROUTE_TCL = flow/rsse_tile/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = flow/rsse_tile/global_routed.tcl
# Setup repair at global route is slow and judges against pessimistic
# parasitics: hold alone is repaired there.
export SKIP_INCREMENTAL_REPAIR = 1
# A few overflows at the west edge's pins are left to the detailed router.
# global_route.tcl allows them, global_routed.tcl bounds them.
export TILE_MAX_OVERFLOW = 100
# Antenna repair at global route reroutes without allowing congestion and
# stops (GRT-0232) on the west edge's overflow: antennas are repaired after
# detailed routing only.
export SKIP_ANTENNA_REPAIR = 1

# DETAILED ROUTING
export PRE_DETAIL_ROUTE_TCL = flow/rsse_tile/detail_route.tcl
export POST_DETAIL_ROUTE_TCL = flow/rsse_tile/routed.tcl
# A converging run ends well inside 30 iterations. Each antenna round costs a reroute.
export DETAILED_ROUTE_END_ITERATION = 30
export MAX_REPAIR_ANTENNAS_ITER_DRT = 2

# FINISHING
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export SKIP_REPORT_METRICS = 1
