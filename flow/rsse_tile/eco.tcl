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
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(ROUTE_DRC)]
set boxes [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} [read $report]]
close $report
set margin [expr {3 * $dbu}]
set near {}
foreach {match x1 y1 x2 y2} $boxes {
  lappend near [list [expr {round($x1 * $dbu) - $margin}] [expr {round($y1 * $dbu) - $margin}] \
    [expr {round($x2 * $dbu) + $margin}] [expr {round($y2 * $dbu) + $margin}]]
}
set padded 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE" || [$inst isFixed]} {
    continue
  }
  set box [$inst getBBox]
  foreach area $near {
    lassign $area x1 y1 x2 y2
    if {[$box xMin] <= $x2 && [$box xMax] >= $x1 && [$box yMin] <= $y2 && [$box yMax] >= $y1} {
      dpl::set_padding_inst $inst 1 1
      incr padded
      break
    }
  }
}
utl::info FLW 129 "[llength $near] routing violations passed on; $padded cells near them padded"
detailed_placement

repair_design -verbose
repair_timing -setup -setup_margin 0.10 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 0.03 -verbose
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
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
  -droute_end_iter 30 -verbose 1
set report [open $::env(REPORTS_DIR)/eco_route_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $report]]
close $report
utl::info FLW 125 "$violations routing violations after the ECO's detailed route"
if {$violations > 0} {
  write_db $::env(RESULTS_DIR)/eco-failed.odb
  error "ECO detailed route: $violations violations"
}
# Antenna repair and fill follow in eco_finish.tcl, in a session of its own:
# in this one, the antenna repair's reroute took the incremental route's
# one overflow as congested guides and stopped the router (DRT-0352).
write_db $::env(RESULTS_DIR)/eco_routed.odb
