# LAYER ADJUSTMENTS
# Metal2 carries nearly all pin access, so global routing keeps it light and
# sends vertical wires to Metal4. On the placed tile at 68% utilization, 0.40
# on Metal2 left Metal2 at 72% and Metal4 at 28% of their derated tracks, and
# detailed routing then failed on Metal2 shorts. 0.65, 0.15 and 0.15 gave 80%,
# 61% and 50%, with no overflow; after the tree's repair with a setup margin
# (+1.2% area) Metal3 at 0.15 left 47 overflows and the router asked for 0.05. The placer
# has read its own adjustments from the floorplan, so these bind the router alone.
set_routing_layers -signal Metal2-Metal4 -clock Metal2-Metal4
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.05
set_global_routing_layer_adjustment Metal4 0.15

# CONGESTION LEFT TO THE DETAILED ROUTER
# The flow's incremental rounds call global_route without -allow_congestion,
# and the flag is reset on every call, so each call gets it here.
if {[info commands tile_global_route] eq ""} {
  rename global_route tile_global_route
  proc global_route {args} {
    tile_global_route -allow_congestion {*}$args
  }
}

# TILE NUMBER
# The repair at global route reads the tile number's two-cycle paths from
# sign-off's static file, so that it does not spend itself on them.
read_sdc constraints/rsse_tile_static.sdc

# STALE REPORT
file delete $::global_route_congestion_report

# INPUT DIODES
# The top's abstract of the tile has no antenna values, so the top's wires
# into the tile are never judged against the gates inside it. Each input
# gets a diode beside its pin, which protects every wire that the top joins
# to the pin.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set pin [lindex [$bterm getBPins] 0]
  set box [$pin getBBox]
  set name input_diode_[string map {[ _ ] {}} [$bterm getName]]
  set inst [odb::dbInst_create $block $diode $name]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  incr diodes
}
utl::info FLW 120 "$diodes input diodes"

global_connect
detailed_placement
check_placement -verbose
