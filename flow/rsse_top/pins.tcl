set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# SOUTH EDGE
# The neighbours' port order, west to east, on Metal4, centred under the
# SRAM column.
set order_file flow/pins/rsse_top.south
set handle [open $order_file]
set south {}
foreach line [split [read $handle] "\n"] {
  set line [string trim $line]
  if {$line ne ""} {
    lappend south $line
  }
}
close $handle

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_256x32_c2_bm_bist"} {
    lappend srams $inst
  }
}
if {[llength $srams] == 0} {
  utl::error FLW 201 "place the SRAMs before the pins"
}
set column_xmin [$die xMax]
set column_xmax [$die xMin]
foreach sram $srams {
  set column_xmin [expr {min($column_xmin, [[$sram getBBox] xMin])}]
  set column_xmax [expr {max($column_xmax, [[$sram getBBox] xMax])}]
}

# Ten Metal4 tracks between pins.
set pitch [expr {10 * round(0.48 * $dbu)}]
set start [expr {($column_xmin + $column_xmax - ([llength $south] - 1) * $pitch) / 2}]
set start [expr {$start - $start % round(0.48 * $dbu)}]
set x $start
foreach name $south {
  if {[$block findBTerm $name] eq "NULL"} {
    utl::error FLW 202 "south pin $name is not a port of [$block getName]"
  }
  place_pin -pin_name $name -layer Metal4 -location [list [expr {$x / double($dbu)}] 0.5] \
      -pin_size {0.26 1.0} -force_to_die_boundary
  incr x $pitch
}

# WEST EDGE
# West pins sit in the logic channels between SRAM pairs, never behind a
# macro: clock and reset in the middle channel, nearest the tile clock pins,
# scan below it and the ring above it.
set edges {}
foreach sram $srams {
  lappend edges [list [[$sram getBBox] yMin] [[$sram getBBox] yMax]]
}
set edges [lsort -integer -index 0 $edges]
set channels {}
set previous [$core yMin]
foreach edge $edges {
  if {[lindex $edge 0] > $previous} {
    lappend channels [list $previous [lindex $edge 0]]
  }
  set previous [expr {max($previous, [lindex $edge 1])}]
}
lappend channels [list $previous [$core yMax]]
set middle [expr {[llength $channels] / 2}]

set groups [list \
    [expr {$middle - 1}] {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]} \
    $middle {rst_n clk} \
    [expr {$middle + 1}] {ring_clk ring_upd ring_in ring_out}]

# Six Metal3 tracks between pins, centred in the channel. A pin is one
# wire wide (0.20 um): at 0.26 um, a wire of the same net on the next track
# (0.42 um pitch) stood 0.19 um from it, under M3.b's 0.21 um, and sign-off
# marked rst_n and ring_in so (top_eco_17 to top_eco_19).
set pitch [expr {6 * round(0.42 * $dbu)}]
foreach {index names} $groups {
  lassign [lindex $channels $index] low high
  set y [expr {($low + $high - ([llength $names] - 1) * $pitch) / 2}]
  set y [expr {$y - $y % round(0.42 * $dbu)}]
  foreach name $names {
    place_pin -pin_name $name -layer Metal3 -location [list 0.5 [expr {$y / double($dbu)}]] \
        -pin_size {1.0 0.20} -force_to_die_boundary
    incr y $pitch
  }
}

# Every port has a place.
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ne "FIRM"} {
      utl::error FLW 203 "port [$bterm getName] has no place"
    }
  }
}
