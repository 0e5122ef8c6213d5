Top: SRAM shorts, south inputs and repair after global route
============================================================

``top_route_10`` (flow of dfa7482, tile by the early views of
``tile_cts_6``) ended its detailed route at 54 violations, read setup
-2.921 ns at slow on the final report's nominal extraction, and left 166
pins over the slew limit and 51 over the capacitance limit. This record
takes the three apart on that run's databases and gives the fixes and the
runs that judged them. Every run here has the tile by the same early views,
so its timing is an estimate.

Shorts over the SRAMs
---------------------

Of the 54 violations, 44 are shorts, 9 are Metal spacing and one is cut
spacing. All but one (a Metal2 spacing marker of ``net1609`` at the lower
edge of ``u_sample_delay_y``) lie on 10 nets:

::

    violation type: Short
        srcs: net:VDD net:net12038
        bbox = (455.4200, 1168.2950) - (455.6200, 1304.0000) on Layer Metal4
    violation type: Short
        srcs: net:VSS net:reset_0_382
        bbox = (450.6200, 1491.2750) - (450.8200, 1590.5700) on Layer Metal4

Each marker lies inside an SRAM, 284 um to 392 um from its west edge, where
the macro's own full-height Metal4 supply pins (``VSS!`` and ``VDD!``,
2.81 um wide) alternate with 1.82 um obstructions, 0.26 um apart. Of the
44 shorts, 39 are Metal4 wires on those pins (23 ``VSS!``, 16 ``VDD!``), 2
are Metal5 at a via to the SRAM grid's ``VDD`` strap, and 3 are with the
obstructions. The wires run the full height of a macro, 136 um.

The guides put them there. In the database that detailed routing read, the
10 nets have Metal4 guides across the pairs, for example ``net12038`` from
y 568.8 um to 1,317.6 um over three pairs. In ``route.guide``, which the
first global route wrote, the same net went round through the street west of
the column, and no net crossed a macro on Metal4 (two reached one gcell
inside a pin edge). The guides were
changed by the incremental routes after that route: the hold repair's and
those of ``repair_antennas``, which rerouted the 171 nets that took diodes
(``ANTENNA_341`` is on ``net12038``).

Two probes on ``top_route_10``'s ``5_1_grt.odb`` separated the cases:

* A full global route with the stage's settings: 0 overflows, 82 antenna
  violations (the diodes belonged to the earlier route), and no Metal4 guide
  across a macro (five one gcell inside a pin edge). After ``repair_antennas`` (153 diodes, 0 violations), ``net2097``
  and ``net12033`` had Metal4 guides across pairs 0 and 1 and 2, with
  ``-allow_congestion`` and without it alike.
* The same with one Metal4 obstruction of the top over each SRAM's outline:
  Metal4 resources 394,418 -> 393,506, 0 overflows, and after the antenna
  repair (87 violations, 2 left after 5 rounds) no Metal4 guide inside a
  macro.

So the full route keeps off the macros, while an incremental route can take
gcells with no capacity left, with ``-allow_congestion`` or without it
(``top_grt_14`` below shows it again with Metal4 closed). Over an SRAM, Metal4 is all obstruction or supply pin, with
gaps narrower than a wire and its spacing, so an obstruction over the
outline takes no track that a wire could use. It closed only 912 resources
that the router still counted, and did not stop ``top_grt_14``'s
incremental route: the route of every net after the repairs is the part of
the fix that counts.

Fix (``flow/rsse_top/sram_metal4.tcl``, ``global_routed.tcl``): the
routing stage puts that obstruction in before its first global route and
takes it out once the guides are made, so that no supply shape lies in an
obstruction of the routed layout. After the hold repair it routes every net
again, so that only the antenna repair's few nets are routed incrementally.
Before taking the obstruction out, the stage fails when a net has a Metal4
guide on a whole gcell inside an SRAM. On ``top_route_10``'s ``5_1_grt.odb``
the check names exactly the 10 nets of the markers. The ECO does the same
around its global route and its antenna repairs.

South sample inputs
-------------------

The worst setup path of ``top_route_10``, on the final report's extraction:

::

    Startpoint: in_valid (input port clocked by clk)
    Endpoint: u_input.slot_q[8]$_DFF_PN0_
       2.900    6.016 ^ input external delay
       0.632    6.655 ^ hold17995/X (sg13g2_dlygate4sd3_1)
     2 0.183  1.154  0.904    7.560 ^ input2106/X (sg13g2_buf_1)
     8 0.068  0.435  0.656    8.306 ^ place17528/X (sg13g2_buf_1)
     9 0.357  2.246  1.727   10.041 ^ place17525/X (sg13g2_buf_1)
     1 0.296  1.863  1.426   11.849 ^ _27071_/Y (sg13g2_inv_1)
                             12.087   data arrival time
                             -2.921   slack (VIOLATED)

The sample pins stand at x 321 um to 431 um on the south edge, under SRAM
pair 0, and the input registers (``u_input.slot_*``) stood at y 461 um to
476 um, in the channel above that pair, beside their loads. Every port net
went round the pair, and the repairs after placement, on Steiner estimates
that cross the pair, had left ``sg13g2_buf_1`` cells on 0.18 pF to
0.36 pF. The input budget leaves 7.27 - 0.22 - 2.9 = 4.15 ns for the port
to the register's setup.

Fix (``flow/rsse_top/south_registers.tcl``, from ``crossing.tcl``): before
global placement, the registers that a south input reaches through logic
alone are found from the ports (31 at ``FB_TAPS`` = 3) and placed in the
rows below the SRAM column nearest their pins' mean x, held FIRM through
global placement like the edge cells and released after it. The logic
between port and register follows them. No RTL change is needed.

After the tree of ``top_grt_12`` (placement estimates at sign-off's
scaling), the worst port path into ``u_input`` has +0.474 ns
(``in_valid`` to ``u_input.slot_pol``), with three ``sg13g2_dlygate4sd3_1``
hold cells (2.2 ns) on it, and the worst hold slack into ``u_input`` at
fast is +0.113 ns. The registers' own outputs now cross pair 0: the worst
path from ``u_input`` after the tree is ``slot_pol`` to
``u_sample_delay_x.next_address[7]`` at -0.112 ns.

Repair after global route
-------------------------

The flow repaired slew, capacitance and setup only after placement and
after the tree, on Steiner estimates, and at global route it repaired hold
alone. Global routing takes nets round the pairs and through the cluster's
channels. The worst capacitance pin, ``u_broadcast.bc_tap_i[15]`` (an
``sg13g2_sdfrbpq_1`` at the cluster's west edge), drives two row drivers
310 um and 340 um away, and global route sent both branches east over the
tiles on Metal5, along the vertical channel between them on Metal4 and back,
about 4 mm: 0.727 pF in the final SPEF against the 0.30 pF limit. The
broadcast registers are 26 of the 51 capacitance violators, and they and
the row drivers' inputs 71 of the 166 slew violators.

The top's estimates also took the platform's nominal figures, while
sign-off scales capacitance by 1.12 at slow, and the tile's flow already
did the same (``flow/lib/rc.tcl``).

We tried repairing slew and capacitance (20% margins) and setup on
global-route parasitics, before the hold repair:

* Setup repair stayed 300 iterations on one endpoint
  (``u_lms.p2_pair_i[33]``, -1.164 ns) in 8 minutes without gain, and
  ``top_grt_11`` was stopped there.
* ``repair_design`` found 154 slew and 102 capacitance violations and
  inserted 225 buffers. It places them along each net's global route, over
  the tiles and their channels, where no row is. Detailed placement failed
  on 76 of them with its default window (``top_grt_12``, DPL-0036), and
  with the placement stage's 2,000 um window it moved cells up to 1,851 um
  (``top_grt_14``). Setup at slow went from -4.256 ns to -6.627 ns (TNS
  -417 to -2,453 ns), with 101 slew and 35 capacitance pins left (worst
  ``wire19203/A``, 6.196 ns).
* The incremental route after that repair left 51 nets with Metal4 guides
  across the SRAMs although Metal4 was closed there, and the stage's own
  check stopped ``top_grt_14``. An incremental route that may overflow
  takes gcells without capacity.

So the flow repairs hold alone at global route again, then routes every net
again with the stage's rounds, and only the antenna repair routes
incrementally after that. The top
keeps ``flow/lib/rc.tcl`` as its estimates. Slew and capacitance on the
detoured nets are left to the ECO on extracted parasitics, and the
broadcast register's detour is open (see Open below).

Hold after routing
------------------

The worst hold paths of ``top_route_10`` at slow end on scan inputs of
``u_survivor_x``'s row registers, launched from other branches of the tree.
The capture clock comes late through the row branch's clock gate:

::

     1 0.177  1.118  1.080    2.974 ^ u_survivor_x.u_row_gate.u_cell/GCLK (sg13g2_slgcp_1)
     4 0.165  0.119  0.501    3.474 ^ clkbuf_0_u_survivor_x.row_clk/X (sg13g2_buf_16)
                              -0.390   slack (VIOLATED)

The gate stood at (480, 457) um, above pair 0, and the root buffer of its
branch at (810, 329) um, beside the pair, where the tree put it at the
centre of the branch's registers on both sides of the pair. The gated
branch of ``u_best_state`` drives 0.034 pF in 0.268 ns. On ``top_grt_11``'s
tree, 27 gates had their root more than 100 um away, up to 547 um
(``u_survivor_y.u_row_gate``). The kit has no stronger clock gate.

Fix (``flow/rsse_top/cts_post.tcl``): after the tree, each clock gate's
root buffer moves beside its gate. On ``top_grt_11``'s tree, with placement
estimates, ``u_survivor_x.u_row_gate``'s output then arrives at 1.941 ns
with a 0.130 ns slew, against 2.244 ns and 0.572 ns.

Runs
----

All runs are on the RTL after the recompute change and on the tile's early
views (``tile_cts_6``). The views in ``early_views_pins``, which were to
carry the re-spaced east pins, are byte for byte the same files (their note
says the new pin plan failed at global route), so no run changed views.
Global and detailed routing ran on 4 threads through a local change of
``NUM_CORES`` in ``route.mk``, which is not committed.

.. list-table::
   :header-rows: 1

   * - run
     - flow
     - result
   * - ``top_grt_11``
     - south registers, SRAM Metal4 closed, sign-off scaling, slew,
       capacitance and setup repair at global route
     - stopped in the setup repair
   * - ``top_grt_12``
     - setup repair out, clock gate roots beside their gates
     - detailed placement failed on 76 repair buffers
   * - ``top_grt_13``
     - the repair's window from ``DETAIL_PLACEMENT_ARGS``
     - the stage does not get that variable
   * - ``top_grt_14``
     - window written out
     - setup -6.627 ns after the repair, 51 nets across the SRAMs
   * - ``top_grt_15``
     - hold repair alone, every net routed again before the antennas
     - global route complete, no guide across an SRAM
   * - ``top_route_15``
     - detailed route and final report of ``top_grt_15``
     - 2 violations after 20 iterations

Figures of the tree and of global route, slow setup and both holds on the
flow's estimates (``top_grt_10`` at nominal RC, ``top_grt_15`` at sign-off's
scaling):

.. list-table::
   :header-rows: 1

   * - figure
     - ``top_grt_10``
     - ``top_grt_15``
   * - after the tree: setup, hold slow, hold fast (ns)
     - -0.209, -0.020, +0.010
     - -0.209, +0.043, +0.006
   * - global route rounds, wire length
     - 19, 4.66 m
     - 43, 5.05 m (5.21 m after the second route)
   * - Metal4 guides across an SRAM before detailed routing
     - 10 nets
     - 0
   * - global route: setup (ns)
     - -1.875
     - -4.075
   * - global route: hold slow, fast (ns)
     - +0.056, -0.176
     - -0.140, -0.123
   * - recovery at slow (ns)
     - +2.28
     - +0.34
   * - pins over the slew and capacitance limits
     - 55, 27
     - 362, 105

The worst setup path at global route in ``top_grt_15`` no longer starts at
a south pin. Closing Metal4 over the SRAMs took away the tracks that the
earlier routes had counted over the supply pins at the macros' pin edges:
the first route needed 43 rounds (its last overflows were single gcells
with no vertical capacity just inside ``u_sample_delay_x``'s pin edge), and
the wire grew by 8%. Together with the 12% scaling, slew and capacitance at
global route are far worse than in ``top_grt_10``, on the same nets:
broadcast registers and row drivers, and two-pin nets that the placer made
short across a pair (``_29583_`` to ``u_sample_delay_x.next_address[7]``,
0.348 pF on an ``sg13g2_xnor2_1``).

Detailed route
--------------

``top_route_15`` routed ``top_grt_15`` in 20 iterations on 4 threads, in
25.4 minutes (``top_route_10``: 80 minutes on 8 threads). Violations after
each iteration: 9,014, 3,641, 3,112, 129, 43, 18, 16, 16, 5, 3, then 2 to
the end (``top_route_10``: 154 after iteration 5, 124 of them shorts with
the supplies, and 54 at the end). The two markers left are one short:

::

    violation type: Short
        srcs: net:VSS net:net13105
        bbox = (165.0200, 868.4150) - (165.2200, 872.0000) on Layer Metal4

a Metal4 stub of ``net13105`` 3.6 um inside ``u_sample_delay_x``'s pin
edge, on a ``VSS!`` pin. It lies in the gcell of the pin edge, which is
mostly channel, so the guide check does not cover it. After routing, 20
nets break the antenna rule (31 in ``top_route_10``).

Timing on the final report's nominal extraction, tile by its early views
(``flow/rsse_top/timing.tcl``):

.. list-table::
   :header-rows: 1

   * - figure
     - ``top_route_10``
     - ``top_route_15``
   * - routing violations
     - 54 (41 shorts with the supplies)
     - 2 (1 short with ``VSS``)
   * - setup at slow, TNS (ns)
     - -2.921, -95.6
     - -4.742, -583.5
   * - south inputs into ``u_input`` (ns)
     - -2.921
     - +0.120 (hold +0.240 at fast)
   * - worst output port (ns)
     - +0.951
     - -0.901 (``out_i[1]``)
   * - hold at slow, fast (ns)
     - -0.390, -0.222
     - -0.095, -0.243
   * - recovery at slow (ns)
     - +3.03
     - +2.47
   * - pins over the slew and capacitance limits
     - 166, 51
     - 484, 126

The worst setup path now runs from ``u_input.slot_pol`` to
``u_sample_delay_x.next_address[0]``; 5.54 ns of it is one
``sg13g2_o21ai_1`` driving 0.51 pF on a net that the placer made short
across a pair. Of the 484 slew pins, 256 are broadcast registers and row
drivers and 81 are SRAM pins; 74 of the 126 capacitance pins are
broadcast registers.

Results of the three faults
---------------------------

* SRAM shorts: fixed at the cause, 54 to 2 violations; one short is left
  at an SRAM pin edge.
* South inputs: fixed, -2.921 to +0.120 ns on the same budget, with no RTL
  change. The output ports, which were not moved, fell to -0.901 ns.
* Slew, capacitance and setup on detoured nets: not fixed. The cause is
  the repairs' Steiner estimates across the pairs and tiles; the repair at
  global route that we tried made setup worse and was taken out. Hold at
  slow improved from -0.390 to -0.095 ns with the clock gate roots, and is
  not closed; at fast the worst path moved to ``u_recompute`` scan inputs
  (-0.243 ns).

Open
----

* Nets detoured after placement: repair at global route needs buffers in
  the top's rows only. Two ways not tried: keep the nets whose guides cross
  the cluster out of ``repair_design`` and size their drivers, or run
  ``repair_design`` with a wire-length limit that no span over a tile
  meets. The broadcast registers' branches run through the vertical channel
  because the edge strip's vertical tracks are full; one register for each
  tile row would need an RTL change.
* The output ports: the ``u_output`` registers may need to stand beside
  their pins as the input registers do.
* The short at the pin edge of ``u_sample_delay_x``.
* The global route stage is slower: with Metal4 closed over the SRAMs the
  first route took 15 minutes, and the second route, the repairs and the
  antennas another 27 (``top_grt_10``: 3 and 3).

Not run: no ECO, GDS or sign-off run (they need the routed tile), so the
ECO's use of the obstruction and the guide check is untested; no
``make ci``; no flat recursion report. The CI floorplan and scan check
passed on ``top_grt_12``'s placement (``check_floorplan.py``: 0 targets
missed), and ``signoff run --early`` on the top's netlist of these runs
gave SIGNOFF PARTIAL with lock, constrained, exceptions and sdc passed.
