A top placement that repeats, and the closing ECO on it
=======================================================

Three runs of the committed flow had given three global placements of the
top from identical input (``runs/2026-12-26_release_1.rst``,
``runs/2026-12-26_release_2.rst``), and the closing ECO closed two of them.
This record finds the cause, makes the placement repeat, and reworks the
closing ECO on the placement that the flow now gives. The tile was not run
again in these runs; every top run here starts from ``release_2``'s tile
views, which are ``tile_eco_13``'s byte for byte.

Cause
-----

``flow/rsse_top/crossing.tcl`` runs inside the global placement stage,
before the placer. It gives each broadcast register's branch to its row
drivers an ``sg13g2_buf_8`` beside the register, and took the registers in
the order of ``lsort -unique`` over their database handles. A handle is a
string such as ``_5a3c..._p_odb__dbInst`` that holds the object's address,
so the order, the buffers' names and their slots at the cluster's west edge
followed the session's memory layout, which moves with the lengths of the
paths and environment strings that the session holds. That is why two
scratch folders with paths of the same length gave one placement and a
third folder gave another (``gp_repeat`` in ``release_1``'s record), and why
a clone at the same path with another environment gave a third
(``release_2``).

Fix (a7cdbfe): the registers go in the order in which the nets found them,
each once, by name.

The global placement stage (``do-3_3_place_gp``) alone, on ``release_2``'s
``3_2_place_iop.odb`` (SHA-1 ``baa2e799``), 4 threads:

====================================  =========================  ==========
folder                                environment                3_3_place_gp.odb
====================================  =========================  ==========
before the fix: ``gp_repeat/a``       as the session's           ``4cdfca87``
before the fix: ``gp_repeat/b``       as the session's           ``4cdfca87``
before the fix: ``gp_repeat/cccc``    as the session's           ``2ce21d35``
after: ``det/a``                      as the session's           ``3169a4c0``
after: ``det/bbbbbbbbbbbbb``          as the session's           ``3169a4c0``
after: ``det/c``                      one more 54-byte variable  ``3169a4c0``
after: ``make top-eco-final`` in the
worktree ``det`` (``top_det_39``)     ``RUN=top_det_39``         ``3169a4c0``
====================================  =========================  ==========

The initial placement's first residual is now 0.04690808 in every folder.
The stages after global placement were not compared across checkouts in
these runs: a second full run in a checkout with a longer path
(``top_det_39b``) was stopped at its detailed route to free the cores for
the release run, which repeats the top from a third checkout.

The closing ECO on this placement
---------------------------------

``top_det_39`` (a7cdbfe, worktree ``det``): synthesis and floorplan kept
from ``release_2``; global placement to the closing ECO. Before the closing
ECO, on its own sessions at slow: setup -0.553 ns (48 endpoints,
``u_input.slot_pol`` to ``u_recompute.tap_i``/``tap_q``,
``u_gold.ref_symbols[3]`` to ``u_lms.p2_pair_q``, ``u_lms.p5_scaled`` to
``u_lms.p6_step``), 63 misses in all. Round 1 stopped the stage: after the
antenna round's detailed route, ``net19268`` still broke the antenna rule.

``net19268`` runs from ``wire19273`` (``sg13g2_buf_8`` at (99, 1751) um)
down the west strip on Metal2 and then 300 um east on Metal3 at
y = 1453.2 um, 0.4 um below ``u_survivor_y.u_pred``'s bottom edge, into its
``B_ADDR[3]`` pin on Metal2 (the pin's Metal3 ratio 297.33 against 200).
It broke the rule already on the closing ECO's input. The diodes that
each repair inserted stood in the channel 35 um below and joined the pin on
Metal4 only, so at Metal3 the pin saw none of them; three rounds of diodes
(``top_det_40``) and a probe with jumpers allowed left the same ratio.

Changes to ``flow/rsse_top/eco_final.tcl`` and ``eco_final_corner.tcl``,
each read from a run:

- aa49daa: Metal5 is closed too, during the ECO's global routes, over a
  band of two global-route rows along each SRAM edge. On ``release_1``'s
  placement (``top_final_38``), ``net14050`` had climbed on Metal2 into the
  row inside ``u_survivor_y.u_pred``'s bottom edge, in the gcell of its
  ``B_DOUT[24]`` pin, where the router adds Metal2 capacity for pin access,
  and changed layers there to Metal5 through the SRAM's Metal4 supply pins
  (two shorts with VSS that no detailed route mended). A probe of round 1
  on ``top_final_38``'s input with this change: 0 routing violations after
  the first detailed route, 0 antenna nets at the end. (A first try routed
  such nets again alone with ``grt::add_net_to_route``: the net routed
  clean, but the antenna repair after it crashed in
  ``GlobalRouter::addDirtyNet``, so it was dropped.)
- aa49daa: the slew and capacitance fix puts an ``sg13g2_buf_8`` beside a
  driver whose family has no larger size (``release_2``'s ``_29325_``).
- aa99988: antenna rounds repeat while nets break the rule, up to three.
- cdf87be: the slow corner session counts antenna nets as misses and lists
  macro inputs that break the rule; the next round gives each a buffer of
  its own beside it. Antenna nets left after a round pass on to the next
  round instead of stopping the stage.
- e2ee2c4: a port register clocked more than 0.35 ns before its clock's
  mean moves to a leaf nearer the mean, as a late one does; clock-gate banks
  keep 15 ps of fast hold on their captured paths instead of 30. In
  ``top_det_42`` neither acted: the register's gated branch has no other
  leaf near it, and the bank's 0.073 ns of fast hold still left no room for
  one buffer (``floor((0.073 - 0.015) / 0.06) = 0``); the figures repeated
  ``top_det_41``'s.
- d39ad6d: an early port register with no such leaf takes up to three
  ``sg13g2_buf_16`` in front of its clock pin, towards 0.15 ns before the
  mean; banks keep 5 ps of fast hold.

``top_det_41`` (cdf87be, the same ``top-eco-fix`` database as
``top_det_39``), the stage's own corner sessions:

=====  ======  ============  ===========  ==================================
round  misses  setup, slow   hold, fast   left
=====  ======  ============  ===========  ==================================
1      64      -0.5533 ns    -0.0161 ns   1 antenna net (``B_ADDR[3]``)
2      8       -0.1475 ns    -0.0082 ns
3      4       -0.0142 ns    +0.0116 ns
after  4       -0.0222 ns    +0.0115 ns   3 setup endpoints, 1 port register
=====  ======  ============  ===========  ==================================

Left: ``u_broadcast.next_pol`` to ``u_lms.p2_pair_q[54..56]`` (-0.022 ns;
46 stages of the p2 product, launch clock 2.907 ns through the 12-buffer
delay chain of the register tree, capture 2.502 ns through
``u_lms.u_p2_gate``, whose bank had 1.111 ns of setup out and 0.075 ns of
fast hold in, and the 30 ps hold margin left no room for one buffer), and
``u_best_state.input_metric[114]``, a port register clocked 0.603 ns before
its clock's mean (limit 0.525 ns), which the rule took only when late.
These two gave e2ee2c4.

``top_det_43`` (d39ad6d, the same input), the stage's own corner sessions:

=====  ======  ============  ===========  ==========================================
round  misses  setup, slow   hold, fast   what the round did
=====  ======  ============  ===========  ==========================================
1      64      -0.5533 ns    -0.0161 ns   62 cells; a buffer at the SRAM pin; one
                                          buffer at ``u_lms.u_p2_gate``; three in
                                          front of each of two early port
                                          registers; antenna rounds: 1 net, then 0
2      7       -0.0492 ns    -0.1076 ns   13 cells (hold on ``u_config.status[281]``,
                                          whose clock the buffers made later)
3      3       -0.0129 ns    -0.0062 ns   1 cell
after  0       +0.0265 ns    +0.0116 ns
=====  ======  ============  ===========  ==========================================

After the last round: no slew, capacitance or port-register miss at any
corner, no antenna net, clock pins at typical under 150 ps (worst
0.1183 ns), 0 routing violations. Layout: ``doc/pictures/rsse_top_det_43.png``.

Sign-off of ``top_det_43``
--------------------------

``signoff run signoff/rsse_top.toml -j 4 --out build/signoff/top_det_43`` in
the worktree ``det3``, not recorded (31 min)::

    figures: ... power_mw=344.33 period_ns=7.27 setup_slack_ns=0.026519 hold_slack_ns=0.011593 timed_endpoints=36623 exceptions=12 excepted_endpoints=14470 ...
    SIGNOFF FAIL rsse_top (not signed off): 29 passed; failed: record; open: levels; not applicable: frozen, rebuilt, faults

Every class of the top's own passes: slack, clocks, electrical, DRC, LVS,
routing, antenna, IR, gate simulation, equivalence among them. ``levels``
is open because the tile's sign-off is OPEN (``tile_eco_13``, -0.854 ns).
``record`` fails on one figure: 14,470 endpoints under exceptions against
``top_final_30``'s 14,484 in ``runs/signoff.csv``; a run with ``--record``
writes the new figures, as the release run's ``signoff-top`` does.
Excerpts: ``runs/excerpts/rsse_top_det_43_signoff.txt``.

``make flat-timing`` on ``tile_eco_13`` and ``top_det_43``'s sign-off
netlist and parasitics (``FLAT_TOP_NETLIST`` and ``FLAT_TOP_SPEF`` set in
the environment): FAIL at slow on the tiles' own stage 1 (-0.854 ns in each
tile); the shuffle meets setup at +0.413 ns (diagonal +0.651 ns, 0.015 ns
of it top-level wire) and hold at +1.193 ns; fast PASS on 20 groups (hold
+0.282 ns)::

    SUMMARY slow setup: worst recursion slack -0.854 ns (stage 1, R1 to R2 in u_tile1), worst shuffle slack 0.413 ns, its top-level wire delay 0.1160 ns
    FLAT RECURSION PASS: 20 groups, setup and hold, corner fast

CI on a clean clone of d39ad6d with an empty HOME: pass, 18 min 57 s, with
the release run and this sign-off beside it.

What is still open here
-----------------------

- Only the global placement was compared across checkouts. The release run
  ``release_3`` (a clone at ``/work/release``, moved to d39ad6d before its
  top ran) repeats the top from synthesis in a third checkout; its record
  says whether the stages after placement repeat too.
- The closing ECO's incremental global routes plan the changed nets on a
  grid that counts no usage of the nets they keep (``rerouting 158 nets``
  with 0 demand from the others in ``top_final_38``'s first round). The
  Metal4 and Metal5 closures keep them off the SRAMs; elsewhere the
  detailed router absorbs what the plan misses.
- The early port-register buffers moved hold misses to
  ``u_config.status[281]`` (-0.108 ns at fast after round 1), which the
  next rounds' delay cells fixed; the rule does not weigh hold before it
  acts.
