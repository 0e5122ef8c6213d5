# LAST ROUTING VIOLATIONS OF THE ECO
# The ECO's antenna rounds reroute their nets and can leave shorts
# (top_eco_19: 4 router violations after its first detailed route, 12 after
# the second antenna round, all shorts between two nets). Every signal net
# that the ECO's last report names loses its wires and is routed again on
# its own guides, with every other net's wiring in place. The result
# replaces the ECO's filled database; the final report and the GDS follow
# (make top-eco-fix).

set block_file $::env(RESULTS_DIR)/6_1_fill.odb
read_db $block_file
set block [ord::get_db_block]

set report [open $::env(ECO_DRC)]
set text [read $report]
close $report
set names {}
foreach {match sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
  foreach source $sources {
    if {[regexp {^net:(.+)$} $source -> name] && $name ni $names} {
      lappend names $name
    }
  }
}
set violations [regexp -all -line {^\s*violation type:} $text]
if {$violations == 0} {
  utl::info FLW 186 "no routing violation in $::env(ECO_DRC): nothing to route again"
  exit 0
}

set rerouted {}
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 187 "net $name of $::env(ECO_DRC) is not in the database"
  }
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  if {![llength [$net getGuides]]} {
    utl::error FLW 188 "net $name has no guides to route on"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted $name
}
if {![llength $rerouted]} {
  utl::error FLW 189 "the $violations violations of $::env(ECO_DRC) name no signal net"
}
utl::info FLW 190 "$violations violations: [llength $rerouted] signal nets routed again on their guides: $rerouted"

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set drc $::env(REPORTS_DIR)/eco_fix_drc.rpt
detailed_route -output_drc $drc -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
set handle [open $drc]
set left [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/eco_fix_antennas.log]
utl::info FLW 191 "after the route: $left routing violations (ECO: $violations), $antenna_nets antenna nets"
if {$left >= $violations || $antenna_nets > 0} {
  write_db $::env(RESULTS_DIR)/eco_fix-failed.odb
  error "routing violations $left (ECO: $violations), antenna nets $antenna_nets"
}
file rename -force $block_file $::env(RESULTS_DIR)/6_1_fill_eco.odb
write_db $block_file
