Release run ``release_1``
=========================

``make signoff`` from a clean clone is the release run: it builds both
levels from synthesis to GDS, ECOs included, signs off each level with
``--record``, and runs the chain flush, the flat recursion timing, the IR sum,
the reset and request tests and ``make handoff``. ``release_1`` ran in a
clone at ``/work/release`` whose ``build/`` was a link to an empty folder
under ``/var/cache``, with ``RUN=release_1`` in the environment (so that it
names the hand-off, and enters no stage key).

The target changed first (201ee64). Before it, ``make signoff`` signed off
the top before the tile, whose netlist and parasitics the top's flat timing
reads, and the first failing step (a project check, or the flat timing)
stopped every step after it. The tile now signs off first, every step runs,
and the target fails at the end with the names of the steps that failed.
The hand-off views come last.

Two make calls
--------------

The run was stopped once, by design, between stages. The tile's ECO was
being reworked beside it, so a watcher stopped the make as soon as the
tile's routed database was final (``final.done``). The top's closing ECO
landed meanwhile (07ba9f1), the clone was brought to 07ba9f1, and
``make signoff`` went on. Every tile stage through the route clean-up kept
its key, so none ran again. The tile's ECO work did not land, and the tile
ECO of the run is that of ``tile_eco_13``.

=========================  ==========  ==========  ======================
step                       start       end         clone at
=========================  ==========  ==========  ======================
tile synthesis to tree     09:06:39    09:15:07    201ee64
tile global route          09:15:07    09:27:13    201ee64
tile detailed route        09:27:13    11:08:26    201ee64
tile route clean-up        11:08:26    12:01:50    201ee64
tile final report, GDS     12:01:50    12:03:05    201ee64
(stopped)                  12:03:19    12:10:58
tile ECO and finish        12:10:58    12:52:51    07ba9f1
tile abstract, views       12:52:51    12:53:33    07ba9f1
tile sign-off, chain flush 12:53:33    13:00:42    07ba9f1
top synthesis to tree      13:00:42    13:09:43    07ba9f1
top global route           13:09:43    13:15:40    07ba9f1
top detailed route         13:15:40    13:28:13    07ba9f1
=========================  ==========  ==========  ======================

Times are UTC on 2026-12-26, from the stage marks in the run's build. Two
other runs shared the machine at lower priority (``nice -n 10``) until
about 12:40.

The tile repeats
----------------

Every database of the tile's flow is byte-identical (SHA-1) to the one
behind ``tile_eco_13`` in main's build: synthesis, floorplan, every
placement step, the tree, the detailed route, the route clean-up, the ECO's
``6_final.odb`` and netlist, and the abstract and the three Liberty views.
The one exception is ``5_1_grt.odb``, whose detailed route is again
identical, so the difference lies in data that the router does not read.
The GDS files differ in their time stamps. The tile's sign-off in
``release_1`` gives ``tile_eco_13``'s figures::

    figures: ... power_mw=59.766 period_ns=7.27 setup_slack_ns=-0.85355 hold_slack_ns=0.023379 ...
    SIGNOFF OPEN rsse_tile (not signed off): 27 passed; open: slack; ...

The top does not repeat
-----------------------

The top's synthesis and floorplan are identical to main's, and so is the
input of its global placement (``3_2_place_iop.odb``, the SDC, the tile's
views). Its global placement is not: the conjugate-gradient residuals of
the initial placement differ from the first iteration::

    main      [InitialPlace]  Iter: 1 conjugate gradient residual: 0.05313825 HPWL: 7647264239
    release_1 [InitialPlace]  Iter: 1 conjugate gradient residual: 0.04916512 HPWL: 7646968692

The same step, run alone on the release's input in three scratch folders,
gave the same database in two folders whose paths had the same length, and
a third result in a folder with a longer path (``/var/cache/rsse/gp_repeat``,
folders ``a``, ``b`` and ``cccc``, 4 threads each). The result therefore
depends on the length of a path that the session holds, and main's top was
placed in a checkout at ``/work/top21``, the release's at
``/work/release``. The tile's placement does not show this. So the top
repeats exactly only in a checkout at a path of the same length; the
figures of ``release_1``'s top are those of its own placement.

At global route the two placements are close (flow estimates at sign-off's
RC scaling, slow setup):

=========  ===========  ===========  ==========
top        setup (ns)   TNS (ns)     hold, fast
=========  ===========  ===========  ==========
main       -1.311       -141.4       -0.210
release_1  -1.357       -146.4       -0.144
=========  ===========  ===========  ==========

The rest of the run
-------------------

=========================  ==========  ==========
step                       start       end
=========================  ==========  ==========
top timing ECO, route fix  13:28:13    13:54
top closing ECO            13:54       14:03
top sign-off               14:03       14:22:03
reset and request tests    14:22:03    14:24:19
hand-off                   14:24:19    14:27:19
=========================  ==========  ==========

The two make calls ran 2 h 57 min and 2 h 16 min, 5 h 13 min in all, with the
7-minute stop between them. ``make signoff`` ended with::

    signoff: failed: signoff-top reset-tests

The top's sign-off failed, and its recipe stopped there, before the top's
chain flush, flat timing and IR sum. These three were run by hand in the
clone at 14:28 (``make -k scan-top flat-timing ir-sum``), and the target now
runs them as steps of their own (a72d534).

Results
-------

===========================  ============================  ==============================
item                         ``release_1``                 main (``tile_eco_13``, ``top_final_30``)
===========================  ============================  ==============================
tile sign-off                SIGNOFF OPEN, 27 passed       the same
tile setup, slow             -0.85355 ns, 251 endpoints    the same
tile hold, fast              +0.023379 ns                  the same
tile chain flush             PASS, 1 chain                 PASS
top sign-off                 SIGNOFF FAIL, 27 passed       SIGNOFF OPEN, 29 passed
top setup, slow              -0.416 ns, 61 endpoints       +0.0004 ns
top hold, fast               -0.030 ns, 13 endpoints       +0.0197 ns
top port skew, slow          0.525 ns (at most 0.5)        0.195 ns
top DRC, LVS, routing        pass                          pass
top electrical, antennas     pass                          pass
top power                    342.8 mW                      342.38 mW
top chain flush              PASS, 8 chains                PASS
flat recursion timing        FAIL at slow (tile stage 1,   the same
                             -0.854 ns), PASS at fast
IR sum                       PASS, 0.417%                  PASS, 0.417%
reset and request tests      15 of 17 (the listed misses)  the same
hand-off                     pin check, swap test PASS     the same (``handoff_6``)
===========================  ============================  ==============================

The release's top misses on paths that ``top_final_30`` does not have.
Its worst setup path ends on a clock gate's enable
(``u_survivor_y.delay_own[9]`` to ``u_best_state.u_input_gate.u_cell/GATE``,
-0.416 ns, 61 endpoints and 4.762 ns in all); most of the others run from
``u_lms.p5_scaled_q[1]`` to the ``u_lms.p6_step`` registers (-0.20 ns and
less). Its hold misses are on south inputs (``in_i[4]`` to
``u_input.slot_i[4]``, -0.030 ns, 13 endpoints), and one port register's
clock (``u_recompute.tap_i[12]``) arrives 0.525 ns from the mean. The
closing ECO, written on ``top_eco_25``'s misses, changed 66 cells and routed
761 nets again with no routing violation, and its own timing after it read
these same misses (setup -0.4157 ns, hold -0.0303 ns at fast). Why it left
them was not read in this pass.

Verdict
-------

Release 1.0 is not cut. The tile repeats exactly, but the top that the
committed flow builds from a clean clone is not the top of record, because
its global placement depends on where the run takes place, and that top
misses setup, hold and port skew after the closing ECO. The release's
databases are kept in its build for the next pass, which must close the top
from any placement that the flow gives: the closing ECO must take clock
gate enables, high-fanout register outputs, south input hold and port
register skew as well.
