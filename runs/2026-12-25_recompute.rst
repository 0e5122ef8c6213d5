Recompute: carry-propagate add moved behind a row register
==========================================================

At global route the worst setup path of the top ended at
``u_recompute.total_q[17]`` (-4.535 ns in ``top_route_7``, -0.725 ns in
``top_grt_8``). Its logic is the recompute's carry-save tree of nine
19-bit rows (four post-cursor taps at ``FB_TAPS`` = 3) and the plain ``+``
that ended the tree, all between the ``part_row`` registers and the
``total`` registers. Synthesis maps the ``+`` as a ripple of alternating
``nand2`` and ``nand3`` stages.

The tree's two output rows are now registered (``term_rows_i``,
``term_rows_q``) in place of ``total``, and the add is done in the next
cycle, in front of the saturation, into the result register at edge
``c + 221`` as before. The two plain alignment stages stay, so the latency
(224 cycles) and the tap slot (``c + 216``, tap register loaded at edge
``c + 218``) are unchanged. The specification names no recompute register
and was not changed.

Unit timing
-----------

``rsse_recompute`` was synthesised alone with Yosys 0.69 (``read_slang``) in
the steps of the flow's synthesis script: ``synth -flatten`` with the
Kogge-Stone ``$lcu`` map, ``dfflibmap``, then ``abc`` with the flow's area
script at ``-D 7270`` and the kit's don't-use cells, on
``sg13g2_stdcell_slow_1p08V_125C.lib``. OpenSTA then timed the netlist at
7.27 ns with 0.22 ns setup uncertainty, an ideal clock and no wire load.
Arrivals below include clock-to-Q. The runs are ``recompute_base`` and
``recompute_base_L6`` on dc74b93, ``recompute_rows`` and
``recompute_rows_L6`` on e3c7303.

The worst path before the change, at ``FB_TAPS`` = 3, runs through the
tree and then the ripple::

    0.264    0.264 ^ part_sample_i[0]$_DFF_PN0_/Q (sg13g2_dfrbpq_1)
    ...
    0.172    2.546 v _06771_/Y (sg13g2_nand3_1)
    0.094    2.640 ^ _06820_/Y (sg13g2_nand2_2)
    0.131    2.771 v _06918_/Y (sg13g2_nand3_1)
    ...
    0.050    3.602 v _07132_/Y (sg13g2_nand2_2)
             3.602 v total_i[18]$_DFF_PN0_/D (sg13g2_dfrbpq_1)
             3.257   slack (MET)

After it, the worst path of the unit is the product select, which the
change does not touch::

    Startpoint: tap_q[39]$_DFF_PN0_
    Endpoint: part_row_i[26]$_DFF_PN0_
             2.621   data arrival time
             4.208   slack (MET)

Worst arrival per endpoint family, in ns:

.. list-table::
   :header-rows: 1

   * - endpoints
     - logic
     - before, L = 3
     - after, L = 3
     - before, L = 6
     - after, L = 6
   * - ``tap_i``, ``tap_q``
     - tap load
     - 1.70
     - 1.68
     - 1.58
     - 1.75
   * - ``part_row``
     - product select
     - 2.99
     - 2.62
     - 2.99
     - 2.74
   * - ``total``
     - tree and add
     - 3.60
     -
     - 3.86
     -
   * - ``term_rows``
     - tree
     -
     - 1.89
     -
     - 2.25
   * - ``align_i``, ``align_q``
     - add (after only) and saturation
     - 1.34
     - 2.43
     - 1.40
     - 2.69
   * - worst slack
     -
     - +3.257
     - +4.208
     - +2.990
     - +4.086
   * - flip-flops
     -
     - 592
     - 630
     - 800
     - 842
   * - cell area (um2)
     -
     - 79,688
     - 83,222
     - 117,833
     - 119,272

The ``part_row`` figures moved by up to 0.37 ns on unchanged logic, which
is how far ABC's restructuring alone moves this stage.

We also built the variant with a separate ``total`` register after the
add, which takes one alignment stage (``recompute_total``, ``FB_TAPS`` = 3).
Its add reads 2.04 ns and its saturation 1.34 ns, but it needs 638
flip-flops and 85,137 um2. The add and the saturation fit in one cycle with
4.4 ns to spare, so the version with fewer registers was kept. Ending the
tree in ``rsse_prefix_adder`` was not built, since the register move was
possible.

Tests
-----

On e3c7303:

* ``signoff run signoff/rsse_top.toml --only design,bench,coverage,mutants``:
  SIGNOFF PARTIAL with design 14 of 14, bench 15 of 15 (6,000 cycles,
  latency 224, throughput 100%), lines 922 of 922, branches 323 of 324 (not
  ``rtl/rsse_reset_sync.sv:23``), mutants 30 of 30 and 20 of 20 caught.
* ``bash tests/fb_taps/run.sh``: bit-exact at ``FB_TAPS`` 3 (9 runs), 4 (2)
  and 6 (2).
* ``make -f tests/unit/top_back.mk recompute`` at ``FB_TAPS`` 3 and 6: PASS,
  1,392 valid outputs over 2,000 cycles each. On a copy with
  ``RESULT_EDGE`` one cycle later the same test fails (1,530 mismatching
  cycles), so it holds the latency.

Not run
-------

The top was not synthesised, placed or routed with this change, so the
only placed figures of the recompute are still those of ``top_grt_8``. There
the ``part_row`` registers stood about y = 476 um and the ``total`` registers
about y = 892 um, with an SRAM pair between. The tree stage now ends at
``term_rows`` and keeps at least 4.58 ns of slack with ideal wires
(``FB_TAPS`` = 6) for that gap. The product stage (``part_row_i[47]`` at
-1.138 ns in ``top_grt_8``) is not changed and is the next path in line.
The ``lock`` check was not run. The unit synthesis and timing scripts of
this record were not added to the project.
