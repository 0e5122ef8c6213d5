First full pass, 2026-12-24
===========================

The tile was taken from synthesis to GDS and a whole sign-off run; the top
reached its clock tree and failed global routing. RTL of 96a0c38 (tile RTL
unchanged since 664f906). Figures are in ``runs/runs.csv``; excerpts are in
``runs/excerpts/``.

Tile placement
--------------

The placed tile grows from 58% at the floorplan to 68%. The log of global
placement shows where::

    [INFO RSZ-0038] Inserted 2625 buffers in 797 nets.          (fanout limit of 8)
    [INFO GPL-1013] Total timing-driven delta area: 57868.30 (+13.22%)

Two placements from the same floorplan tested the timing-driven buffers
(``tile_place_k0``, ``tile_place_ntd``):

.. list-table::
   :header-rows: 1

   * - run
     - setting
     - utilization
     - slow WNS
   * - ``tile_place_4``
     - timing-driven, buffers kept
     - 68%
     - -0.041 ns
   * - ``tile_place_k0``
     - timing-driven, buffers not kept
     - 62%
     - -0.715 ns (``sto_v[32]``, stage 2)
   * - ``tile_place_ntd``
     - not timing-driven
     - 62%
     - -1.040 ns (``sto_d[24]``)

The kept buffers carry the shuffle outputs' timing, so ``tile_place_4`` went on.

Tile routing
------------

* Global route on the placed tile with the previous adjustments (0.40, 0.05,
  0.10 on Metal2 to Metal4) left no overflow but loaded Metal2 to 72% and
  Metal4 to 28% of their tracks. The earlier detailed route had failed on
  Metal2 shorts. With 0.65, 0.15 and 0.15 the usage is 80%, 61% and 50% of
  the derated tracks, still without overflow; the stage now uses these.
* ``tile_route_2``: antenna repair at global route inserted 43 diodes and
  stopped on its own reroute (``GRT-0232``). It now runs after detailed
  routing only.
* ``tile_route_3``: detailed routing reached 0 violations in 7 iterations,
  then the antenna repair could not place its diodes (``DPL-0036``): fill
  had been placed before routing. Fill now goes in after routing.
* ``tile_route_4``: 11,109 violations after iteration 0, 0 after iteration 7,
  1,549 after the antenna round and 0 again; 0 antenna violations. 18 minutes
  on 8 threads. 70.6% utilization, 1.84 m of wire.

Tile timing after routing
-------------------------

The first whole sign-off run on the routed tile failed setup at slow by
-1.124 ns (372 of 2,688 endpoints). The worst paths run through small
drivers on long routed nets::

    1   93.5335    1.1984    0.9477    4.7651 ^ _69740_/Y (sg13g2_nor2_1)
    5   55.0350    0.5490    0.8097    5.5748 v _69741_/Y (sg13g2_inv_1)

The flow's own report, with nominal extraction, read -0.667 ns; sign-off
times slow with the extracted capacitance times 1.12. ``tile_id`` to
``sto_d`` failed the output budgets in both modes (-0.790 ns in func,
-6.31 ns in shift, where 20 ns in and 20 ns out leave nothing for a path
through the tile). ``tile_id`` is tied in the top, so its setup paths are cut
for sign-off by ``constraints/rsse_tile_static.sdc``; the flow still times it
as a 0.5 ns input.

The timing ECO (``make tile-eco``) repairs the routed tile on parasitics
extracted as sign-off extracts them, then routes every signal net again.

* ``tile_eco_1`` and ``_2``: the detailed router rejected the extracted
  database's wires (``DRT-1010``); extraction now runs in a session of its own.
* ``tile_eco_3``: an incremental global route on the routed database left
  congested guides, and the route after the antenna repair stopped
  (``DRT-0352``). Every signal net is now routed again.
* ``tile_eco_4``: one Metal3 overflow at an adjustment of 0.15 (``GRT-0116``);
  0.10 leaves none.
* The repair itself: 550 resized cells, 353 pin swaps, +0.5% area, -1.124 to
  -0.110 ns on the sign-off view with a 0.05 ns margin; buffering found no
  move (``RSZ-0075``).

Top
---

The top was synthesised, placed and given its clock tree on views of the
routed tile before the ECO (``top_cts_1``). Slow setup read -1.524 ns after
the tree, on fanout chains of ``sg13g2_buf_1`` (0.6 to 0.9 ns each) that the
post-tree repair could not resize, since the flow's repair matches cell
footprints. Global routing did not converge: after 20 congestion iterations
31,739 overflows were left, 17,382 of them in gcells of zero capacity over
the SRAM column, west of the tiles. The run was stopped.

Not run
-------

Top routing, GDS and sign-off; flat recursion timing (it needs the top's
final netlist and parasitics); the end-to-end IR sum (it needs the top's IR
analysis).
