# Orientation of the rows that start at each height.
proc row_orientations {block} {
  set orients [dict create]
  foreach row [$block getRows] {
    dict set orients [[$row getBBox] yMin] [$row getOrient]
  }
  return $orients
}

# The row segment that holds the point, or NULL.
proc row_at {block x y} {
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] <= $y && $y < [$box yMax] && [$box xMin] <= $x && $x < [$box xMax]} {
      return $row
    }
  }
  return NULL
}

# Puts a cell on the site at or west of x in the row, in the row's orientation.
proc place_in_row {inst row x status} {
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set x [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]
  if {[$inst getPlacementStatus] in {FIRM LOCKED}} {
    $inst setPlacementStatus PLACED
  }
  $inst setOrient [$row getOrient]
  $inst setLocation $x [$box yMin]
  $inst setPlacementStatus $status
}

# Standard cells whose orientation is neither their row's nor its mirror
# image. A cell in R0 on an MX row has its supply rails swapped.
proc misoriented_cells {block} {
  set orients [row_orientations $block]
  set found {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![string match CORE* [$master getType]] || ![$inst isPlaced]} {
      continue
    }
    set y [[$inst getBBox] yMin]
    if {![dict exists $orients $y]} {
      lappend found [$inst getName]
      continue
    }
    set orient [dict get $orients $y]
    if {[$inst getOrient] ni [list $orient [dict get {R0 MY MY R0 MX R180 R180 MX} $orient]]} {
      lappend found [$inst getName]
    }
  }
  return $found
}

# Splits items {x y ...} by place into groups of at most limit: each cut
# runs across the longer side, at the count that keeps the groups full.
proc place_groups {items limit} {
  set count [llength $items]
  if {$count <= $limit} {
    return [list $items]
  }
  set groups [expr {($count + $limit - 1) / $limit}]
  set first [expr {round(double($count) * ($groups / 2) / $groups)}]
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide >= $tall ? 0 : 1}] $items]
  return [concat [place_groups [lrange $sorted 0 [expr {$first - 1}]] $limit] \
      [place_groups [lrange $sorted $first end] $limit]]
}

proc iterm_xy {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Splits items {x y ...} by place until no group spans more than extent
# in either direction.
proc compact_groups {items extent} {
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $items] < 2 || max($wide, $tall) <= $extent} {
    return [list $items]
  }
  set sorted [lsort -integer -index [expr {$wide >= $tall ? 0 : 1}] $items]
  set half [expr {[llength $items] / 2}]
  return [concat [compact_groups [lrange $sorted 0 [expr {$half - 1}]] $extent] \
      [compact_groups [lrange $sorted $half end] $extent]]
}
