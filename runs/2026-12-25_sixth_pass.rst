Sixth pass: routing the tile, and the top on its views
======================================================

The fifth pass left the tile unrouted: ``tile_route_6c``'s detailed route
stopped at 123 violations after 30 iterations. This pass finds where they
lie, tries one change to the pin plan, and passes the last violations to the
timing ECO. The top's fixes on the tile's early views are in
``runs/2026-12-25_top_fix.rst``.

Tile: where the violations lie
------------------------------

``tile_route_6c``'s report after iteration 30 (``5_route_drc.rpt``) holds
93 shorts and 30 Metal spacing markers, all but two in x 760 um to 800 um,
y 240 um to 330 um, most of them on Metal2. Read on the placed database
(``5_1_grt.odb``):

- The east pins there are ``bc_start``, ``bc_null``, ``bc_r_i``,
  ``bc_r_q`` and ``bc_tap_i``, 1.68 um apart on Metal3.
- The last TopMetal1 strap stands at x = 769.6 um. Its via stacks block
  Metal2 to Metal4 at every row, and global route's 21 overflows lie in its
  column (``congestion.rpt``).
- Between x 740 um and 840 um, y 240 um to 340 um, the repair's buffers
  include 30 port buffers and 40 ``sg13g2_buf_8`` and 76 ``sg13g2_buf_1``
  tree buffers, 37 of them on the ``rst_n`` and ``scan_en`` trees.
- Cells fill 80% to 100% of the rows in 60 um bins over the east band, and
  about 75% of the core over the whole tile after the tree (510,000 um2 of
  679,536 um2).

Tile: east pins over the whole edge (``tile_grt_p``)
----------------------------------------------------

Branch ``pins`` (c895e46): the 181 pins after the shuffle pairs placed pin by
pin 7 tracks apart on Metal3 tracks, up to 791 um, against 4 tracks and
591 um before. Placed and routed globally from the floorplan:

- The first attempt placed pins off the 5 nm grid and stopped the router's
  pin access (``DRT-0416 Term bc_null contains offgrid pin shape``); the
  pins now sit on tracks.
- A second attempt ran ``make -j2``, and the flow's ``3_2_place_iop`` read
  a stale ``3_1_place_gp_skip_io.odb`` beside ``3_1``. The Makefile now
  runs the flow's stages of one call in order (``-j1``).
- Global route: 1,695 overflows (988 on Metal3, 344 Metal2, 363 Metal4)
  in both corners of the east edge, against 21. Global placement drew the
  result and control logic into the north-east corner.

Not adopted.

Tile: the last violations to the ECO
------------------------------------

The routing stage keeps ``tile_route_6c``'s placement and global route and
now passes up to 200 violations to the timing ECO (``routed.tcl``). The ECO
(``flow/rsse_tile/eco.tcl`` with ``pad_near_violations`` in
``flow/lib/eco.tcl``) gives each cell within 3 um of a violation a site of
padding on each side and legalises before its repair; on
``tile_route_6c``'s report that pads 145 cells, and legalisation moves cells
up to 45 um in that patch. The moved cells' nets are routed again with the
repair's. Where violations stay after the ECO's detailed route, it pads and
legalises again for up to two more rounds. The routing stage no longer runs
antenna rounds: each started another whole detailed route, and the ECO's
finishing step repairs antennas.

Tile: detailed route (``tile_route_7``)
---------------------------------------

The routing stage of 78bc949 on ``tile_route_6``'s placement and tree (flow
of 5c46421 up to the tree). Global route replays ``tile_route_6a`` exactly
(21 Metal3 overflows), and so does the detailed route on 8 threads: 17,500
violations after the first iteration, 8,393 after the third, 123 after the
30th, at the same places as ``tile_route_6c``::

    [INFO FLW-0121] 123 routing violations, at most 200 pass to the ECO

Beside the top's runs and CI the 30 iterations took 2 h 20 min; the stage's
two-hour limit would have stopped the router in iteration 27, so its
``timeout`` was stopped by hand and the stage's last steps (filler cells,
``5_route``) run by hand on the router's database. The limit is now three
hours.

Tile: timing ECO (``tile_eco_11``)
----------------------------------

On the routed tile extracted as sign-off extracts it, setup at slow reads
-1.95 ns (738 endpoints; worst ``multiple_i[103]``, a tap multiple) and hold
+0.02 ns.

- The first run padded 145 cells near the 123 violations and legalised
  (cells moved up to 45 um in that patch, and 127.5 um for one input diode
  at the edge), then stopped in setup repair on the moved cells' stale
  global routes::

      [ERROR RSZ-0074] Failed to build tree from global routes for pin '_58763_/Y' and net '_13211_' at grid (176400, 298800): found route to 1 pins, expected 2

  The moved cells' nets now get global routes again before the repair.
- The second run repaired setup to -0.463 ns on the repair's own count with
  its 0.10 ns margin (101 endpoints, TNS -2.1 ns; worst
  ``state_register[93]``) by 624 upsized cells and 626 pin swaps. It
  inserted no buffer: 1,001 of its buffering moves failed
  (``RSZ-0075 makeBufferedNet failed``). Hold: 14 endpoints inside the
  0.03 ns margin, worst +0.018 ns.
- 3,061 cells changed and 5,197 nets were routed again. The ECO's detailed
  route began at 24,054 violations and 12,259 after its second iteration.
- Detailed route: 24,054, 12,259, 11,115, 8,653 and 8,344 violations after
  five iterations in 77 minutes. The iterations took 12, 10, 8, 27 and 20
  minutes, on about two of the eight threads (CPU time 60 min in 27 min
  elapsed). The routing stage's own route of the same tile stood at 2,088
  after its fourth iteration. At that rate 30 iterations do not end in the
  session, so the run was stopped.

So the tile of this pass has a routed database (``tile_route_7``, 123
violations) and no timing ECO, GDS, views or sign-off run. The ECO's
repair changes too much for an incremental route: 3,061 cells and 5,197
nets, 12% of them, most in the dense east half.

What the next run needs, from these figures:

- Clear the 123 violations as a stage of their own after detailed routing,
  before any timing repair, so that the ECO starts from a clean database and
  its route has only its own nets.
- An ECO that changes fewer cells: on sign-off's extraction the routed
  tile reads -1.95 ns, worse than the -1.53 ns of the global-route
  estimates (``tile_route_6``), so most of the repair must come before
  detailed routing, at global route, where ``tile_grt_r`` took -1.53 ns to
  -0.48 ns but left 72 overflows beside the east pins.
- Tap multiples first: the worst path before the ECO was ``multiple_i[103]``,
  the edge register to the registered multiples, whose nets global route
  detours round the east pins (``tile_route_6``).

Figures of this pass's top (``top_route_15``, on the tile's early views) are
in ``runs/2026-12-25_top_fix.rst``.

Pictures: ``doc/pictures/rsse_tile_route_7.png`` (the tile's placement at
global route with its 17 overflowing gcells) and
``doc/pictures/rsse_top_grt_15.png`` (the top at global route), drawn by
``flow/scripts/placement_picture.py``.

Tile: the violations cleared before the ECO (``tile_route_clean_7``)
--------------------------------------------------------------------

A stage of its own between routing and finishing
(``flow/rsse_tile/route_clean.tcl``): it reads ``5_3_fillcell.odb``, pads
the cells near the routing stage's violations and legalises them, routes
their nets again, and repeats for up to three rounds before it writes
``5_route.odb``. The timing ECO then reads its last report, with no
violation.

- First run: 145 cells padded near the 123 violations, 497 cells moved, 671
  nets routed again
  (``FLW-0132 round 1: 145 cells near 123 violations padded; 497 cells moved, 671 nets routed again``).
  Detailed route: 7,434, 3,361, 3,016, 1,536 and 1,273 violations after
  five iterations of about 4 minutes. The moved cells land under other
  nets' wires, which were not routed again. Stopped.
- Second run: the same, with the routing stage's guides read into the
  global router first (``read_guides``), so that the nets routed again see
  the others' usage. Its first detailed iteration left 7,447 violations, as
  many as the first run's; then 3,256, 2,975, 1,546, 1,230, 1,151, 876,
  784, 739, 694, 536, 441, 382, 358, 332, 309 and 274 after 17
  iterations (about 3 to 4 minutes each), against 310 after 17 in the
  routing stage's own route. It was still running at this landing; the
  session's end stops it.
