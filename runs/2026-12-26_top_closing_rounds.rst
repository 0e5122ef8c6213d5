Closing ECO of the top in rounds
================================

The closing ECO (``make top-eco-final``) closed main's top (``top_final_30``)
but not the top that the release run ``release_1`` placed from a clean clone
on the same input (``runs/2026-12-26_release_1.rst``). That top's sign-off
after the closing ECO missed setup by 0.416 ns, hold by 0.030 ns and port
skew by 25 ps. The stage must close the top from whatever placement the flow
gives, so it was reworked on a copy of ``release_1``'s build (worktree
``top31``, from 7d4c3fa) and started each time from ``release_1``'s
database of ``top-eco-fix`` (``6_1_fill_fixed.odb``). The runs are
``top_final_31`` to ``top_final_38``; ``top_final_35`` and ``top_final_37``
repeat the stage on main's top. The tile was not run again.

What the misses were
--------------------

Read from ``release_1``'s sign-off reports and from sessions with the slow
corner alone on its extraction (the stage's own sessions give sign-off's
figures: -0.4157 ns and -0.0303 ns in both).

- Setup, ``u_best_state.u_input_gate.u_cell/GATE`` (-0.416 ns): the enable
  of a clock gate, 3.4 ns of it in three stages that each drive a long wire
  from a weak output. ``u_survivor_y.delay_own[9]`` (``sg13g2_sdfrbpq_2``)
  drives 491 fF at 1.56 ns of slew, then ``_28071_`` (``sg13g2_nor3_2``,
  the largest) 174 fF in 1.45 ns, then ``_28078_`` (``sg13g2_nand2b_2``)
  309 fF in 0.94 ns.
- Setup, ``u_lms.p5_scaled_q[1]`` to 55 ``u_lms.p6_step`` registers (-0.20
  to 0 ns): about 30 gates, with ``sg13g2_a22oi_1`` ``_20731_`` driving 88
  fF to a buffer beside its loads (0.94 ns) on seven of them. The launching
  bank (behind ``u_lms.u_p5_gate``) is clocked at 2.938 ns and the
  capturing one (``u_lms.u_p6_gate``) at 2.275 ns: the p6 registers see
  their clock 0.66 ns before the p5 registers, and the p5 bank's clock
  passes one more buffer (``delaybuf_11_clk``, 0.184 ns) than it needs.
- Setup, ``u_lms.p6_pol`` to ``u_lms.tap_y[134]`` (-0.137 ns):
  ``sg13g2_nand3_1`` ``_23120_`` at (628, 1431) um drives 186 um of wire
  to a buffer at (815, 1442) um beside its load (0.63 ns).
- Hold at fast, 13 endpoints, up to -0.030 ns: south inputs
  (``in_i[4]`` to ``u_input.slot_i[4]``) and register-to-register paths
  at D pins, which the stage's hold fix, made for scan inputs alone, did
  not take.
- Port skew: ``u_recompute.tap_i[12]``, the first register of a scan
  chain, is clocked through ``clock_split_28`` (0.485 ns) after a leaf
  buffer that drives 490 fF, 0.525 ns after the mean of the port
  registers.

What the stage does now
-----------------------

``flow/rsse_top/eco_final.tcl`` keeps its sizing, register moves, SRAM-pin
and clock-pin buffers and scan-input delay cells, and adds:

- Weak drivers. The driver pins of the worst path into each endpoint under
  the setup margin (0.05 ns) whose slew at slow is over 0.45 ns, taken on
  the extracted parasitics before the sizing. A weak driver whose one load
  is a buffer over 40 um away gets that buffer beside it (at least
  ``sg13g2_buf_8``); any other gets a new ``sg13g2_buf_8`` or, over 1 ns of
  slew, ``sg13g2_buf_16`` beside it, driving all its loads. A net with pins
  west of an SRAM's east edge both below the SRAM and above it is left
  alone (see the runs below).
- Clock gate banks. For each ``sg13g2_slgcp_1``, the worst setup slack into
  its bank (D and scan pins and its own enable) and out of it, and the
  bank's hold slack at fast from the fast session. A bank that misses on
  what it captures and has room on what it launches gets up to three
  ``sg13g2_buf_16`` in front of its gate's clock pin (0.11 ns at slow,
  0.06 ns at fast each), no more than the launched paths and the captured
  paths' fast hold allow. A bank that misses on what it launches and has
  room on what it captures has its gate's clock pin moved up one buffer of
  the tree, where the fast hold of its launched paths allows. This is
  useful skew on the banks that the RTL's clock gates make.
- Port registers. A port register clocked more than 0.35 ns after the mean
  of its clock's port registers (arrivals with derates; sign-off holds
  0.5 ns without them) moves to a leaf of its own tree within 150 um whose
  buffer arrives near the mean.
- Hold. Inputs under 10 ps of hold slack at any of the three corners get a
  delay cell beside them: scan inputs as before, functional inputs where
  the slow setup slack at the pin is over 1 ns.
- Routing. Violations left after a detailed route: the signal nets that
  the report names lose their wires and are routed again, up to twice.

``eco_final_corner.tcl`` now lists every register input under 70 ps of hold
at each corner, each bank's hold at fast, the port registers' arrivals, and
a count of misses: setup at slow, hold at each corner, clock pins over
150 ps at typical, slew, capacitance and port registers over 525 ps (with
derates). ``make top-eco-final`` runs rounds: extraction, the three corner
sessions, and the ECO, while misses remain, up to three ECO rounds; the
sessions after the last round give the stage's figures.

Runs
----

All on ``release_1``'s ``6_1_fill_fixed.odb`` but ``top_final_35``. Misses
are those counted by the corner sessions before each round's ECO.

``top_final_31``
  First form (one round ran). 14 weak-driver buffers and 7 moves, banks
  ``u_best_state.u_input_gate`` and ``u_lms.u_p2_gate`` three buffers later
  and ``u_lms.u_p5_gate`` 0.174 ns earlier, 109 cells changed. The
  detailed route after the antenna round ended at 2 shorts between a new
  buffer's net and a VSS strip on Metal4, and the stage stopped. The port
  register list took names from the timer, which the database did not
  find, so it held only the 16 registers without brackets.
``top_final_32``
  The same with routing violations routed again. Two nets shorted with the
  SRAM's supply pins on Metal4 at the bottom edge of
  ``u_survivor_y.u_pred`` (y 1453.6 to 1458.4 um) in every try: 4, then 8
  violations. One was a clock leaf that runs from below that SRAM to above
  ``u_survivor_y.u_point_high``; the other the net of a buffer that the
  weak-driver rule had moved to its driver. Destroying their wires and
  routing them again on their guides kept the same Metal4 guides, and in a
  fresh session neither ``global_route -start_incremental`` with pins
  disconnected and connected again nor ``grt::add_net_to_route`` routed
  them again (``Routed nets: 0``). Stopped.
``top_final_33``
  Nets whose pins' box overlapped an SRAM left alone (14 of 21 weak
  drivers); port registers grouped by clock. Misses 105, 25, 16, then 3:
  setup -0.104 ns at slow on ``u_lms.tap_y[134]``, whose weak driver the
  box test had left alone although its route runs round the SRAM's east
  end. The second round's bank delay on ``u_lms.u_p2_gate`` broke hold at
  fast on that bank's scan inputs (-0.060 ns), which the bank's hold figure
  left out; the next round's delay cells mended them.
``top_final_34``
  The SRAM test as above (pins below and above an SRAM, west of its east
  edge), scan pins in the banks' hold, hold inputs from every corner.
  Misses 105, 2, then 0 after two rounds; setup +0.0355 ns at slow, hold
  +0.0099 ns at fast, clock pins 140.3 ps at typical, no slew or
  capacitance pin. Sign-off (``--out`` of its own): SIGNOFF FAIL, 28
  passed: port skew 0.531 ns on ``u_recompute.tap_i[12]`` (limit 0.5 ns),
  a register that the stage's list left out because its port path ends at
  a scan input, and ``record``: 14,502 endpoints under exceptions against
  the 14,484 recorded for ``top_final_30``. DRC, LVS, routing, antennas,
  electrical, slack and power (342.9 mW) pass.
``top_final_35``
  Flow of ``top_final_34`` on main's top (``top_eco_25`` with its route
  fix, worktree ``top31m``): misses 19, then 0 after one round; setup
  +0.0030 ns at slow, hold +0.0175 ns at fast, clock pins 141.8 ps at
  typical. Not signed off.
``top_final_36``
  Port registers with scan inputs from a port (566b08f). Misses 105, 2,
  then 0 after two rounds. The first round moved ``u_recompute.tap_i[12]``
  from 3.245 ns (0.414 ns after the mean of 2.831 ns, with derates) to
  ``clknet_leaf_165_clk_regs`` (2.900 ns), 67 um away. Sign-off
  (``--out`` of its own): SIGNOFF FAIL, 29 passed. Slack, clocks (port
  skew among them), electrical, DRC, LVS, routing, antennas, IR, gate
  simulation and power (342.89 mW) pass; ``levels`` is open on the tile;
  ``record`` fails on 14,502 endpoints under exceptions against the 14,484
  recorded for ``top_final_30`` (the release run records its own figures).
  Setup +0.0336 ns at slow, hold +0.0096 ns at fast.
``top_final_37``
  Flow of 566b08f on main's top: misses 19, then 0 after one round; setup
  +0.0030 ns, hold +0.0175 ns at fast, clock pins 141.8 ps; no port
  register moved. Not signed off.

``top_final_38``
  Flow of cbf16ec, which closes Metal4 over each SRAM's edge rows during
  the ECO's global routes (made for ``release_2``, whose first closing ECO
  try stopped on 5, then 7 shorts of ``net16202`` with
  ``u_sample_delay_y``'s supply pins; ``runs/2026-12-26_release_2.rst``),
  on ``release_1``'s placement again. The first round stopped with 2 shorts
  of ``net14050`` with VSS on Metal4 at (657.0, 1453.6 to 1458.4) um,
  inside the bottom edge of ``u_survivor_y.u_pred``, after both detailed
  routes and both tries to route it again. So closing the edge rows does not
  keep the router's wires out of an SRAM's edge: it moved the miss from one
  placement to another. The cause, why the detailed router runs Metal4
  over the SRAM's supply pins in the 4.8 um inside its bottom edge, is not
  found.

Results
-------

The figures are the corner sessions' (``FINAL`` lines), which gave
sign-off's setup and hold to the picosecond on ``top_final_34``.

===============  ==========  ===========  ===========  ==========  ==========
run              rounds      setup, slow  hold, fast   clock, typ  misses
===============  ==========  ===========  ===========  ==========  ==========
input            --          -0.4579 ns   -0.0462 ns   --          105
``top_final_33`` 3           -0.1038 ns   +0.0092 ns   --          3
``top_final_34`` 2           +0.0355 ns   +0.0099 ns   140.3 ps    0
``top_final_35`` 1           +0.0030 ns   +0.0175 ns   141.8 ps    0
``top_final_36`` 2           +0.0336 ns   +0.0096 ns   140.3 ps    0
``top_final_37`` 1           +0.0030 ns   +0.0175 ns   141.8 ps    0
===============  ==========  ===========  ===========  ==========  ==========

Sign-off of ``top_final_36`` agrees: setup +0.033583 ns, hold +0.009619 ns.

Weaknesses
----------

- The SRAM test leaves weak drivers whose nets span an SRAM to the other
  fixes (7 of 21 in the first round of ``top_final_36``); a placement whose
  misses lie on such nets alone would not close here.
- The hold margin after the ECO is 10 ps at fast; the stage aims at 0.
- The miss count is the stage's own estimate of sign-off's checks: it
  missed the port register in ``top_final_34``, and counts port registers
  from its own list.
- Three ECO rounds at most; ``top_final_33`` needed more than three with
  the earlier rules.
- Rerouted nets near an SRAM's bottom edge can short with its supply pins
  on Metal4 in every detailed route (``top_final_31``, ``top_final_32``,
  ``release_2``'s first try, ``top_final_38``); the stage then stops.
