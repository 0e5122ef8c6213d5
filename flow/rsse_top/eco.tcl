# TIMING ECO ON THE ROUTED TOP
# Repair on the routed database with parasitics extracted as at sign-off
# (flow/rsse_tile/eco_extract.tcl, in a session of its own). Only the cells
# that the repair adds, resizes or moves change; their nets are routed again
# and every other wire stays as routed.

source flow/lib/eco.tcl

# DESIGN
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow ${sram}_slow_1p08V_125C.lib
read_liberty -corner slow $::env(TILE_VIEWS)/rsse_tile_slow.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast ${sram}_fast_1p32V_m55C.lib
read_liberty -corner fast $::env(TILE_VIEWS)/rsse_tile_fast.lib
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

set spef $::env(RESULTS_DIR)/eco_input
read_spef -corner slow $spef.slow.spef
read_spef -corner fast $spef.fast.spef
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 3
report_checks -path_delay min -corner fast -fields {slew cap fanout} -digits 3

set before [cell_states]

# ROW ORIENTATION
# cts_post.tcl places the tile clock's centre buffer FIRM in R0. With the
# cluster 2.10 um higher (top_route_7), its row is MX, so the buffer's VDD
# rail lay on the row's VSS followpin: the final report's supply check
# failed on it (PSM-0069). Every standard cell whose orientation differs
# from its row's is flipped in place; its nets are routed again below.
set row_orients [dict create]
foreach row [$block getRows] {
  dict set row_orients [[$row getBBox] yMin] [$row getOrient]
}
set flipped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![string match CORE* [$master getType]]} {
    continue
  }
  set box [$inst getBBox]
  if {![dict exists $row_orients [$box yMin]]} {
    utl::error FLW 145 "[$inst getName] stands in no row"
  }
  set orient [dict get $row_orients [$box yMin]]
  set mirrored [dict get {R0 MY MX R180} $orient]
  if {[$inst getOrient] ni [list $orient $mirrored]} {
    set x [$box xMin]
    set y [$box yMin]
    # A FIRM cell refuses a new orientation (ODB-0360): freed, then held again.
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
    incr flipped
    utl::info FLW 146 "[$inst getName] flipped to $orient, its row's orientation"
  }
}

# REPAIR
# Slew and capacitance first, then setup, then hold with the flow's margin.
# Nets across the cluster stay dont_touch (crossing.tcl): their channels
# hold no cells.
remove_fillers
global_route -start_incremental -allow_congestion
repair_design -verbose
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
global_connect
detailed_placement
check_placement -verbose

# NETS TO ROUTE AGAIN
lassign [unroute_changed_nets $before] changed unrouted
utl::info FLW 143 "$changed cells changed, $unrouted nets routed again"

# GLOBAL AND DETAILED ROUTE
# Layers and adjustments as in the routing stage (global_route.tcl).
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.05
global_route -end_incremental -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
# The router takes every net again from its guides (track assignment of all
# 105,585 vertical wires, 16,358 violations after the first iteration in
# top_route_7), so the ECO's route runs as many iterations as the routing
# stage's.
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
set report [open $::env(REPORTS_DIR)/eco_route_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $report]]
close $report
utl::info FLW 144 "$violations routing violations after the ECO's detailed route, at most $::env(TOP_MAX_VIOLATIONS) pass on"
if {$violations > $::env(TOP_MAX_VIOLATIONS)} {
  write_db $::env(RESULTS_DIR)/eco-failed.odb
  error "ECO detailed route: $violations violations"
}
# The repair's new nets are judged here and at sign-off; the tile's edge
# diodes from the routing stage stay in place.
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
