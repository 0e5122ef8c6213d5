Fourth pass: top routed without overflow, centre buffer, timing ECO
===================================================================

Top: global route
-----------------

``top_route_7`` (flow of 07b448f) starts from ``top_route_6``'s tree.
The only change before detailed routing is 100 global-route rounds in place
of 60, since overflow was still falling (791, 22, 9, 5, 4 and 3 after rounds
10 to 60).

- Overflow was 3 after rounds 60 and 70, 2 after round 80, and 0 after
  round 86, where the router stops.
- Global route took 1,917 s. Wirelength rose from 4,314,520 um to
  4,436,769 um; Metal5 use from 11.84% to 12.69%.
- Timing at global route, before the hold repair: setup at slow
  -4.535 ns (``u_recompute.total_q[17]``), hold -0.406 ns at slow and
  -0.297 ns at fast. After 8 hold buffers: -0.188 ns and -0.105 ns.
- 522 diodes at the tiles' nets; the antenna check found 0 nets.

Top: detailed route
-------------------

20 iterations, 60 minutes 36 seconds on 8 threads. Violations after each:
15,683, 3,048, 2,780, 509, 398, 371, 351, 340, 314, 294, 222, 182, 170, 130,
124, 106, 100, 251, 140, 111, 105.

After iteration 10, 215 of the 222 were shorts (183 on Metal5, 37 on
Metal4, 2 on Metal2) and 7 were Metal spacing. 282 of their net references
were ``state_d`` nets, 32 ``bc_tap_i`` and 11 ``bc_r_i``. They lay in rows
of Metal5 beside the horizontal channel, over the south tiles' corners and
in the margin west of the cluster. A typical one::

    Short  net:bc_r_i[0] net:state_d[79]
           (2,028.28, 895.76) - (2,028.48, 895.96) on Metal5

The router draws a diagonal net's change of Metal5 row as an upright
Metal5 jog over the tile, and the jog crosses the broadcast nets that run
east to the south-east tile's pins in the same rows. Global route, with no
overflow left, had planned those nets in the rows; the rows hold the south
tiles' broadcast inputs (``bc_*``, next to the channel on the mirrored tiles)
and the diagonal nets that leave the centre (``doc/floorplan.rst``, Cluster
centre).

Top: centre clock buffer
------------------------

The final report stopped on the supply check::

    [WARNING PSM-0039] Unconnected instance tile_clock_buffer_4/VDD at location (1960.080um, 955.832um).
    [ERROR PSM-0069] Check connectivity failed on VDD.

``flow/rsse_top/cts_post.tcl`` places the tile clock's centre buffer FIRM in
R0. Its row, ``ROW_247`` (952.56 um to 956.34 um), is MX since the cluster
moved 2.10 um north in ``top_route_6``, so the buffer's VDD rail lay on the
row's VSS followpin (956.12 um to 956.56 um) and its VSS rail on VDD. No
other cell of the 75,020 differed from its row. The timing ECO now flips
any such cell in place and routes its nets again (``flow/rsse_top/eco.tcl``).

Top: timing ECO
---------------

``top_eco_7`` (flow of d4c739d) repairs
``top_route_7``'s filled database with parasitics extracted as sign-off
extracts them.

Before the repair, at slow: setup -7.07 ns, TNS -373.95 ns; hold
-0.31 ns. The worst path::

    u_tile3/sv_rec[14] (rsse_tile)   fanout 4   2.183 pF   slew 13.679 ns   9.990 ns
    u_survivor_y.record[86]/D                               slew 14.973 ns   3.393 ns
    slack -7.073 ns

The net ``records[86]`` leaves the south-east tile's east edge at
(2,809, 611) um and feeds both survivor record registers, pol Y's at
(661, 1,411) um and pol X's at (861, 270) um. It is routed 9,042 um long.
The 24 ``sv_rec`` nets of ``u_tile3`` average 4,801 um. They are crossing
nets (``flow/rsse_top/crossing.tcl``): dont_touch and unbuffered, so the
repair cannot reach them (DR-14).

The repair:

- ``repair_design``: 103 slew, 15 fanout and 46 capacitance violations;
  40 cells resized, 22 buffers in 154 nets.
- ``repair_timing -setup``: 451 failing endpoints to 91, TNS -105.5 ns on
  its own estimate; WNS stays -7.073 ns on ``records[86]``.
- ``repair_timing -hold``: 530 endpoints, 511 hold buffers, -0.028 ns left.
- 2,202 cells changed and 4,121 nets lost their wires. The incremental
  global route rerouted 2,489 nets.

The detailed router took every net again from its guides: track assignment
of 105,585 vertical wires, 16,358 violations after the first iteration.
Two tries came first: one stopped on the FIRM buffer (ODB-0360: a FIRM cell
refuses a new orientation), and one set for 10 iterations was stopped in
its third. The ECO now runs the routing stage's 20.

Tile: density cap, routed
-------------------------

``tile_place_p`` (global placement with ``-routability_max_density 0.85``)
continued from its tree to detailed routing. The 2-hour limit stopped it in
iteration 16 at 71 violations (14,434, 7,584, 7,253, 2,395, 1,662, 1,230,
882, 674, 522, 461, 227, 190, 145, 124, 103, 86, 71), where ``tile_eco_10``'s
route reached 0 in 81 minutes. It is not adopted.

Tile: result output loads (DR-14)
---------------------------------

The tile's constraints load every output with 20 fF, so the flow drives
``sv_rec`` and ``pm_out`` with ``sg13g2_buf_1`` (68) and ``sg13g2_buf_2``
(12) in ``tile_eco_10``. A probe, ``tile_load_p``, loads those 80 outputs
with 0.5 pF (constraints alone; a work tree outside the repository):

- The repair drives them with ``sg13g2_buf_8`` (60) and ``sg13g2_buf_4``
  (20).
- Setup at slow after the tree is -0.018 ns, against +0.009 ns for
  ``tile_eco_10``'s tree read by the same script; hold +0.173 ns at slow,
  +0.024 ns at fast.

Routed on, with the same flow:

- Detailed route ended at 0 violations.
- Setup at slow on the flow's parasitics, by the same timing script:
  -0.738 ns, TNS -19.6 ns, against -1.069 ns and -13.2 ns for
  ``tile_eco_10``'s route before its ECO. Hold +0.178 ns at slow, +0.033 ns
  at fast.
- The timing ECO read -1.21 ns on sign-off-style extraction, then its setup
  repair stopped::

      [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place20235/X' and net 'net20229' at grid (522000, 392400): found route to 1 pins, expected 4

The ECO starts an incremental global route in a fresh session; the repair
then asked it for a net that it had no route for. The probe has no
sign-off run.

Top: sign-off of the ECO
------------------------

``signoff run signoff/rsse_top.toml --record`` on ``top_eco_7``: SIGNOFF
OPEN, 22 checks pass (among them placement, structure, crossings, equiv,
bench, grid, parasitics, corners, constrained, sdc, exceptions, power,
macros, gatesim, rtl, ir, mutants). Open, each in ``signoff/pending``:

- routing: 175 Metal5 and 36 Metal4 shorts, 6 spacing markers.
- drc: M2.b 1, M3.b 2, M4.b 2, M4.e 2, M5.b 6, M5.e 1.
- lvs: 9 shorts, one of them VDD with VSS.
- antenna: 24 nets (worst ratio 548.6 against 200).
- slack: setup at slow -11.21 ns (574 of 11,561 endpoints), recovery
  -10.72 ns (3,857 of 5,069), hold -0.063 ns at slow, -0.055 ns at fast.
- electrical: 712 pins over the slew limit at slow (worst 13.38 ns on
  ``records[86]``), 95 over the capacitance limit, 4 clock buffers with
  fanout 16.
- clocks: slew at typical 394.8 ps against 150 ps on 95 pins.

The worst recovery path runs from the core reset synchroniser through the
ECO's new fanout buffers::

    u_reset_core.stage2/Q  -> _35143_ (a21o_1)    536 fF   slew 3.370 ns
                           -> fanout17472 (buf_1) 677 fF   slew 4.275 ns
                           -> fanout17471 (buf_1) 796 fF   slew 5.029 ns
                           -> place13947 (buf_1)  541 fF   slew 3.426 ns
    u_recompute.tap_i[16]/RESET_B                         slack -10.715 ns

Net lengths before and after the ECO (``odb`` wire length):

.. list-table::
   :header-rows: 1

   * - net
     - top_route_7 (um)
     - top_eco_7 (um)
   * - ``core_rst_n``
     - 906
     - 2,848
   * - ``net13942`` (``place13947``)
     - 420
     - 2,226
   * - all signal nets
     - 3,636,582
     - 3,878,704

In a fresh session, ``global_route -start_incremental`` knows no net's
usage: a probe on ``top_route_5``'s routed database read 0 demand on every
layer after it. The incremental route then plans the changed nets on an
empty grid, and the detailed router takes them round the real congestion.
A probe (``top_eco_p``, outside the repository) ran a full
``global_route`` in the ECO's session ahead of the incremental one. It
routed nothing::

    [INFO GRT-0001] Minimum degree: 2147483647
    [INFO GRT-0002] Maximum degree: 1
    [INFO GRT-0018] Total wirelength: 0 um
    [INFO GRT-0014] Routed nets: 0

The global router leaves out every net that has wires, and counts none of
their usage. Since the detailed router takes every net again from its
guides anyway, the next ECO destroys every signal net's wires after the
repair and runs a full global route (about 32 minutes at 100 rounds in
``top_route_7``) before the detailed route. The probe was stopped.

Own checks on ``top_eco_7`` with ``tile_eco_10``:

- Chain flush (``make scan-top``): SCAN PASS, 8 chains, 10,445 registers,
  8 SRAM macros.
- IR sum (``make ir-sum``): VDD 0.524% (u_tile2 and u_tile3), VSS 0.368%:
  passes.
- Flat recursion timing (``make flat-timing``): slow setup -3.442 ns on the
  diagonal shuffle u_tile3 (SE) to u_tile0 (NW), 0.610 ns of it top-level
  wire; every stage-1 path -1.563 ns; slow hold +0.908 ns; fast setup
  +3.241 ns, hold +0.321 ns.
