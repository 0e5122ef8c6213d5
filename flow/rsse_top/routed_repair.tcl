# REPAIR ON GLOBAL-ROUTE PARASITICS
# Shared by the global routing stage (global_routed.tcl) and the top's ECO
# (eco.tcl): nets across the tile cluster, and the slew and capacitance
# repair on the routes that detailed routing follows.

set ::cluster_net_buffers 0

# NETS ACROSS THE CLUSTER
# Nets with a guide on a whole gcell (7.2 um) inside the cluster's outline,
# the tiles and the channels between them, where the top has no rows.
proc cluster_nets {} {
  set block [ord::get_db_block]
  set gcell [expr {15 * round(0.48 * [$block getDbUnitsPerMicron])}]
  set tiles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "rsse_tile"} {
      lappend tiles [$inst getBBox]
    }
  }
  set xmin [tcl::mathfunc::min {*}[lmap box $tiles {$box xMin}]]
  set ymin [tcl::mathfunc::min {*}[lmap box $tiles {$box yMin}]]
  set xmax [tcl::mathfunc::max {*}[lmap box $tiles {$box xMax}]]
  set ymax [tcl::mathfunc::max {*}[lmap box $tiles {$box yMax}]]
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
      continue
    }
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set width [expr {min([$box xMax], $xmax) - max([$box xMin], $xmin)}]
      set height [expr {min([$box yMax], $ymax) - max([$box yMin], $ymin)}]
      if {$width >= $gcell && $height >= $gcell} {
        lappend nets $net
        break
      }
    }
  }
  return $nets
}

proc worst_load_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return $worst
}

# SLEW AND CAPACITANCE ON THE ROUTED NETS
# The repairs after placement and the tree see Steiner estimates that cross
# the SRAM pairs as if they were open, and global routing takes those nets
# round the pairs (top_route_15: 484 slew and 126 capacitance pins, 0.51 pF
# on an sg13g2_o21ai_1 from u_input.slot_pol across pair 0). They are
# repaired here on the routed parasitics. The repair buffers a net along
# its route, and on a net across the cluster that puts buffers over the
# tiles, 850 um to 1,850 um from the nearest row (top_grt_14: setup -4.256
# to -6.627 ns after legalisation). So the nets across the cluster are
# dont_touch for the repair, and each such net whose loads see more than
# 1.0 ns gets an sg13g2_buf_8 beside its driver instead, or its driving
# buffer becomes one. These are the broadcast registers' branches to their
# row drivers, which the router takes through the vertical channel between
# the tiles since the edge strip's vertical tracks are full.
# With many overflows left, the estimate follows detours that detailed
# routing will not take (hold -3.25 ns at slow after 50 rounds with 2,010
# overflows), and the repairs are left out. The few that TOP_MAX_OVERFLOW
# lets pass lie on as many nets and leave the estimate as it is.
proc repair_routed_nets {round {margin 20}} {
  set held [cluster_nets]
  foreach net $held {
    $net setDoNotTouch 1
  }
  global_route -start_incremental
  repair_design -slew_margin $margin -cap_margin $margin -verbose
  foreach net $held {
    $net setDoNotTouch 0
  }

  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set inserted 0
  set swapped 0
  foreach net $held {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [$net getBTermCount] > 0} {
      continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || $master in {sg13g2_buf_8 sg13g2_buf_16}} {
      continue
    }
    if {[worst_load_slew $net] <= 1.0} {
      continue
    }
    if {[string match sg13g2_buf_* $master]} {
      replace_cell [get_cells [$inst getName]] sg13g2_buf_8
      incr swapped
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
    lassign [$inst getLocation] x y
    # Names stay new in a database that already has some (the ECO's).
    set block [ord::get_db_block]
    while {[$block findInst cluster_net_buffer_$::cluster_net_buffers] ne "NULL"
        || [$block findNet cluster_net_driver_$::cluster_net_buffers] ne "NULL"} {
      incr ::cluster_net_buffers
    }
    insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets [$net getName]] -load_pins $loads \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name cluster_net_buffer_$::cluster_net_buffers -net_name cluster_net_driver_$::cluster_net_buffers
    incr ::cluster_net_buffers
    incr inserted
  }
  utl::info FLW 183 "$round: [llength $held] nets across the cluster kept out of the repair: $inserted buffers beside their drivers, $swapped drivers sized to sg13g2_buf_8"

  global_connect
  # The placement stage's window (config.mk), which this stage does not get.
  detailed_placement -max_displacement {2000 2000}
  global_route -end_incremental
  estimate_parasitics -global_routing
  top_summary
}
