# HOLD AT GLOBAL ROUTE
# Setup and hold were repaired by the flow after the first route (route.mk);
# hold is repaired again here.
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement -verbose

# EVERY NET ROUTED AGAIN
# The repairs' incremental routes detour round what is already routed, and
# they write no congestion report: the flow's file is the first route's.
# One route of every net from scratch gives the detailed router its guides
# and the overflow that counts (2 single overflows in a probe of tile_grt_8,
# where the incremental routes had reported congestion).
set congestion $::env(REPORTS_DIR)/congestion_final.rpt
file delete $congestion
global_route -congestion_report_file $congestion
write_guides $::env(RESULTS_DIR)/route.guide

# OVERFLOW
# The router writes its report only where overflow is left.
set overflow 0
if {[file exists $congestion]} {
  set report [open $congestion]
  foreach {match count} [regexp -all -inline {overflow:(\d+)} [read $report]] {
    incr overflow $count
  }
  close $report
}
utl::info FLW 123 "global route overflow $overflow"
if {$overflow > $::env(TILE_MAX_OVERFLOW)} {
  error "global route: overflow $overflow above $::env(TILE_MAX_OVERFLOW)"
}

# REPORT AT GLOBAL ROUTE
# Worst paths on global-route parasitics at sign-off's RC scaling, the
# figure that the estimate-to-sign-off table compares.
estimate_parasitics -global_routing
report_worst_slack -max
report_tns
set grt_report $::env(REPORTS_DIR)/5_1_grt_paths.rpt
file delete $grt_report
report_checks -path_delay max -from [get_cells state_register*] -to [get_cells stage2_*] \
  -fields {fanout cap slew} -digits 3 >> $grt_report
report_checks -path_delay max -from [get_cells stage2_*] -to [get_ports sto_*] \
  -fields {fanout cap slew} -digits 3 >> $grt_report
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 3 \
  >> $::env(REPORTS_DIR)/5_1_grt_paths.rpt

