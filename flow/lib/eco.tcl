# CELL STATE
proc cell_state {inst} {
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [cell_state $inst]
  }
  return $states
}

# NETS TO ROUTE AGAIN
# Every net on a cell that is new or differs from its state in before loses
# its wires, and so does every net without wires (new nets of inserted
# buffers). Supply nets keep theirs. Returns the counts of changed cells and
# of nets left to route.
proc unroute_changed_nets {before} {
  set block [ord::get_db_block]
  set changed 0
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [cell_state $inst]} {
      continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }

  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"} {
      dict set touched [$net getName] $net
    }
  }

  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  return [list $changed [dict size $touched]]
}

# CELLS AT ROUTING VIOLATIONS
# Gives every movable standard cell within margin_um of a violation in a
# detailed router's report one site of padding on each side, so that the
# next legalisation opens room there. Returns the counts of violations and of
# padded cells.
proc pad_near_violations {report_file margin_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set report [open $report_file]
  set boxes [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} [read $report]]
  close $report
  set margin [expr {round($margin_um * $dbu)}]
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
  return [list [llength $near] $padded]
}
