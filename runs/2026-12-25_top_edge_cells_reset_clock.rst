Top: edge cells, reset tree and clock repair, to global route
=============================================================

``top_grt_8`` runs the top from synthesis to global route on the flow of
dda3117, with the tile views of the new pin plan (every tile pin on a
channel edge, feedthrough ``fti_d`` to ``fto_d``), written from the tile's
floorplan and tree. Four threads. Timing figures are estimates: placement
parasitics up to the tree, global-route parasitics after it. No detailed
route, ECO or sign-off run was made.

Edge cells and floorplan
------------------------

The floorplan moved the cluster 5.28 um west, so that both vertical channel
edges stand inside channel gcells::

    [INFO FLW-0113] tile edges 0.96 um above and 0.90 um below a gcell boundary
    [INFO FLW-0115] tile edges 0.96 um east and 0.96 um west of a gcell boundary
    [INFO FLW-0109] crossing nets: 736 between tiles; 198 drivers, 8 tie cells and 324 repeaters at the cluster's west edge; 94 registers beside them

The first try set dont_touch on the edge cells as well as on the spans.
Port buffering then skipped ``scan_en`` and the tile scan ports
(``RSZ-0085``, ``RSZ-0084``), and the placer's timing repair stopped::

    [ERROR RSZ-3006] Failed to insert buffer before loads for net core_rst_n

The cells are now held FIRM through global placement only; the span nets
alone stay dont_touch. The same try showed that ``global_connect`` skips a
dont_touch cell: the placed-design check failed on 1,044 open supply pins.

Core reset tree
---------------

::

    [INFO FLW-0162] 4059 reset loads, 2 tile row drivers, 666 placement buffers removed
    [INFO FLW-0163] core reset tree: 6 levels, 678 buffers (644 sg13g2_buf_2, 31 sg13g2_buf_4, 2 sg13g2_buf_8, 1 sg13g2_buf_16), worst slew 0.696 ns at slow

The worst slew is on the root net, which reaches both row drivers at the
cluster's west edge, 1,176 um apart; its global route is 5,112 um. With 8 loads at every level, one net
across the column carried 0.66 pF and read 0.77 ns behind an
``sg13g2_buf_16``, so the levels above the leaves take 4. Reading slews
straight after ``replace_cell`` gave the pin loads alone (0.08 ns where the
wire gave 2.6 ns), so the sizing estimates parasitics afresh before each
reading.

Clock tree
----------

The first tree of this netlist (``top_cts_8a``) stopped on the new check:
23 clock nets with register pins over 150 ps at slow, worst 0.343 ns, after
eight passes of one buffer for each net's far half (53, 42, 32, 27, 25, 23,
23, 22 splits). The survivors' gated leaf nets have registers up to 545 um
from their driver. Each such net is now cut into groups no wider than
60 um, with a buffer at the centre of each far group::

    [INFO FLW-0152] clock nets, pass 0: 179 split
    [INFO FLW-0152] clock nets, pass 1: 0 split
    CLOCK tile pins at slow: 1.659 1.660 1.659 1.660 ns, spread 0.002 ns
    CLOCK tile pins at fast: 0.796 0.797 0.796 0.797 ns, spread 0.001 ns
    CLOCK worst sink slew at slow 0.148 ns, limit 0.150 ns

No clock net is above fanout 8 and no cell is out of its row's orientation.
A probe with ``CTS_BUF_DISTANCE`` at 150 um split 181 nets in the same way
and raised the top registers' mean latency from 2.58 ns to 3.12 ns
(``top_cts_p``; its own check then stopped on 0.151 ns), so the distance
stays at 300 um.

Global route
------------

Overflow after rounds 10 to 80 was 198, 78, 18, 19, 14, 12, 10 and 8, all
on Metal4. The router then stopped (``GRT-0230``: congestion iterations
cannot increase overflow), in 32 minutes 34 seconds. Total wirelength
4,759,084 um. The 8 overflows lie at the pin edge of the ``delay_x`` SRAM
(y 857 um to 871 um), on recompute and best-state nets.

The corridor east of the SRAM column (x 810 um to 1,105 um) carries all
north-south traffic of the column, since no wire crosses an SRAM pair
upright. Across y = 1,100 um its gcell columns held 4 to 12 vertical Metal4
segments each (about 12 tracks after the 0.15 adjustment) and 1 to 9 on
Metal2. The router took 91 nets without a tile pin through the cluster's
channels and over the tiles on Metal5 instead: 36 broadcast branches, 15
``records`` and 12 ``metrics`` nets among them. The pins of ``bc_r_i[6]``
lie within a half-perimeter of 784 um; its guides run east along the
horizontal channel to the vertical channel and to the east margin, and back
west over the tiles, about 5.4 mm. The spans themselves took a median of
950 um of guides (522 spans).

.. list-table::
   :header-rows: 1

   * - figure
     - placed
     - after the tree
     - global route
     - after its hold repair
   * - setup WNS, slow (ns)
     - -0.054
     - -0.206
     - -1.258
     - -1.258
   * - setup TNS, slow (ns)
     - -0.113
     - -1.132
     - -118.6
     - -141.2
   * - hold WNS, slow / fast (ns)
     -
     - +0.047 / +0.026
     - -1.362 / -0.988
     - -0.515 / -0.421
   * - recovery WNS, slow (ns)
     - +3.257
     - +2.908
     - +0.836
     - +0.349
   * - removal WNS, fast (ns)
     - +0.612
     - +0.423
     - -0.180
     - +0.090
   * - pins over slew / capacitance limits
     - 2 / 0
     - 2 / 0
     - 97 / 51
     - 96 / 53
   * - tile clock pins apart, slow (ns)
     -
     - 0.002
     - 0.007
     - 0.007

Placed figures come from ``make top-timing`` (clocks ideal, so hold there
means nothing). Before the hold repair, the fourth pass (``top_route_7``)
read setup -4.535 ns and hold -0.406 ns at slow on the same stage.

- The worst setup path at global route starts at ``u_broadcast.next_pol``,
  which synthesis shares with the LMS, and reaches ``u_lms.p2_pair_i[36]``
  through six fanout buffers: the broadcast's tap multiplexers now stand at
  the cluster's west edge, beside their registers.
- ``u_recompute.total_q[17]`` reads -0.725 ns (-4.535 ns in
  ``top_route_7``): two wires of 0.09 pF and 0.22 pF round an SRAM pair,
  then 14 alternating ``nand2`` and ``nand3`` stages of the carry-propagate
  add. ``part_row_i[47]`` reads -1.138 ns, through an ``sg13g2_nand4_1``
  driving 0.211 pF at 3.74 ns slew.
- The hold repair inserted 7 buffers and stopped (``RSZ-0064``). The worst
  endpoints are survivor X row registers on scan inputs, whose gated clock
  arrives 0.9 ns after the launching registers at fast: the gate
  (``sg13g2_slgcp_1``) drives 0.22 pF at 0.55 ns slew to its branch, and a
  split buffer 0.42 pF away adds 0.67 ns. Removal on the same registers
  read -0.180 ns before the repair, +0.090 ns after it.
- Slew and capacitance: the worst is ``cluster_driver_14/A``, 4.94 ns, on
  the detoured ``bc_r_i[6]`` (0.694 pF at its register).

Recompute
---------

The recompute's total stage adds seven carry-save rows of 19 bits
(``rsse_carry_save``: four full-adder levels) and ends in a plain ``+``,
which synthesis maps as a ripple carry of alternating ``nand2`` and
``nand3`` stages. With ideal wires the path is 3.85 ns on the synthesised
netlist (+2.98 ns), about 1.4 ns of it in the carry chain. Its registers stand in two channels with an SRAM pair
between: the 180 ``part_row`` registers about y = 476 um (channel 1), the
``total`` registers about y = 892 um (channel 2), and every path between
them goes round the pair's east end. The product stage before it (8-way
select of the tap multiples into ``part_row``) spans the same gap.

- RTL: register the tree's two rows (``rsse_carry_save`` has them as
  ``rows``) and add them in the next cycle. The recompute has two plain
  alignment stages (the result is ready at edge ``c + 221``, out at
  ``c + 223``), so the latency stays 224 cycles. Or end the tree in
  ``rsse_prefix_adder``, as the tile's corrected sample does. With four
  post-cursor taps the tree takes nine rows, still four levels.
- Floorplan: hold ``u_recompute`` in the middle channel between the two
  delay SRAMs, where its samples arrive.

Shift mode at placement: recovery +15.290 ns at slow; the one setup miss is
``rst_n`` to ``ring_out`` through a ring register's asynchronous clear,
-3.684 ns, which sign-off also reports (``top_eco_7``, -8.78 ns).

Checks seen to fail
-------------------

On ``top_grt_e``'s database (older netlist and tile views), the clock tree
checks failed 51 times, the centre buffer among them::

    CHECK FAIL tile_clock_buffer_4 not in its row's orientation

The ECO's reset tree check failed on the routed ``top_grt_e``, whose reset
net had fanout buffers from the repairs, and passed on ``top_grt_8``::

    the repair added 678 buffers to the core reset tree, such as place14997 place14989 place14987 place14990 place14996

On the placed database, ``make top-check`` (floorplan and scan targets)
misses 0 targets, and ``signoff run --early`` gives SIGNOFF PARTIAL with
lock, sdc, exceptions and constrained passing.

Not run
-------

Detailed routing, the timing ECO (its global route from scratch, antenna
rounds and figures table) and sign-off. The ECO's figures code and the reset
tree check ran alone on routed databases of earlier runs.
