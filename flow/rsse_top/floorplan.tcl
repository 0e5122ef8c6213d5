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
# Block origins sit on the Metal2/Metal4 track pitch in x and on the row
# height in y, so mirrored copies keep their pins on the top's tracks.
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
set margin [expr {round(20.0 * $dbu)}]
set cluster_width [expr {2 * $tile_width + $channel_x}]
set cluster_height [expr {2 * $tile_height + $channel_y}]
set cluster_x [snap [expr {[$core xMax] - $margin - $cluster_width}] $grid_x [$core xMin]]
set cluster_y [snap [expr {([$core yMin] + [$core yMax] - $cluster_height) / 2}] $grid_y [$core yMin]]
if {$cluster_y - [$core yMin] < $margin} {
  utl::error FLW 103 "core height leaves less than 20 um around the tile cluster"
}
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
# reachable from its edge; a layer without tile pins is closed over the whole
# footprint.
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

# SRAM COLUMNS
# The macros stand upright, two to a column, in four columns west of the
# cluster. A macro blocks Metal1 to Metal4, and Metal5 is horizontal, so a
# vertical wire can never cross one: upright columns leave vertical channels
# between them, and horizontal wires cross the macros on Metal5. The columns
# face in pairs (pins east, then pins west), so each polarization's four
# macros share one logic channel; the third channel lies between the columns
# and the cluster.
proc sram_role {name} {
  if {[regexp {survivor_([xy])[./]u_(pred|point_low|point_high)[./]} $name -> pol part]} {
    return "survivor_${pol}_${part}"
  }
  if {[regexp {sample_delay_([xy])[./]} $name -> pol]} {
    return "delay_${pol}"
  }
  utl::error FLW 104 "cannot tell the role of SRAM $name"
}

# West to east, lower macro first. Each traceback reads its pred macro every
# cycle, so both pred macros sit in the lower row, and both delay macros,
# which the recompute reads, in the upper row of the two middle columns.
set columns {
  R90 {survivor_x_point_high survivor_x_point_low}
  R270 {survivor_x_pred delay_x}
  R90 {survivor_y_pred delay_y}
  R270 {survivor_y_point_high survivor_y_point_low}
}
set roles [dict create]
foreach sram $srams {
  dict set roles [sram_role [$sram getName]] $sram
}
foreach {orient names} $columns {
  foreach role $names {
    if {![dict exists $roles $role]} {
      utl::error FLW 105 "no SRAM for $role"
    }
  }
}

# Upright, a macro is as wide as its LEF height and as tall as its width.
set sram_master [[lindex $srams 0] getMaster]
set sram_width [$sram_master getHeight]
set sram_height [$sram_master getWidth]

# Three horizontal bands of equal height (south, between the rows, north)
# and three vertical logic channels of equal width share what the macros
# leave. Each macro keeps a 10 um halo, and the backs of the two middle
# columns stand 3.84 um apart, since the macros' edge shapes come within
# 0.03 um of their outline.
set halo [expr {round(10.0 * $dbu)}]
set back_gap [expr {8 * $grid_x}]
set band [expr {([$core dy] - 2 * $sram_height) / 3}]
if {$band < round(60.0 * $dbu)} {
  utl::error FLW 106 "bands of [expr {$band / double($dbu)}] um between SRAM rows are below 60 um"
}
set west_width [expr {$cluster_x - [$core xMin]}]
set channel [expr {($west_width - 4 * $sram_width - 5 * $halo - $back_gap) / 3}]
if {$channel < round(60.0 * $dbu)} {
  utl::error FLW 107 "logic channels of [expr {$channel / double($dbu)}] um between SRAM columns are below 60 um"
}
set lower_y [snap [expr {[$core yMin] + $band}] $grid_y [$core yMin]]
set upper_y [snap [expr {[$core yMin] + 2 * $band + $sram_height}] $grid_y [$core yMin]]
set column_x [list \
    [$core xMin] \
    [expr {[$core xMin] + $sram_width + 2 * $halo + $channel}] \
    [expr {[$core xMin] + 2 * $sram_width + 2 * $halo + $channel + $back_gap}] \
    [expr {[$core xMin] + 3 * $sram_width + 4 * $halo + 2 * $channel + $back_gap}]]

foreach {orient names} $columns x $column_x {
  set x [snap $x $grid_x [$core xMin]]
  foreach role $names y [list $lower_y $upper_y] {
    set sram [dict get $roles $role]
    $sram setOrient $orient
    $sram setLocation $x $y
    $sram setPlacementStatus FIRM
    # Keep cells off a ring around each macro. The ring is drawn as four
    # strips: a blockage over the macro itself would count its area twice
    # in the macro placer's fit check.
    set box [$sram getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    odb::dbBlockage_create $block $x0 $y0 $x1 [$box yMin]
    odb::dbBlockage_create $block $x0 [$box yMax] $x1 $y1
    odb::dbBlockage_create $block $x0 [$box yMin] [$box xMin] [$box yMax]
    odb::dbBlockage_create $block [$box xMax] [$box yMin] $x1 [$box yMax]
  }
}

foreach inst [concat [dict values $tiles] $srams] {
  set box [$inst getBBox]
  utl::info FLW 108 [format "%-40s %-5s %9.2f %9.2f" [$inst getName] [$inst getOrient] \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
