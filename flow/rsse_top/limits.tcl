# PINS NEAR THEIR LIMITS
# Pins whose slew or capacitance is above the given share of its limit, from
# the timer's full report: its -violators list and its violation counts left
# out u_survivor_y.u_point_high.u_macro/B_DOUT[10] at 64.39 fF against
# 64 fF, which sign-off counts. Each item is {pin value limit}.
proc limit_pins {check share} {
  utl::teeStringBegin
  report_check_types -$check -max_count 2000 -digits 5
  set text [utl::teeStringEnd]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+[-0-9.]+ \((VIOLATED|MET)\)} $line -> pin limit value]
        && $value > $share * $limit} {
      lappend pins [list $pin $value $limit]
    }
  }
  return $pins
}

# CLOCK GATE BANKS
# The clock gates (sg13g2_slgcp_1, rsse_clock_gate) and, for each, the
# registers that it clocks through the buffers of its own tree. A gate
# behind another gate counts as a register of the outer one.
proc clock_gates {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
      lappend gates $inst
    }
  }
  return $gates
}

proc gate_registers {gate} {
  set registers {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master]} {
        lappend nets [[$inst findITerm X] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend registers $inst
      }
    }
  }
  return $registers
}

# The worst slack of a bank's paths at the current corner: captured (into
# the registers' D and scan pins and the gate's own enable) and launched
# (from the registers' outputs). min_max is max for setup, min for hold. The
# scan pins count for hold: in the first run of three rounds on release_1's
# top, the p2 bank clocked 0.33 ns later missed hold on its scan inputs.
proc bank_slacks {gate min_max} {
  set capture 1e9
  set launch 1e9
  set property slack_$min_max
  foreach inst [concat [list $gate] [gate_registers $gate]] {
    foreach iterm [$inst getITerms] {
      set name [[$iterm getMTerm] getName]
      if {$name ni {D SCD GATE Q Q_N GCLK} || ($inst eq $gate && $name eq "GCLK")} {
        continue
      }
      set pin [sta::find_pin [$inst getName]/$name]
      if {$pin eq "NULL"} {
        continue
      }
      set slack [get_property $pin $property]
      if {$slack eq "" || ![string is double $slack]} {
        continue
      }
      if {$name in {D SCD GATE}} {
        set capture [expr {min($capture, $slack)}]
      } else {
        set launch [expr {min($launch, $slack)}]
      }
    }
  }
  return [list $capture $launch]
}

# PORT REGISTERS
# Registers, clock gates aside, on the data paths from the block's inputs
# (at their D or scan pins: a reset synchroniser's RESET_B does not count)
# or to its outputs. A chain's first register counts, since its scan input
# comes from a port and is timed in the func mode too: sign-off held
# u_recompute.tap_i[12] at 0.531 ns from the mean in top_final_34, which
# this list had left out. Sign-off holds their clock arrivals within 500 ps
# of their mean (3% of the period or 500 ps with macros), each clock's
# apart. Returns
# {name arrival clock} at the current corner, late arrival with derates,
# names as the database has them.
proc port_registers {} {
  set found [dict create]
  set pins [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat]
  foreach pin $pins {
    if {![$pin is_top_level_port] && [get_property $pin lib_pin_name] in {D SCD}} {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm ne "NULL" && $iterm ne ""} {
        dict set found [[$iterm getInst] getName] [$iterm getInst]
      }
    }
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    if {[$pin is_top_level_port]} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL" && $iterm ne ""} {
      dict set found [[$iterm getInst] getName] [$iterm getInst]
    }
  }
  set registers {}
  dict for {name inst} $found {
    set master [$inst getMaster]
    if {[$master getName] eq "sg13g2_slgcp_1" || [$master isBlock] || [$inst findITerm CLK] eq "NULL"} {
      continue
    }
    set clock [sta::find_pin $name/CLK]
    if {$clock eq "NULL"} {
      continue
    }
    set clocks [get_property $clock clocks]
    if {![llength $clocks]} {
      continue
    }
    lappend registers [list $name [get_property $clock arrival_max_rise] [get_name [lindex $clocks 0]]]
  }
  return $registers
}

# Mean arrival of each clock's port registers, as a dict.
proc port_means {registers} {
  set sums [dict create]
  set counts [dict create]
  foreach item $registers {
    lassign $item name arrival clock
    dict incr counts $clock
    if {![dict exists $sums $clock]} {
      dict set sums $clock 0.0
    }
    dict set sums $clock [expr {[dict get $sums $clock] + $arrival}]
  }
  set means [dict create]
  dict for {clock sum} $sums {
    dict set means $clock [expr {$sum / [dict get $counts $clock]}]
  }
  return $means
}
