# DESIGN
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]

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

# REPAIR
# Long routed nets left small drivers with slews over 1 ns: repair_design
# resizes them first, then setup and hold are repaired on the sign-off view.
remove_fillers
repair_design -verbose
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 0.03 -verbose
detailed_placement
check_placement -verbose

# GLOBAL ROUTE
# Every signal net is routed again. An incremental global route on the
# routed database left congested guides, on which the detailed router
# stopped after the antenna repair (DRT-0352).
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set_routing_layers -signal Metal2-Metal4 -clock Metal2-Metal4
# As in the routing stage: Metal3 at 0.15 left overflows once the repairs
# had upsized cells.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.05
set_global_routing_layer_adjustment Metal4 0.15
# A few overflows are left to the detailed router: one remained at 0.05
# after the repair of tile_route_5 (tile_eco_6).
set congestion $::env(REPORTS_DIR)/eco_congestion.rpt
file delete $congestion
global_route -congestion_report_file $congestion -allow_congestion -verbose
set overflow 0
if {[file exists $congestion]} {
  set handle [open $congestion]
  foreach {match count} [regexp -all -inline {overflow:(\d+)} [read $handle]] {
    incr overflow $count
  }
  close $handle
}
utl::info FLW 127 "ECO global route overflow $overflow"
if {$overflow > 10} {
  error "ECO global route: overflow $overflow above 10"
}

# DETAILED ROUTE
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
  -droute_end_iter 30 -verbose 1
write_db $::env(RESULTS_DIR)/eco_routed.odb
if {[repair_antennas]} {
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
    -droute_end_iter 30 -verbose 1
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
set report [open $::env(REPORTS_DIR)/eco_route_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $report]]
close $report
utl::info FLW 125 "$violations routing violations after the ECO"
if {$violations > 0} {
  write_db $::env(RESULTS_DIR)/eco-failed.odb
  error "ECO detailed route: $violations violations"
}

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
