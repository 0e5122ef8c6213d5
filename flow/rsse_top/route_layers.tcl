# LAYER ADJUSTMENTS
# Shared by the placer's routability model (route.tcl), the routing stage
# (global_route.tcl) and the ECO (eco.tcl).
# Metal2 carries the pins of the cells and SRAMs and crowds detailed routing
# most, so it keeps the largest reserve. Metal5 is the only layer over the
# tiles and carries the long nets between them, so it keeps nearly all its
# tracks, as does Metal4, which takes the south pins and the channels'
# vertical runs. Metal3 at 0.5 left the SRAM channels short of horizontal
# tracks, and their wires escaped over the SRAMs on Metal5 through the
# dead-end gaps of the macros' Metal4 (top_route_3).
# At Metal5 0.15, 12 overflows lay over the tiles beside the horizontal
# channel: the Metal5 rows next to it were full where the tile's supply via
# stacks take tracks, and nets jogged to the next row on Metal4, which the
# tile closes (top_route_6, first global route). Metal5 is 12% used and
# carries no pin, so it keeps 0.05 (7 overflows). Metal2 at 0.55 instead of
# 0.65 gave 8 (second global route).
# Metal2 and Metal4 are the only upright layers, and over the SRAM column
# only the street west of it and the strip east of it carry them. At 0.65
# the router took 35% of Metal2 there, upright wires detoured over the tiles
# to the channel between them (u_broadcast.tap_i[14]: 2,100 um of wire
# between pins 300 um apart, -3.116 ns in top_eco_19), and the first route
# of top_grt_19 read 5,315,947 um and -1.987 ns at slow. At 0.45 a probe of
# the same route on the same tree read 4,533,379 um, -1.275 ns, 44 slew and
# 1 capacitance pins against 98 and 33, with 0 overflow after 10 rounds
# (runs/2026-12-26_ninth_pass.rst).
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.45
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.05
