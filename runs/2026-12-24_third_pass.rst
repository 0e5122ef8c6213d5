Third pass: top congestion, cluster centre, tile ECO probes
==========================================================

Top: placement density
----------------------

``top_route_5`` left 1,988 global-route overflows, 1,825 of them round the
channel between SRAM pairs 0 and 1. Cell area by channel on its placed
database (``3_5_place_dp.odb``), x below 810 um:

.. list-table::
   :header-rows: 1

   * - channel
     - y (um)
     - cell area (um2)
     - tie cells
   * - 0
     - 18.9 to 164.8
     - 10,617
     - 254
   * - 1
     - 447.2 to 589.6
     - 69,000
     - 510
   * - 2
     - 872.0 to 1,021.6
     - 63,355
     - 527
   * - 3
     - 1,304.0 to 1,453.6
     - 69,152
     - 508
   * - 4
     - 1,736.0 to 1,886.2
     - 5,899
     - 255

Channel 1 has about 85,800 um2 of rows, so it stood at about 80%. Global
placement had raised the target density from 0.75 to 0.80 for its
timing-driven buffers. The congestion report put 1,433 of the overflows on
vertical edges inside the two SRAMs that face channel 1, tapering from 144
at the pin edge to 20 at 50 um in: wires left the channel over the macros.

Three probes from the same netlist to global route, 30 rounds
(``runs/runs.csv``):

- ``top_grt_a``, density 0.60, equal channels: 14 overflows; setup at the
  tree -0.251 ns; at global route -2.178 ns.
- ``top_grt_b``, density 0.60, channels 0.6 1.3 1.2 1.3 0.6 of the mean:
  15 overflows; -0.547 ns at the tree.
- ``top_grt_c``, density 0.75, the same channels: 549 overflows; -7.164 ns
  at the tree.

The density is the cause; the channel heights stay equal. ``top_place_w``,
the earlier try of unequal channels, had failed detailed placement on cells
that stood in the cluster's channel and east margin, up to 1,730 um from a
row; the displacement limit is now 2,000 um.

Top: cluster centre
-------------------

All of ``top_grt_a``'s 14 overflows lay on diagonal shuffle nets (and one
``scan_en`` net) over the east tiles, 1 um to 15 um from the horizontal
channel, on Metal4 with capacity 0. The guides of one of them::

      state_d[169]: u_tile0/sto_d[31] (1,949.5, 1,021) to u_tile3/sti_d[31] (2,045.7, 943.4)
        Metal4 1,965.6 979.2 - 1,972.8 1,022.4    down the vertical channel
        Metal5 1,965.6 979.2 - 2,628.0 986.4      east over the NE tile
        Metal4 2,620.8 964.8 - 2,628.0 986.4      jog inside the NE tile
        Metal3 2,059.2 957.6 - 2,635.2 964.8      back west along the channel

Each channel arm holds 82 vertical tracks for 96 diagonal nets
(``doc/floorplan.rst``), so the router takes the rest over the tiles on
Metal5, whose rows beside the channel lose tracks to the tile's supply via
stacks. Changes and global routes (``top_route_6``):

.. list-table::
   :header-rows: 1

   * - change
     - rounds
     - overflow
   * - cluster moved 2.10 um north so that both channel edges stand inside channel gcells (0.96 um, 0.90 um)
     - 30
     - 12
   * - Metal5 adjustment 0.05 (was 0.15)
     - 30
     - 7
   * - Metal2 adjustment 0.55 as well (not kept)
     - 30
     - 8
   * - 60 rounds (791, 22, 9, 5, 4, 3 after rounds 10 to 60)
     - 60
     - 3
   * - Metal4 adjustment 0.05 as well (``top_grt_f``, not kept)
     - 60
     - 4

A detailed-route probe with 7 overflows passed on and no repairs
(``top_grt_e``) went from 16,051 to 129 violations in 15 iterations: 111
Metal5 shorts, on the nets that jog between Metal5 rows over a tile. The
route stage therefore lets up to 10 overflows and 300 violations pass on to
sign-off (``flow/rsse_top/route.mk``).

Three faults in the flow came up on the way to detailed routing:

- The antenna repair refused a diode on a dont_touch crossing net
  (``ODB-0373`` on ``records[94]``). Those nets are released for the repair
  alone.
- After the hold and antenna repairs, ``grt::have_routes`` read false on the
  saved database, and the flow's detailed-route stage stopped. An own check
  in ``detail_route.tcl`` now counts the signal nets without guides in the
  database and stands in for it. Seen to fail on a bad input: with the
  guides of ``scan_en`` destroyed it stops with
  ``1 nets without guides, such as scan_en``.
- The antenna repair's reroute flagged 31,983 guide segments congested,
  since it did not allow the overflow that passes on, and detailed routing
  refused them (``DRT-0352``). The repair now allows it. On that database
  ``grt::have_routes`` reads true again, so the own check did not have to
  stand in; it stays in the stage.

The third pass, ``top_route_6`` (flow of 055e4a3), reached detailed
routing with 3 overflows, hold at slow -0.273 ns on one scan input after the
hold repair, and 0 antenna violations after the diode repair (global-route
estimates). Its detailed route went from 16,974 to 111 violations in 17
iterations, then 274 and 168. At iteration 15, 98 of its 118 violations
were Metal5 shorts, most of them on diagonal shuffle nets at the cluster
centre (``state_d[53]``, ``state_d[23]``, ``state_d[67]``, ``state_d[90]``).
At about 6 minutes an iteration it was stopped at the session's landing, in
iteration 20 of 30, with no GDS and no sign-off run.

Tile: ECO probes
----------------

- Cells that ``tile_eco_10``'s legalisation moved more than 100 um all stood
  in the tile's local south-west corner (x below 120 um, y below 70 um):
  input buffers, antenna diodes and stage-1 gates. ``_74990_`` (inv_1, on the
  worst path) moved 108 um. The repair had resized 30 cells there, adding
  33.12 um of width.
- Global placement had raised its target density from 0.68 to 0.797 for its
  timing-driven buffers, then to 0.856 and 0.935 for routability.
- A second ECO round on ``tile_eco_10`` (``tile_eco_e2``) repaired from
  -1.56 ns to -0.259 ns on its own estimate, changed 1,492 cells, moved cells
  up to 184.6 um again, and its detailed route held at 88 violations after
  15 iterations. Stopped.
- Global placement with ``-routability_max_density 0.85``
  (``tile_place_p``) kept the target at 0.779. Bins of 40 um over 85% cell
  area went from 101 to 63, and the south-west corner bins from 1.04 and
  0.97 to 0.73 and 0.69. Global route had 0 overflows. The probe was stopped
  in detailed routing (190 violations after 12 iterations) to give the top's
  route the cores; its routed timing is not known.
