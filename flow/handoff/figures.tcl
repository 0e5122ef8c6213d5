# Figures of the integration notes for one corner: the mean clock arrival
# that the port budgets count from, and the worst setup and hold slack
# through each port group of the block, on the hand-off views (the top's
# final netlist and SPEF, the tiles by their Liberty). Ports are driven and
# loaded as the SDC says, as at sign-off. Each line starts with FIGURE.
set ::env(HANDOFF_LEVEL) rsse_top
set corner $::env(HANDOFF_CORNER)
source flow/handoff/design.tcl

read_spef $::env(HANDOFF_SPEF)
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
source constraints/rsse_top.sdc
read_spef $::env(HANDOFF_SPEF)
set_propagated_clock [all_clocks]

foreach clock {clk ring_clk} {
  puts [format "FIGURE %s mean_arrival %s %.3f" $corner $clock [mean_clock_arrival $clock]]
}

# Worst slack of the paths that start or end at the ports. A group with no
# constrained path is an error, never a blank.
proc port_slack {ports delay} {
  set inputs [get_ports -quiet $ports -filter "direction == input"]
  set outputs [get_ports -quiet $ports -filter "direction == output"]
  set worst ""
  foreach {side pins} [list -from $inputs -to $outputs] {
    if {[llength $pins] == 0} {
      continue
    }
    foreach path [find_timing_paths $side $pins -path_delay $delay -group_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  if {$worst eq ""} {
    utl::error FLW 310 "no $delay path through $ports"
  }
  return $worst
}

set groups {
  in_valid {in_valid}
  in_pol {in_pol}
  in_sof {in_sof}
  in_pilot {in_pilot}
  in_i {in_i*}
  in_q {in_q*}
  out {out_*}
  ring {ring_in ring_upd ring_out}
}
foreach {group ports} $groups {
  puts [format "FIGURE %s port %s setup %.3f hold %.3f" $corner $group \
      [port_slack $ports max] [port_slack $ports min]]
}
