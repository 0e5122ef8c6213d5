source flow/lib/scan.tcl

# SCAN FLOPS
# Swapped before the power grid: the swap crashes on IHP once the grid is built.
# The SRAM's Liberty makes its master sequential, and the swap would take it
# for a flop without a scan twin, so blocks are marked combinational meanwhile.
set blocks {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock] && [$master isSequential]} {
      $master setSequential 0
      lappend blocks $master
    }
  }
}
scan_replace_flops scan_en
foreach master $blocks {
  $master setSequential 1
}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# GRID
# Block origins sit on the Metal2/Metal4 track pitch in x, and in y on the
# row height (SRAMs) or the Metal3 track pitch (tiles), so mirrored copies
# keep their pins on the top's tracks.
set grid_x [expr {round(0.48 * $dbu)}]
set grid_y [expr {round(3.78 * $dbu)}]
set track_y [expr {round(0.42 * $dbu)}]

proc snap {value grid origin} {
  return [expr {$origin + int(floor(double($value - $origin) / $grid)) * $grid}]
}

# TILE CLUSTER
set tiles [dict create]
set srams {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "rsse_tile"} {
    dict set tiles [$inst getName] $inst
  } elseif {$master eq "RM_IHPSG13_2P_256x32_c2_bm_bist"} {
    lappend srams $inst
  }
}
if {[dict size $tiles] != 4 || [llength $srams] != 8} {
  utl::error FLW 101 "expected 4 tiles and 8 SRAMs, found [dict size $tiles] and [llength $srams]"
}

set tile_master [[lindex [dict values $tiles] 0] getMaster]
set tile_width [$tile_master getWidth]
set tile_height [$tile_master getHeight]
if {$tile_width % $grid_x != 0 || $tile_height % $track_y != 0} {
  utl::warn FLW 102 "tile size [expr {$tile_width / double($dbu)}] x [expr {$tile_height / double($dbu)}] um is off the track grid"
}

# Channels are the widest whole number of tracks within the 20 um limit.
set channel_x [expr {int(20.0 * $dbu / $grid_x) * $grid_x}]
set channel_y [expr {int(20.0 * $dbu / $track_y) * $track_y}]

# The east, north and south margins give the router room to reach the pins
# on the outer edges of the NE and SE tiles.
set margin [expr {round($::env(CLUSTER_MARGIN) * $dbu)}]
set cluster_width [expr {2 * $tile_width + $channel_x}]
set cluster_height [expr {2 * $tile_height + $channel_y}]
set cluster_x [snap [expr {[$core xMax] - $margin - $cluster_width}] $grid_x [$core xMin]]

# PIN EDGES ON THE ROUTING GRID
# Global routing gives a pin the gcell that holds it (7.2 um, 15 Metal2
# pitches from the die origin). Where that gcell is mostly macro, the
# macro's obstructions leave it no capacity (top_route_3, top_grt_a below).
proc modulo {value base} {
  return [expr {(($value % $base) + $base) % $base}]
}
set gcell [expr {15 * $grid_x}]

# The tiles' edges on the horizontal channel carry the state pins. With the
# cluster centred on the row grid, the south tiles' edge stood 6.06 um inside
# a gcell and the north tiles' 3.0 um, and 14 state nets overflowed there
# (top_grt_a). The cluster moves by whole tracks, at most half a gcell, so
# that both edges stand as far as they can inside gcells that are otherwise
# channel.
set centred [snap [expr {([$core yMin] + [$core yMax] - $cluster_height) / 2}] $track_y 0]
set best -1
for {set step -8} {$step <= 9} {incr step} {
  set y [expr {$centred + $step * $track_y}]
  set above [modulo [expr {$y + $tile_height}] $gcell]
  set below [modulo [expr {-($y + $tile_height + $channel_y)}] $gcell]
  set score [expr {max($above, $below) < $gcell / 2 ? min($above, $below) : -1}]
  if {$score > $best} {
    set best $score
    set cluster_y $y
  }
}
if {$best < 0} {
  utl::error FLW 112 "no cluster row puts both channel edges inside channel gcells"
}
utl::info FLW 113 [format "tile edges %.2f um above and %.2f um below a gcell boundary" \
    [expr {[modulo [expr {$cluster_y + $tile_height}] $gcell] / double($dbu)}] \
    [expr {[modulo [expr {-($cluster_y + $tile_height + $channel_y)}] $gcell] / double($dbu)}]]
if {$cluster_y - [$core yMin] < $margin} {
  utl::error FLW 103 "core height leaves less than $::env(CLUSTER_MARGIN) um around the tile cluster"
}

# Every tile pin now faces a channel, and the vertical channel's edges carry
# the shuffle, broadcast and result pins. The cluster moves west by whole
# tracks, at most one gcell, so that those edges too stand inside gcells
# that are otherwise channel. It never moves east, which would cut the east
# margin.
set eastmost $cluster_x
set best -1
for {set step 0} {$step < 15} {incr step} {
  set x [expr {$eastmost - $step * $grid_x}]
  set left [modulo [expr {$x + $tile_width}] $gcell]
  set right [modulo [expr {-($x + $tile_width + $channel_x)}] $gcell]
  set score [expr {max($left, $right) < $gcell / 2 ? min($left, $right) : -1}]
  if {$score > $best} {
    set best $score
    set cluster_x $x
  }
}
if {$best < 0} {
  utl::error FLW 114 "no cluster column puts both channel edges inside channel gcells"
}
utl::info FLW 115 [format "tile edges %.2f um east and %.2f um west of a gcell boundary" \
    [expr {[modulo [expr {$cluster_x + $tile_width}] $gcell] / double($dbu)}] \
    [expr {[modulo [expr {-($cluster_x + $tile_width + $channel_x)}] $gcell] / double($dbu)}]]
set east_x [expr {$cluster_x + $tile_width + $channel_x}]
set north_y [expr {$cluster_y + $tile_height + $channel_y}]

# Each tile's local SE corner faces the cluster centre.
foreach {name orient x y} [list \
    u_tile0 R0 $cluster_x $north_y \
    u_tile1 MY $east_x $north_y \
    u_tile2 MX $cluster_x $cluster_y \
    u_tile3 R180 $east_x $cluster_y] {
  set tile [dict get $tiles $name]
  $tile setOrient $orient
  $tile setLocation $x $y
  $tile setPlacementStatus FIRM
}

# CHANNELS
# Wires only between the tiles.
odb::dbBlockage_create $block [expr {$cluster_x + $tile_width}] $cluster_y \
    $east_x [expr {$cluster_y + $cluster_height}]
odb::dbBlockage_create $block $cluster_x [expr {$cluster_y + $tile_height}] \
    [expr {$cluster_x + $cluster_width}] $north_y

# The top's cells stay in the west column, beside their registers. Left
# open, the strips around the cluster drew the capture registers of the NE
# and SE results to the far edge, 1.7 mm from the logic that reads them.
odb::dbBlockage_create $block $cluster_x [expr {$cluster_y + $cluster_height}] [$core xMax] [$core yMax]
odb::dbBlockage_create $block $cluster_x [$core yMin] [$core xMax] $cluster_y
odb::dbBlockage_create $block [expr {$cluster_x + $cluster_width}] $cluster_y [$core xMax] [expr {$cluster_y + $cluster_height}]

# Top signals cross a tile on Metal5 only. On the tile's pin layers the
# obstructions stop short of the deepest pin so that every pin stays
# reachable from its edge. Metal4 carries no tile pin and is closed over the
# whole footprint here, because the tile's abstract leaves out its Metal4
# wiring: global routing takes every Metal4 obstruction of a macro as a
# blockage of Metal5 above it, which closed Metal5 over the tiles.
set pin_depth 0
set pin_layers {}
foreach mterm [$tile_master getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend pin_layers [[$box getTechLayer] getName]
      set depth [expr {min([$box xMax], [$box yMax], $tile_width - [$box xMin], $tile_height - [$box yMin])}]
      set pin_depth [expr {max($pin_depth, $depth)}]
    }
  }
}
set pin_inset [expr {$pin_depth + round(1.0 * $dbu)}]
foreach tile [dict values $tiles] {
  set box [$tile getBBox]
  foreach layer {Metal1 Metal2 Metal3 Metal4} {
    set inset [expr {$layer in $pin_layers ? $pin_inset : 0}]
    odb::dbObstruction_create $block [$tech findLayer $layer] \
        [expr {[$box xMin] + $inset}] [expr {[$box yMin] + $inset}] \
        [expr {[$box xMax] - $inset}] [expr {[$box yMax] - $inset}]
  }
}

# SRAM COLUMN
# Bottom to top: four back-to-back pairs (R0 below, MX above), so every
# macro's pin edge faces one of five logic channels. Each traceback reads its
# pred macro every cycle: X's faces the second channel, Y's the fourth. Both
# delay macros face the middle channel, where the recompute sits.
proc sram_role {name} {
  if {[regexp {survivor_([xy])[./]u_(pred|point_low|point_high)[./]} $name -> pol part]} {
    return "survivor_${pol}_${part}"
  }
  if {[regexp {sample_delay_([xy])[./]} $name -> pol]} {
    return "delay_${pol}"
  }
  utl::error FLW 104 "cannot tell the role of SRAM $name"
}

set order {
  survivor_x_point_high survivor_x_pred
  survivor_x_point_low delay_x
  delay_y survivor_y_point_low
  survivor_y_pred survivor_y_point_high
}
set roles [dict create]
foreach sram $srams {
  dict set roles [sram_role [$sram getName]] $sram
}
foreach role $order {
  if {![dict exists $roles $role]} {
    utl::error FLW 105 "no SRAM for $role"
  }
}

set sram_master [[lindex $srams 0] getMaster]
set sram_width [$sram_master getWidth]
set sram_height [$sram_master getHeight]

# SRAM PIN EDGES
# An SRAM pin lies 0.26 um inside the pin edge. Where its gcell was mostly
# macro, it had no Metal2 left and every pin in it overflowed (top_route_3: 1,118 overflows at a pin edge 4.14 um above a
# gcell boundary, 20 at 6.66). Each pin edge therefore stands 0.8 um inside
# a gcell that is otherwise channel: a lower macro's bottom edge 0.8 um
# below a gcell boundary, an upper macro's top edge 0.8 um above one. The
# gap between the two macros of a pair makes the second hold as well; it is
# at least one row, since their edge shapes come within 0.03 um of the
# outline.
set edge_offset [expr {round(0.8 * $dbu)}]
set pair_gap [modulo [expr {$edge_offset - (-$edge_offset + 2 * $sram_height)}] $gcell]
while {$pair_gap < $grid_y} {
  incr pair_gap $gcell
}

# Five logic channels share what the macros leave, in proportion to
# SRAM_CHANNELS (five weights, bottom to top, summing to 5; equal if unset).
set pair_height [expr {2 * $sram_height + $pair_gap}]
set mean [expr {([$core dy] - 4 * $pair_height) / 5.0}]
set weights {1 1 1 1 1}
if {[info exists ::env(SRAM_CHANNELS)] && $::env(SRAM_CHANNELS) ne ""} {
  set weights $::env(SRAM_CHANNELS)
}
if {[llength $weights] != 5 || abs([tcl::mathop::+ {*}$weights] - 5.0) > 1e-6} {
  utl::error FLW 111 "SRAM_CHANNELS needs five weights summing to 5, not $weights"
}
set gaps [lmap weight $weights {expr {round($weight * $mean)}}]
foreach gap $gaps {
  if {$gap < round(60.0 * $dbu)} {
    utl::error FLW 106 "a logic channel of [expr {$gap / double($dbu)}] um between SRAM pairs is below 60 um"
  }
}
# The street west of the column carries the wires that cannot cross a pair.
set street [expr {round($::env(SRAM_STREET) * $dbu)}]
set sram_x [snap [expr {[$core xMin] + $street}] $grid_x [$core xMin]]
odb::dbBlockage_create $block [$core xMin] [$core yMin] $sram_x [$core yMax]
if {$sram_x + $sram_width + $margin > $cluster_x} {
  utl::error FLW 107 "the SRAM column overlaps the tile cluster"
}

set halo [expr {round(10.0 * $dbu)}]
for {set pair 0} {$pair < 4} {incr pair} {
  set y [expr {[$core yMin] + [tcl::mathop::+ {*}[lrange $gaps 0 $pair]] + $pair * $pair_height}]
  set y [expr {$y - [modulo [expr {$y + $edge_offset}] $gcell]}]
  set lower [dict get $roles [lindex $order [expr {2 * $pair}]]]
  set upper [dict get $roles [lindex $order [expr {2 * $pair + 1}]]]
  $lower setOrient R0
  $lower setLocation $sram_x $y
  $upper setOrient MX
  $upper setLocation $sram_x [expr {$y + $sram_height + $pair_gap}]
  foreach sram [list $lower $upper] {
    $sram setPlacementStatus FIRM
  }

  # Keep cells off the pin edges and the east side of each pair.
  set top [expr {$y + $pair_height}]
  set east [expr {$sram_x + $sram_width}]
  odb::dbBlockage_create $block [$core xMin] [expr {$y - $halo}] [expr {$east + $halo}] $y
  odb::dbBlockage_create $block [$core xMin] $top [expr {$east + $halo}] [expr {$top + $halo}]
  odb::dbBlockage_create $block $east $y [expr {$east + $halo}] $top
  odb::dbBlockage_create $block [$core xMin] [expr {$y + $sram_height}] $east [expr {$y + $sram_height + $pair_gap}]
}

# SRAM METAL4 OBSTRUCTIONS
# The SRAM's LEF copy has no Metal4 obstructions: global routing took them
# as blockages of Metal5 too, and Metal5 is the only layer over the column
# that the SRAMs leave free (a probe on top_cts_1's database: Metal5 tracks
# 523,411 -> 676,864). The same rectangles, in each macro's orientation,
# are the top's own Metal4 obstructions.
source $::env(SRAM_VIEW_DIR)/obstructions.tcl
set obs_layer [$tech findLayer $::sram_obs_layer]
set obstructions 0
foreach sram $srams {
  set box [$sram getBBox]
  set orient [$sram getOrient]
  foreach rect $::sram_obs_rects {
    lassign [lmap value $rect {expr {round($value * $dbu)}}] x1 y1 x2 y2
    if {$orient in {MX R180}} {
      lassign [list [expr {$sram_height - $y2}] [expr {$sram_height - $y1}]] y1 y2
    }
    if {$orient in {MY R180}} {
      lassign [list [expr {$sram_width - $x2}] [expr {$sram_width - $x1}]] x1 x2
    }
    odb::dbObstruction_create $block $obs_layer [expr {[$box xMin] + $x1}] [expr {[$box yMin] + $y1}] \
        [expr {[$box xMin] + $x2}] [expr {[$box yMin] + $y2}]
    incr obstructions
  }
}
utl::info FLW 110 "$obstructions $::sram_obs_layer obstructions over [llength $srams] SRAMs"

foreach inst [concat [dict values $tiles] $srams] {
  set box [$inst getBBox]
  utl::info FLW 108 [format "%-40s %-5s %9.2f %9.2f" [$inst getName] [$inst getOrient] \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
