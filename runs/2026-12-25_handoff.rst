Hand-off views (handoff_1)
==========================

``handoff_1`` wrote the hand-off views from the final databases of
``tile_eco_10`` (flow of 7079e14) and ``top_eco_7`` (flow of d4c739d), with
the flow of 86e1570::

    make -j 3 handoff HANDOFF_FLOW= RUN=handoff_1 TILE_RUN=tile_eco_10 TOP_RUN=top_eco_7 \
      TILE_COMMIT=7079e14 TOP_COMMIT=d4c739d

``HANDOFF_FLOW=`` skips the rebuild of both levels. The databases were taken
as built, and their sha256 match the ones that the two sign-off records read
(``63de5cba2ada0516`` and ``86369ef9a3a9b279``). All views took about 70 s
with three sessions of four threads at a time.

Pin check::

    PINS rsse_top: die 2857.68 x 1905.12 um, 78 signal pins in the LEF, 78 ports in the netlist, 54 names in build/handoff/pins/rsse_top.south
    PINS south: 54 pins in the frozen order, x 320.99 to 575.65 um
    PINS west: 24 pins; supplies VDD (POWER) VSS (GROUND)
    PIN CHECK PASS
    PINS ERROR south pin 0 from the west is in_pol, the order file wants in_valid
    SWAP TEST PASS: the checker fails on build/handoff/logs/swapped/rsse_top.lef with in_valid and in_pol swapped

Supply pins in the timing models
--------------------------------

The first pin check failed on the block's Liberty::

    PINS ERROR build/handoff/lib/rsse_top_slow.lib has 2 port(s) not in the LEF: VDD VSS
    PINS ERROR build/handoff/lib/rsse_top_slow.lib: supply pins [] against the LEF's ['VDD', 'VSS']

``write_timing_model`` writes the supply ports as plain inputs with no
capacitance. The tile's views from ``make tile-abstract`` have the same
pins. ``flow/handoff/timing_model.tcl`` now turns them into ``pg_pin`` groups
with a ``voltage_map`` for the corner, and OpenSTA reads them as power and
ground.

Scaling of the fast parasitics
------------------------------

``adjust_rc`` scales the values that extraction gave, not the last adjusted
ones. The first extraction script followed ``flow/rsse_tile/eco_extract.tcl``
and set 0.88 / 1.12 for fast after 1.12 for slow. Net ``*1`` of the top came
out at 0.786 of its nominal capacitance::

    typ   *D_NET *1 0.00594985
    slow  *D_NET *1 0.00666383
    fast  *D_NET *1 0.00467488

The hand-off script now sets 1.12 and then 0.88. The ECO's own fast SPEF
(``eco_input.fast.spef``) has the same fault, so the timing ECOs of both
levels repaired hold at fast on 11% less capacitance than sign-off uses.
That errs towards more hold repair. ``eco_extract.tcl`` is unchanged and the
fault stays open.

Reference pins of the SDC views
-------------------------------

With the SDC read before the parasitics, the mean clock arrival was measured
without wires, and the top's port delays referred to
``u_reorder_x.gen_entry[20].stored[0]``. Sign-off, which reads the parasitics
first, uses ``u_lms.tap_x[10]``. The sessions now read the SPEF first, and
the timing-model session reads it once more after the SDC so that the SDC's
loads are timed. Both levels' SDC views now refer to the same pins as
sign-off (``u_lms.tap_x[10]`` in the top, ``multiple_i[3]`` in the tile).

The tile's SDC returns early in shift mode, which ``read_sdc`` refuses
(``invoked "return" outside of a proc``), so the scripts source it.

.. list-table::
   :header-rows: 1

   * - figure
     - first attempt
     - handoff_1
   * - block Liberty supply pins
     - ``VDD``, ``VSS`` as inputs, pin check fails
     - ``pg_pin``, pin check passes
   * - fast SPEF capacitance, top net ``*1``
     - 0.00467488 pF (0.786 x nominal)
     - 0.00523587 pF (0.880 x nominal)
   * - top SDC reference pin
     - ``u_reorder_x.gen_entry[20].stored[0]/CLK``
     - ``u_lms.tap_x[10]/CLK``, as sign-off

Port probe
----------

A probe outside the repository read the top's final database with
``flow/handoff/design.tcl``, the ``handoff_1`` SPEF and tile Liberty of one
corner and ``constraints/rsse_top.sdc`` in func mode, and reported the worst
path through each south port group:

.. list-table::
   :header-rows: 1

   * - ports
     - setup, slow
     - setup, fast
     - hold, slow
     - hold, fast
   * - ``in_valid``
     - -5.759 ns
     - 0.932 ns
     - 1.722 ns
     - 0.586 ns
   * - ``in_pol``
     - 1.214 ns
     - 3.028 ns
     - 1.003 ns
     - 0.355 ns
   * - ``in_sof``
     - 2.110 ns
     - 3.366 ns
     - 1.199 ns
     - 0.413 ns
   * - ``in_pilot``
     - 1.818 ns
     - 3.281 ns
     - 1.146 ns
     - 0.388 ns
   * - ``in_i``
     - 1.542 ns
     - 3.164 ns
     - 0.984 ns
     - 0.303 ns
   * - ``in_q``
     - -1.696 ns
     - 1.977 ns
     - 1.173 ns
     - 0.366 ns
   * - ``out_*``
     - 0.543 ns
     - 2.655 ns
     - 0.871 ns
     - 0.329 ns
   * - ``ring_*``
     - 14.067 ns
     - 16.812 ns
     - 0.790 ns
     - 0.274 ns

The ``in_valid`` path at slow::

    2.900    5.758 ^ input external delay
    0.996    6.762 ^ input2106/X (sg13g2_buf_1)
    3.273   10.034 ^ place16312/X (sg13g2_buf_1)
    3.377   13.411 v _33442_/Y (sg13g2_nand2_1)
    1.153   14.564 ^ _33443_/Y (sg13g2_inv_1)
   -5.759   slack (VIOLATED)

Not run
-------

* ``make handoff`` from a clean checkout, which rebuilds both levels first.
* Any chip-level tool on the views. The LEF and the six Liberty views were
  read by OpenROAD and the two GDS files by KLayout, with no error.
* The drop along the block's TopMetal2 supply straps when they are fed from
  the west and east edges.
