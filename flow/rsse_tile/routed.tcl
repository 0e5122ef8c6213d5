# CONVERGENCE
# The router stops at DETAILED_ROUTE_END_ITERATION. This database feeds the
# timing ECO, which routes every signal net again and must end with no
# violation, so a few left here (2 after 30 iterations in tile_route_5) pass
# on to it. More fail the stage, and the database is kept for diagnosis.
set limit 10
set report [open $::env(REPORTS_DIR)/5_route_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $report]]
close $report
utl::info FLW 121 "$violations routing violations, at most $limit pass to the ECO"
if {$violations > $limit} {
  orfs_write_db $::env(RESULTS_DIR)/5_2_route-failed.odb
  error "detailed route: $violations violations after $::env(DETAILED_ROUTE_END_ITERATION) iterations"
}
