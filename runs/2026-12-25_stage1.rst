Stage 1 of the tile recursion: margin after the tree
=====================================================

We tried to gain 0.5 ns of setup margin on the tile's stage 1 (R1 to R2) at
the post-tree estimate, by changes to the RTL alone. Every run is
``make tile-cts`` at ``FB_TAPS`` = 3 on 4 threads with the flow of 8e3182f.
Each was read with ``flow/rsse_tile/timing.tcl`` on ``4_cts.odb`` with
propagated clocks, which gives estimates at sign-off's RC scaling.

The goal was not reached. Four changes were measured and all four are
reverted, so the RTL stays as in 8e3182f. The timing script now counts the
sample registers as part of R1.

Where stage 1 binds
-------------------

``stage1_base`` repeats the flow on the unchanged RTL and gives the same
figures as the earlier run on that RTL: -0.044 ns, TNS -0.108 ns, design area
494,094 um2. The flow is deterministic.

The worst path does not start at a sample bit. It starts at
``state_register[183]``, whose D input is ``tile_id[1]``::

    sg13g2_dfrbpq_1 \state_register[183]$_DFF_PN0_  (
      .D(tile_id[1]),
      .Q(\gen_stage1[0].u_feedback_sum.gen_tap[2].u_ii.index[0] ),

The newest symbol of every state lies in the tile's own subset, so bits 38
and 39 of all four slots load ``tile_id``. Synthesis merged the eight
registers into two, and each of them drives the tap 2 selects of all four
slots, about 150 select bits. From there the path runs through its buffer
tree, the tap 2 select, the feedback carry-save row, three full adder levels
of the corrected sample and the prefix adder.

We timed each family of start points on its own. The timing script's
``state_register*`` pattern missed one family, because synthesis names the
sample registers after ``gen_stage1[s].sample_i`` and ``sample_q``. The
script now includes them. In ``stage1_base`` the families are:

* history bits, through the tap 2 and tap 3 selects: -0.044 ns
* sample bits, through the branch metric and the compare to ``stage2_less``:
  -0.009 ns
* the registered tap multiples, through the selects: 0.038 ns

After each change the families still lay within about 0.3 ns of one
another, so that shortening one family leaves stage 1 where the next one
stands.

Changes tried
-------------

1. Own subset copy (``stage1_subset``). A register per slot holds the two
   subset bits for the feedback, with ``keep`` on its block so that synthesis
   does not merge the copies. Six flip-flops more. The tile_id path is gone,
   and the worst path then starts at a point bit of the newest symbol
   (``gen_stage1[0].feedback_history[2]``), which drives the same selects
   within one slot.
2. Compare (``stage1_compare``). The one that completes ``-BM_b`` moves into
   the free bit 0 of the carry row, so ``rsse_compare`` has one full adder
   level and no half adder level before its carry chain. 343 logic cells
   fewer.
3. One-hot tap select (``stage1_onehot``, with 1 and 2).
   ``rsse_tap_product`` decodes the index onto eight kept nets and forms
   each row bit as an AND-OR. The selects settled about 0.3 ns earlier. ABC
   ended the AND-OR in ``sg13g2_nand4_1``, which has no larger size, and that
   cell drove about 36 fF (0.65 ns, then a 0.36 ns buffer).
4. Early halves (``stage1_halves``, with 1, 2 and 3). ``rsse_corrected_sample``
   kept the XOR, AND and OR of each pair of partial rows as nets, so that a
   tap 1 row passes one gate in its first level. The history paths grew
   instead, since the kept nets stop ABC from balancing the adder levels
   around them.

Results
-------

Post-tree estimates at slow. A family's figure is the worst slack from that
family of start points into R2. The cell area is the synthesized area with
every flip-flop counted at its scan twin, as the outline script counts it
(2% over ``stage1_base`` is 395,333 um2).

.. list-table::
   :header-rows: 1

   * - run
     - changes
     - WNS / TNS (ns)
     - history
     - compare
     - multiples
     - cell area (um2)
   * - ``stage1_base``
     - none
     - -0.044 / -0.108
     - -0.044
     - -0.009
     - 0.038
     - 387,581
   * - ``stage1_subset``
     - 1
     - -0.070 / -0.331
     - -0.070
     - 0.084
     - 0.001
     - 392,962
   * - ``stage1_halves``
     - 1, 2, 3, 4
     - -0.181 / -2.495
     - -0.181
     - 0.184
     - -0.049
     - 391,055
   * - ``stage1_onehot``
     - 1, 2, 3
     - -0.133 / -0.431
     - -0.133
     - 0.167
     - 0.014
     - 389,894
   * - ``stage1_compare``
     - 2
     - -0.405 / -6.993
     - -0.405
     - 0.021
     - -0.372
     - 386,648

``stage1_compare`` differs from ``stage1_base`` in ``rsse_compare`` only, yet
the history and multiple families, which do not pass the compare, lost
0.36 ns and 0.41 ns. Its worst path has the same cells as the base run with
larger single delays (an ``sg13g2_o21ai_1`` at 0.678 ns and the last
``sg13g2_xnor2_1`` at 0.573 ns)::

    0.678    3.830 ^ _70759_/Y (sg13g2_o21ai_1)
    0.573    8.002 ^ _74103_/Y (sg13g2_xnor2_1)
   -0.405   slack (VIOLATED)

A change in one module moves synthesis and placement everywhere, and the
result can shift by 0.4 ns. One run per change cannot show a gain smaller
than that. So none of the four is kept.

What the runs show
------------------

* The post-tree repair asks for 0.40 ns on every path and stops between
  -0.04 and -0.41 ns on all five netlists.
* Most of each path is fixed work behind the selects. Four full adder
  levels and the 19-bit prefix adder take about 4.2 ns from the select
  output to R2. The last gate of the prefix adder is ``sg13g2_xor2_1`` or
  ``sg13g2_xnor2_1``, which have no larger size. It drives the wire to R2
  through a buffer, 0.5 to 0.9 ns together. R2 sits between the four
  destinations' selects, because the tile_id reorder sends every R2 register
  to all four.
* In every variant a tap select ends in a four-input gate of the smallest
  size, which ABC picks.
* ``tile_id`` also reaches ``stage2_less`` through the reorder of the path
  metrics (-0.060 ns in ``stage1_subset``). The timing script reads the
  flow's SDC without the multicycle of ``constraints/rsse_tile_static.sdc``,
  so these paths count in its WNS and TNS.

Function
--------

``signoff run signoff/rsse_tile.toml --only design,bench,coverage,mutants``
and ``tests/fb_taps/run.sh`` passed on change 1 alone, on all four together
and on change 2 alone: bench 14 of 14, line and branch coverage 100%,
mutants 93.3%, ``FB_TAPS`` 3, 4 and 6 bit-exact. They were not run on the
set of ``stage1_onehot``.

Not run
-------

No routed tile and no sign-off timing, so every figure is an estimate at the
tree. ``FB_TAPS`` 4 and 6 were run for function only, not for timing.
