# Figures that each stage of the top is judged by. Printed as lines that
# start with TIMING, RESET, ELECTRICAL and CLOCK, and returned as a dict.
proc path_slack {group min_max corner} {
  set paths [find_timing_paths -path_group $group -path_delay $min_max -scenes $corner -group_path_count 1]
  if {![llength $paths]} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

proc top_summary {} {
  set figures [dict create]
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    dict set figures setup_$corner [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    dict set figures setup_tns_$corner [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
    dict set figures hold_$corner [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    dict set figures hold_tns_$corner [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]
    puts [format "TIMING %s setup WNS %.3f ns TNS %.3f ns hold WNS %.3f ns TNS %.3f ns" $corner \
        [dict get $figures setup_$corner] [dict get $figures setup_tns_$corner] \
        [dict get $figures hold_$corner] [dict get $figures hold_tns_$corner]]

    # Recovery and removal are the asynchronous group.
    dict set figures recovery_$corner [path_slack asynchronous max $corner]
    dict set figures removal_$corner [path_slack asynchronous min $corner]
    puts "RESET $corner recovery WNS [dict get $figures recovery_$corner] ns removal WNS [dict get $figures removal_$corner] ns"
  }

  # Counts over both corners. The kit's fanout limit of 8 is counted here,
  # antenna diodes aside: sta::max_fanout_violation_count crashed in
  # CheckFanouts::check on a routed top (signal 11).
  dict set figures slew_pins [sta::max_slew_violation_count]
  dict set figures capacitance_pins [sta::max_capacitance_violation_count]
  set fanout_pins 0
  set worst_fanout 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![string match *antenna* [[[$iterm getInst] getMaster] getName]]} {
        incr loads
      }
    }
    if {$loads > 8} {
      incr fanout_pins
      if {$loads > $worst_fanout} {
        set worst_fanout $loads
        set worst_net [$net getName]
      }
    }
  }
  dict set figures fanout_pins $fanout_pins
  puts "ELECTRICAL slew [dict get $figures slew_pins] pins, capacitance [dict get $figures capacitance_pins] pins, fanout $fanout_pins drivers over the limit"
  if {$fanout_pins} {
    puts "ELECTRICAL worst fanout $worst_fanout on $worst_net"
  }
  if {[dict get $figures slew_pins] || [dict get $figures capacitance_pins]} {
    report_check_types -max_slew -max_capacitance -digits 3
  }

  # Tile clock pins: late arrivals at slow, early ones at fast.
  set pins [get_pins -quiet u_tile*/clk]
  if {[llength $pins]} {
    foreach {corner property} {slow arrival_max_rise fast arrival_min_rise} {
      set arrivals [lmap pin $pins {get_property $pin $property}]
      dict set figures tile_clock_spread_$corner [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
      puts [format "CLOCK tile pins at %s: %s ns, spread %.3f ns" $corner \
          [join [lmap value $arrivals {format %.3f $value}] " "] [dict get $figures tile_clock_spread_$corner]]
    }
  }
  return $figures
}
