Second pass: tile ECO and top global route
==========================================

Tile timing ECO
---------------

The committed flow had no finished tile: the ECO routed every net again and
its detailed route stopped at 117 violations after iteration 8
(``tile_eco_7``). We changed the ECO in three steps.

- ``tile_eco_8`` (34bb6a1): only the nets of changed cells are routed again.
  The repair resized 438 cells up (+0.070 ns on the extracted view), and
  legalisation changed 1,400 cells, so 2,710 nets were routed again. The
  router ended at 0 violations after 16 iterations. The antenna repair's
  reroute in the same session stopped on congested guides::

      [ERROR DRT-0352] Input route guides are congested.

  Antenna repair and fill now run in a session of their own
  (``eco_finish.tcl``): 9 diodes, 0 violations, 0 antenna nets.
- The whole sign-off run of ``tile_eco_8`` passed DRC, LVS, routing,
  antenna, grid, IR (0.35%), power (59.0 mW), equivalence, gate-level
  simulation, crossings and constraints. Setup at slow was -1.563 ns on 228
  of 2,688 endpoints, no better than the routed tile before the ECO
  (-1.57 ns). Legalisation had moved unchanged cells up to 175 um, and
  their nets grew::

      cell        before ECO         after ECO
      _69753_     inv_1, 131.9 um    inv_1, 511.6 um
      _73385_     nor2_1, 40.9 um    nor2_1, 299.3 um
      _74990_     inv_1, 35.6 um     inv_1, 229.6 um (moved 104 um)

- ``tile_eco_9``: unchanged cells locked during legalisation. The resized
  cells then moved up to 156 um themselves, and setup at slow fell to
  -9.124 ns (310 endpoints). Reverted to ``tile_eco_8``'s ECO.

The ECO's repair sees the parasitics of the routed tile and not those of the
cells it moves. The tile's routed timing is 1.5 ns below its estimate after
the tree, so the repair must upsize hundreds of cells in the densest rows,
and no legalisation tried here keeps their wires.

Top global route
----------------

``top_cts_2`` (flow of 34bb6a1 with the SRAM Metal4 obstructions moved into
the top) stopped after 20 iterations with 17,027 overflows, 8,200 of them in
one column of gcells at x = 450 to 550 um over the SRAM pair 1. One net
caused 7,600::

      violation type: Vertical congestion
        srcs: net:clknet_0_u_survivor_x.record_clk
        comment: capacity:0 usage:200 overflow:200

The tree's non-default rule made each clock net count many tracks. A probe
on the same database with the rules taken off (``top_grt_p1``) left 3,809
overflows after 30 iterations, 3,558 of them over the SRAM column. The
congestion picture shows them as bars that start at each SRAM's pin edge and
end about 47 um inside it. The SRAM's LEF closes every gap between its
Metal4 supply stripes with a bar at y = 47.3 to 53.2 um (34 such
rectangles), and Metal2 and Metal3 are closed over the whole macro, so no
wire crosses a pair upright. About 220 nets have pins on both sides of the
busiest pair; they must go round the column's ends. The column stood against
the core's west edge, so only its east side was open.

Fixes for the next top run:

- Clock non-default rules off before global route.
- An 80 um routing street, free of cells, between the core's west edge and
  the SRAM column.
- Crossing nets driven from the top through an ``sg13g2_buf_16`` (the
  broadcast register ``bc_r_q[8]`` drove 0.8 pF at 4.9 ns slew; with the
  buffer, +3.97 ns in ``top_cts_3``).

Top first routing pass
----------------------

``top_route_4`` (7079e14) ended its 50 global-route rounds at 2,010
overflows, and the hold repair that followed read the congested estimate
(hold -3.25 ns at slow) and inserted buffers without gain, so it was
stopped. ``top_route_5`` (923d27d) leaves hold and antenna repair out on a
global route with overflow, and carries its 1,988 overflows to detailed
routing::

      [INFO FLW-0134] global route overflow 1988, at most 20000 pass on
      [INFO FLW-0135] 3186 routing violations, at most 1000000 pass on

Detailed routing went from 32,210 violations to 3,186 in 10 iterations
(about 6 minutes each on 8 threads). The whole sign-off run gave SIGNOFF
FAIL only because 15 pending rows no longer failed; those rows are removed.
Open: routing (1,225 shorts), LVS (15 shorts), DRC (323 markers), antenna
(155 nets), slack (setup -25.15 ns, hold -3.49 ns at slow), clocks (port
skew 3.17 ns), electrical (1,286 slew pins). Nearly all lie round the
channel between SRAM pairs 0 and 1, in the layout picture
``doc/pictures/rsse_top_routed.png`` (global-route overflow drawn over the
placement).

Not run in this pass: a second top floorplan with a taller channel 1.
