export PLATFORM = ihp-sg13g2
export DESIGN_NAME = rsse_top
export DESIGN_NICKNAME = rsse_top
export NUM_CORES = 4

# SYNTHESIS
# The tile is a hard macro here, a black box to synthesis, so the netlist
# needs no tile views.
export VERILOG_FILES ?= $(shell $(PYTHON_EXE) flow/scripts/rtl_files.py rsse_top rtl/*.sv)
export SDC_FILE = constraints/rsse_top.sdc
export LEVEL_SDC = $(SDC_FILE)
export SIGNOFF_MODE = flow
export SYNTH_HDL_FRONTEND = slang
export ABC_CLOCK_PERIOD_IN_PS = 7270
# The default ABC script gives slow logic on this kit; the area script maps for delay.
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export SYNTH_BLACKBOXES = rsse_tile
export SYNTH_CANONICALIZE_TCL = flow/rsse_top/synth.tcl

# MACRO VIEWS
SRAM = RM_IHPSG13_2P_256x32_c2_bm_bist
SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export TILE_VIEWS ?= build/rsse_top/tile_views
# The SRAM's LEF is the run-time copy whose Metal4 obstructions the
# floorplan creates as the top's own (flow/scripts/sram_lef.py).
export SRAM_VIEW_DIR ?= build/rsse_top/sram
export ADDITIONAL_LEFS = $(SRAM_VIEW_DIR)/$(SRAM).lef $(TILE_VIEWS)/rsse_tile.lef
export ADDITIONAL_GDS = $(SRAM_VIEWS)/gds/$(SRAM).gds
export ADDITIONAL_LIBS = $(SRAM_VIEWS)/lib/$(SRAM)_slow_1p08V_125C.lib

# CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(SRAM_VIEWS)/lib/$(SRAM)_slow_1p08V_125C.lib $(TILE_VIEWS)/rsse_tile_slow.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $(SRAM_VIEWS)/lib/$(SRAM)_fast_1p32V_m55C.lib $(TILE_VIEWS)/rsse_tile_fast.lib
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_LIBS)
# Estimates at sign-off's corner scaling (flow/lib/rc.tcl), as in the tile.
# With the platform's nominal figures the repairs took every wire 12%
# lighter at slow than sign-off extracts it.
export LAYER_PARASITICS_FILE = flow/lib/rc.tcl
export HOLD_SLACK_MARGIN = 0.05
# The repair after the tree sees placement estimates, and setup read 1.19 ns
# worse at the end of global routing (top_cts_20 -0.088 ns, top_grt_20
# -1.276 ns, mostly u_lms): the repair keeps that much in hand.
export SETUP_SLACK_MARGIN = 1.0
# The platform lets repairs swap only cells of one width. At the tree,
# fanout chains of sg13g2_buf_1 with 0.9 ns slews then stayed as they were
# (top_cts_1, -1.52 ns). The platform's own setting overrides one made here,
# so flow/rsse_top/rsse_top.mk passes MATCH_CELL_FOOTPRINT=0 to make.

# FLOORPLAN
# The 3:2 outline comes from the synthesised area and the tile's size
# (flow/rsse_top/outline.py).
-include $(WORK_HOME)/outline.mk
export MAKE_TRACKS = flow/lib/tracks.tcl
export FASTROUTE_TCL = flow/rsse_top/route.tcl
export POST_FLOORPLAN_TCL = flow/rsse_top/floorplan.tcl
export PDN_TCL = flow/rsse_top/pdn.tcl
export POST_PDN_TCL = flow/rsse_top/pdn_post.tcl

# PLACEMENT
# The cells fill 51% of the column's free area. At a target density of 0.75
# (0.80 after timing-driven buffering), the channels between the SRAM pairs
# held their logic at about 80% and the one between pairs 0 and 1 left 1,988
# global-route overflows (top_route_5); at 0.60 the logic spreads into the
# end channels and 14 overflows remain, all at the tile cluster (top_grt_a).
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/rsse_top/scan.tcl
export PRE_IO_PLACEMENT_TCL = flow/rsse_top/pins.tcl
export PRE_GLOBAL_PLACE_TCL = flow/rsse_top/crossing.tcl
export POST_GLOBAL_PLACE_TCL = flow/rsse_top/placed.tcl
export PRE_RESIZE_TCL = flow/rsse_top/reset_tree.tcl
export POST_DETAIL_PLACE_TCL = flow/rsse_top/repair.tcl
# A cell that global placement leaves over a tile or in a channel can be
# 850 um from the nearest row, and one in the east margin 1,730 um
# (top_place_w: six such cells failed detailed placement at 1,000 um).
export DETAIL_PLACEMENT_ARGS = -max_displacement {2000 2000}

# CLOCK TREE
# Liberty's fanout limit of 8 binds the tree too. Buffers 300 um apart put
# 0.6 ns less latency into the top's registers than 100 um did.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 300
# The tree builder moves a buffer that falls on a macro to the macro's edge.
# Over the SRAM column that put 346 of the tree's 1,930 buffers in the 50 um
# strip east of the pairs (x = 800 to 850 um), about twice the next strip,
# and left level-5 nets from there to their loads up to 1,350 um long and a
# u_survivor_y leaf 1,380 um from a load (top_cts_19). Without that step the
# legaliser puts such a buffer in the nearest row, which over a pair is a
# channel at most 70 um away. CTS_ARGS replaces the flags that the two
# settings above give, so they are repeated here.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers 300 -sink_clustering_size 8 -no_obstruction_aware
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = flow/rsse_top/cts_pre.tcl
export POST_CTS_TCL = flow/rsse_top/cts_post.tcl

# ROUTING
# Metal5 is the top's signal layer and the only one above the tiles.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
