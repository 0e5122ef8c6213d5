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
