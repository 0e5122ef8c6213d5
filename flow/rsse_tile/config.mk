export PLATFORM = ihp-sg13g2
export DESIGN_NAME = rsse_tile
export DESIGN_NICKNAME = rsse_tile
export NUM_CORES = 4

# SYNTHESIS
export VERILOG_FILES ?= $(shell $(PYTHON_EXE) flow/scripts/rtl_files.py rsse_tile rtl/*.sv)
export SDC_FILE = constraints/rsse_tile.sdc
export LEVEL_SDC = $(SDC_FILE)
export SIGNOFF_MODE = flow
export SYNTH_HDL_FRONTEND = slang
export ABC_CLOCK_PERIOD_IN_PS = 7270
# The default ABC script gives slow logic on this kit; the area script maps for delay.
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1

# CORNERS
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)
export HOLD_SLACK_MARGIN = 0.05

# PARASITICS
# Estimates at sign-off's corner scaling (flow/lib/rc.tcl).
export LAYER_PARASITICS_FILE = flow/lib/rc.tcl

# FLOORPLAN
# The square outline comes from the synthesised area (flow/scripts/tile_outline.py).
-include $(WORK_HOME)/outline.mk
export MAKE_TRACKS = flow/lib/tracks.tcl
export FASTROUTE_TCL = flow/rsse_tile/route.tcl
export POST_FLOORPLAN_TCL = flow/rsse_tile/floorplan.tcl
export PDN_TCL = flow/rsse_tile/pdn.tcl
export PIN_TRACKS = 4
export PLACE_PINS_ARGS = -min_distance $(PIN_TRACKS) -min_distance_in_tracks

# PLACEMENT
export PLACE_DENSITY = 0.68
# Global placement raises its target density for the timing-driven buffers
# and again for routability: 0.68 -> 0.818 -> 0.880 in tile_route_7, whose
# bins of 20 um in the east band then held 91% to 99% cell area after the
# tree and every routing violation. Capped at 0.85, the target stayed at
# 0.779 and global route had no overflow (tile_place_p).
export GLOBAL_PLACEMENT_ARGS = -routability_max_density 0.85
export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/rsse_tile/scan.tcl
export POST_GLOBAL_PLACE_TCL = flow/rsse_tile/placed.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = flow/rsse_tile/repaired.tcl

# CLOCK TREE
# The kit's fanout limit of 8 binds the tree too. A cross-tile path shares
# none of the tile's tree, and 5% OCV on each side costs a tenth of its
# insertion delay: buffers 300 um apart keep the tree shallow (nine levels
# and 1.5 ns at slow with 100 um, tile_eco_10).
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 300
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/rsse_tile/clock.tcl

# ROUTING
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal4
