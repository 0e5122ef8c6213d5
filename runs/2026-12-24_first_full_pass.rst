First full pass, 2026-12-24
===========================

The tile was taken from synthesis to GDS and a whole sign-off run; the top
reached its clock tree and failed global routing. Tile RTL of 664f906 (unchanged
since), top RTL of 96a0c38. Figures are in ``runs/runs.csv``; excerpts are in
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
  0.10 left none.
* ``tile_eco_5``: 550 resized cells, 353 pin swaps, +0.5% area; -1.124 to
  -0.110 ns on the extracted view with a 0.05 ns margin (buffering found no
  move, ``RSZ-0075``). After routing every net again the whole sign-off run
  read -0.504 ns (156 endpoints), recovery -0.451 ns, one antenna net
  (ratio 227 against 200) and one pin at 310 fF. DRC, LVS, routing, grid,
  IR (0.31%), power (57.8 mW), equivalence and clocks passed. The new routes
  cost about 0.4 ns against the repaired view.

Second tile pass
----------------

Two causes were taken into the post-tree repair (``flow/rsse_tile/clock.tcl``):

* Recovery: repair_timing does not time it, and the ``rst_n`` tree had
  ``sg13g2_buf_1`` cells driving about 190 fF. All 262 buffers of the tree are
  now ``sg13g2_buf_8``.
* Setup: the repair keeps 0.40 ns in hand for routing (+1.2% area, 215
  endpoints still inside the margin).

Global route then overflowed on Metal3 (47 at 0.15) and routes at 0.05 with
none. Detailed routing ended with 1 violation after 30 iterations
(``tile_route_5``, 55 minutes), passed on to the ECO, whose own route must end
clean. The routed tile read -1.57 ns on the extracted view, worse than the
first pass; the ECO's repair took it to +0.048 ns. The ECO's global route
left one Metal3 overflow even at 0.05 (``tile_eco_6``), so up to 10 are now
left to the detailed router. In ``tile_eco_7`` the detailed route fell from
13,507 violations to 117 in 8 iterations (35 minutes) and was stopped
there, unfinished.

Top
---

The top was synthesised, placed and given its clock tree on views of the
routed tile before the ECO (``top_cts_1``). Slow setup read -1.524 ns after
the tree, on fanout chains of ``sg13g2_buf_1`` (0.6 to 0.9 ns each) that the
post-tree repair did not resize, since the flow's repair matches cell
footprints. Global routing did not converge: after 20 congestion iterations
at least 31,739 overflows were left, 17,382 of the listed gcells of zero
capacity over the SRAM column. The run was stopped.

* The SRAMs block Metal1 to Metal4 and Metal5 runs east-west, so no vertical
  route crosses an SRAM pair; about 300 nets cross each pair's row.
* Global routing takes each Metal4 obstruction of a macro as a blockage of
  Metal5 in every gcell it touches; the top's own obstructions do not act so.
  The routed tile's abstract carries its Metal4 wiring, which closed Metal5
  over the tiles (523,411 Metal5 resources against 1,347,974 without it).
  The abstract now leaves Metal4 out and the top closes Metal4 over each tile.
* Probes on the placed top, 30 iterations: 21,030 overflows as built; 4,977
  with the tile's Metal4 left out; 797 with the SRAMs' Metal4 left out as well
  (emulated with a copy of the SRAM view and top obstructions over each SRAM;
  not in the flow). The 797 sit mostly at the pin edges of the SRAM pairs.
* Upright SRAM columns with vertical channels routed worse: 48,272 overflows
  (10.2 m of wire). A strip 305 um wide in place of 277 um did not help (1,013
  with the SRAM change), so the 3:2 outline need not grow for it.

Not run
-------

Top routing and GDS; the top's layout checks at sign-off (its whole run gave
SIGNOFF OPEN on the netlist alone); flat recursion timing (it needs the top's
final netlist and parasitics); the end-to-end IR sum (it needs the top's IR
analysis). The chain flush passed on the tile's final netlist of
``tile_eco_5`` (1 chain, 1,344 registers, 5,426 bits) and has not run on a
top netlist after placement.
