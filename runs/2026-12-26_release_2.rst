Release run ``release_2``
=========================

The second release run: ``make signoff`` from a clean clone of main at
``/work/release`` (the path of ``release_1``), with ``build/`` a link to an
empty folder under ``/var/cache`` and ``RUN=release_2`` in the environment.
It was started first thing in the session, so that the tile's four hours ran
while the top's closing ECO was reworked beside it
(``runs/2026-12-26_top_closing_rounds.rst``).

Three make calls
----------------

=================================  ==========  ==========  ==========
step                               start       end         clone at
=================================  ==========  ==========  ==========
tile synthesis to GDS, ECO, views  15:18:50    18:48       e694152
top synthesis to route fix         18:48       19:41:49    e694152
(stopped by a watcher)             19:41:49    19:41:52
tile sign-off, chain flush         19:41:52    19:49:00    51db1b3
top closing ECO, first try         19:49:00    20:04:50    51db1b3
(stopped by hand)                  20:04:50    20:05:03
top closing ECO, sign-off          20:05:03    20:47:03    cbf16ec
chain flush, flat timing, IR sum,  20:47:03    20:55:47    cbf16ec
reset tests, hand-off
=================================  ==========  ==========  ==========

Times are UTC on 2026-12-26. A watcher stopped the first call once the top's
closing ECO had taken its input copy, so that the closing ECO would run from
the commit that reworked it; the clone was brought to main and
``make signoff`` went on. In that second call the closing ECO's first round
ended with 5, then 7 routing violations after its antenna round: shorts of
``net16202`` with the supply pins of ``u_sample_delay_y.u_delay.u_macro``
on Metal4, 0 to 4.6 um inside the SRAM's bottom edge. The stage would have
stopped there, so the call was stopped, the ECO's global routes now close
Metal4 over the row of global-route cells along each SRAM's edges too
(cbf16ec), and the steps after the tile's were run as make calls of their
own in ``make signoff``'s order (``signoff-top scan-top flat-timing ir-sum
reset-tests handoff``). The tile's steps kept their keys in every call, and
its sign-off of 19:41 is the run's. Wall time: 5 h 37 min, with two other
runs at lower priority beside it for most of it.

Tile
----

Every database of the tile is byte-identical (SHA-1) to ``tile_eco_13``'s
in main's build, from the netlist to the ECO's ``6_final.odb``, netlist,
abstract and Liberty views, although the tile's SDC changed (e694152): the
change lies in the ``shift`` branch, which the flow does not read. Sign-off::

    SIGNOFF OPEN rsse_tile (not signed off): 27 passed; open: slack

Open items: setup at slow -0.854 ns (251 endpoints) and ``sto_v[12]``
-0.047 ns. Every ``shift`` item passes, the feedthrough ``fti_d`` to
``fto_d`` among them. Chain flush: pass.

Top
---

The top's global placement differs again: the initial placement's first
residual is 0.04949525, against 0.05313825 in main's build and 0.04916512 in
``release_1``, on a byte-identical ``3_2_place_iop.odb``, with the clone at
``release_1``'s path. So the path's length is not the whole cause.

Before the closing ECO (the ECO's own sessions): setup -0.485 ns at slow in
the flow mode. The closing ECO's corner sessions, round by round:

======  ======  ============  ============  =====================
round   misses  setup, slow   hold, fast    what the round changed
======  ======  ============  ============  =====================
1       59      -0.8138 ns    -0.0628 ns    13 weak-driver buffers, 2 moves, 2 banks later; 45 cells
2       27      -0.3509 ns    -0.0097 ns    4 cells
3       29      -0.3734 ns    +0.0126 ns    2 cells
after   26      -0.3314 ns    +0.0126 ns
======  ======  ============  ============  =====================

Sign-off::

    figures: ... power_mw=342.57 period_ns=7.27 setup_slack_ns=-0.33144 hold_slack_ns=0.012624 ...
    SIGNOFF FAIL rsse_top (not signed off): 27 passed; failed: slack, electrical; open: levels

- Setup -0.331 ns on 24 endpoints, all but two from ``u_lms.p6_pol`` to the
  LMS taps (``u_lms.tap_y[129]`` the worst). The path runs through about 40
  gates with no stage over 0.45 ns of slew, and the launching bank
  (``u_lms.u_p6_gate``: -0.373 ns out, +0.057 ns in) and the capturing
  banks (``u_lms.u_y_gate``: -0.373 in, -0.069 out; ``u_lms.u_x_gate``:
  -0.296 in, -0.261 out) leave no room for skew: the LMS loop itself is
  short of time on this placement.
- Slew: ``_29325_`` (``sg13g2_o21ai_1`` at (938, 361) um) drives
  ``_29335_/A1`` at (343, 474) um, 2.873 ns against 2.507 ns. The stage's
  slew fix sizes a driver up, and this cell has no larger size; it was on
  no failing path, so the weak-driver rule did not take it.
- Hold, clocks, port skew, DRC, LVS, routing and antennas pass; power
  342.57 mW.

Chain flush: pass (8 chains). IR sum: pass (0.417% worst). Flat recursion
timing: fails at slow on the tiles' own stage 1 (-0.854 ns), passes at
fast. Reset tests: 15 of 17 (the two listed misses). Hand-off: PIN CHECK
PASS and SWAP TEST PASS. The steps after the tile's ended with::

    signoff: failed: signoff-top flat-timing reset-tests

What it means
-------------

The committed flow rebuilds the tile exactly. It does not rebuild a top that
signs off: the top's placement changes from run to run, and the closing ECO
closed two of the three placements seen (``release_1``'s in
``top_final_36``, main's in ``top_final_37``) but not this one. Release 1.0
is not cut.
