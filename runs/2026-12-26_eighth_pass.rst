Eighth pass: the top on the tile's final views
==============================================

The seventh pass left the top routed on the tile's early abstract
(``top_eco_17``), whose edge obstructions differ from the final LEF's, with
a netlist that named a cell and a net alike. This pass places and routes the
top again, from synthesis, on ``tile_eco_13``'s abstract and timing views
(each view written in a session of its own, ``abstract.tcl``), with the net
names apart. The tile is not run again: ``tile_eco_13`` stays the tile.

Stage keys
----------

The first rerun of the top's placement also rebuilt the tile from synthesis
(stopped in its placement; the tile's build was restored from its copy).
The key of every stage holds the command-line settings, and that list
(``OVERRIDES`` in the ``Makefile``) was not stripped: it held one space for
every variable that make knew, so a shell with one more environment
variable changed every key. It is stripped now. The keys of both levels
were written again with the new formula and the stages' marks set after
them in their old order, with no stage run; a second computation from a
shell with an extra variable left every key as it was.

The top's SDC changed in this pass (shift mode, below), and it is an input
of the top's netlist key. The layout runs of this pass held that key
(``make -o build/rsse_top/keys/netlist.key``): the change is in the
``shift`` mode alone, which no flow stage reads (the flow times mode
``flow``).

Placement: a buffer on each broadcast branch
--------------------------------------------

In ``top_eco_17``'s sign-off, 92 of the 253 slew pins at slow lay on the
broadcast registers' branches to their row drivers: each
``sg13g2_sdfrbpq_1`` drove two ``cluster_driver`` cells, one for each tile
row, over up to 1,311 um (``bc_tap_q[25]``: 1.247 pF, 7.83 ns at its
``Q``). The repairs after placement see Steiner estimates of about half
that length. ``crossing.tcl`` now puts an ``sg13g2_buf_8`` beside each
broadcast register, which drives the branch; the register keeps its other
loads (its scan successor). 94 registers, 94 branch buffers.

Clock tree (``top_cts_18``)
---------------------------

The tree stage's own check stopped the first run: after the repair and its
legalisation, ``clkbuf_4_12__f_u_survivor_y.row_clk`` stood 120 um to
460 um from its seven registers (sink slew 0.163 ns at slow, against the
check's 0.150 ns at slow; sign-off's limit is 150 ps at typical). The
clock split (``split_clock_nets`` in ``cts_post.tcl``) now runs again on the
legalised tree: 3 nets split. After the tree: hold +0.031 ns at slow and
+0.013 ns at fast; the four tile clock pins within 0.002 ns; worst sink
slew 0.150 ns at slow; on the placement estimates in mode ``func``
(``make top-cts-timing``) the worst setup path is
``u_reorder_y.prefetch[0]`` at -0.287 ns.

Global route (``top_grt_18``)
-----------------------------

Stage of 39.7 minutes. Figures are global-route estimates at sign-off's RC
scaling (``top_summary``).

===========================  =========  =========  =========  ==========
point                        setup      hold fast  slew pins  cap pins
===========================  =========  =========  =========  ==========
first route (0 overflow)     -1.987 ns  -0.372 ns  98         33
after ``repair_design``      -1.704 ns  -0.372 ns  17         7
after hold repair            -1.670 ns  -0.244 ns  38         16
end (route of every net,     -1.849 ns  -0.749 ns  28         17
diodes)
===========================  =========  =========  =========  ==========

- ``repair_design`` inserted 135 buffers and resized 17 cells; 124 nets
  across the cluster were held out of it, with 10 buffers beside their
  drivers and 11 drivers sized to ``sg13g2_buf_8`` (``top_grt_16``: 72 and
  7, before the branch buffers). ``top_grt_16`` ended at -2.501 ns, 127
  slew and 45 capacitance pins.
- Hold repair: 8 buffers, then RSZ-0064.
- The route of every net after the repairs: 0 overflows; 253 diodes for
  151 antenna violations, 0 left.
- At the end: removal at fast -0.518 ns, recovery at slow +0.750 ns.

Detailed route (``top_route_18``)
---------------------------------

8 threads, 20 iterations, 27 minutes: 19,040, 3,629, 3,379, 231, 88, 21,
..., 4 (``top_route_17``: 2).

Global route with a repair on the last route (``top_grt_19``)
-------------------------------------------------------------

Between the first route, which the repair sees, and the route of every net
after the repairs, slew pins went from 17 to 28 and capacitance pins from 7
to 17. After detailed routing, net ``net13301`` (an ``sg13g2_buf_1`` to a
register 445 um away) ran 2,927 um on guides from x = 58 um to 1,087 um:
0.601 pF and -3.53 ns at slow on sign-off's extraction. The slew and
capacitance repair now runs again on the last route
(``routed_repair.tcl``, shared with the ECO), and only its nets are routed
again; a route of every net follows if one of them crosses a closed SRAM
edge (none did).

- Up to the route of every net, as ``top_grt_18``.
- The repair on the last route: 25 slew and 30 capacitance violations
  found, 40 buffers in 45 nets, 7 resized; 5 buffers beside the drivers of
  the 128 held nets. After it: setup -1.878 ns, hold at fast -0.750 ns, 9
  slew pins, 1 capacitance pin.
- After the diodes: setup -1.899 ns, hold at fast -0.748 ns, removal at
  fast -0.519 ns, 28 slew pins, 3 capacitance pins. Stage of 42.6 minutes.

Timing ECO of ``top_route_18``
------------------------------

First run (``top_eco_18``, flow of b699737): before the repair, on
sign-off's extraction, setup -3.53 ns at slow (``net13301`` above) and hold
-1.01 ns at fast; the repair changed 4,137 cells (510 hold buffers) and
routed 9,782 nets again; every signal net then lost its wires. The route of
every net stopped on its own check: its congestion report listed 579
gcells, 923 overflow in all, while the router's final table (GRT-0096) read
0 overflow on every layer, after iteration 70 had left one gcell of
capacity 0 at an SRAM edge. The check now reads the router's final table
(``eco_global_route`` in ``eco.tcl``, through ``utl::teeStringBegin``); it
stops with an error when the table is missing, and was seen to read 7 on a
table written for the purpose. The ECO also repairs slew and capacitance
on that route, as the routing stage now does.

A clock that arrives late
-------------------------

The worst hold path of ``top_route_18`` at fast (-1.008 ns, ``scan_en`` to
``u_survivor_y.record[56]``) ends on a register clocked 2.866 ns after the
edge, against about 1.3 ns for its neighbours: its leaf,
``clkbuf_4_4__f_u_survivor_y.record_clk`` at (809.8, 1387.3) um, drives
split buffers at about (300, 1320) um and ``clock_split_34`` at (311.0,
499.0) um, beside the register, and the wire to it adds 1.54 ns at fast
(1.052 pF on the leaf net). The tree builder put a register some 1,400 um
from its leaf, and the clock split puts a buffer beside the register but
leaves it on that leaf. Not mended in this pass.

Second run (``top_eco_18``, flow of f566ed2): the same repair (4,137 cells
changed, 510 hold buffers), the route of every net with 0 overflow in the
router's final table, and on that route 21 buffers in 23 nets and 3 resized
cells, with 6 buffers beside the drivers of held nets and 4 drivers sized.
One net with Metal4 guides across an SRAM passed on (``u_lms.p2_valid``).
Detailed route 20,229, 3,770, 3,354, 150, ..., 1; antenna rounds to 3
violations, 0 antenna nets. The ECO's table, on its own extraction:

================================  ===========  ===========
figure                            before       after
================================  ===========  ===========
setup WNS, slow                   -3.532 ns    -4.511 ns
setup TNS, slow                   -578.9 ns    -2,458.0 ns
hold WNS, slow                    -0.555 ns    -0.557 ns
hold WNS, fast                    -1.008 ns    -0.414 ns
recovery WNS, slow                -0.115 ns    -1.122 ns
removal WNS, fast                 -0.593 ns    +0.169 ns
slew pins                         182          122
capacitance pins                  56           34
signal wire                       3,465,869 um 3,549,041 um
================================  ===========  ===========

Setup got worse. Read on the ECO's output with its slow SPEF: the worst
path (-4.511 ns, ``u_input.slot_relock`` to ``u_lms.u_x_gate``'s enable)
ends on ``wire19671`` (``sg13g2_buf_1``, 0.926 pF, 3.51 ns), and the next
(-2.825 ns, to ``u_recompute.tap_i[12]``) runs through ``fanout19672``
(``sg13g2_buf_1``, 0.608 pF, 2.68 ns): buffers that ``repair_design`` and
the setup repair inserted while they timed the changed nets on wire load
models, before the route of every net. The recovery miss (-1.122 ns,
``u_reset_core.stage2`` to ``u_sample_delay_y.sample_sof``) holds two hold
buffers that the repair put between the core reset synchroniser and its
gate, for the removal check of the register with the late clock above.

Sign-off of ``top_eco_18``
--------------------------

``signoff run signoff/rsse_top.toml --record``: SIGNOFF FAIL, 23 passed.

- Pass, among them: rtl, structure, equiv, crossings, gatesim, power
  (356.47 mW, with each tile at the 59.77 mW of its own run), IR, grid,
  parasitics (every net annotated), macros (the layout's LEF is the
  tile's final one), antenna, sdc, constrained, exceptions, bench,
  coverage, mutants. The checks that Yosys refused in ``top_eco_17`` all
  ran.
- The shift-mode path from ``rst_n`` to ``ring_out`` no longer fails: with
  the bound of one shift period it is not among the misses.
- Fail, routing: one Metal5 short between ``cluster_net_driver_119098`` and
  ``u_lms.p4_mu[3]`` at (1709.18, 1078.14) um, one of the ECO's 3 routing
  violations.
- Open, LVS: that short, and nothing else (``top_eco_17``: 19 faults at
  the tiles' edges and 42 shorts).
- Open, DRC: 2 Metal3 spacing markers (M3.b) at x = 0.94 um, beside the
  west-edge pins ``rst_n`` (y = 945.2 um) and ``ring_in`` (y = 1164.1 um);
  the same two stood in ``top_eco_17``'s list. The 90 markers at the
  tiles' edges are gone.
- Open, slack: setup -4.512 ns at slow (369 of 12,780 endpoints); hold
  -0.557 ns at slow and -0.455 ns at fast (``u_config.status[144]`` to
  ``u_lms.tap_x[126]``'s scan input; 1,079 endpoints at fast); recovery
  -1.122 ns.
- Open, electrical: 122 slew and 33 capacitance pins at slow.
- Open, clocks: clock slew 455.6 ps at typical on 25 pins (worst
  ``u_gold.history_x[1]``), and one port register 0.558 ns from the mean
  clock (``u_reorder_x.gen_entry[15].stored[2]``).
- Open, levels: the tile's sign-off is OPEN.

After it:

- Chain flush (``make scan-top``): SCAN PASS.
- End-to-end IR (``make ir-sum``): worst VSS 5.00 mV, 0.417%, every tile
  PASS (limit 3%).
- Flat recursion timing (``make flat-timing``, ``tile_eco_13`` and
  ``top_eco_18``): at slow the shuffle between tiles meets setup (+0.413
  ns; diagonal +0.645 ns) and hold (+1.196 ns); the verdict is FAIL on the
  tiles' own stage-1 paths, -0.854 ns in each tile, the tile's sign-off
  figure. Fast: PASS, 20 groups.

What limits the top
-------------------

Read on ``top_route_18``'s databases and its layout picture
(``placement_picture.py``): the eight SRAMs stand in four pairs in the
west column, and the placer fills the channels between the pairs with
logic. A net between two channels goes round a pair's east end:
``net13301`` runs from (167.0, 1334.3) um to (275.5, 997.9) um, 445 um
apart, on 2,927 um of wire, and ``_02114_`` (an ``sg13g2_inv_1`` with five
loads, 560 um across) on 2,474 um. The routing stage's repair sees these
routes, but each route of every net after it takes other ones. Keeping the
channels between the pairs for the SRAMs' own interface logic (soft
placement blockages over them) is the next floorplan step; it has not run.

Detailed route of ``top_grt_19`` (``top_route_19``)
---------------------------------------------------

8 threads, 12.4 minutes: 18,818, 3,590, 3,190, 135, 30, 4, 4, 0. On the
ECO's extraction before its repair: setup -2.616 ns at slow (TNS -409.9
ns), hold -1.016 ns at fast (the register with the late clock), 99 slew and
35 capacitance pins (``top_route_18``: -3.532 ns, 182 and 56).

Timing ECO without repairs on wire load models (``top_eco_19``)
---------------------------------------------------------------

Flow of 4904213, on ``top_route_19``. The ECO now inserts hold buffers
first (90, with 3,069 cells changed and 7,487 nets routed again), makes no
design or setup repair before the route of every net, and repairs slew
and capacitance on that route (9 slew and 9 capacitance violations found,
29 buffers in 24 nets; 5 buffers beside drivers of held nets, 6 drivers
sized). Route of every net: 0 overflow. Diodes on the global route: 86,
then 3, 1, 1, 1 violations (143 diodes). Detailed route 19,962, 3,998,
3,408, 176, ..., 4; the two antenna rounds after it rerouted their nets to
8, then 12 violations, with 0 antenna nets. The ECO's table:

================================  ===========  ===========
figure                            before       after
================================  ===========  ===========
setup WNS, slow                   -2.616 ns    -3.116 ns
setup TNS, slow                   -409.9 ns    -512.2 ns
hold WNS, slow                    -0.575 ns    -0.428 ns
hold WNS, fast                    -1.016 ns    -0.395 ns
recovery WNS, slow                -0.193 ns    -0.593 ns
removal WNS, fast                 -0.591 ns    +0.059 ns
slew pins                         99           102
capacitance pins                  35           36
signal wire                       3,472,511 um 3,540,650 um
================================  ===========  ===========

Against ``top_eco_18``: setup -3.116 ns against -4.511 ns, TNS -512 ns
against -2,458 ns, hold at fast -0.395 ns against -0.414 ns, recovery
-0.593 ns against -1.122 ns; 12 routing violations against 3. The route of
every net still loses 0.5 ns of setup against the routing stage's wires,
and the antenna rounds add routing violations. ``top_eco_19`` is the top of
this pass: its build replaced ``top_eco_18``'s under ``build/rsse_top``.

Sign-off of ``top_eco_19``
--------------------------

``signoff run signoff/rsse_top.toml --record -j 12`` on the build of
``top_eco_19`` (copied from its worktree's build into ``build/rsse_top``;
``top_eco_18``'s build is kept beside it): SIGNOFF FAIL, 23 passed, about
18 minutes. Excerpts: ``runs/excerpts/rsse_top_signoff.txt`` (its
global-route table is the last route of every net in ``top_grt_19``, read
from that run's make output, since the stage log under the build was
overwritten when a mistyped ECO command started the global route again;
that restart was stopped within a minute, before it wrote any database).

- Pass: as ``top_eco_18``, among them rtl, structure, equiv, crossings,
  gatesim, power (356.79 mW), IR, parasitics, macros, antenna.
- Fail, routing: 2 shorts: VDD with ``net13039`` on Via4 at (579.84,
  868.56) um, and ``cluster_branch_43`` with ``cluster_branch_49`` on
  Metal5 at (2117.30, 1307.04) um, over ``u_tile1``. The pending list had
  no routing row; it has one now.
- Open, LVS: those 2 shorts alone.
- Open, DRC: the 2 M3.b markers at the west pins, as ``top_eco_18``.
- Open, slack: setup -3.116 ns at slow (470 of 12,780 endpoints, worst
  ``u_broadcast.next_count[1]`` to ``u_broadcast.bc_tap_i[14]``); hold
  -0.428 ns at slow, -0.473 ns at typical, -0.458 ns at fast
  (``u_config.pending[247]`` to ``u_survivor_y.record[65]``'s scan input,
  777 endpoints at fast); recovery -0.593 ns.
- Open, electrical: 102 slew and 34 capacitance pins at slow; 1 slew pin at
  fast (an SRAM data input, 0.408 ns against 0.38 ns).
- Open, clocks: clock slew 296.4 ps at typical on 12 pins
  (``u_gold.history_y[3]``); ``u_survivor_y.record[42]`` 0.610 ns from the
  mean clock at slow, a register on a far leaf.
- Open, levels: the tile's sign-off is OPEN.

After it, on ``top_eco_19``:

- ``make scan-top``: SCAN PASS.
- ``make ir-sum``: worst VSS 5.00 mV (0.417%), VDD 4.61 mV (0.384%), every
  tile PASS.
- ``make flat-timing``: slow FAIL on the tiles' stage 1 (-0.854 ns in each
  tile); the shuffle +0.412 ns setup (diagonal +0.650 ns) and +1.189 ns
  hold at slow; fast PASS, 20 groups.
- ``make -j 3 handoff HANDOFF_FLOW= RUN=handoff_2 TILE_RUN=tile_eco_13
  TOP_RUN=top_eco_19 TILE_COMMIT=368a434 TOP_COMMIT=4904213``: all views
  in 70 s; PIN CHECK PASS; SWAP TEST PASS. The views were written from a
  checkout with this record uncommitted (``4904213-dirty`` in
  ``MANIFEST.txt``).

Last routing violations by ECO (``top_eco_19_fix``)
---------------------------------------------------

``flow/rsse_top/eco_fix.tcl`` (``make top-eco-fix``, a stage of its own
after the ECO) reads the ECO's last router report, takes every signal net
that it names (here ``net13039``, ``cluster_branch_43``,
``cluster_branch_49``; VDD is left), destroys their wires and routes them
again on their own guides with every other net's wiring in place. It stops
with an error unless the violations fall and no antenna net is left; it
was seen to stop on a report that names a net not in the database
(FLW-0187). A probe of the same route on a copy first read 0 violations in
5 minutes.

- On ``top_eco_19``: 12 violations, 3 nets routed again; detailed route
  529, 3, 8, 0: no routing violation, 0 antenna nets. The ECO's filled
  database is kept as ``6_1_fill_eco.odb``; the final report and the GDS
  were written again from the fixed one.
- Sign-off, ``signoff run signoff/rsse_top.toml --record -j 14``, with the
  pending rows of routing and LVS taken off before it: **SIGNOFF OPEN**,
  25 passed, about 17 minutes. Routing and LVS pass. Open: DRC (the 2
  west-pin M3.b markers), slack, clocks and electrical with the figures of
  ``top_eco_19`` above (setup -3.116 ns, hold -0.458 ns at fast, recovery
  -0.593 ns; 102 slew and 34 capacitance pins), and levels. Excerpts:
  ``runs/excerpts/rsse_top_signoff.txt``.
- On this database: ``make scan-top`` SCAN PASS; ``make ir-sum`` 0.417%
  worst, PASS; ``make flat-timing`` as on ``top_eco_19`` (slow: shuffle
  +0.412 ns setup and +1.189 ns hold, FAIL on the tiles' stage 1 at -0.854
  ns; fast PASS).
- Hand-off views: ``make -j 3 handoff HANDOFF_FLOW= RUN=handoff_3
  TILE_RUN=tile_eco_13 TOP_RUN=top_eco_19_fix TILE_COMMIT=368a434
  TOP_COMMIT=58f6a11``: PIN CHECK PASS, SWAP TEST PASS; written from a
  checkout with this record uncommitted (``58f6a11-dirty``). They replace
  ``handoff_2``, which was written from ``top_eco_19`` before the fix.

Still open
----------

- Tile setup (-0.854 ns, stage 1), not run again in this pass.
- Top: the 2 west-pin DRC markers; setup, hold, recovery, electrical and
  clocks as above; the SRAM-channel detours and the far clock leaves are
  the causes read so far.
- No release run from a clean clone.
