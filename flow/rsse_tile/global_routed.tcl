# OVERFLOW
# The router writes its report only where overflow is left.
set overflow 0
if {[file exists $::global_route_congestion_report]} {
  set report [open $::global_route_congestion_report]
  foreach {match count} [regexp -all -inline {overflow:(\d+)} [read $report]] {
    incr overflow $count
  }
  close $report
}
utl::info FLW 123 "global route overflow $overflow"
if {$overflow > $::env(TILE_MAX_OVERFLOW)} {
  error "global route: overflow $overflow above $::env(TILE_MAX_OVERFLOW)"
}

# HOLD AT GLOBAL ROUTE
# Setup was repaired after the tree. Global-route parasitics read setup about
# 0.6 ns worse than extraction does, so only hold is repaired here.
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement -verbose
