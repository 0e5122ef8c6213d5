# CONVERGENCE
# The router stops at DETAILED_ROUTE_END_ITERATION; more violations than
# TOP_MAX_VIOLATIONS then fail the stage, and the database is kept for
# diagnosis.
set report [open $::env(REPORTS_DIR)/5_route_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $report]]
close $report
utl::info FLW 135 "$violations routing violations, at most $::env(TOP_MAX_VIOLATIONS) pass on"
if {$violations > $::env(TOP_MAX_VIOLATIONS)} {
  orfs_write_db $::env(RESULTS_DIR)/5_2_route-failed.odb
  error "detailed route: $violations violations after $::env(DETAILED_ROUTE_END_ITERATION) iterations"
}
