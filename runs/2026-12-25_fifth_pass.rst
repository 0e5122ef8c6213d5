Fifth pass: feedthrough, pins on channel edges, correlated estimates
===================================================================

This pass takes the amended cluster wiring into the RTL and the flow. The
tile gains a feedthrough (``fti_d`` to ``fto_d``), every tile pin faces a
channel, the tile's ports are loaded and driven as the top drives them, and
the LMS holds five taps at ``FB_TAPS`` = 3 (R3-2: the bench stays
bit-exact in all 11 runs, and the four-tap RTL fails the new ``training``
vectors at cycle 242). The top's edge cells,
reset tree, clock checks and ECO are in
``runs/2026-12-25_top_edge_cells_reset_clock.rst``, the stage-1 RTL trials in
``runs/2026-12-25_stage1.rst``, the hand-off views in
``runs/2026-12-25_handoff.rst`` and the reset tests in
``runs/reset_tests.rst``.

Tile: feedthrough buffers
-------------------------

Synthesis maps ``assign fto_d = fti_d`` to buffers, and the floorplan's
``remove_buffers`` takes them out, which leaves each ``fti_d`` bit on one net
with its ``fto_d`` bit. Inside the top that would join two of its nets
through the tile. The floorplan now puts one ``sg13g2_buf_4`` with
dont_touch on each bit (``FLW-0130 46 feedthrough buffers``). Global
connection skips dont_touch cells, and the first global placement stopped on
them::

    [WARNING ODB-0383] feedthrough_buffer_fto_d_24 is marked do not touch and will be skipped in global connections.
    Error: global_place.tcl, 78 placed design check: 10 failures, 92 open supply pins

so the floorplan connects their supplies itself.

At global route the arc reads -0.047 ns against its 0.35 ns share: the
buffer alone takes 0.25 ns from a ``sg13g2_buf_2`` driver.

Tile: estimates at sign-off's scaling
-------------------------------------

Sign-off extracts with the kit's OpenRCX rules and scales every capacitance
by 1.12 at slow. The flow's estimates now do the same
(``LAYER_PARASITICS_FILE = flow/lib/rc.tcl``), and so does the tile's timing
script.

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - setup at slow
     - note
   * - ``tile_cts_6``
     - after the tree
     - -0.044 ns (stage 1)
     - -0.003 ns at nominal; the repair asked 0.40 ns of margin
   * - ``tile_route_6``
     - global route
     - -0.710 ns (stage 1), -1.533 ns (tap multiples)
     - 5 overflows
   * - ``tile_grt_r``
     - global route with setup repair
     - -0.483 ns
     - 72 overflows; not adopted

The launch insertion delay of the tile's tree is 1.198 ns at slow with
buffers 300 um apart (1.52 ns with 100 um in ``tile_eco_10``).

The worst path at global route runs from a tap's edge register to its
registered multiples::

    0.138  1.293  1.230  3.762 v _50239_/Y (sg13g2_nand2_1)
    0.051  0.818  0.962  4.724 ^ _50240_/Y (sg13g2_o21ai_1)
    -1.533   slack (VIOLATED)

The 138 fF net was short at placement. Global route takes it round the
east edge, where every pin of the edge escapes west on Metal3.

Tile: congestion at the east edge
---------------------------------

All of the tile's traffic now enters the south-east quadrant. Global route
left 5 single Metal3 overflows beside the east pins in ``tile_route_6`` and
21 in ``tile_route_6a`` (the same database with the tile number's two-cycle
paths read before routing), in the column of the TopMetal1 strap at
769.6 um. Each change to spread the traffic made it worse:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - ``tile_route_6b``
     - east pins 5 tracks apart, straps end 138 um short of the east edge
     - post-tree -0.426 ns; 111 overflows, 85 of them Metal3 round the corner
   * - ``tile_cts_7``
     - 130 um corner held to half density (0.46 against 0.77)
     - post-tree repair -0.593 ns, then -3.10 ns once its 413 chained
       buffers were removed
   * - ``tile_route_6d``
     - the same with the chains kept
     - 27,927 overflows in the ring round the blockage

The flow is back at ``tile_route_6``'s floorplan and tree, and up to 30
overflows pass to the detailed router (``TILE_MAX_OVERFLOW``).

Tile: detailed route
--------------------

``tile_route_6c`` (flow of 5c46421) replays ``tile_route_6a``'s global
route exactly (21 overflows, the same slack) and routes on 8 threads.
Violations after each iteration: 8,393, 2,088, 1,188, 943, 841, 789, 677,
600, 551, 496, 425, 379, 353, 333, 310, 800, 452, 361, 340, 225, 225, 224,
204, 637, 272, 189, 135, 127, 123, then 46 antenna violations and a new
round. The fourth pass's tile
reached 0 in 81 minutes from 14,434; this one falls by about 7% an
iteration from the 2,088 of its first. After the stage's 30 iterations it
stood at 123 against the 10 that may pass to the ECO, and its antenna round
had begun another detailed route; we stopped it there, at the landing. The
tile of this pass has no routed database.

Excerpts: ``runs/excerpts/tile_cts_6_timing.txt`` (the worst path of each
recursion section after the tree, from ``flow/rsse_tile/timing.tcl``) and
``runs/excerpts/tile_route_6c_grt.txt`` (the congestion table and the worst
paths on global-route parasitics, from the stage's own report).

Top: global route on the tile's early views
-------------------------------------------

``top_grt_9`` (flow of 22b6609 with the five-tap LMS) runs the top to global
route on views of ``tile_cts_6`` written after its tree
(``make tile-early-views``; estimates, since the tile was not routed).
Its die came out at 2,908.71 um x 1,939.14 um: the outline script still
sized the block from the synthesised area, which the five-tap LMS had grown
to 539,361 um2 (25,367 logic cells). The script now keeps the frozen
outline, where the cells fill 51.7% of the column's free area, and
``top_grt_9`` is superseded. Its figures:

- Global route: 0 overflows, 530 diodes at the tiles' nets.
- Setup at slow -0.986 ns, TNS -187.6 ns after the hold repair; hold
  +0.112 ns at slow and +0.050 ns at fast.
- Recovery +2.11 ns at slow and removal +0.37 ns at fast, through the core
  reset tree (the fourth pass read -10.72 ns recovery after its ECO).
- The four tile clock pins lie 0.007 ns apart at slow.
- 33 pins over the slew limit (worst an SRAM address pin, 1.195 ns against
  0.595 ns) and 4 over the capacitance limit.

``top_grt_10`` runs it again at the frozen outline:

- Global route: 0 overflows (Metal5 at 10.5% of its tracks).
- Setup at slow -1.875 ns, TNS -219.7 ns; hold +0.056 ns at slow and
  -0.176 ns at fast after the hold repair.
- Recovery +2.28 ns at slow, removal +0.34 ns at fast.
- Tile clock pins 0.007 ns apart at slow.
- 55 pins over the slew limit (worst the pending configuration's clock
  gate, 3.78 ns against 2.51 ns) and 27 over the capacitance limit.

So the frozen outline costs about 0.9 ns of setup against ``top_grt_9``.
Excerpt: ``runs/excerpts/top_grt_10.txt``.

Top: detailed route
-------------------

``top_route_10`` routes ``top_grt_10`` on 8 threads, 20 iterations.
Violations after each: 16,690, 3,412, 3,182, 239, 160, 154, 153, 151, 144,
144, 132, 118, 118, 111, 98, 76, 75, 296, 104, 77, 54. The fourth pass had 509 after its
third iteration, against 239 here: no shuffle net enters the cluster centre
now. Of the 54 left, 44 are shorts, 42 of them on Metal4 between top
signals and VDD or VSS over the SRAM pairs (``u_recompute`` rows and
multiples, reset tree nets), and 9 are Metal spacing.

The filled database's final report extracts with the flow's nominal rules.
Read by ``flow/rsse_top/timing.tcl`` on that extraction (nominal, not
sign-off's 1.12 scaling; the tile still by its early views):

- Setup at slow -2.921 ns, TNS -95.6 ns. The worst endpoints are
  ``u_input.slot_q`` from the south sample pins (2.9 ns input delay). Hold
  -0.390 ns at slow and -0.222 ns at fast.
- Recovery +3.03 ns at slow, removal +0.25 ns at fast.
- Tile clock pins 0.001 ns apart at slow.
- 166 pins over the slew limit (worst ``cluster_driver_57/A``, 4.76 ns) and
  51 over the capacitance limit.

No GDS: the top's GDS merges the routed tile's.

Not run
-------

- No routed tile of this pass, so no timing ECO, no sign-off run, no tile
  views from a routed tile and no flat recursion report.
- No top ECO or sign-off run of this pass: the top's ECO needs the routed
  tile's views and GDS.
- ``make handoff`` ran on the fourth pass's databases only
  (``runs/2026-12-25_handoff.rst``).
- No release run from a clean clone.
- CI (``.ci/run``) on a clean clone of a78bdf1 passed in 17.7 minutes.
