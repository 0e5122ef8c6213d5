Top: south output registers and repair on routed nets
=====================================================

``top_route_15`` left two faults at the top: the output ports at -0.901 ns
(``out_i[1]``) on the final report's nominal extraction, and slew,
capacitance and setup on nets that global route takes round the SRAM pairs
and through the cluster (setup -4.742 ns, 484 slew and 126 capacitance
pins). This record takes both apart on ``top_route_15``'s databases and
gives the fixes and the run that judged them. The tile is by its early
views (``tile_cts_6``) throughout, so every timing figure is an estimate.
Global routing ran on 4 threads through a local change of ``NUM_CORES`` in
``route.mk``, which is not committed. No detailed route was run.

South outputs
-------------

The worst output path of ``top_route_15``, on the final report's
extraction (``6_final.spef``), clock lines left out:

::

    Startpoint: u_output.out_i[1]$_DFF_PN0_
     8 0.040  0.052  0.235    3.766 ^ clkbuf_leaf_17_clk_regs/X (sg13g2_buf_16)
     3 0.462  2.910  2.116    5.885 ^ u_output.out_i[1]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
                    3.055    0.533    6.417 ^ output2122/A (sg13g2_buf_1)
     1 0.116  0.740  1.084    7.502 ^ output2122/X (sg13g2_buf_1)
                             -3.300    6.629   output external delay
                             -0.901   slack (VIOLATED)

The register stood at (166, 892) um, above pair 1, 1,000 um from its pin
at x 489 um on the south edge, and drove 0.46 pF round pair 0 with its own
``sg13g2_sdfrbpq_1``. The output registers had gone where their sources
are: of the 30, 14 stood in the channel above pair 0 (y 500 um to 560 um),
7 above pair 1 (y 890 um to 911 um) and 8 above pair 2 (y 1,319 um to
1,414 um); only ``out_pol`` stood below the column. The output budget
leaves 7.27 - 0.22 - 3.3 = 3.75 ns from the mean clock arrival to the pin.

Fix (``flow/rsse_top/south_registers.tcl``): the registers that drive a
south output through logic alone are found backwards from the ports (30,
one for each output) and held beside their pins in the rows below the SRAM
column, with the input registers, through global placement. The input
registers keep their places: the outputs' pins lie east of the inputs'
(x 436 um to 575 um against 321 um to 431 um), and the registers are placed
west to east in pin order.

Repair on routed nets
---------------------

``top_route_15``'s worst setup path, ``u_input.slot_pol`` to
``u_sample_delay_x.next_address[0]``, has 5.54 ns in one ``sg13g2_o21ai_1``
on 0.51 pF: a two-pin net that placement saw straight across pair 0 and
global routing takes round it. Of the 484 slew pins, 256 are broadcast
registers and row drivers, whose branches to the row drivers global route
takes through the vertical channel between the tiles, and 81 are SRAM
pins. The record of ``top_grt_14`` showed that ``repair_design`` on
global-route parasitics inserts buffers along each net's route, so that
on nets across the cluster they land over the tiles and legalisation moves
them up to 1,851 um.

Two ways were open: keep the nets whose guides cross the cluster out of
the repair and size their drivers, or repair with a wire-length limit that
no span over a tile meets. The second does not separate the cases: a
detour round a pair is as long as a span over a tile, and a limit short
enough to leave the spans alone would also leave the nets round the pairs,
which are the worst paths. So the first was taken.

Fix (``flow/rsse_top/global_routed.tcl``): after the first global route,
every signal net with a guide on a whole gcell inside the cluster's
outline is dont_touch for ``repair_design`` (20% slew and capacitance
margins, as in ``top_grt_14``). Each of those nets whose loads see more
than 1.0 ns then gets an ``sg13g2_buf_8`` beside its driver, or its driving
buffer becomes an ``sg13g2_buf_8``. Legalisation takes the placement
stage's window. The hold repair and the second full route follow as
before.

Run ``top_grt_16``
------------------

Both fixes, on the flow of ``top_grt_15`` otherwise. Placement, the tree
and global routing were rerun; the tile's views were not rebuilt.

The stage's own lines (``5_1_grt.log``):

::

    [INFO FLW-0174] 31 registers behind 24 south inputs and 30 in front of 30 south outputs held beside their pins
    [INFO FLW-0134] global route overflow 0, at most 10 pass on
    TIMING slow setup WNS -5.535 ns TNS -448.135 ns hold WNS -1.082 ns TNS -25.854 ns
    ELECTRICAL slew 285 pins, capacitance 86 pins, fanout 0 drivers over the limit
    [INFO RSZ-0034] Found 91 slew violations.
    [INFO RSZ-0036] Found 67 capacitance violations.
    [INFO RSZ-0039] Resized 13 instances.
    [INFO RSZ-0038] Inserted 144 buffers in 142 nets.
    [INFO FLW-0183] 104 nets across the cluster kept out of the repair: 72 buffers beside their drivers, 7 drivers sized to sg13g2_buf_8
    max displacement          246.7 u
    TIMING slow setup WNS -2.504 ns TNS -1331.061 ns hold WNS -1.082 ns TNS -25.677 ns
    ELECTRICAL slew 45 pins, capacitance 9 pins, fanout 0 drivers over the limit
    [INFO RSZ-0032] Inserted 12 hold buffers.
    TIMING slow setup WNS -5.836 ns TNS -1482.751 ns hold WNS 0.043 ns TNS 0.000 ns
    [INFO FLW-0182] global route after the repairs: overflow 1, at most 10 pass on
    TIMING slow setup WNS -2.501 ns TNS -461.629 ns hold WNS -0.180 ns TNS -0.222 ns
    TIMING fast setup WNS 1.778 ns TNS 0.000 ns hold WNS -0.159 ns TNS -20.186 ns
    ELECTRICAL slew 127 pins, capacitance 45 pins, fanout 0 drivers over the limit

Of the 72 buffers beside a driver, 63 follow broadcast registers
(``u_broadcast.bc_tap_i``, ``bc_tap_q``, ``bc_r_i``, ``bc_r_q``,
``bc_start``, ``bc_null``). Legalisation after the repair moved cells
25,779 um in all and at most 246.7 um (``top_grt_14``: 165,122 um and
1,851 um). The estimate after the hold repair's incremental route is the
worst of the stage, as in ``top_grt_15`` (-5.363 ns there); the full route
after it takes the detours of that incremental route away.

Figures at the end of the stage, global-route estimates at sign-off's RC
scaling, against ``top_grt_15`` (same flow without the two fixes):

.. list-table::
   :header-rows: 1

   * - figure
     - ``top_grt_15``
     - ``top_grt_16``
   * - after the tree: setup, hold slow, hold fast (ns)
     - -0.209, +0.043, +0.006
     - -0.346, +0.043, +0.011
   * - first route: setup (ns), slew and capacitance pins
     - -4.256, 283, 90
     - -5.535, 285, 86
   * - end of stage: setup, TNS (ns)
     - -4.075, -665.0
     - -2.501, -461.6
   * - end of stage: hold slow, fast (ns)
     - -0.140, -0.123
     - -0.180, -0.159
   * - recovery at slow (ns)
     - +0.34
     - +0.84
   * - pins over the slew and capacitance limits
     - 362, 105
     - 127, 45
   * - overflow passed on, wire length after the second route
     - 0, 5.21 m
     - 1, 5.26 m
   * - diodes, antenna nets left
     - 349, 1
     - 339, 0
   * - stage time
     - 45.9 min
     - 57.5 min

The port paths on ``top_grt_16``'s database, read with placement estimates
at sign-off's scaling (``flow/lib/rc.tcl``), since the registers now stand
beside their pins and the port nets are short:

.. list-table::
   :header-rows: 1

   * - path
     - slack (ns)
   * - worst output port, setup at slow
     - +1.573 (``out_dec[4]``)
   * - worst path into an output register
     - +1.329 (``u_output.out_i[7]``, from ``u_input.slot_start``)
   * - worst output port, hold at fast
     - +0.423 (``out_q[4]``)
   * - worst input path, setup at slow
     - -0.024 (``in_valid`` to ``u_input.slot_count[1]``)
   * - worst input path, hold at fast
     - -0.007 (into ``u_input.slot_q[6]``)

The input path lost about 0.1 ns against the tree of ``top_grt_12``
(+0.474 ns after the tree there, +0.017 ns after this tree). Its wires are
as short as before: the path is five gates of logic behind an
``sg13g2_dlygate4sd3_1`` hold cell (0.717 ns) on ``in_valid``, and the
tree of this run puts the top's mean clock 0.26 ns later (3.108 ns against
2.849 ns), which moves the port budget that ``at_mean_arrival`` sets.

The output registers still carry their scan links, which the chains took
by place before the registers moved. ``u_output.out_dec[4]`` at (458, 30)
um drives its port buffer and an ``sg13g2_buf_2`` at (133, 575) um towards
its chain's next register, 0.176 pF in all, and its clock-to-output takes
1.06 ns of the path's 1.64 ns.


Open
----

* Broadcast branches. The buffers beside the drivers are chosen on the
  first route, and the second full route takes other branches through the
  cluster: at the end of ``top_grt_16`` ``u_broadcast.bc_tap_q[7]``, which
  got no buffer, drives 1.024 pF, and ``cluster_driver_182/A`` sees 7.93 ns.
  The cause stays: the edge strip's vertical tracks are full, so some of
  the branches between the register and its row drivers detour through
  the vertical channel between the tiles in every route. Each broadcast
  register could get its buffer whatever the first route does (94
  registers), or the register could drive its two rows from two
  registers, which needs an RTL change.
* Scan links of the moved registers, ordered by place before they moved
  (about 0.6 ns of the worst output path, above).
* The input paths read -0.024 ns on placement estimates after global
  route (+0.120 ns routed in ``top_route_15``). Neither they nor the output
  ports have been read routed with this flow.
* Hold at global route is 0.04 ns worse at both corners than in
  ``top_grt_15`` (-0.180 ns at slow, -0.159 ns at fast).

The stage prints no path list after its last route, so the end figures
above have no worst-path breakdown. A fresh global route of the saved
database in a separate session, to read them, was stopped unfinished
after 28 minutes.

Not run: detailed routing, the final report and extraction of
``top_grt_16`` (so no routed figure of either fault), any ECO, GDS or
sign-off run, and ``make ci``. The CI floorplan and scan check passed on
``top_grt_16``'s placement (``check_floorplan.py``: 0 targets missed).
