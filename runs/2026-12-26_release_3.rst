Release run ``release_3``
=========================

The third release run: ``make signoff`` from a clean clone of main at
``/work/release``, with ``build/`` a link to an empty folder under
``/var/cache`` and ``RUN=release_3`` in the environment, started at 21:21:44
UTC on 2026-12-26, one make call. The clone was made at a7cdbfe (the top's
placement made to repeat, ``runs/2026-12-26_top_repeat.rst``) and brought
forward twice while the tile's stages ran, at 22:31:29 to aa99988 and at
00:01:41 to d39ad6d. Between a7cdbfe and d39ad6d only
``flow/rsse_top/eco_final.tcl`` and ``flow/rsse_top/eco_final_corner.tcl``
changed (``git diff --stat a7cdbfe d39ad6d`` lists no file of the tile's flow,
the RTL, the constraints, the sign-off configuration or the Makefile), and
no top stage had started before the second move; every step of the top ran
at d39ad6d.

=================================  ==========  ==========
step                               start       end
=================================  ==========  ==========
tile synthesis to tree             21:21:44    21:30:47
tile global route                  21:30:47    21:51:58
tile detailed route                21:51:58    23:35:59
tile route clean-up                23:35:59    00:30:31
tile final report, GDS             00:30:31    00:31:46
tile ECO and finish                00:31:46    01:22:42
tile abstract, views               01:22:42    01:23:28
tile sign-off (recorded)           01:23:28    01:30:33
tile chain flush                   01:30:33    01:31:13
top synthesis, floorplan           01:31:13    01:31:58
top placement                      01:31:58    01:37:26
top tree                           01:37:26    01:41:54
top global route                   01:41:54    01:47:15
top detailed route                 01:47:15    02:01:12
top timing ECO, route fix          02:01:12    02:32:51
top closing ECO (three rounds)     02:32:51    03:05:23
=================================  ==========  ==========

Times are UTC. Other runs shared the machine for most of it (the worktree
runs ``top_det_39`` to ``top_det_43``, their sign-off and a CI run).

Repeats
-------

The tile: every database compared is byte-identical (SHA-1) to
``release_2``'s, which was ``tile_eco_13``'s: ``5_route.odb``
(``f1319d07``), the ECO's ``6_final.odb`` (``fb61ed1b``) and the slow
timing view (``67c42c7d``). The global-route databases differ in 44 bytes
in both levels between any two runs while every later database is the same,
so they are not compared.

The top, against ``top_det_43`` in the worktree ``det3`` (another checkout,
another path length and environment; global placement to the timing ECO
made there at a7cdbfe): byte-identical ``3_3_place_gp.odb`` (``3169a4c0``),
``3_place.odb`` (``93db4970``), ``4_cts.odb`` (``ef7a23cd``), ``5_route.odb``
(``9ee78c05``), ``6_1_fill_fixed.odb`` (``ac142291``, the timing ECO's
output) and the closing ECO's ``6_final.odb`` (``214e2def``). The closing
ECO's rounds gave the same counts: 64, 7, 3, 0 misses. So the committed
flow now rebuilds the top exactly, and ``top_det_43``'s figures are this
run's.

Sign-off
--------

Tile (recorded)::

    figures: ... power_mw=59.766 period_ns=7.27 setup_slack_ns=-0.85355 hold_slack_ns=0.023379 ...
    SIGNOFF OPEN rsse_tile (not signed off): 27 passed; open: slack; not applicable: frozen, macros, rebuilt, levels, faults, record

Tile chain flush: SCAN PASS, 1 chain, 1,344 registers, 5,426 bits compared.

The steps after the top's build:

=================================  ==========  ==========
step                               start       end
=================================  ==========  ==========
top sign-off (recorded)            03:05:23    03:27:16
top chain flush                    03:27:16    03:29:38
flat recursion timing              03:29:38    03:32:24
IR sum                             03:32:24    03:32:25
reset and request tests            03:32:25    03:34:53
hand-off                           03:34:53    03:38:25
=================================  ==========  ==========

Wall time: 6 h 16 min 41 s (21:21:44 to 03:38:25), in one make call. The
make ended with::

    signoff: failed: flat-timing reset-tests

Top (recorded)::

    figures: bench_cycles=6000 bench_latency_cycles=224 bench_throughput_pct=100 synth_cells=27146 die_area_um2=5.4442e+06 core_area_um2=5.2712e+06 cell_area_um2=7.4347e+05 wire_length_um=3.5884e+06 power_mw=344.33 period_ns=7.27 setup_slack_ns=0.026519 hold_slack_ns=0.011593 timed_endpoints=36623 exceptions=12 excepted_endpoints=14470 max_delays_ns=51.27
    SIGNOFF OPEN rsse_top (not signed off): 29 passed; open: levels; not applicable: frozen, rebuilt, faults, record

Every class of the top's own passes; ``levels`` is open because the tile's
sign-off is OPEN. The two recorded runs wrote ``runs/signoff.csv`` in the
clone, so the hand-off manifest names the checkout ``d39ad6d-dirty``; that
file, committed after the run, is the only difference.

- Top chain flush: SCAN PASS, 8 chains, 51,108 bits compared.
- Flat recursion timing: FAIL at slow on the tiles' own stage 1 (-0.854 ns
  in each tile); the shuffle between tiles meets setup and hold; fast PASS
  on 20 groups.
- IR sum: PASS, worst 5.00 mV (0.417%, VSS) end to end against 3%.
- Reset and request tests: 15 of 17 pass; ``power_up_high0_s1`` and
  ``power_up_high0_s5`` fail, the two listed misses (``signoff/pending``).
- Hand-off (``build/handoff``, not committed): PIN CHECK PASS and SWAP TEST
  PASS; the manifest marks the top's timing and power figures as estimates
  (the SRAM's model).

Excerpts: ``runs/excerpts/rsse_tile_release_3_signoff.txt`` and
``runs/excerpts/rsse_top_release_3_signoff.txt``. Layout: the top's final
database is ``top_det_43``'s byte for byte, so its picture is
``doc/pictures/rsse_top_det_43.png``.

What it means
-------------

The committed flow rebuilds both levels exactly from a clean clone. The top
passes every class of its own; the tile misses setup at slow by 0.854 ns,
a target missed after three different attempts (``signoff/pending``), and
so neither level, and not the block, is signed off. Release 1.0 is cut from
this run's databases under that rule, with the README saying so.
