# LAYER ADJUSTMENTS
source flow/rsse_top/route_layers.tcl

# CLOCK NON-DEFAULT RULES
# The tree's wide-spacing rule on 376 clock nets made one root net over the
# SRAM column count 200 tracks in each gcell it crossed (7,600 of 16,672
# overflows after 20 iterations, top_route_2). With the rules taken off, a
# probe on the same database left 5,072 overflows after 10 iterations,
# against 21,742.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# SRAM METAL4
source flow/rsse_top/sram_metal4.tcl
sram_metal4_create

# CONGESTION LEFT TO THE DETAILED ROUTER
# Up to TOP_MAX_OVERFLOW overflows pass on to detailed routing
# (global_routed.tcl). The flag is reset on every call, so each call gets it.
if {$::env(TOP_MAX_OVERFLOW) > 0 && [info commands top_global_route] eq ""} {
  rename global_route top_global_route
  proc global_route {args} {
    top_global_route -allow_congestion {*}$args
  }
}

# STALE REPORT
file delete $::global_route_congestion_report

# TILE DIODES
# The tile's abstract has no antenna values, so check_antennas cannot judge
# a net that crosses its edge. A diode goes beside the top's driver of each
# net into a tile (one for each net, since it protects the whole net from
# the driver's side) and beside each of the top's gates that a tile drives.
# A net between two tiles has no place for a cell; the receiving tile has
# a diode at each of its inputs.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
proc tile_diode {block diode net x y} {
  set inst [odb::dbInst_create $block $diode tile_diode_$::tile_diodes]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  # Nets across the cluster are dont_touch (crossing.tcl) and refuse a new pin.
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$inst findITerm A] connect $net
  $net setDoNotTouch $kept
  incr ::tile_diodes
}

set ::tile_diodes 0
set driven {}
foreach tile [$block getInsts] {
  if {[[$tile getMaster] getName] ne "rsse_tile"} {
    continue
  }
  foreach iterm [$tile getITerms] {
    set net [$iterm getNet]
    # The tile clock net is a set of short stubs from the buffer at the
    # cluster centre, which has no room beside it.
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      if {[dict exists $driven [$net getName]]} {
        continue
      }
      dict set driven [$net getName] 1
      foreach other [$net getITerms] {
        if {[$other isOutputSignal] && ![[[$other getInst] getMaster] isBlock]} {
          lassign [[$other getInst] getLocation] x y
          tile_diode $block $diode $net $x $y
        }
      }
      foreach bterm [$net getBTerms] {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        tile_diode $block $diode $net [$box xMin] [$box yMin]
      }
    } elseif {[$iterm isOutputSignal]} {
      foreach other [$net getITerms] {
        if {[$other isInputSignal] && ![[[$other getInst] getMaster] isBlock]} {
          lassign [[$other getInst] getLocation] x y
          tile_diode $block $diode $net $x $y
        }
      }
    }
  }
}
utl::info FLW 133 "$::tile_diodes diodes at the tiles' nets"

global_connect
detailed_placement
check_placement -verbose
