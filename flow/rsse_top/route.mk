# Settings of the stages after the clock tree. Kept apart from config.mk, so
# that a change here reruns only routing and what follows.
include flow/rsse_top/config.mk

# Detailed routing is most of the run: eight threads, pinned so that runs repeat.
export NUM_CORES = 8

# GLOBAL ROUTING
export PRE_GLOBAL_ROUTE_TCL = flow/rsse_top/global_route.tcl
# Overflow was 791, 22, 9, 5, 4 and 3 after rounds 10 to 60, and still
# falling (top_route_6, Metal5 at 0.05): 100 rounds; the router stops at none.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 10 -verbose
export POST_GLOBAL_ROUTE_TCL = flow/rsse_top/global_routed.tcl
# Setup repair at global route is slow and judges against pessimistic
# parasitics: global_routed.tcl repairs hold alone, then antennas.
export SKIP_INCREMENTAL_REPAIR = 1
export SKIP_ANTENNA_REPAIR = 1

# DETAILED ROUTING
export PRE_DETAIL_ROUTE_TCL = flow/rsse_top/detail_route.tcl
export POST_DETAIL_ROUTE_TCL = flow/rsse_top/routed.tcl
# top_route_6 reached 111 violations after 17 iterations, then 274 and 168,
# at up to 15 minutes an iteration, with no gain after iteration 16: 20
# iterations. The 2-hour limit in rsse_top.mk stops a run that does
# not converge.
export DETAILED_ROUTE_END_ITERATION = 20

# LIMITS
# The first pass (top_route_5) carried 1,988 global-route overflows and
# 3,186 routing violations to sign-off. Now 3 overflows remain after 60
# rounds, on 3 diagonal shuffle nets at the cluster centre: each channel arm
# holds 82 vertical tracks for 96 diagonal nets (doc/floorplan.rst), the
# rest detour over the tiles on Metal5 to the margins, and these 3 jog
# between Metal5 rows on Metal4, which the tiles close (top_route_6: 12, 7,
# 8 and 3 overflows in four global routes). Up to 10 overflows, and the few
# hundred violations that such jogs leave, pass on to GDS and sign-off,
# which judge them.
export TOP_MAX_OVERFLOW = 10
export TOP_MAX_VIOLATIONS = 300
# Fill stands before detailed routing, so no diode fits in after it.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# FINISHING
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export SKIP_REPORT_METRICS = 1

# GDS
# The tile's layout comes from its own routed run (TILE_GDS, set in rsse_top.mk).
export ADDITIONAL_GDS += $(TILE_GDS)
