source flow/lib/eco.tcl

# DESIGN
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_db $::env(ECO_INPUT)

set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
read_sdc constraints/rsse_tile_static.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# PARASITICS AS AT SIGN-OFF
# Extracted by eco_extract.tcl in a session of its own: extraction rewrites
# the database's wires, which the detailed router then rejects (DRT-1010).
set spef $::env(RESULTS_DIR)/eco_input
read_spef -corner slow $spef.slow.spef
read_spef -corner fast $spef.fast.spef
report_worst_slack -max
report_worst_slack -min

# PLACEMENT BEFORE THE REPAIR
# Only the cells that the repair adds, resizes or moves change; their nets
# are routed again and every other wire stays as routed. A full reroute
# after the repair of tile_eco_5 (329 cells resized) cost up to 0.4 ns.
set before [cell_states]

# REPAIR
# Long routed nets left small drivers with slews over 1 ns: repair_design
# resizes them first, then setup and hold are repaired on the sign-off view.
remove_fillers
global_route -start_incremental -allow_congestion

# CELLS AT THE ROUTING STAGE'S VIOLATIONS
# The routing stage passes its last violations on (routed.tcl). Every cell
# within 3 um of one gets a site of padding on each side, so that
# legalisation opens room there before the repair, which then sees where
# they stand; the cells that move have their nets routed again below, with
# those of the repair. On tile_route_6c's 123 violations, 145 cells were
# padded, and the legalisation moved cells up to 45 um in that patch.
lassign [pad_near_violations $::env(ROUTE_DRC) 3.0] violations padded
utl::info FLW 129 "$violations routing violations passed on; $padded cells near them padded"
detailed_placement
# The moved cells' nets get global routes again before the repair, which
# builds its buffer trees from them: on stale routes it stopped with
# RSZ-0074 (found route to 1 pins, expected 2) in tile_eco_11's first run.
global_route -end_incremental -allow_congestion
global_route -start_incremental -allow_congestion

# Setup is repaired at global route (route.mk). Routed, tile_route_8 reads
# -0.41 ns (TNS -23.0 ns) on this extraction, hold +0.02 ns, and no slew,
# capacitance or fanout violation. Each repaired cell moves its neighbours
# under routed wires: the detailed route after tile_eco_11's 3,061 changed
# cells did not converge, and 48 cells moved by the route clean-up took its
# router more than twelve iterations (tile_route_clean_8). The route
# clean-up's reroute left two sg13g2_inv_1 on 340 fF (_54351_, _54355_),
# and sign-off read -1.31 ns through them (tile_eco_12). The worst path
# alone is repaired here, by sizing only, on the extracted parasitics
# (repair_design reads none in this session: EST-0027, and it changed
# nothing). Buffer removal is left out: its slew estimate crashed the
# repair (signal 11 in Resizer::stitchTrees, tile_eco_12's second run).
# ECO_SETUP_REPAIR 1 repairs every setup and hold endpoint.
if {[info exists ::env(ECO_SETUP_REPAIR)] && $::env(ECO_SETUP_REPAIR)} {
  repair_timing -setup -setup_margin 0.10 -repair_tns 100 -verbose
  repair_timing -hold -hold_margin 0.03 -verbose
} else {
  repair_timing -setup -setup_margin 0 -repair_tns 0 -skip_buffering -skip_gate_cloning \
    -skip_buffer_removal -verbose
}
detailed_placement
check_placement -verbose

# NETS TO ROUTE AGAIN
lassign [unroute_changed_nets $before] changed unrouted
utl::info FLW 128 "$changed cells changed, $unrouted nets routed again"

# GLOBAL ROUTE
# The router's adjustments are those of the routing stage.
set_routing_layers -signal Metal2-Metal4 -clock Metal2-Metal4
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.05
set_global_routing_layer_adjustment Metal4 0.15
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

# DETAILED ROUTE
# Up to two more rounds follow where violations stay: the cells near them
# are padded and legalised again, and their nets routed again.
set drc $::env(REPORTS_DIR)/eco_route_drc.rpt
for {set round 0} {$unrouted > 0} {incr round} {
  detailed_route -output_drc $drc -droute_end_iter 30 -verbose 1
  set report [open $drc]
  set violations [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
  utl::info FLW 125 "$violations routing violations after the ECO's detailed route, round $round"
  if {$violations == 0} {
    break
  }
  if {$round == 2} {
    write_db $::env(RESULTS_DIR)/eco-failed.odb
    error "ECO detailed route: $violations violations"
  }
  set before [cell_states]
  global_route -start_incremental -allow_congestion
  lassign [pad_near_violations $drc 3.0] violations padded
  detailed_placement
  check_placement -verbose
  lassign [unroute_changed_nets $before] changed unrouted
  utl::info FLW 129 "round [expr {$round + 1}]: $padded cells near $violations violations padded; $changed cells moved, $unrouted nets routed again"
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/eco_congestion_[expr {$round + 1}].rpt
}
# Antenna repair and fill follow in eco_finish.tcl, in a session of its own:
# in this one, the antenna repair's reroute took the incremental route's
# one overflow as congested guides and stopped the router (DRT-0352).
write_db $::env(RESULTS_DIR)/eco_routed.odb
