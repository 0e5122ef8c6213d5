source flow/lib/eco.tcl

# ROUTING VIOLATIONS, CLEARED BEFORE THE TIMING ECO
# Detailed routing ends with violations in one patch beside the east edge's
# broadcast pins (123 after 30 iterations in tile_route_7). The router goes
# on first from its own wires, with no cell moved: its last iterations were
# still falling (135, 127, 123). Violations left after that give the cells
# near them a site of padding on each side; they are legalised and their
# nets routed again, in up to three rounds. The timing ECO then starts from
# a clean database, and its own route takes only its own nets: with the 123
# passed on, its detailed route stood at 8,344 violations after five
# iterations (tile_eco_11).
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
set_routing_layers -signal Metal2-Metal4 -clock Metal2-Metal4
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.05
set_global_routing_layer_adjustment Metal4 0.15
# The routing stage's guides give the global router every net's usage: in a
# fresh session it has none, and the first run of this stage routed the
# moved cells' 671 nets through full gcells (7,434 violations after the
# first detailed iteration, 1,273 after the fifth).
read_guides $::env(RESULTS_DIR)/route.guide

remove_fillers
set drc $::env(REPORTS_DIR)/5_4_route_clean_drc_0.rpt
detailed_route -output_drc $drc -droute_end_iter 30 -verbose 1
write_db $::env(RESULTS_DIR)/5_4_route_clean_0.odb
for {set round 1} {1} {incr round} {
  set before [cell_states]
  global_route -start_incremental -allow_congestion
  lassign [pad_near_violations $drc 3.0] violations padded
  if {$violations == 0} {
    global_route -end_incremental -allow_congestion
    break
  }
  if {$round > 3} {
    write_db $::env(RESULTS_DIR)/5_4_route_clean-failed.odb
    error "routing violations: $violations after three rounds"
  }
  detailed_placement
  check_placement -verbose
  lassign [unroute_changed_nets $before] changed unrouted
  utl::info FLW 132 "round $round: $padded cells near $violations violations padded; $changed cells moved, $unrouted nets routed again"
  global_route -end_incremental -allow_congestion
  set drc $::env(REPORTS_DIR)/5_4_route_clean_drc_$round.rpt
  detailed_route -output_drc $drc -droute_end_iter 30 -verbose 1
}
utl::info FLW 133 "no routing violation left"
# The timing ECO reads the last report, which holds no violation.
file copy -force $drc $::env(REPORTS_DIR)/5_4_route_clean_drc.rpt

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(RESULTS_DIR)/5_route.odb
