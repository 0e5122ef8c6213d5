# Settings of the stages after the clock tree. Kept apart from config.mk, so
# that a change here reruns only routing and what follows.
include flow/rsse_tile/config.mk

# Detailed routing is most of the run: eight threads, pinned so that runs repeat.
export NUM_CORES = 8

# GLOBAL ROUTING
export PRE_GLOBAL_ROUTE_TCL = flow/rsse_tile/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = flow/rsse_tile/global_routed.tcl
# Setup is repaired at global route, where a buffer costs no detailed
# route: on estimates at sign-off's RC scaling it took the tile from -1.53
# to -0.48 ns (tile_grt_r), while the timing ECO on the routed tile changed
# 3,061 cells and its detailed route did not converge (tile_eco_11).
# tile_grt_r's 72 overflows stood in the east band that global placement
# had packed; its target density is now capped (config.mk).
export SKIP_INCREMENTAL_REPAIR = 0
# Every pin of the east edge escapes west on Metal3, and global route left 5
# to 21 single overflows in a column beside them (tile_route_6); the
# detailed router takes those. More than 30 fail the stage.
export TILE_MAX_OVERFLOW = 30
# Antenna repair at global route reroutes its diodes' nets without allowing
# congestion and stops there (GRT-0232 after 43 diodes, run tile_route_2):
# antennas are repaired after detailed routing.
export SKIP_ANTENNA_REPAIR = 1

# DETAILED ROUTING
export POST_DETAIL_ROUTE_TCL = flow/rsse_tile/routed.tcl
# Violations left after 30 iterations pass to the timing ECO (routed.tcl).
export DETAILED_ROUTE_END_ITERATION = 30
# Antennas are repaired after the timing ECO (eco_finish.tcl). Each round
# here starts another detailed route of the whole tile: tile_route_6c's
# first, on 46 antenna violations, began again at 2,548 violations.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export MAX_REPAIR_ANTENNAS_ITER_DRT = 2

# FINISHING
# Fill goes in after routing: placed before it, it left no room for the
# diodes of the antenna repair (DPL-0036, run tile_route_2).
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export SKIP_REPORT_METRICS = 1
