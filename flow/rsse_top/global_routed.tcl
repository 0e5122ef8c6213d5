# OVERFLOW
# global_route writes its report only where some is left.
set overflow 0
if {[file exists $::global_route_congestion_report]} {
  set handle [open $::global_route_congestion_report]
  foreach {match count} [regexp -all -inline {overflow:(\d+)} [read $handle]] {
    incr overflow $count
  }
  close $handle
}
utl::info FLW 134 "global route overflow $overflow, at most $::env(TOP_MAX_OVERFLOW) pass on"

# TIMING AT GLOBAL ROUTE
# Reported before the overflow limit is applied, so that a failed route
# still shows its paths; the failed database is kept for diagnosis.
source flow/rsse_top/summary.tcl
estimate_parasitics -global_routing
top_summary
report_checks -path_delay max -scenes slow -group_path_count 3 -format end -digits 3
report_checks -path_delay min -scenes fast -group_path_count 3 -format end -digits 3
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 3
if {$overflow > $::env(TOP_MAX_OVERFLOW)} {
  orfs_write_db $::env(RESULTS_DIR)/5_1_grt-failed.odb
  error "global route: overflow $overflow, see $::global_route_congestion_report"
}

# NETS ACROSS THE CLUSTER AND THE REPAIR ON THE ROUTED NETS
# The procedures, with the reasons for them, are in routed_repair.tcl,
# which the ECO shares.
source flow/rsse_top/routed_repair.tcl

set repairs [expr {$overflow <= 100}]
if {$repairs} {
  repair_routed_nets "first route"
}

# HOLD
# Setup was repaired after the tree. Setup repair here stayed 300
# iterations on one endpoint without gain (top_grt_11).
# The incremental router follows the edits from its start, so it starts first.
if {$repairs} {
  global_route -start_incremental
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  top_summary
} else {
  utl::warn FLW 141 "hold repair left out: global route overflow $overflow"
}

# EVERY NET AGAIN
# An incremental route that may overflow takes gcells without capacity:
# after top_grt_14's repair, 51 nets had Metal4 guides across the SRAMs
# with Metal4 closed there. The full route negotiates overflow away (0 in
# every run of this pass), so every net is routed again after the repairs,
# and only the antenna repair's few nets are routed incrementally after it.
file delete $::global_route_congestion_report
global_route -congestion_report_file $::global_route_congestion_report {*}$::env(GLOBAL_ROUTE_ARGS)
set overflow 0
if {[file exists $::global_route_congestion_report]} {
  set handle [open $::global_route_congestion_report]
  foreach {match count} [regexp -all -inline {overflow:(\d+)} [read $handle]] {
    incr overflow $count
  }
  close $handle
}
utl::info FLW 182 "global route after the repairs: overflow $overflow, at most $::env(TOP_MAX_OVERFLOW) pass on"
if {$overflow > $::env(TOP_MAX_OVERFLOW)} {
  orfs_write_db $::env(RESULTS_DIR)/5_1_grt-failed.odb
  error "global route after the repairs: overflow $overflow"
}

# REPAIR ON THE LAST ROUTE
# The route of every net takes other paths than the first route that the
# repair saw: in top_grt_18 slew pins went from 17 to 28 and capacitance
# pins from 7 to 17 across it, and after detailed routing net13301 (an
# sg13g2_buf_1 to a register 445 um away) ran 2,927 um on guides from
# x = 58 um to 1,087 um (0.601 pF, -3.53 ns at slow on sign-off's
# extraction). Slew and capacitance are repaired once more on the routes
# that detailed routing follows; only the repaired nets are routed again.
# Its incremental route may take a closed SRAM edge, as top_grt_14's did;
# every net is then routed again.
if {$repairs} {
  estimate_parasitics -global_routing
  repair_routed_nets "last route"
  set crossing [sram_metal4_guides]
  if {[llength $crossing]} {
    utl::warn FLW 184 "[llength $crossing] nets with Metal4 guides across an SRAM after the last repair: every net is routed again"
    file delete $::global_route_congestion_report
    global_route -congestion_report_file $::global_route_congestion_report {*}$::env(GLOBAL_ROUTE_ARGS)
    set overflow 0
    if {[file exists $::global_route_congestion_report]} {
      set handle [open $::global_route_congestion_report]
      foreach {match count} [regexp -all -inline {overflow:(\d+)} [read $handle]] {
        incr overflow $count
      }
      close $handle
    }
    if {$overflow > $::env(TOP_MAX_OVERFLOW)} {
      orfs_write_db $::env(RESULTS_DIR)/5_1_grt-failed.odb
      error "global route after the last repair: overflow $overflow"
    }
  }
}

# ANTENNAS
# The repair reroutes its diodes' nets, and stopped on overflow that the
# router had not been told to allow (GRT-0232 on the tile). Here the hold
# repair's last incremental route allows it (global_route.tcl) whenever
# overflow passes on; with many overflows the repair is left out.
# Nets across the cluster are dont_touch (crossing.tcl) and refused the
# repair's first diode (ODB-0373 on records[94], top_route_6): they are
# released for the repair alone, since a diode leaves a net's wiring as it is.
if {$repairs} {
  set kept {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend kept $net
    }
  }
  # The repair's reroute flagged 31,983 guide segments congested, since it
  # did not allow the overflow that passes on, and detailed routing refused
  # them (DRT-0352, top_route_6); the route before the repairs had none
  # flagged (top_grt_e). Diodes only: with jumpers (78) in the first try the
  # stage failed the same way, and the two were not told apart.
  set allow [expr {$::env(TOP_MAX_OVERFLOW) > 0 ? "-allow_congestion" : ""}]
  repair_antennas -iterations 5 -diode_only {*}$allow
  foreach net $kept {
    $net setDoNotTouch 1
  }
} else {
  utl::warn FLW 140 "antenna repair left out: global route overflow $overflow"
}
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

# GUIDES OVER THE SRAMS
set crossing [sram_metal4_guides]
if {[llength $crossing]} {
  error "[llength $crossing] nets have Metal4 guides across an SRAM, such as [lrange $crossing 0 4]"
}
sram_metal4_destroy
estimate_parasitics -global_routing
top_summary
