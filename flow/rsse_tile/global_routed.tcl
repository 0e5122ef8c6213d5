# OVERFLOW
# The router writes its report only where overflow is left; after the
# repair at global route, the last route's report is the one that counts.
set overflow 0
set congestion $::global_route_congestion_report
if {!$::env(SKIP_INCREMENTAL_REPAIR)} {
  set congestion $::env(REPORTS_DIR)/congestion_post_recover_power.rpt
}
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

# HOLD AT GLOBAL ROUTE
# Setup and hold were repaired by the flow after the first route (route.mk);
# hold is repaired again here on the last route.
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement -verbose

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

