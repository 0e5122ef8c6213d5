# ANTENNAS AND FILL AFTER THE TIMING ECO
# A session of its own on the ECO's routed database (eco.tcl): repair
# antennas, route the diodes' nets, fill.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_db $::env(RESULTS_DIR)/eco_routed.odb
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
read_sdc constraints/rsse_tile_static.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal Metal2-Metal4 -clock Metal2-Metal4

# Two rounds at most, as in the routing stage (MAX_REPAIR_ANTENNAS_ITER_DRT).
set drc $::env(REPORTS_DIR)/eco_finish_drc.rpt
for {set round 1} {$round <= 2} {incr round} {
  if {![repair_antennas]} {
    break
  }
  detailed_route -output_drc $drc -droute_end_iter 30 -verbose 1
  set report [open $drc]
  set violations [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
  utl::info FLW 125 "$violations routing violations after antenna round $round"
  if {$violations > 0} {
    write_db $::env(RESULTS_DIR)/eco-failed.odb
    error "ECO antenna reroute: $violations violations"
  }
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
