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
# buffers), and every net with a Metal1 or Metal2 wire or a via over a
# changed cell's new place. Supply nets keep theirs. Returns the counts of
# changed cells and of nets left to route.
#
# Without the nets over the cells, a moved cell's pins lie under other nets'
# wires: in tile_route_clean_8's first round, 51 moved cells and their 126
# nets gave 1,402 violations after the first detailed iteration and 153
# after the twelfth.
proc unroute_changed_nets {before} {
  set block [ord::get_db_block]
  set changed 0
  set changed_boxes {}
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [cell_state $inst]} {
      continue
    }
    incr changed
    set box [$inst getBBox]
    lappend changed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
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
  foreach net [nets_over_cells $changed_boxes] {
    dict set touched [$net getName] $net
  }

  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  return [list $changed [dict size $touched]]
}

# NETS OVER CELLS
# Signal nets with a Metal1 or Metal2 segment or a via that overlaps one of
# the boxes {xMin yMin xMax yMax} (database units). The boxes go into bins
# of 10 um, and each shape is tested against the boxes of the bins it spans.
proc nets_over_cells {boxes} {
  set block [ord::get_db_block]
  set bin [expr {10 * [$block getDbUnitsPerMicron]}]
  set bins [dict create]
  foreach area $boxes {
    lassign $area x1 y1 x2 y2
    for {set i [expr {$x1 / $bin}]} {$i <= $x2 / $bin} {incr i} {
      for {set j [expr {$y1 / $bin}]} {$j <= $y2 / $bin} {incr j} {
        dict lappend bins $i,$j $area
      }
    }
  }
  set found {}
  if {[dict size $bins] == 0} {
    return $found
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set over 0
    $paths begin $wire
    while {!$over && [$paths getNextPath $path]} {
      while {!$over && [$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {![$shape isVia] && [[$shape getTechLayer] getName] ni {Metal1 Metal2}} {
          continue
        }
        set sx1 [$shape xMin]; set sy1 [$shape yMin]; set sx2 [$shape xMax]; set sy2 [$shape yMax]
        for {set i [expr {$sx1 / $bin}]} {!$over && $i <= $sx2 / $bin} {incr i} {
          for {set j [expr {$sy1 / $bin}]} {!$over && $j <= $sy2 / $bin} {incr j} {
            if {![dict exists $bins $i,$j]} {
              continue
            }
            foreach area [dict get $bins $i,$j] {
              lassign $area x1 y1 x2 y2
              if {$sx1 < $x2 && $sx2 > $x1 && $sy1 < $y2 && $sy2 > $y1} {
                set over 1
                break
              }
            }
          }
        }
      }
    }
    if {$over} {
      lappend found $net
    }
  }
  return $found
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
