source flow/lib/eco.tcl

# ROUTING VIOLATIONS, CLEARED BEFORE THE TIMING ECO
# Detailed routing can end with a few violations (5 after 30 iterations in
# tile_route_8). The cells near them get a site of padding on each side;
# they are legalised, and their nets and every net over their new places
# are routed again (unroute_changed_nets), in up to three rounds. The timing
# ECO then starts from a clean database. Thirty more iterations of the
# router on its own wires, with no cell moved, left tile_route_8's 5 as
# they were and took tile_route_7's 123 only to 96 (tile_route_clean_7b,
# tile_route_clean_8).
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
set drc $::env(REPORTS_DIR)/5_route_drc.rpt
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
