Ninth pass: upright routing room, the tree over the SRAMs, the ECO's margins
===========================================================================

The eighth pass left the top (``top_eco_19_fix``) at setup -3.116 ns, hold
-0.458 ns at fast and recovery -0.593 ns, with 102 slew pins and 2 Metal3
markers at the west pins. This pass reads the causes on that database, puts
the fixes into two runs from placement (``top_*_20`` and ``top_*_21``), two
more ECOs and a run from the tree (``top_*_24``), and a last ECO
(``top_eco_25``), and signs off the best, ``top_eco_25``. The tile is not run again here (its
synthesis was probed, ``runs/2026-12-26_tile_abc_target.rst``).

Where the wire went
-------------------

The worst path of ``top_eco_19`` ends on ``u_broadcast.tap_i[14]``, a net
from ``_40710_`` at (1071.8, 646.4) um to its register at (1085.8, 929.9)
um, 283 um apart. Its wires in the final DEF::

    NEW Metal5 ( 1073280 650580 ) ( 1948800 * )
    NEW Metal2 ( 1952160 713160 ) ( * 834120 )
    NEW Metal5 ( 1043040 904680 ) ( 1948800 * )

east over ``u_tile2`` on Metal5, north in the channel between the tiles,
and back west: about 2,100 um, 575.7 fF and a 7.31 ns slew. Metal2 and
Metal4 are the only upright layers, and across the SRAM column only the
street west of it and the strip east of it have them. A count of routed
wire per 20 um bin in the same DEF (a probe script, not committed) read
Metal4 at 70 to 90% of its tracks in the east strip from y = 500 to 1,500
um, and Metal2 at 30 to 40%, the most that the router's adjustment of 0.65
lets it take.

Probes of the first global route on ``top_cts_19``'s database, with only the
router's settings changed (a probe script on the stage's own hook):

=====================  ============  =======  ==============  =========  ========
Metal2 adjustment      wire (um)     route    setup / TNS     hold fast  slew/cap
=====================  ============  =======  ==============  =========  ========
0.65 (flow)            5,315,947     15 min   -1.987 / -262.8 -0.372     98 / 33
0.45                   4,533,379     45 s     -1.275 / -254.8 -0.212     44 / 1
0.35                   4,498,617     26 s     -1.043 / -261.7 -0.150     45 / 1
=====================  ============  =======  ==============  =========  ========

Metal5 demand fell from 228,254 to 144,582 tracks at 0.45: the detours over
the tiles were gone. Timing-driven global routing
(``-critical_nets_percentage 10``) changed nothing, to the picosecond, at
0.45. We took 0.45, which leaves Metal2 the larger reserve for pin access;
0.35 gained one path's worth of WNS and no TNS. The layers and adjustments
are now one file (``flow/rsse_top/route_layers.tcl``) that the routing
stage and the ECO both source.

The tree over the SRAMs
-----------------------

The tree builder moves a buffer that falls on a macro to the macro's edge.
In ``top_cts_19`` 346 of the tree's buffers stood in the 50 um strip east of
the pairs (x = 800 to 850 um), about twice as many as in the next strip, and
clock nets ran far from their drivers (``clknet_4_4__leaf_u_survivor_y.record_clk``
1,381 um to a load, ``clknet_5_22_0_clk_regs`` 1,350 um). With
``-no_obstruction_aware`` the legaliser puts such a buffer in the nearest
row, a channel at most 70 um away (``CTS_ARGS`` in
``flow/rsse_top/config.mk``):

==================================  ==============  ==============
figure (after the tree)             ``top_cts_19``  ``top_cts_20``
==================================  ==============  ==============
far groups split off                178             22
mean clock of top registers, slow   2.862 ns        2.414 ns
buffers at x = 800 to 850 um        346             150
longest clock net to a load         1,381 um        996 um
longest u_survivor_y leaf           1,381 um        541 um
setup / hold fast, placement est.   -0.287 / +0.013 -0.088 / +0.039
==================================  ==============  ==============

The west pins
-------------

The M3.b markers at ``rst_n`` and ``ring_in`` were edge pairs 0.19 um apart
between the pin shape (0.26 um tall) and a wire of the same net on the next
Metal3 track (0.42 um pitch, 0.20 um wide). The west pins are now one wire
wide (``pins.tcl``), which leaves 0.22 um. Sign-off's DRC on ``top_eco_20``
passes, and its pending row was removed.

Run 20: routing room and the tree
---------------------------------

Flow of 3ec9887 from placement (the netlist is unchanged).

- ``top_cts_20``: as in the table above.
- ``top_grt_20``: stage of 8 minutes (``top_grt_19``: 43). First route
  4,275,972 um, setup -1.188 ns; at the end -1.276 ns, TNS -259.0 ns, hold
  -0.049 ns at slow and -0.259 ns at fast, 9 slew and 0 capacitance pins.
- ``top_route_20``: 6 iterations in 12 minutes (16,660, 5,527, 4,836, 118,
  2, 0).
- ``top_eco_20``: on its extraction before the repair, setup -2.898 ns (TNS
  -124.1 ns), hold -0.190 ns at fast, 24 slew and 13 capacitance pins
  (``top_route_19``: -2.616, -409.9, -1.016, 99, 35). After it: setup
  -4.257 ns, TNS -199.8 ns, hold +0.062 ns at slow and -0.014 ns at fast,
  23 slew and 9 capacitance pins, 0 routing violations and 0 antenna nets.

Sign-off of ``top_eco_20`` (``signoff run``, not recorded): DRC passes,
routing and LVS pass, recovery passes, the port-skew miss is gone. Open:
setup -4.257 ns (321 endpoints), hold -0.009 ns at fast (one endpoint), clock
slew 199.9 ps on 8 pins, 23 slew and 9 capacitance pins. The worst path is
``u_input.slot_pol`` to ``u_sample_delay_x``'s ``B_MEN`` through
``_30925_`` (``sg13g2_nor2_1``) on 0.265 pF, 3.34 ns of slew. Of the 321
endpoints, 196 lie inside ``u_lms``.

What limits u_lms
-----------------

The worst u_lms path at ``top_grt_20`` (-1.188 ns) runs from
``p5_scaled_q[0]`` to ``p6_step_i[77]`` through 30 gates, most of them
``sg13g2_nand2_1``, launched 0.49 ns later than it is captured. On the
synthesized netlist with no wires the same stage takes 4.24 ns (+2.62 ns).
Placed, the chain's cells snake over 400 um of the channel between the
``u_survivor_y`` pairs, and u_lms's registers span y = 249 to 1,864 um, the
column's whole height. Two settings fed that spread:

- the placer's routability model read Metal2 at 0.65 (``route.tcl``) while
  the router now takes 0.45, and it inflated cells for congestion that the
  router no longer meets;
- the repair after the tree asks for no setup margin, and setup reads 1.19
  ns worse at the end of global routing (``top_cts_20`` -0.088 ns,
  ``top_grt_20`` -1.276 ns).

``route.tcl`` now sources the router's file, and the repair after the tree
keeps ``SETUP_SLACK_MARGIN`` = 1.0 ns.

A tighter ABC target was tried first and does nothing: with
``ABC_CLOCK_PERIOD_IN_PS`` at 5000 and at 2500 ps the top's netlist was
byte-identical to the one at 7270 ps, because the area script that the flow
hands ABC takes no ``{D}`` (the tile's probe has the details). The config
was restored.

Run 21: the placer's model and the setup margin
-----------------------------------------------

Flow of 4b736d2 from placement.

- ``top_cts_21``: the repair with 1.0 ns in hand took 96 s; setup -0.347
  ns, TNS -5.591 ns on placement estimates, hold +0.087 ns at slow and
  +0.044 ns at fast; tile clock pins within 0.002 ns; worst sink slew 0.149
  ns at slow.
- ``top_grt_21``: first route 4,254,768 um, setup -0.914 ns (TNS -147.7
  ns); at the end -1.311 ns, TNS -141.4 ns (``top_grt_20``: -259.0 ns), hold
  -0.074 ns at slow and -0.210 ns at fast, 7 slew and 0 capacitance pins.
- ``top_route_21``: 8 iterations in 12 minutes (16,393, 5,501, 4,905, 143,
  13, 4, 4, 0).
- ``top_eco_21a`` (the ECO of ``top_route_21`` at the flow of 4b736d2): on
  its extraction before the repair, setup -3.619 ns (TNS -93.5 ns), hold
  -0.113 ns at fast, 29 slew and 14 capacitance pins; after it -2.105 ns,
  TNS -207.6 ns, hold +0.136 ns at slow and -0.009 ns at fast, 9 slew and
  14 capacitance pins. The script was edited while this run was going, and
  it stopped with a Tcl error on its last line, after its database, SPEF
  and table were written. Its outputs were kept apart; the ECO ran again
  with the edit.

The ECO's margins
-----------------

In ``top_eco_20`` the repair on the ECO's route of every net left 6 slew
and 0 capacitance pins on that route's estimates, and its detailed route
then gave 23 and 9 on the extraction. The repair now takes 50% margins in
the ECO (``repair_routed_nets "ECO route" 50``; the routing stage keeps 20%,
so that stage's results do not change).

- ``top_eco_21`` (flow of b40a859): setup -3.619 -> -1.193 ns, TNS -93.5
  -> -59.9 ns, hold +0.123 ns at slow and -0.008 ns at fast, 0 slew and 2
  capacitance pins on the ECO's extraction. Sign-off (recorded, then
  superseded by ``top_eco_22``): **SIGNOFF OPEN**, 26 checks passed, with
  DRC, LVS and routing clean. Open: setup -1.193 ns (131 endpoints, TNS
  -38.6 ns, ``u_input.slot_pol`` to ``u_recompute.tap_i[5]``), hold -0.002
  ns at fast (one scan input), clock slew 195.9 ps at typical on 5 pins and
  2 capacitance pins.

Setup by sizing on the extraction
---------------------------------

The ECO's setup repair had been left out because the nets it changes are
timed on wire load models in a session that read SPEF (EST-0027), which
made ``top_eco_18`` worse. Sizes and pin swaps create no net, so every net
keeps its extracted parasitics. The ECO now runs
``repair_timing -setup -sequence "sizeup,swap" -setup_margin 0.1`` before
its hold repair (flow of 702261e, ``top_eco_22``)::

    [INFO RSZ-0094] Found 315 endpoints with setup violations.
    [INFO RSZ-0051] Resized 170 instances: 160 up, 10 up match, 0 down, 0 VT
    [INFO RSZ-0043] Swapped pins on 39 instances.

In the repair's own view WNS went from -3.619 to -0.356 ns and TNS from
-93.5 to -2.3 ns. Then 111 hold buffers, 740 cells changed and 2,664 nets
routed again; the route of every net with 0 overflow, 203 buffers in 210
nets on it at 50% margins; detailed route 16,572, 5,480, 5,246, 198, 15, 5,
5, 0; diodes 121, 17, 4 and 2 on the global route, and two antenna rounds
after the detailed route (602 ... 0, then 6, 0). 0 routing violations and 0
antenna nets; ``top-eco-fix`` found nothing to route again.

================================  ==============  ==============  ==============  ==============
figure (ECO's extraction, slow)   ``top_eco_19``  ``top_eco_20``  ``top_eco_21``  ``top_eco_22``
================================  ==============  ==============  ==============  ==============
setup WNS                         -3.116 ns       -4.257 ns       -1.193 ns       -0.481 ns
setup TNS                         -512.2 ns       -199.8 ns       -59.9 ns        -12.1 ns
hold WNS, fast                    -0.395 ns       -0.014 ns       -0.008 ns       -0.019 ns
slew pins                         102             23              0               3
capacitance pins                  36              9               2               1
signal wire                       3,540,650 um    2,650,900 um    2,673,747 um    2,675,320 um
================================  ==============  ==============  ==============  ==============

A further ECO (``top_eco_23``, branch ``top23``, not merged) split the clock
nets again on the extraction (29 nets) and repaired hold with 0.10 ns in
hand, 588 hold buffers against 111. It read setup -2.172 ns, TNS -103.2 ns
and hold -0.058 ns at fast, worse on both, so ``top_eco_22`` stays.

Sign-off of ``top_eco_22``
--------------------------

``signoff run signoff/rsse_top.toml --record -j 12`` on the build of
``top_eco_22`` (copied from its worktree's build into ``build/rsse_top``;
``top_eco_19_fix``'s and ``top_eco_21``'s builds are kept beside it): **SIGNOFF
OPEN**, 26 checks passed, about 21 minutes. Excerpts:
``runs/excerpts/rsse_top_signoff.txt``; picture:
``doc/pictures/rsse_top_eco_22.png``.

- Pass, among them: rtl, structure, equiv, crossings, gatesim, power
  (342.45 mW), IR, parasitics, macros, antenna, routing, LVS and DRC. The
  DRC pending row was removed before the run, since ``top_eco_20``'s DRC
  had passed.
- Open, slack: setup -0.481 ns at slow, 50 of 12,780 endpoints, TNS -9.2
  ns; 45 of them lie in u_lms's stage from ``p5_scaled`` to ``p6_step``.
  Hold -0.043 ns at fast on 2 SRAM address pins
  (``u_survivor_x.read_address[1]`` to ``u_pred``'s ``B_ADDR[1]``). Recovery
  and removal pass.
- Open, clocks: clock slew 190.9 ps at typical on 8 pins
  (``u_best_state.middle_index[4]``). Port skew passes.
- Open, electrical: 3 slew pins at slow (``u_recompute.part_row_i[66]``,
  2.686 ns against 2.507 ns) and one SRAM output over its capacitance limit
  (``u_survivor_x.u_pred.u_macro/B_DOUT[16]``, 79.88 fF against 64 fF, to
  a register 280 um east of the pin).
- Open, levels: the tile's sign-off is OPEN.

The worst path, read in the sign-off report, runs from
``u_lms.p5_scaled_q[1]`` through 33 ``rebuffer`` cells in series
(``rebuffer17666`` to ``rebuffer17710``, ``sg13g2_buf_1`` and ``_2``, 3.5
ns) to ``p6_step_q[18]``. The repair after the tree with 1.0 ns in hand
strung them (345 rebuffer cells in ``top_cts_21`` against 71 in
``top_cts_20``).

After it, on ``top_eco_22``:

- ``make scan-top``: SCAN PASS (8 chains, 11,055 registers).
- ``make ir-sum``: worst VSS 5.00 mV (0.417%), VDD 4.61 mV (0.384%), every
  tile PASS.
- ``make flat-timing``: slow FAIL on the tiles' stage 1 (-0.854 ns in each
  tile); the shuffle +0.413 ns setup (diagonal +0.651 ns) and +1.193 ns
  hold at slow; fast PASS, 20 groups.
- Hand-off views: ``make -j 3 handoff HANDOFF_FLOW= RUN=handoff_4
  TILE_RUN=tile_eco_13 TOP_RUN=top_eco_22 TILE_COMMIT=368a434
  TOP_COMMIT=702261e``, from the checkout of 61895a4: PIN CHECK PASS, SWAP
  TEST PASS. They replace ``handoff_3``.

Run 24: the tree's split target and the rebuffer chains
-------------------------------------------------------

Flow of 94a1f73 (branch ``top24``, not merged), from the tree on run
21's placement:

- The clock split aims at 0.120 ns of sink slew at slow, under the
  tree's check of 0.150 ns, since the routed leaves came out above the
  limit that the split had held on placement estimates. 60 nets split;
  worst sink slew 0.119 ns.
- Every rebuffer cell that drives or is driven by another is taken out
  after the repair (``remove_buffers`` on their names): 200 removed.
- ``top_cts_24``: setup -0.200 ns, TNS -0.971 ns on placement estimates.
  ``top_grt_24``: -0.717 ns, TNS -149.2 ns at the end, hold -0.070 ns at
  fast. ``top_route_24``: 16,321 ... 0 in 8 iterations; -2.407 ns on the
  ECO's extraction before its repair.
- ``top_eco_24``: ECO table setup -0.823 ns (TNS -19.0 ns), hold +0.007 ns
  at fast, 0 slew and 1 capacitance pins. Sign-off (not recorded, ``--out``
  of its own): setup -0.823 ns on 36 endpoints (``u_lms.p6_pol`` to
  ``tap_y[41]``), hold -0.017 ns at fast on one endpoint, clock slew 176.5
  ps at typical on 4 pins, and the same SRAM output over its capacitance
  limit. DRC, LVS and routing pass; 26 checks passed, and its record check
  fails only because its figures differ from those recorded for
  ``top_eco_22``.

The same classes stay open as in ``top_eco_22``, with setup 0.34 ns worse,
so ``top_eco_22`` stays the top. Both changes address what was read on
``top_eco_22``, and the clock slew and hold misses are smaller with them;
they are kept on their branch for the next pass.

The rebuffer chains in the ECO (``top_eco_25``)
-----------------------------------------------

The chains can also go in the ECO, on ``top_route_21`` as it stands, since
the ECO routes every net again from scratch. Flow of 162b1de: the ECO takes
out every rebuffer cell that drives or is driven by another one before
its sizing. Its first run stopped at once on ``remove_buffers`` inside the
incremental router's session::

    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

The removal now comes before the router's session starts. Second run: 212
chained rebuffer cells removed, 100 cells resized, 111 hold buffers, 609
cells changed and 2,280 nets routed again, 197 buffers on the route of
every net, detailed route 16,696 ... 0 in 8 iterations, diodes 115, 3 and
2 on the global route and 21 after the detailed route, 0 routing
violations and 0 antenna nets. ECO table: setup -3.619 -> -0.503 ns, TNS
-93.5 -> -5.9 ns, hold at fast -0.113 -> -0.017 ns, 2 slew and 2
capacitance pins. ``top_eco_25`` is the top of this pass; ``top_eco_22``'s
outputs are kept beside the build.

Sign-off of ``top_eco_25``
--------------------------

``signoff run signoff/rsse_top.toml --record -j 12`` on the build, which
now holds ``top_eco_25``: **SIGNOFF OPEN**, 26 checks passed, about 20
minutes. It replaces ``top_eco_22``'s recorded figures. Excerpts:
``runs/excerpts/rsse_top_signoff.txt``; picture:
``doc/pictures/rsse_top_eco_25.png``.

- Pass, among them: rtl, structure, equiv, crossings, gatesim, power
  (342.35 mW), IR, parasitics, macros, antenna, routing, LVS and DRC.
- Open, slack: setup -0.103 ns at slow on 2 endpoints
  (``u_recompute.term_rows_q[21]`` to ``align_q[26]``, and
  ``u_broadcast.next_pol`` to ``u_lms.p2_pair_q[55]`` at -0.009 ns). The
  u_lms stage that bound ``top_eco_22`` meets timing. Hold -0.035 ns at
  fast on 3 scan inputs (``u_recompute.tap_i[20]`` to
  ``u_survivor_x.record[33]``'s ``SCD``). Recovery and removal pass.
- Open, clocks: clock slew 229.2 ps at typical on 6 pins
  (``u_best_state.middle_index[4]``). Port skew passes.
- Open, electrical: 2 slew pins at slow (an SRAM address input,
  ``u_survivor_x.u_point_high.u_macro/A_ADDR[6]``, 0.644 ns against its
  0.595 ns, and ``_26065_/A2`` 2.511 ns against 2.507 ns) and 2
  capacitance pins (``u_recompute.tap_valid`` 346.1 fF, and the SRAM
  output of ``top_eco_22``, 83.33 fF against 64 fF).
- Open, levels: the tile's sign-off is OPEN.

The ECO's own table read -0.503 ns for the same database. The ECO times
the flow's mode (``SIGNOFF_MODE=flow``, with ``scan_en`` free), sign-off
times ``func`` and ``shift``; the path behind the ECO's figure was not
read.

After it, on ``top_eco_25``:

- ``make scan-top``: SCAN PASS.
- ``make ir-sum``: worst VSS 5.00 mV (0.417%), every tile PASS.
- ``make flat-timing``: slow FAIL on the tiles' stage 1 (-0.854 ns in each
  tile); the shuffle +0.413 ns setup (diagonal +0.651 ns) and +1.193 ns
  hold at slow; fast PASS, 20 groups.
- Hand-off views: ``make -j 3 handoff HANDOFF_FLOW= RUN=handoff_5
  TILE_RUN=tile_eco_13 TOP_RUN=top_eco_25 TILE_COMMIT=368a434
  TOP_COMMIT=162b1de``, from the checkout of 16d7987: PIN CHECK PASS, SWAP
  TEST PASS. They replace ``handoff_4``.

Still open
----------

- Tile setup (-0.854 ns, stage 1); the tile was not run again.
- Top: setup -0.103 ns on 2 endpoints, hold -0.035 ns at fast on 3 scan
  inputs, clock slew on 6 pins (the tree's split holds its limit on
  placement estimates only), 2 slew and 2 capacitance pins.
- Run 24's tree changes (split target, chains out after the tree's repair)
  stand on their branch; with the chains now taken out in the ECO, they are
  the next step for the clock slew pins.
- No release run from a clean clone.
