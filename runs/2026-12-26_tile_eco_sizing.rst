The tile's timing ECO: what it counts, and what sizing can reach
================================================================

``tile_eco_13`` left the tile at setup -0.854 ns at slow on 251 endpoints,
all of it on stage 1 of the recursion, after an ECO whose own count was
-0.681 ns. This record finds where the 0.17 ns went, shows that sizing and
pin swapping cannot take the tile further, and tries moves that place
buffers where the wires need them.

The probes ran the ECO's own steps (``eco.tcl`` up to the repair and the
legalisation) on ``tile_eco_12``'s routed database and the ECO's extraction,
in scratch sessions outside the repository, with OpenROAD at 4 or 8
threads. Each took under two minutes.

Where the ECO's count and sign-off's differ
-------------------------------------------

The same layout gives the same figure in every session we tried:

====================================================  ==========  =========
session on ``tile_eco_13``'s final layout             setup (ns)  TNS (ns)
====================================================  ==========  =========
sign-off, ``func``, slow                              -0.8536     -49.15
sign-off's SPEF, both corners loaded, ``func``        -0.8536     -49.48
sign-off's SPEF, the ECO's mode ``flow``              -0.8536     -49.49
the ECO's extraction (``eco_extract.tcl``), ``flow``  -0.8536     -49.49
====================================================  ==========  =========

(TNS in the last three rows is ``report_tns`` over every path group;
sign-off's counts the register endpoints of its setup item.) So the
extraction, its 1.12 scaling, the derates, the clock reconvergence credit
and the mode do not explain the gap, and neither do the antenna and fill
steps. The gap is in the repair's own view. After the repair of
``tile_eco_13``, reproduced exactly in a probe (95 resized, 231 pin swaps,
386 cells changed), ``report_parasitic_annotation`` read::

    Found 112 unannotated drivers.
    Found 545 partially unannotated drivers.

A resized or pin-swapped cell's nets lose part of their extracted network,
and the repair then times them with little or no wire. Along the worst
path, the net from ``_70485_`` (``sg13g2_a22oi_1``) had 6.2 fF at
sign-off and 3.0 fF (pin load alone) in the repair; ``_74829_``'s had 12.0
and 6.7 fF. Setting the estimator's source to ``placement`` or
``global_routing`` after the SPEF changed nothing, and an estimate made
before the SPEF stopped the repair (EST-0104, inconsistent parasitics
state).

Read again after the repair, the SPEF puts the wires back on every net
whose pins it still names:

=============================================  ==========  =========  =========
``tile_eco_13``'s repair                       setup (ns)  TNS (ns)   endpoints
=============================================  ==========  =========  =========
the repair's own count                         -0.681      -25.8      132
the same database, SPEF read again             -0.90       -42.55     204
sign-off after routing (``tile_eco_13``)       -0.854      -49.15     251
=============================================  ==========  =========  =========

``eco.tcl`` now reads the SPEF again after sizing and reports that figure
(FLW-0130), and chooses the later moves on it.

What sizing can reach
---------------------

Sizing stalls. The repair of the worst endpoint reaches -0.681 ns on its own
view in 38 of its iterations and holds there for the rest. On the
SPEF read again:

=====================================================  ==========  =========  =======
repair                                                 setup (ns)  TNS (ns)   changed
=====================================================  ==========  =========  =======
worst path, no margin (``tile_eco_13``)                -0.90       -42.55     386
the same, a second round on the SPEF read again        -0.90       -39.63
every endpoint, ``-repair_tns 100``, margin 0.10 ns    -0.90       -40.75     1,336
=====================================================  ==========  =========  =======

The repair of every endpoint triples the changed cells for 1.8 ns of TNS,
and the worst path does not move. The kit has one size of ``xnor2_1``,
``xor2_1``, ``nand4_1``, ``nand3_1``, ``a22oi_1``, ``a221oi_1`` and
``o21ai_1``, and two of ``nand2`` and ``nor3``. The worst path
(``state_register[182]`` to ``stage2_scaled_i[208]``, 40 gates) spends
1.76 ns in three of them:

* ``_70487_`` (``sg13g2_nand4_1``) at (623, 718) um drives 43 fF to
  ``place20524`` (``sg13g2_buf_4``) at (473, 714) um, 150 um away:
  0.74 ns;
* ``_74840_`` (``sg13g2_xnor2_1``) at (593, 427) um drives 45 fF to
  ``place14602`` (``sg13g2_buf_8``) at (742, 423) um: 0.52 ns;
* ``_69379_`` (``sg13g2_nand2_2``) drives 224 fF to six loads 110 um away:
  0.50 ns, and 0.30 ns in the ``sg13g2_inv_4`` after it, on its 0.72 ns
  edge.

The limit is placement, not size. Timing-driven placement left its buffers
beside their loads at the far end of long wires from one-size gates: 141
buffers on paths with less than 0.05 ns of slack stand 40 to 290 um from a
gate that is their only driver. An input buffer stands the same way:
``sti_h[39]``'s pin is at (839.3, 216.6) um and its buffer ``input169`` at
(828.0, 684.2) um, so the top's ``sg13g2_buf_2`` drives 0.22 pF of the
tile's wire (-0.36 ns at sign-off).

The moves
---------

``flow/lib/eco_moves.tcl`` finds them on the SPEF read again:

* ``far_buffers``: a buffer that is the only load of a gate and stands more
  than 40 um from it, with less than 0.1 ns of slack, moves onto its
  driver;
* ``far_input_buffers``: an input port's buffer more than 40 um from its
  pin, with less than 0.1 ns of slack, moves to the pin as an
  ``sg13g2_buf_8``;
* ``slow_gate_outputs``: a gate whose output edge is slower than 0.5 ns
  (0.4 in the second form), with less than 0.1 ns of slack, gets an
  ``sg13g2_buf_8`` beside it (``insert_buffer -net``);
* ``legalise_alone``: only those cells are legalised, with every other cell
  locked, so that each takes the nearest free site. The moved buffers
  landed 2 to 64 um from their drivers (most under 15 um), and no other
  cell moved. A plain ``detailed_placement`` after the same moves moved
  1,527 cells, 142 of them by more than 10 um.

Before routing, the moves are judged on a hybrid view: placement estimates
for the moved buffers' nets and the SPEF for every other net. Placement
estimates alone are far too hopeful here (-0.10 ns and TNS -0.67 ns on
``tile_eco_12``'s layout, against -1.31 ns extracted), so these figures
are estimates and probably read the moved nets short.

===============================================  ===========  =========  =========  =======
ECO form, hybrid view before routing             setup (ns)   TNS (ns)   endpoints  changed
===============================================  ===========  =========  =========  =======
sizing alone (``tile_eco_13``)                   -0.90        -42.55     204        386
+ 152 buffers to their drivers, 40 inserted      -0.34        -3.43      46         575
+ 25 input buffers to their pins, 77 inserted    -0.165       -2.26      34         631
===============================================  ===========  =========  =========  =======

Chained buffers on the remaining ``state_register[183]`` paths (three
``sg13g2_buf_16`` in series within 25 um, each with one load) were also
taken out in a probe (15 buffers, -0.165 ns and TNS -1.72 ns on the hybrid
view). In the ECO session their removal stopped the incremental router's
next start (GRT-0703, no segment at the pin), also with the merged net's
wires and guides cleared first, so it is not in the flow.

Runs
----

Every run was ``nice -n 10 make tile-abstract`` from ``tile_eco_12``'s
routed database (the stages before the ECO kept their keys), with the
ECO's 8 threads, beside a release run and the top's ECO.

``tile_eco_14`` (1a3359d): sizing as in ``tile_eco_13``, the SPEF read again,
152 buffers moved to their drivers and 40 inserted::

    [INFO FLW-0130] after sizing, on the extracted wires:
    worst slack max -0.90
    tns max -42.55
    [INFO FLW-0131] 152 buffers moved to their drivers, 40 buffers inserted at slow gates
    [INFO FLW-0128] 575 cells changed, 2764 nets routed again

The detailed route went 11,777, 3,668, 3,148, 1,990, 1,400, 1,123, 947,
777, 626, 478, 262, 186, 136, 98, 93, 93 over sixteen iterations of 2 to
8 minutes. The seventeenth (stubborn tiles) was at 58 violations after 14
minutes and 60%, so the route would not have ended in time for sign-off,
and we stopped it. ``tile_eco_15`` (da45c09) added the input buffers and
the 0.4 ns slew limit (631 cells changed, 3,115 nets) in a copy of the build
beside it. Its first iteration left 13,062 violations, and it was stopped
to give ``tile_eco_14`` the cores.

``tile_eco_16`` (9a18e13) keeps the moves to paths that miss by more than
0.1 ns::

    [INFO FLW-0131] 71 buffers moved to their drivers, 2 input buffers to their pins, 9 buffers inserted at slow gates
    [INFO FLW-0128] 466 cells changed, 2149 nets routed again

On the hybrid view before routing, a probe of the same steps (466 cells
changed, as in the run) read -0.262 ns, TNS -3.35 ns, on 55 endpoints
(worst ``state_register[85]`` to ``stage2_scaled_q[110]``). The detailed
route went 7,518, 2,252, 1,945, 1,070, 779, 727, 455, 370, 317, 246, 162,
129, 112, 103, 90, 72, 72 and then rose to 177 in the eighteenth
iteration. It was stopped there at 12:39, because the route, the antenna
rounds and sign-off could not end before this work had to stop. A second run
of the same commit in the same build (13:00 to 13:49, beside the release
run) gave the same changed cells and the same violation counts through its
fourteenth iteration (103), and was stopped to give the release run the
cores.

====================  =========  =======  ======  ====================  ================  =========
run                   commit     changed  nets    hybrid setup / TNS    route             sign-off
====================  =========  =======  ======  ====================  ================  =========
``tile_eco_13``       368a434    386      1,771   -0.90 / -42.55 (a)    0 violations      -0.854 ns
``tile_eco_14``       1a3359d    575      2,764   -0.34 / -3.43         93, stopped       not run
``tile_eco_15``       da45c09    631      3,115   -0.165 / -2.26        13,062, stopped   not run
``tile_eco_16``       9a18e13    466      2,149   -0.262 / -3.35        177, stopped      not run
====================  =========  =======  ======  ====================  ================  =========

(a) the SPEF read again after ``tile_eco_13``'s repair; its own count was
-0.681 ns.

What is open
------------

* The ECO forms of this record stand on branch ``tile14`` (``flow/lib/eco_moves.tcl``
  and its calls in ``flow/rsse_tile/eco.tcl``). Main's flow keeps
  ``tile_eco_13``'s ECO until one of them is routed to the end and signed
  off, because the tile of record must be the one that the committed flow
  rebuilds.

* No form of the new ECO has been routed to the end, so none has a sign-off
  figure. The tile's best signed-off database is still ``tile_eco_13``
  (-0.854 ns). The hybrid figures are estimates, and the placement
  estimates in them read the relocated nets short.
* The detailed route is the cost. ``tile_eco_13``'s 1,771 nets routed
  again began at 5,025 violations, ``tile_eco_16``'s 2,149 at 7,518 and
  ``tile_eco_14``'s 2,764 at 11,777. Whether ``tile_eco_16``'s route ends
  within its 30 iterations or in the ECO's next padding round is not known.
  That run, to the end and through sign-off, is the next one.
* Sign-off's ``slack`` check also fails outside stage 1, and no ECO reaches
  that. In ``shift`` the feedthrough ``fti_d`` to ``fto_d`` misses by
  0.546 ns at slow, because both ports have 20 ns of the 40 ns period
  (``constraints/rsse_tile.sdc``, shift mode ports), so a combinational
  path through the tile has no time at all. The budget for that pair in
  shift needs a split that leaves the feedthrough its delay. In ``func``,
  ``sto_v[12]`` missed by 0.047 ns in ``tile_eco_13``.

Not run
-------

* Sign-off, the chain flush and the abstract on any run of this record: no
  run produced a routed database. The netlist of record is unchanged.
* Hold at fast after the moves was read only on the hybrid view
  (+0.02 ns).
