# CONVERGENCE
# The router stops at DETAILED_ROUTE_END_ITERATION. This database feeds the
# timing ECO (eco.tcl), which gives every cell near a violation left here a
# site of padding on each side, legalises, and routes those cells' nets
# again with its own; it must end with no violation. tile_route_6c stopped
# at 123 violations after 30 iterations, all within a 40 um x 80 um patch
# beside the east edge's broadcast pins, falling by 3 to 5% an iteration.
# More than the limit fail the stage, and the database is kept for diagnosis.
set limit 200
set report [open $::env(REPORTS_DIR)/5_route_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $report]]
close $report
utl::info FLW 121 "$violations routing violations, at most $limit pass to the ECO"
if {$violations > $limit} {
  orfs_write_db $::env(RESULTS_DIR)/5_2_route-failed.odb
  error "detailed route: $violations violations after $::env(DETAILED_ROUTE_END_ITERATION) iterations"
}
