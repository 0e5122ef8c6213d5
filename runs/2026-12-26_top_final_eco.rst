Closing ECO of the top
======================

``top_eco_25`` left the top at sign-off with setup, hold, clock slew and
electrical misses on a handful of cells, and with DRC, LVS, routing and
antennas clean. The closing ECO (``make top-eco-final``,
``flow/rsse_top/eco_final.tcl``) fixes each of them at its cell or net on
the routed database of ``top-eco-fix`` and routes again only the nets of the
cells that it changes. Five runs of the stage (``top_final_26`` to
``top_final_30``) and the sign-off of ``top_final_30`` are recorded here.
The tile was not run again.

What sign-off read on top_eco_25
--------------------------------

- setup at slow -0.103 ns on 2 endpoints
  (``u_recompute.term_rows_q[21]`` to ``align_q[26]``, and
  ``u_broadcast.next_pol`` to ``u_lms.p2_pair_q[55]`` at -0.009 ns);
- hold at fast -0.035 ns on 3 scan inputs, in both modes;
- clock slew 229.2 ps at typical against 150 ps on 6 register clock pins;
- 2 slew pins (``u_survivor_x.u_point_high.u_macro/A_ADDR[6]``, 0.644
  against 0.595 ns, and ``_26065_/A2``) and 2 capacitance pins
  (``u_recompute.tap_valid/Q``, 346 fF against 300 fF, and
  ``u_survivor_x.u_pred.u_macro/B_DOUT[16]``, 83 fF against 64 fF).

The ECO's own table read -0.503 ns for the same layout. On the ECO's own
extraction (``eco_output.slow.spef``), a session with the slow corner alone
in the func mode reads -0.1031 ns, as sign-off does, so the extraction
agrees and the ECO's session does not: it times the flow mode, with
``scan_en`` free, whose worst path ends on ``u_ring.chain[345]/SCE``
(-0.5027 ns in that mode alone). Its fast corner also differs. With slow and fast in one
session, hold at fast read -0.0167 ns, and with fast alone -0.0353 ns, the
sign-off figure. The stage therefore times each corner in a session of its
own (``eco_final_corner.tcl``), on parasitics extracted as the ECO extracts
them, with a nominal set for typical (``eco_final_extract.tcl``).

Commands of this OpenROAD build: ``insert_buffer``, ``replace_cell``,
``place_inst``, ``remove_buffers`` and ``repair_timing -sequence`` exist;
``size_cell`` and ``swap_pins`` do not (pin swaps come from
``repair_timing``). Registers are moved with ``dbInst setLocation`` and
their clock pins moved to another leaf with ``dbITerm disconnect`` and
``connect``.

Diagnosis
---------

Setup, ``align_q[26]``. The register stands at (523.2, 128.5) um, below
the SRAM column, and its logic at (551, 926) um, above
``u_sample_delay_x``. Upright wires cannot cross the SRAMs, so the last net
(``net12781``, from ``place12786``, an ``sg13g2_buf_8``) runs east on Metal5
along y = 916 um, down the strip east of the column on Metal4, and back
west along y = 131 um::

    NEW Metal5 ( 546720 916440 ) ( 801120 * )
    NEW Metal4 ( 891360 131040 ) ( * 597660 )
    NEW Metal5 ( 531840 131040 ) ( 891360 * )

That is 1,551 um of route and 349 fF. The buffer took 0.268 ns, the wire
0.232 ns, and the 0.499 ns edge at D raised the setup time to 0.480 ns.
``align_q[28]`` (1,046 um, +0.0003 ns) and ``align_q[23]`` (1,546 um,
+0.050 ns) stand the same way.

Setup, ``u_lms.p2_pair_q[55]``. A chain of about 30 gates from
``u_broadcast.next_pol``; sizes and pin swaps on the extraction.

Hold. ``u_survivor_x.record[33]/SCD`` is fed directly by
``u_recompute.tap_i[20]/Q``, 0.17 ns after its clock at fast, and its own
clock arrives 0.263 ns after the launching one. The other two
(``record[42]``, ``row_pred[6]``) are alike.

Clock slew. Each pin over the limit hangs, alone or in a pair, at the far
end of a leaf whose ``sg13g2_buf_16`` drives its other sinks close by.
``record[72]`` is under the limit and over the stage's threshold of 145 ps:

=============================================  ========================  ========  =============
leaf net                                       far pin                   distance  slew, typical
=============================================  ========================  ========  =============
``clknet_4_0__leaf_u_best_state.middle_clk``   ``middle_index[4]``       460 um    229.2 ps
``clknet_4_1__leaf_u_survivor_y.record_clk``   ``record[56]``            528 um    185.3 ps
``clknet_4_2__leaf_u_config.status_clk``       ``status[17]``            460 um    184.5 ps
``clknet_4_1__leaf_u_survivor_y.record_clk``   ``record[12]``, ``[13]``  324 um    171.1 ps
``clknet_4_10__leaf_u_survivor_y.record_clk``  ``record[71]``            369 um    151.8 ps
``clknet_4_2__leaf_u_survivor_x.record_clk``   ``record[72]``            368 um    148.7 ps
=============================================  ========================  ========  =============

The drivers are already the largest buffer, so the wire itself is the cause.

Electrical. ``place16029`` (``sg13g2_buf_4``) drives ``A_ADDR[6]`` of two
SRAMs, one 27 um away and one 310 um away, 266 fF in all. ``_26047_``
(``sg13g2_nand2_1``) drives 271 fF to one pin 340 um away.
``u_recompute.tap_valid`` (``sg13g2_sdfrbpq_1``, 300 fF limit) drives 346 fF
to loads 450 um north-west and 220 um east. ``B_DOUT[16]`` drives 83 fF to
a register 284 um east of the pin.

The fixes
---------

- Setup: ``repair_timing -setup -sequence "sizeup,swap"`` with 50 ps in
  hand on the extracted parasitics, before any new net exists (4 cells
  resized, 16 pin swaps; in its own view -0.103 to +0.007 ns, RSZ-0062).
- Registers far from their logic: each endpoint under 100 ps whose D net
  has one driver and over 1,000 um of route moves onto that route, beside a
  leaf of its own clock tree (the same source through buffers) that has
  room for one more sink and clocks no earlier; the clock pin moves to that
  leaf. The wire is then split between D and Q, and the register after it
  has the whole period.
- Slew and capacitance: pins above 97% of their limit. An SRAM output gets
  an ``sg13g2_buf_4`` beside its pin, a far SRAM input on a shared net gets
  one beside it, and a cell takes the next size of its family
  (``tap_valid`` to ``sg13g2_sdfrbpq_2``, ``_26047_`` to ``sg13g2_nand2_2``).
- Clock slew: the pins over 145 ps at typical are grouped within 60 um, and
  each group gets an ``sg13g2_buf_8`` at its centre on its own leaf. The
  antenna diodes stay on the long wire, which now ends at the new buffer.
  ``u_broadcast.next_pol`` (144.1 ps) is below that threshold and launches
  the ``p2_pair`` paths, which a later clock would slow.
- Hold: a scan input under 10 ps at fast gets an ``sg13g2_dlygate4sd1_1``
  beside it on its own branch, and so does one under 70 ps whose register
  gets a clock buffer.
- Legalisation with every unchanged cell locked, then the nets of changed
  cells, the nets of every pin whose net changed (pin swaps, moved clock
  pins) and the nets with Metal1 or Metal2 over a changed cell's new place
  lose their wires, the incremental global route plans them with Metal4
  closed over the SRAMs, and the detailed router routes them among the
  wires that stay. One round of diodes follows where an antenna breaks the
  rule.

Runs
----

``top_final_26`` (flow of 0df08a5). A buffer at the middle of the route of
``net12781`` (``sg13g2_buf_8`` at (890.9, 510.3) um) gained nothing:
``place12786`` took 0.250 ns, the new buffer with the first half of the wire
0.330 ns and the second half 0.037 ns, and the setup time fell to 0.361 ns,
0.978 ns in all against 0.980 ns. The stage also took every net of every
cell whose connections changed, 530 nets, with the reset and scan-enable
nets of every register whose clock or scan input moved, and routed 848 nets
again; ``_35989_`` upstream came back with 107 fF
instead of 91 fF. Setup read -0.200 ns on 4 endpoints.

``top_final_27`` (a47d58a). ``align_q[26]`` moved to (898.6, 310.0) um on
``clknet_leaf_150_clk_regs`` (2.805 ns at slow against 2.763 ns on its old
leaf), and only the nets of pins whose net changed were taken (63). Setup
read -0.053 ns on ``align_q[28]`` and -0.003 ns on ``align_q[23]``: the
sizing had lifted them over the 100 ps window in its own view, so they
stayed.

``top_final_28`` (aeeda3f). The window is taken before the sizing, and all
three registers moved (``align_q[28]`` to (629.8, 1001.7) um on
``clknet_leaf_83_clk_regs``). The detailed route ended clean, but three
nets broke the antenna rule (``u_recompute.align_q[23]`` at a cumulative
Metal3 ratio of 219 against 200), and the round of diodes routed
``net18161`` over an SRAM on Metal4::

    [INFO FLW-0207] 35 routing violations after the closing ECO's detailed route
          24    srcs: net:VSS net:net18161
           8    srcs: net:VDD net:net18161

The stage stopped. Its database before the round read +0.008 ns of setup.

``top_final_29`` (a0c55f5). The antenna round closes Metal4 over the SRAMs
and frees the held nets, as the ECO does: 7 diodes, 0 routing violations,
0 antenna nets. On its extraction: setup +0.0048 ns, hold +0.0176 ns at
fast, clock pins 141.8 ps at typical. Its sign-off
(``--out /var/cache/rsse/top26/so_1``) read the same setup and hold to the
picosecond and passed slack, clocks, DRC, LVS and routing, but found
``u_survivor_y.u_point_high.u_macro/B_DOUT[10]`` at 64.39 fF against
64 fF::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_survivor_y.u_point_high.u_macro/B_DOUT[10] 64.39 fF (at most 64)

That net was not touched. It read 64.39 fF on ``top_eco_25``'s parasitics
too, where sign-off named 2 pins, and the timer's ``-violators`` list and
its violation count in the stage's session left it out. The stage now
takes the pins from the timer's full report (``flow/rsse_top/limits.tcl``),
and so do the corner sessions.

``top_final_30`` (7fc8658). As ``top_final_29``, with the SRAM output
``B_DOUT[10]`` buffered and ``_38626_`` (97.3% of its slew limit) one size
up: 26 cells changed, 466 nets routed again, 5 antenna nets and a round of
9 diodes, then 0 routing violations and 0 antenna nets::

    [INFO FLW-0208] closing ECO: 26 cells changed, 466 nets routed again, 0 routing violations, 0 antenna nets

The changed cells:

- setup sizing: ``_30212_`` (``sg13g2_nand2b_2``), ``_41405_``
  (``sg13g2_nand2_2``), ``place16529`` (``sg13g2_buf_4``), ``place13684``
  (``sg13g2_buf_2``), and pin swaps on 16 cells;
- moved: ``align_q[26]`` to (885.1, 362.9) um and ``align_q[23]`` to
  (904.8, 310.0) um on ``clknet_leaf_150_clk_regs``, ``align_q[28]`` to
  (629.8, 1001.7) um on ``clknet_leaf_83_clk_regs``;
- electrical: ``tap_valid`` to ``sg13g2_sdfrbpq_2``, ``_26047_`` to
  ``sg13g2_nand2_2``, ``_38626_`` to ``sg13g2_nand2b_2``, and an
  ``sg13g2_buf_4`` beside ``B_DOUT[16]``, ``B_DOUT[10]`` and the far
  ``A_ADDR[6]``;
- 6 clock buffers (``sg13g2_buf_8``) and 7 delay cells
  (``sg13g2_dlygate4sd1_1``), the seventh on ``middle_index[4]/SCD``,
  whose clock is buffered.

Sign-off of top_final_30
------------------------

``signoff run signoff/rsse_top.toml --out /var/cache/rsse/top26/so_2 -j 4``
on the build of ``top_final_30``, not recorded: **SIGNOFF OPEN**, 30 checks
passed, about 28 minutes. The one class open is ``levels``, as the tile's
sign-off is open. Excerpts: ``runs/excerpts/rsse_top_signoff.txt``::

    setup/func/slow_1p08V_125C 0.000411 ns (at least 0), u_broadcast.next_pol$_DFF_PN0_/Q to u_lms.p2_pair_q[55]$_DFF_PN0_/D
    hold/func/fast_1p32V_m40C 0.019741 ns (at least 0), u_broadcast.bc_tap_q[21]$_DFF_PN0_/Q to u_broadcast.bc_tap_i[21]$_DFF_PN0_/SCD
    slew/func/typ_1p20V_25C 141.77 ps (at most 150), u_broadcast.next_pol$_DFF_PN0_/CLK; 0 of 5679 pins over
    capacitance/func/slow_1p08V_125C 0 pins over; worst place13180/X 286 fF (at most 300)

=================================  ==================  ==================
figure (sign-off)                  ``top_eco_25``      ``top_final_30``
=================================  ==================  ==================
setup WNS, slow                    -0.103 ns (2)       +0.0004 ns
setup TNS, slow                    -0.112 ns           0
hold WNS, fast                     -0.035 ns (3)       +0.0197 ns
hold WNS, typical                  +0.0028 ns          +0.0849 ns
hold WNS, slow                     +0.117 ns           +0.131 ns
clock pin slew, typical            229.2 ps (6 pins)   141.8 ps (0 pins)
slew pins, slow                    2                   0
capacitance pins, slow             2                   0
port skew, slow                    0.196 ns            0.195 ns
tile clock pins spread, slow       1 ps                0.9 ps
changed cells                                          26 and 9 diodes
signal wire                        3,561,041 um        3,565,709 um
placed cells                       38,012              38,037
power                              342.35 mW           342.38 mW
=================================  ==================  ==================

The tile clock pins read 1.382 to 1.383 ns at slow before and after (the
stage's CLOCK lines); their buffer was not touched.

After it, on ``top_final_30``:

- ``make scan-top``: SCAN PASS, 8 chains, 51,108 bits compared.
- ``python3 flow/scripts/ir_sum.py --top /var/cache/rsse/top26/so_2/ir``:
  worst VSS 5.00 mV (0.417%), VDD 4.61 mV (0.384%), IR SUM PASS.
- ``make flat-timing`` on the sign-off's netlist and parasitics: slow FAIL
  on the tiles' stage 1 (-0.854 ns in each tile), the shuffle +0.413 ns
  setup and +1.193 ns hold; fast PASS, 20 groups.

Not run: the hand-off views (``handoff_5`` is of ``top_eco_25``), a sign-off
with ``--record``, and a release run from a clean clone. The layout picture
was not drawn again, since 26 cells in the top do not show at its scale.

Still open
----------

- Setup at slow stands at +0.0004 ns on ``u_lms.p2_pair_q[55]``. Its path
  runs through some 30 gates, among them ``sg13g2_nand3_1`` and
  ``sg13g2_nand4_1`` cells, which the kit has in no larger size, and the
  sizing found nothing more to gain (RSZ-0062). Any later change near the
  ``u_lms`` stage 2 cells can take that margin.
- Hold at fast stands at +0.0197 ns on a scan input that this ECO did not
  touch (``u_broadcast.bc_tap_i[21]/SCD``).
- The tile's sign-off is open (setup -0.854 ns, stage 1), so ``levels``
  stays open at the top.
