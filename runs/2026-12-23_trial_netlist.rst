Trial netlist, 2026-12-23
=========================

The whole RTL was built at full size, synthesised and placed at both levels at
7.27 ns, slow and fast corners, with scan flops, 5% derates and 0.22 ns setup
uncertainty. Figures are in ``runs/runs.csv``; excerpts are in ``runs/excerpts/``.

FB_TAPS
-------

The first tile synthesis (RTL of 1a3dfd5) gave 28,693, 33,624, 35,213 and
41,840 logic cells at L = 3, 4, 5 and 6. L = 3 is nearest the 18,000-cell
estimate, so FB_TAPS = 3 from b3ed361 on. The top's first synthesis at L = 3
gave 21,454 logic cells against 15,000.

Tile stage 1
------------

The placed tile missed by -1.607 ns at L = 3 (``tile2_base``). The report
showed a ripple carry chain of about 20 NAND levels at the end of stage 1 and
2.5 ns of fanout buffering before it::

    state_register[143] -> ... -> stage2_partial_q[53]   slack -2.257 (L = 4)

* Attempt 1 (``tile2_run1`` to ``run3``): the whole corrected sample moved to
  stage 1, with the six compares; stage 2 only selects. Tap multiples are
  stored, the branch metric uses a square table. -1.607 to -0.349 ns.
* The shuffle then lost its two constant subset bits, which left 24 shuffle
  endpoints without a start at the top. The next placement read -0.474 ns
  (``tile_place_2``): the same path, placement noise of about 0.1 ns.
* Attempt 2 (``adder_run1``): the final adder of the corrected sample as a
  Kogge-Stone tree. ABC's area script ripples a plain tree, so the generate
  rows carry ``keep``. The adder went from 21 cells over 3.0 ns to 10 cells over
  2.2 ns. -0.474 to -0.087 ns, +9% logic cells.

Tile after the tree and routing
-------------------------------

* The tree (``tile_cts_1``) read -0.795 ns before any post-tree repair; the
  legalisation of 550 new buffers at 78% utilization caused the loss.
* Global route with adjustments 0.40, 0.05 and 0.10 on Metal2 to Metal4 left 37
  overflows near the south-west corner; detailed route had 22,965 violations
  after iteration 0 and 15,935 after iteration 1, mostly Metal2 shorts, and was
  stopped. Utilization grows from 58% at the floorplan to 75% at placement,
  from 2,923 fanout buffers. The tile does not route on Metal2 to Metal4 at
  this density; the next run must cut the placement growth.

Top
---

* The tile views lost their clock arcs on the shuffle outputs: with tile_id
  paths longer than the clock's, ``write_timing_model`` kept only the tile_id
  arc. The views now cut the tile_id arcs (the pins are tied in the top).
* A 3.6 ns functional budget on ``scan_out`` failed by 0.46 ns, because chains
  0 to 3 leave the far tiles. It is now 1.0 ns (``top_place_1``: +0.022 ns).
* Hold reads -0.665 ns before the tree; it is repaired after the tree, which
  is not built yet.

Not run
-------

Clock tree at the top, routing, GDS, views per corner from a routed tile,
whole sign-off runs, flat recursion timing, IR drop.
