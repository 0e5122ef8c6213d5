Barbados-RSSE floorplan
=======================

The block is a 2 x 2 cluster of ``rsse_tile`` partitions beside the top's own
logic. Every tile is the same hardened layout, drawn for the north-west
position and placed as NW R0, NE MY, SW MX and SE R180, so that each tile's
local south-east corner lies at the cluster centre. This note covers the tile
and the budgets at its ports.

State tile
----------

Outline
~~~~~~~

The tile is square at 58% starting utilization. We size it from the
synthesised netlist with every flip-flop counted at the area of its scan twin.
Synthesis buffers are left out, because the floorplan removes them.
``flow/scripts/tile_outline.py`` writes the die and core boxes after each
synthesis.

* The die side is a multiple of 3.36 um, the least common multiple of the
  0.48 um vertical and 0.42 um horizontal track pitches. A mirrored tile then
  keeps its pins on the top's tracks.
* The core margin is 7.68 um (16 sites) across and 7.56 um (2 rows) along.
* The outline is frozen with the RTL. Until then it follows each synthesis.

Synthesis counts, buffers and ties aside. The first count set ``FB_TAPS``;
the current RTL computes the corrected sample in stage 1 and only selects in
stage 2.

.. list-table::
   :header-rows: 1

   * - figure
     - current, ``FB_TAPS`` = 3
     - first, ``FB_TAPS`` = 3
     - first, ``FB_TAPS`` = 4
   * - logic cells
     - 32,951
     - 28,693
     - 33,624
   * - flip-flops
     - 1,356
     - 1,420
     - 1,540
   * - clock gates
     - 0
     - 2
     - 2
   * - synthesis buffers (removed at the floorplan)
     - 10,243
     - 8,852
     - 10,485
   * - cell area with scan flip-flops
     - 370,873 um2
     - 335,846 um2
     - 387,890 um2
   * - die
     - 816.48 um x 816.48 um
     - 779.52 um x 779.52 um
     - 833.28 um x 833.28 um

The current tile is 1.8 times the plan's 18,000 cells and about 100 um wider
than its 660 to 715 um tile. Its core is 801.12 um x 801.36 um.

Pins
~~~~

``flow/rsse_tile/floorplan.tcl`` finds the ports by name and places them in
ordered groups. Every pin faces a channel: the local east edge faces the
vertical channel and the local south edge the horizontal one, in all four
orientations. The west and north edges hold no pins.

.. list-table::
   :header-rows: 1

   * - edge
     - from
     - ports, in order
   * - south
     - south-east corner, westward
     - ``clk`` 2 um from the corner, ``fto_d`` and ``sti_d`` bit by bit,
       then ``sto_v`` and ``sti_v`` bit by bit
   * - east
     - south-east corner, northward
     - ``fti_d`` and ``sto_d`` bit by bit, then ``sto_h`` and ``sti_h`` bit
       by bit, then ``bc_*``, ``sv_rec`` and ``pm_out``, ``rst_n``,
       ``tile_id``, scan and test

The diagonal pairs take every second track (0.84 um on Metal3, 0.96 um on
Metal2) and are placed pin by pin. The other groups lie 4 tracks apart (1.68
um and 1.92 um). At ``FB_TAPS`` = 3 the east edge holds 365 pins over about
600 um and the south edge 185 over about 290 um.

Every east pin escapes west on Metal3, and all of the tile's traffic enters
the south-east quadrant. Global route leaves 5 to 21 single Metal3 overflows
there (``tile_route_6``, ``tile_route_6a``), which the detailed router is
left to take. Each of these changes to spread that traffic made it worse:

* pins 5 tracks apart with the TopMetal1 straps ending 138 um short of the
  east edge: 111 overflows, 85 of them Metal3 round the corner
  (``tile_route_6b``);
* a partial placement blockage holding the 130 um corner to half density
  (0.46 against 0.77 elsewhere after global placement): the post-tree
  repair then lost 3.1 ns when its buffer chains were removed
  (``tile_cts_7``), and with the chains kept global route left 27,927
  overflows in the ring round the blockage (``tile_route_6d``);
* the 181 east pins after the shuffle pairs 7 tracks apart, up to 791 um
  (``tile_grt_p``): global placement drew the result and control logic
  into the north-east corner, and global route left 1,695 overflows (988
  on Metal3) in both corners of the east edge.

With the pins as they are, detailed routing of ``tile_route_6c`` stopped at
123 violations after 30 iterations, all Metal2 to Metal4 shorts and
spacing in one 40 um x 80 um patch beside the broadcast pins (``bc_r_i``,
``bc_r_q``, ``bc_tap_i``), 5 um to 17 um east of the last TopMetal1 strap,
where the pins' escapes meet the first buffers of the broadcast, reset and
scan-enable trees. The routing stage now passes such violations to the
timing ECO (``routed.tcl``, at most 200), which gives every cell within
3 um of one a site of padding on each side and legalises before its repair
(145 cells on ``tile_route_6c``'s report), and routes the moved cells' nets
again with its own.

Each output lies beside the input of the same bit. In the mirrored neighbour
that input sits one pitch away, so every shuffle and feedthrough wire crosses
its 20 um channel with one jog. No signal enters the centre square, which
holds only the clock stub.

The feedthrough bit ``k`` enters ``fti_d`` at ``4 + 1.68 k`` um up the east
edge and leaves ``fto_d`` at ``6 + 1.92 k`` um along the south edge, so the
longest bit runs about 170 um inside the tile. ``floorplan.tcl`` places both
pairs nearest the corner for that reason.

Power grid
~~~~~~~~~~

* Metal1 followpins, 0.44 um wide, on every row.
* TopMetal1 straps, 2.2 um wide at a 75.6 um pitch. They are the tile's
  supply pins, and the top joins them from its TopMetal2 straps.
* Via stacks join Metal1 to TopMetal1. Metal2 to Metal5 carry only their
  landings, so Metal5 above the tile stays free for the top's signals.
* No ring: the tile abuts the top's channels.

A followpin is at most 37.8 um from a strap. At 0.1 mA a row, the Metal1
drop is under 1 mV, and the tile's share of the 3% limit goes to the via
stacks and the top's straps.

Routing
~~~~~~~

Signals route on Metal2 to Metal4. Metal5 is the top's.

Scan
~~~~

* Every flip-flop is swapped for its scan twin (``sg13g2_sdfrbpq_1`` or
  ``sg13g2_sdfrbp_1``) after the floorplan, before the power grid, with SCE on
  ``scan_en``.
* One chain runs from ``scan_in`` to ``scan_out`` through all 1,356
  registers, stitched after the first global placement. It is ordered by
  place, in 40 um bands that alternate direction.
* Clock gates come from the RTL as ``sg13g2_slgcp_1`` with SCE on
  ``scan_en``. The current tile RTL instantiates none.

Tile port budgets
-----------------

A path that crosses the tile boundary is one flat path: sender logic, top
wire, receiver logic. With the 7.27 ns period and 0.22 ns setup uncertainty,
the three share 7.05 ns. Each tile port carries the other side's share:

* input delay = sender's share + top wire;
* output delay = top wire + receiver's share.

Budgets count from the mean clock arrival at the tile's registers. Every
minimum delay is 0 ns, so each side keeps its own 0.05 ns hold margin.

Shuffle
~~~~~~~

The shuffle leaves the sender's stage 2 with no register (``sto_*``) and
enters the receiver's state register directly (``sti_*``).

* Receiver, 1.05 ns: input buffer, the wire to the state register and the
  scan flip-flop's setup (0.50 ns at slow). Placement measured 1.0 ns.
* Top wire, 0.20 ns: one hop across a 20 um channel (a few ps of RC), and up
  to 0.10 ns of clock arrival difference between the four tile clock pins,
  which the top balances from the centre.
* Sender, 7.05 - 0.20 - 1.05 = 5.80 ns: clock-to-output of the stage 2
  register, select and the output buffer.

So ``sti_*`` take a 6.00 ns input delay and ``sto_h``, ``sto_v`` a 1.25 ns
output delay.

Feedthrough
~~~~~~~~~~~

A diagonal state takes two hops and the east neighbour's feedthrough: sender
stage 2, hop, ``fti_d`` to ``fto_d``, hop, receiver. The feedthrough gets
0.35 ns, two buffers (the first one strong) and up to 170 um of wire. That
share comes out of the diagonal sender's, since stage 2 left 0.74 ns unused
at placement.

.. list-table::
   :header-rows: 1

   * - port
     - budget
     - derivation
   * - ``sto_d``
     - output delay 1.80 ns
     - hop 0.20 + feedthrough 0.35 + hop and receiver 1.25
   * - ``fti_d``
     - input delay 5.45 ns
     - diagonal sender 5.25 + hop 0.20
   * - ``fto_d``
     - output delay 1.25 ns
     - hop 0.20 + receiver 1.05
   * - ``sti_d``
     - input delay 6.00 ns
     - 5.45 + feedthrough 0.35 + hop 0.20

The arc ``fti_d`` to ``fto_d`` thus has 7.05 - 5.45 - 1.25 = 0.35 ns, and the
diagonal sender keeps 7.05 - 1.80 = 5.25 ns.

Port loads and drivers
~~~~~~~~~~~~~~~~~~~~~~

The tile's constraints drive and load every port as the top does, with the
top's extraction of ``top_eco_7`` as the source of the per-length figures.
There, ``records[86]`` carried 2.183 pF over 9,042 um of routed wire at the
slow corner, 0.241 fF/um with coupling and the 1.12 scaling. We take that
figure for Metal5 over a tile, where the broadcast and result nets run in
dense parallel rows.

.. list-table::
   :header-rows: 1

   * - ports
     - what the top connects
     - load or driver
   * - ``sto_*``, ``fto_d``
     - one channel hop (about 25 um of Metal2 or Metal3) and the
       neighbour's input buffer
     - 15 fF (6 fF wire, 5 fF pin, margin)
   * - ``sv_rec``, ``pm_out``, ``scan_out``
     - the vertical channel, 840 um of Metal5 over the west tile and a
       repeater at the cluster's west edge, about 890 um
     - 280 fF (215 fF wire, 10 fF pin, 25% margin)
   * - ``sti_*``, ``fti_d``
     - the neighbour's output buffer over one hop
     - ``sg13g2_buf_2``
   * - ``bc_*``, ``rst_n``, ``scan_in``
     - a strong repeater at the cluster's west edge over about 890 um of
       Metal5: 0.68 kohm/mm and 215 fF give a far-end transition of about
       0.2 ns at slow
     - ``sg13g2_buf_1``, weaker than the repeater, so the tile's input
       buffer is sized for a slow edge
   * - ``clk``, ``scan_en``, ``test_mode``, ``tile_id``
     - the top's clock tree, test pins and ties
     - ``sg13g2_buf_4``, 15 fF

Broadcast and results
~~~~~~~~~~~~~~~~~~~~~

Every tile pin faces a channel, so the broadcast and result pins of both
tiles of a row stand in the vertical channel at the same heights. The top
drives each broadcast net into a row from one cell at the cluster's west
edge, level with the pins, across the west tile on Metal5. That span is
about 860 um: 0.59 kohm and 74 fF at the flow's Metal5 values (about 210 fF
with coupling at sign-off's extraction, section Port loads and drivers),
about 0.1 ns of wire delay, with the register, the edge driver and skew on
top. A result leaves its tile over the same span to one repeater at the
edge.

* ``bc_*``: 4.50 ns input delay. The tile keeps 2.55 ns for the input
  buffer, the wire to its edge register and setup.
* ``sv_rec``, ``pm_out``: 4.50 ns output delay. The tile keeps 2.55 ns for
  clock-to-output of its result register and the output buffer.

Reset, tile number, scan
~~~~~~~~~~~~~~~~~~~~~~~~

* ``rst_n``: 3.50 ns input delay from the top's synchroniser. The tile keeps
  3.55 ns for a reset tree to 1,356 registers (fanout 8, four levels) and
  recovery.
* ``tile_id``: 0.50 ns, tied in the top.
* ``scan_in``, ``scan_out``: half the period (3.60 ns) in functional mode.
  In shift mode every port has 20 ns of the 40 ns period on each side,
  except the diagonal chain, which crosses three tiles: the sender has
  15 ns to ``sto_d`` (output delay 25 ns), the feedthrough ``fti_d`` to
  ``fto_d`` 10 ns (input and output delay 15 ns), and the receiver 15 ns from
  ``sti_d`` (input delay 25 ns).
* ``scan_en`` and ``test_mode`` are held by case analysis in the sign-off
  modes. The flow leaves them free at 3.60 ns, so that shift paths get hold
  repair.

Tile after placement
--------------------

Placement is timing driven. ``repair_timing`` runs once after detailed
placement and once after the clock tree. It strings buffers one after another
on side paths, each with a single load, and on the earlier RTL these chains
added up to 4 ns to the shuffle outputs. After each repair the flow removes
every such chain and repairs again with sizing, pin swaps and cloning only
(``flow/lib/repair.tcl``).

The clock tree uses clusters of 8 sinks and buffers at most 100 um apart,
since the kit's fanout limit of 8 holds on clocks too. After the tree the
flow reads the SDC again, so that port budgets count from the tree's mean
arrival, and repairs against them.

Measured on the current RTL, with scan flip-flops, 5% derates, 0.22 ns
setup uncertainty and placement parasitics. Clocks are ideal after placement
and propagated after the tree.

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - placed
     - after the tree
   * - outline
     - square
     - 816.48 um x 816.48 um
     -
   * - starting utilization
     - 58%
     - 57.8%
     -
   * - utilization
     -
     - 75.7%
     -
   * - setup WNS, slow
     - -0.36 ns or better after placement
     - -0.349 ns
     - -0.795 ns
   * - setup TNS, slow
     -
     - -5.05 ns
     - -25.9 ns
   * - setup WNS, fast
     -
     - 0.545 ns
     - 0.492 ns
   * - hold WNS, slow
     -
     - 0.285 ns
     - 0.136 ns
   * - hold WNS, fast
     -
     - 0.087 ns
     - 0.002 ns

Worst path of each recursion section after placement, slow:

.. list-table::
   :header-rows: 1

   * - section
     - start
     - end
     - slack
   * - stage 1, R1 to R2
     - ``state_register[134]``
     - ``stage2_scaled_i[139]``
     - -0.349 ns
   * - stage 2, R2 to R1 in the tile
     - ``stage2_path_metric[15]``
     - ``state_register[13]``
     - 2.012 ns
   * - stage 2, R2 to the shuffle output
     - ``stage2_path_metric[15]``
     - ``sto_h[13]``
     - 0.739 ns
   * - shuffle input to R1
     - ``sti_d[37]``
     - ``state_register[181]``
     - 0.045 ns

Stage 1 now binds. Stage 2 leaves 0.74 ns of its 5.80 ns unused, and the
receiver uses all of its 1.05 ns.

On the earlier RTL we tried two synthesis settings:

* ABC's area script ignores the clock period: with a 5.0 ns target it gave
  the same 28,693 cells.
* ABC's speed script gave 26,795 cells but a 809.76 um die, and -3.35 ns
  against -1.03 ns with the area script, both after the first timing repair.

The flow keeps the area script.

Run times on 4 threads: synthesis 31 s, floorplan 10 s, global placement
104 s, repair and detailed placement 323 s, clock tree with its repair 598 s.

Estimate to sign-off
--------------------

The flow's parasitic estimates take the platform's per-layer figures with
sign-off's corner scaling (capacitance times 1.12 at slow, 0.88 at fast,
``flow/lib/rc.tcl``), so that the figures below compare with sign-off's
extraction. The tile's worst setup slack at slow, stage by stage:

.. list-table::
   :header-rows: 1

   * - stage
     - earlier pass (nominal estimates)
     - feedthrough pass (sign-off scaling)
   * - after the tree's repair
     - +0.009 ns (``tile_eco_10``'s tree)
     - -0.044 ns (``tile_cts_6``; -0.003 ns at nominal)
   * - global route, stage 1
     - not recorded
     - -0.710 ns (``tile_route_6``)
   * - global route, worst path
     - not recorded
     - -1.533 ns, tap multiples detoured round the east pins
   * - routed, sign-off extraction, before the ECO
     - -1.124 ns (``tile_route_4``)
     - not run yet
   * - sign-off after the ECO
     - -1.563 ns (``tile_eco_10``)
     - not run yet

So the loss from the tree to global route is about 0.7 ns on stage 1 and
1.5 ns on nets that global route detours, and the tree's repair cannot reach
its 0.40 ns margin: stage 1 is full at the tree already. Setup repair at
global route recovered 1.05 ns but left 72 overflows (``tile_grt_r``).

The top's worst setup slack at slow in the ninth pass, with the same
scaling:

.. list-table::
   :header-rows: 1

   * - stage
     - run 20
     - run 21
   * - after the tree's repair (1.0 ns margin in run 21)
     - -0.088 ns (``top_cts_20``)
     - -0.347 ns (``top_cts_21``)
   * - end of global route
     - -1.276 ns, TNS -259.0 ns
     - -1.311 ns, TNS -141.4 ns
   * - routed, ECO's extraction, before the ECO
     - -2.898 ns
     - -3.619 ns
   * - sign-off after the ECO
     - -4.257 ns (``top_eco_20``)
     - -0.481 ns (``top_eco_22``)

The top loses about 1.2 ns from the tree to global route and 1.6 to 2.3 ns
more to detailed routing, mostly on nets whose drivers the routed load
overruns (an ``sg13g2_nor2_1`` on 0.265 pF in ``top_route_20``). The ECO
recovers it by sizing on the extraction and by repairing slew and
capacitance on its own route with 50% margins
(``runs/2026-12-26_ninth_pass.rst``). Global routing takes Metal2 at 0.45
(``flow/rsse_top/route_layers.tcl``): at 0.65 the router had no upright
room beside the SRAM column and took nets over the tiles to the channel
between them.

Top routing over the macros
---------------------------

Global routing takes every Metal4 obstruction of a macro as a blockage of
Metal5 in each routing cell that it touches. The top's own obstructions do
not have this effect. We measured it on the top's placed database with two
routing iterations:

* The routed tile's abstract carries the tile's Metal4 wiring across the
  whole tile, and Metal5 above the four tiles had no capacity: 523,411
  Metal5 routing resources and 35,400 Metal5 overflows.
* Without the tile's Metal4 obstructions the figures were 1,347,974 and 115.
  A 200 um x 200 um Metal4 obstruction in the tile took away the Metal5
  resources above it and nothing else.
* An earlier abstract carried Metal2 to Metal4 only as strips under the
  tile's TopMetal1 straps. Those strips gave walls of Metal5 cells without
  capacity at the 37.8 um strap pitch.

With 30 iterations on the same database:

.. list-table::
   :header-rows: 1

   * - Metal4 obstructions seen by global routing
     - overflow
     - Metal4
     - Metal5
     - global route
   * - tile and SRAM
     - 21,030
     - 5,595
     - 3,298
     - 4.6 m
   * - SRAM only
     - 4,977
     - 2,494
     - 1,118
     - 4.2 m
   * - neither (top-level obstructions in their place)
     - 797
     - 679
     - 85
     - 4.2 m

Of the last 797, 596 lie on vertical routes over the SRAM pairs next to
their pin edges, and 116 over the tiles.

So the tile's abstract must carry no Metal4 obstructions, and the top
closes Metal4 over each tile's whole footprint itself
(``flow/rsse_top/floorplan.tcl``). No tile pin lies on Metal4, so the tile's
pins stay reachable. The SRAM's Metal4 obstructions close Metal5 above them
in the same way: in the R0 and MX pairs these are upright strips 1.8 um to
26 um wide.

We also tried the SRAMs upright (R90 and R270) in four columns with three
vertical logic channels. Metal5 above an upright SRAM is then closed over its
whole area by its Metal4 obstructions. With those obstructions replaced by
top-level ones, the upright columns still left 48,272 overflows after 30
iterations, 42,744 of them on Metal4, and 10.2 m of global route against
4.2 m for the pairs. Every vertical route through the SRAM rows had to use
three 137 um channels, each also packed with logic, so the flow keeps the
pairs.

The SRAM's Metal4 obstructions are now the top's own: the flow reads the
kit's LEF through a run-time copy without them (``flow/scripts/sram_lef.py``)
and the floorplan creates the same rectangles over each SRAM. The same
rectangles also show why no wire crosses a pair upright. Every gap between
the SRAM's Metal4 supply stripes is closed by a Metal4 bar 47.3 um to
53.2 um from the pin edge, and Metal2 and Metal3 are closed over the whole
macro. About 220 nets have pins on both sides of the busiest pair, so they
go round the column's ends. Three changes follow from the congestion maps
of the second pass (``runs/2026-12-24_second_pass.rst``):

* An 80 um routing street, free of cells, between the core's west edge and
  the SRAM column. The column stood against the core's edge, and only its
  east side was open.
* Each SRAM pin edge stands 0.8 um inside a 7.2 um routing cell that is
  otherwise channel. A pin lies 0.26 um inside the edge, and where its
  routing cell was mostly macro, it had no Metal2 left. The pair gap is
  8.46 um so that both macros of a pair meet this.
* The clock tree's non-default rules are taken off before global routing.
  One root net over pair 1 counted 200 tracks in each cell that it crossed.

.. list-table:: Top global route, overflow
   :header-rows: 1

   * - run
     - floorplan
     - rounds
     - overflow
   * - ``top_cts_2``
     - SRAM Metal4 obstructions in the top
     - 20
     - 17,027
   * - ``top_grt_p1``
     - as ``top_cts_2``, clock rules off
     - 30
     - 3,809
   * - ``top_route_3``
     - street
     - 30
     - 3,606
   * - ``top_route_4``
     - street, pin edges on the routing grid, Metal3 adjustment 0.25
     - 50
     - 2,010

Of the last 2,010, 1,825 lie round the channel between pairs 0 and 1, which
holds the logic of survivor memories X pred and X point_low. Its horizontal
tracks are too few, and wires escape over the macros on Metal5 through the
dead-end Metal4 gaps. Channels of unequal height (1.5 times the mean for
that channel, 0.6 for the top one) were tried once (``top_place_w``).
Detailed placement failed on six cells. Five of them stood in the tile
cluster's horizontal channel and east margin, 1,200 um to 1,730 um from the
nearest row, beyond the 1,000 um displacement limit. The limit is now
2,000 um.

Placement density
~~~~~~~~~~~~~~~~~

The channel between pairs 0 and 1 held 69,000 um2 of cells on about
85,800 um2 of rows, about 80%. The end channels held 10,617 um2 and
5,899 um2. The cells fill 51% of the column's free area, but the target
density of 0.75 rose to 0.80 with timing-driven buffering, and the placer
packed the middle channels to that (``top_route_5``: 1,988 overflows).
Three global-route probes on the same netlist (``runs/runs.csv``) separate
the causes:

.. list-table:: Top global route probes, 30 rounds
   :header-rows: 1

   * - run
     - target density
     - SRAM channels
     - overflow
     - setup at the tree (ns)
   * - ``top_grt_c``
     - 0.75
     - 0.6 1.3 1.2 1.3 0.6
     - 549
     - -7.164
   * - ``top_grt_b``
     - 0.60
     - 0.6 1.3 1.2 1.3 0.6
     - 15
     - -0.547
   * - ``top_grt_a``
     - 0.60
     - equal
     - 14
     - -0.251

The target density is 0.60 (0.64 after buffering), and the channels stay
equal. ``SRAM_CHANNELS`` in the floorplan script takes five weights for a
later change.

Cluster centre
~~~~~~~~~~~~~~

All overflow left after ``top_grt_a`` lies at the tile cluster, on the
diagonal shuffle nets. Each channel arm holds 82 vertical tracks for 96
diagonal nets (see Pins above). The router sends the rest over the tiles on
Metal5 to the margins, where they can turn. A net that must change Metal5
rows over a tile jogs on Metal4, which the tile closes, and that is the
overflow. Detailed routing then draws the jog on Metal5 across the
neighbouring rows: a probe that carried 7 such overflows (``top_grt_e``)
held about 130 Metal5 shorts after 15 iterations, all on those nets.

* The cluster moves by whole tracks so that the tiles' channel edges stand
  0.96 um and 0.90 um inside routing cells that are otherwise channel
  (14 to 12 overflows).
* Metal5 keeps 0.05 of its tracks in reserve, not 0.15. It is 12% used,
  and its rows beside the channel were full where the tile's supply via
  stacks take tracks (12 to 7).
* Global routing runs up to 60 rounds. Overflow was 791, 22 and 9 after
  rounds 10, 20 and 30 (7 to 3).
* Metal2 at 0.55 gave 8, and Metal4 at 0.05 gave 4 (``top_grt_f``), so
  neither is kept.

The remaining overflows follow from the track budget at the centre, which
no tile pin plan meets:

* The centre square is 19.68 um x 19.74 um. Its four sides hold 82, 82,
  94 and 94 tracks that enter it: 352.
* There are 192 diagonal nets (48 for each tile at ``FB_TAPS`` = 3). Each
  starts on an arm and ends on another, since every tile's shuffle pins face
  an arm, and a wire over a tile runs on Metal5 alone, which is horizontal.
  So each diagonal net that stays in the channels enters and leaves the
  square: 384 crossings.
* At least 16 diagonal nets must therefore leave the centre, over the tiles
  on Metal5 to the cluster's margins, or jog between Metal5 rows over a
  tile's corner. The global router takes the first way; where the jog is
  left, it lies on Metal4 over a tile and is an overflow.
* Moving ``sto_d`` to another edge moves the shortage to another arm.
  Opening Metal4 over a tile's corner breaks the rule that top signals cross
  tiles on Metal5 only. Channels wider than 20 um break the channel limit.

Top cells at the cluster edge
-----------------------------

Span cells
~~~~~~~~~~

No top cell can stand over a tile or in a channel, so a net that reaches a
tile pin is split where the top's own rows end, at the cluster's west edge
(``flow/rsse_top/crossing.tcl``, before global placement):

* A net into the tiles gets one ``sg13g2_buf_8`` for each tile row.
* A tile's result output gets one ``sg13g2_buf_4`` repeater, which keeps
  the load on the tile's own output small.
* A tied tile input (``tile_id``) gets its own tie cell there.
* Nets between tiles (``sto_*``, ``sti_*``, ``fti_d``, ``fto_d``) get no
  top cell.

The span from the edge cell to the tile pins is dont_touch and unbuffered.
The rest of the net lies over the top's rows and is repaired like any other
net. The edge cells fill the rows against the edge westward from the row
nearest their pins, at most 60 um deep. They are held FIRM through global
placement and released after it, so that the repairs can size them. With
dont_touch on the cells themselves, port buffering refused to buffer
``scan_en`` and the scan ports in front of them (RSZ-0085), and the
placer's timing repair stopped on ``core_rst_n`` (RSZ-3006).

The 94 broadcast registers are held at the edge too, level with the
horizontal channel, so that each has two short branches, one to each row's
driver. Global placement then draws their input logic towards the edge.

.. list-table:: Edge cells, ``FB_TAPS`` = 3
   :header-rows: 1

   * - cells
     - count
   * - row drivers (``bc_*``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``)
     - 198
   * - result repeaters (``sv_rec``, ``pm_out``, ``scan_out``)
     - 324
   * - tie cells (``tile_id``)
     - 8
   * - broadcast registers
     - 94
   * - nets between tiles, no top cell
     - 736

The cluster also moves west by whole tracks, at most one routing cell, so
that the vertical channel's edges stand 0.96 um inside routing cells that
are otherwise channel, as the horizontal channel's do.

Core reset tree
~~~~~~~~~~~~~~~

The core reset reaches 4,059 registers of the top and, through the two row
drivers, the four tiles' ``rst_n``. The repairs built it from
``sg13g2_buf_1`` fanout buffers, and the fourth pass read recovery
-10.72 ns through them. The flow now builds the tree once, after global
placement (``flow/rsse_top/reset_tree.tcl``):

* Buffers that placement left on the net are removed.
* Leaves take up to 8 registers by place, the kit's fanout limit. Each
  level above takes 4 buffers, which keeps each net within a quarter of the
  area below it. With 8 a level, one net across the column carried 0.66 pF
  of wire.
* One root buffer beside the synchroniser's output drives the top level
  and both row drivers, so that the tiles' ``rst_n`` (3.50 ns budget)
  passes one buffer and its span.
* Each buffer gets the smallest size whose loads see at most 0.30 ns at
  slow, level by level from the leaves up.
* Every net and buffer of the tree is dont_touch, so that no repair, the
  ECO's included, adds to it. The ECO fails if a buffer on the tree drives
  a net that is not.

Shift mode uses the same tree: ``test_mode`` selects ``rst_n`` in place of
the synchroniser, at the root.

Clock tree
~~~~~~~~~~

The tree builder leaves no buffer on a stretch shorter than
``CTS_BUF_DISTANCE`` (300 um). In the fourth pass four gated branches had a
root buffer driving 16, and a level-5 buffer drove seven loads over
1,100 um of wire, 394.8 ps at typical at its registers. After the tree,
``flow/rsse_top/cts_post.tcl``:

* splits each clock net above fanout 8 into groups of 8 by place, one
  buffer for each;
* cuts each clock net whose register pins see more than 150 ps at slow into
  groups no wider than 60 um, and gives every group further than that from
  the driver a buffer at its centre (the flow times slow and fast, and slow
  is the stricter);
* places the tile clock's centre buffer and its repeaters in their row's
  orientation;
* stops the stage when the four tile clock pins are more than 0.10 ns
  apart at either corner, when a clock net is above fanout 8 or its register
  pins above 150 ps at slow, or when any cell's orientation is neither its
  row's nor the mirror of it.

A tile's ``clk`` pin carries 0.15 pF and feeds the tile's own tree, so the
slew rule covers register and clock gate pins only.

Timing ECO
~~~~~~~~~~

After its repair the ECO (``flow/rsse_top/eco.tcl``) destroys every signal
wire and routes all nets globally together, with the routing stage's
rounds. In a fresh session the incremental route had counted no usage of
nets that kept their wires, and 2,489 nets detoured in the fourth pass. The
detailed router takes every net again from its guides anyway. Diodes are
repaired on the global route and, for up to two rounds, after the detailed
route. ``eco_figures.txt`` in the ECO's report folder gives signal wire,
reset tree wire, slack and electrical counts before and after.
