source flow/lib/placement.tcl

# CROSSING NETS
# Every tile pin faces a channel, and a top net reaches it over the west tile
# of its row on Metal5, where no cell can stand. Each such span gets one top
# cell at the cluster's west edge, at the height of the row's pins: a driver
# for a net into the tiles, a repeater for a tile's result. The span net
# stays unbuffered and dont_touch; the rest of the net lies over the top's
# own rows and is repaired like any other net. The cells themselves are
# not dont_touch: global placement's port buffering and timing repair then
# refused to buffer scan_en and core_rst_n in front of them (RSZ-0085,
# RSZ-3006). They are held FIRM through global placement only. Nets between tiles keep no top
# cell at all. This runs before global placement, after the scan chains are
# stitched, since a chain connects to register outputs.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rsse_tile"} {
    lappend tiles $inst
  }
}
set cluster_x [tcl::mathfunc::min {*}[lmap tile $tiles {[$tile getBBox] xMin}]]

# Both tiles of a row have their pins at the same heights.
proc tile_row {iterm} {
  return [[[$iterm getInst] getBBox] yMin]
}

proc pin_y {iterm} {
  set box [$iterm getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

# EDGE SLOTS
# Span cells fill the rows against the cluster's west edge, westward, from
# the row nearest the pins, at most 60 um deep so that the rows behind keep
# room for diodes and repair buffers. The rows stop short of the tiles by
# the macro halo. Hooks run inside a procedure, so the slots are global.
set ::edge_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] < $cluster_x && [$box xMax] >= $cluster_x - round(10.0 * $dbu)} {
    lappend ::edge_rows [list [$box yMin] $row [expr {min([$box xMax], $cluster_x)}]]
  }
}
set ::edge_rows [lsort -integer -index 0 $::edge_rows]
set ::edge_fill [lmap item $::edge_rows {lindex $item 2}]
set ::edge_limit [expr {$cluster_x - round(60.0 * $dbu)}]

proc edge_place {inst y} {
  set width [[$inst getMaster] getWidth]
  set nearest 0
  for {set index 0} {$index < [llength $::edge_rows]} {incr index} {
    if {abs([lindex $::edge_rows $index 0] - $y) < abs([lindex $::edge_rows $nearest 0] - $y)} {
      set nearest $index
    }
  }
  for {set step 0} {$step < 2 * [llength $::edge_rows]} {incr step} {
    set index [expr {$nearest + ($step % 2 ? -($step + 1) / 2 : $step / 2)}]
    if {$index < 0 || $index >= [llength $::edge_rows]} {
      continue
    }
    set row [lindex $::edge_rows $index 1]
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set x [expr {[lindex $::edge_fill $index] - $width}]
    set x [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]
    if {$x >= $::edge_limit} {
      place_in_row $inst $row $x FIRM
      lset ::edge_fill $index $x
      return
    }
  }
  utl::error FLW 150 "no room at the cluster's west edge for [$inst getName]"
}

# SPANS
set driver_master [[ord::get_db] findMaster sg13g2_buf_8]
set repeater_master [[ord::get_db] findMaster sg13g2_buf_4]
set ::spans 0

proc span_net {block} {
  set net [odb::dbNet_create $block cluster_span_$::spans]
  $net setSigType SIGNAL
  incr ::spans
  return $net
}

set shuffle 0
set driven 0
set received 0
set ties 0
set broadcast_registers {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
    continue
  }
  set tile_terms {}
  set others 0
  set clock 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "rsse_tile"} {
      lappend tile_terms $iterm
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "clk"} {
        set clock 1
      }
    } else {
      incr others
    }
  }
  incr others [llength [$net getBTerms]]
  if {![llength $tile_terms] || $clock} {
    continue
  }

  # Tile to tile.
  if {$others == 0} {
    $net setDoNotTouch 1
    incr shuffle
    continue
  }

  # A tile's result: one repeater takes it off the span.
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq "rsse_tile"} {
    set span [span_net $block]
    foreach iterm $tile_terms {
      $iterm disconnect
      $iterm connect $span
    }
    set repeater [odb::dbInst_create $block $repeater_master cluster_repeater_$received]
    [$repeater findITerm A] connect $span
    [$repeater findITerm X] connect $net
    edge_place $repeater [pin_y $driver]
    $span setDoNotTouch 1
    incr received
    continue
  }

  # Into the tiles: one driver for each row. A tied input gets its own tie
  # cell there instead.
  set rows [dict create]
  foreach iterm $tile_terms {
    dict lappend rows [tile_row $iterm] $iterm
  }
  set tie 0
  if {$driver ne "NULL" && [string match *tie* [[[$driver getInst] getMaster] getName]]} {
    set tie 1
  }
  dict for {row terms} $rows {
    set span [span_net $block]
    set heights {}
    foreach iterm $terms {
      lappend heights [pin_y $iterm]
      $iterm disconnect
      $iterm connect $span
    }
    if {$tie} {
      set cell [odb::dbInst_create $block [[$driver getInst] getMaster] cluster_tie_$ties]
      [$cell findITerm [[$driver getMTerm] getName]] connect $span
      incr ties
    } else {
      set cell [odb::dbInst_create $block $driver_master cluster_driver_$driven]
      [$cell findITerm A] connect $net
      [$cell findITerm X] connect $span
      incr driven
    }
    edge_place $cell [expr {[tcl::mathop::+ {*}$heights] / [llength $heights]}]
    $span setDoNotTouch 1
  }

  # A tie left without loads goes.
  if {$tie && [$net getITermCount] == 1 && [$net getBTermCount] == 0} {
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
    continue
  }
  if {$driver ne "NULL" && !$tie && [[[$driver getInst] getMaster] isSequential]} {
    lappend broadcast_registers [$driver getInst]
  }
}

# BROADCAST REGISTERS
# A register that drives the tiles stands at the edge between the two rows,
# level with the horizontal channel, so that its branches to both rows'
# drivers are short. Held through global placement, it draws its input
# logic towards the edge.
set bottoms [lmap tile $tiles {[$tile getBBox] yMin}]
set tops [lmap tile $tiles {[$tile getBBox] yMax}]
set middle_y [expr {([tcl::mathfunc::min {*}$tops] + [tcl::mathfunc::max {*}$bottoms]) / 2}]
foreach register $broadcast_registers {
  edge_place $register $middle_y
}

# BROADCAST BRANCHES
# Each broadcast register's branch to its row drivers gets an sg13g2_buf_8
# beside the register; the register keeps its other loads. In top_eco_17
# these branches ran up to 1,311 um (the router takes them through the
# vertical channel between the tiles), and an sg13g2_sdfrbpq_1 drove them
# unbuffered: 92 of sign-off's 253 slew pins at slow were on them (worst
# cluster_driver_151/A 8.06 ns, u_broadcast.bc_tap_q[25] 1.247 pF). The
# repairs see Steiner estimates of about half that length and leave them.
set branches 0
# The registers go in the order the nets found them, each once by name:
# sorting the database handles themselves ordered them by address, which
# moves with the session's memory and gave each checkout its own placement.
set registers [dict create]
foreach register $broadcast_registers {
  dict set registers [$register getName] $register
}
foreach register [dict values $registers] {
  foreach iterm [$register getITerms] {
    if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} {
      continue
    }
    set row_drivers {}
    foreach load [$net getITerms] {
      if {[string match cluster_driver_* [[$load getInst] getName]]} {
        lappend row_drivers $load
      }
    }
    if {![llength $row_drivers]} {
      continue
    }
    set branch [odb::dbNet_create $block cluster_branch_$branches]
    $branch setSigType SIGNAL
    set buffer [odb::dbInst_create $block $driver_master cluster_branch_buffer_$branches]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    foreach load $row_drivers {
      $load disconnect
      $load connect $branch
    }
    edge_place $buffer $middle_y
    incr branches
  }
}

source flow/rsse_top/south_registers.tcl

global_connect
utl::info FLW 109 "crossing nets: $shuffle between tiles; $driven drivers, $ties tie cells and $received repeaters at the cluster's west edge; [llength $broadcast_registers] registers beside them, $branches of them with a branch buffer"
