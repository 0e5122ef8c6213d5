# IO placer layers on this kit: Metal3 on the west and east edges, Metal2 on the south and north.
set ::pin_layers {left Metal3 right Metal3 top Metal2 bottom Metal2}

proc pins_bit {name} {
  if {[regexp {\[(\d+)\]$} $name -> bit]} {
    return $bit
  }
  return 0
}

# Port names for each pattern in turn, each bus from bit 0 up.
proc pins_matching {patterns} {
  set names [lmap bterm [[ord::get_db_block] getBTerms] {$bterm getName}]
  set found {}
  foreach pattern $patterns {
    set matched [lsearch -all -inline -glob $names $pattern]
    if {![llength $matched]} {
      error "pins: no port matches $pattern"
    }
    set keyed [lmap name $matched {list [regsub {\[\d+\]$} $name ""] [pins_bit $name] $name}]
    foreach item [lsort -integer -index 1 [lsort -index 0 $keyed]] {
      lappend found [lindex $item 2]
    }
  }
  return $found
}

proc pins_interleave {first second} {
  set merged {}
  foreach a $first b $second {
    lappend merged {*}$a {*}$b
  }
  return $merged
}

# Spacing of pins on an edge, in um, at the placer's minimum distance in tracks.
proc pins_pitch {edge tracks} {
  set layer [dict get $::pin_layers $edge]
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {$edge in {left right}} {
    set step [lindex [$grid getGridPatternY 0] 2]
  } else {
    set step [lindex [$grid getGridPatternX 0] 2]
  }
  return [expr {$tracks * [$block dbuToMicrons $step]}]
}

# Places an ordered group from a start point along an edge and returns the far end, in um.
# The first pin lies nearest the start point; direction -1 runs toward lower coordinates.
proc pins_group {edge start direction names tracks} {
  set length [expr {[llength $names] * [pins_pitch $edge $tracks] * 1.1 + 2.0}]
  set end [expr {$start + $direction * $length}]
  if {$direction < 0} {
    set names [lreverse $names]
  }
  set low [format %.2f [expr {min($start, $end)}]]
  set high [format %.2f [expr {max($start, $end)}]]
  set_io_pin_constraint -group -order -pin_names $names -region $edge:$low-$high
  return $end
}
