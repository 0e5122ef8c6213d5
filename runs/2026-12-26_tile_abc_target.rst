The tile's ABC delay target
===========================

The tile misses setup at sign-off on stage 1 of the recursion (-0.854 ns in
``tile_eco_13``). Synthesis maps the tile with ABC's area script
(``strash; dch; map -B 0.9; topo; stime -c; buffer -c; upsize -c; dnsize -c``)
and ``ABC_CLOCK_PERIOD_IN_PS`` = 7270, the whole clock period. We expected
that a lower delay target, 5000 to 5500 ps, would keep faster structures in
the prefix adder and the carry-save rows, at some cost in area. The limit on
area was 3% over the current netlist, 399,208 um2 with every flip-flop
counted at its scan twin, since the tile outline is frozen at 840 x 840 um.

The result is negative. The delay target never reaches an ABC command, and
an ABC command given the target directly cannot meet it and changes
nothing. The config change is reverted. No global route was run.

The target does not reach ABC
-----------------------------

``tile_synth_21a`` set ``ABC_CLOCK_PERIOD_IN_PS`` = 5500 in
``flow/rsse_tile/config.mk`` and ran ``make tile-synth``. The flow passed
the value on::

    abc -script /opt/orfs/flow/scripts/abc_area.script ... -D 5500

The netlist was byte-identical to a synthesis of the same checkout at 7270 ps
(SHA-1 ``a0f52eee`` for both ``1_2_yosys.v``), so the cell count and area did
not change either. Yosys substitutes ``-D`` only for ``{D}`` in its built-in
scripts (``yosys -h abc``)::

    -D <picoseconds>
        set delay target. the string {D} in the default scripts above is
        replaced by this option when used, and an empty string otherwise.

A script given with ``-script`` is sourced as it stands. The area script has
no ``{D}``, so ``map``, ``upsize`` and ``dnsize`` run with no target. A copy
of the script with ``map -D {D}`` stopped ABC with a command error, because
the literal ``{D}`` is passed to ABC.

ABC cannot meet a tighter target
--------------------------------

The later probes ran the flow's synthesis outside the repository, with
``SCRIPTS_DIR`` set to a folder of links to the flow's scripts in which only
``abc_area.script`` was changed, and with ABC's own output logged
(``YOSYS_FLAGS`` empty). ``tile_synth_21b`` wrote the target into the
script, as ``map -D 5500 -B 0.9``, ``upsize -c -D 5500`` and
``dnsize -c -D 5500``. ABC answered::

    ABC: Cannot meet the target required times (5500.00). Continue anyway.

The netlist was again byte-identical to the flow's. Without ``-D``, ``map``
first maps for least delay and then recovers area under that delay. A target
can only relax the required time, never tighten it below that least delay,
which is 10.92 ns in map's own model (``map -v``)::

    ABC: AreaFlow : Delay = 10920.95  Flow =    162793.8  Area =    387085.2  24.9 %
    ABC: Area     : Delay = 10920.95  Flow =         0.0  Area =    279745.1  45.7 %

The required time is one figure for every output. Stage 1 cones that are
shorter than the tile's deepest cone in that model are relaxed up to it in
area recovery, and a target cannot change that. In ABC's liberty timing,
the critical path starts at the static input ``tile_id[1]`` both after
mapping and at the end of the script::

    ABC: Start-point = pi20 (\tile_id [1]).  End-point = po580 (\gen_compare[2].u_compare.gen_compare[5].difference [13]).
    ABC: WireLoad = "50k"  Gates =  43138 ( 35.9 %)   Cap = 37.1 ff ( 19.1 %)   Area =   442582.25 ( 62.4 %)   Delay = 11021.40 ps  ( 37.4 %)
    ABC: Start-point = pi20 (\tile_id [1]).  End-point = po450 (\sto_v [36]).

``upsize`` works on the outputs within 1% of the critical delay, which here
lie in the ``tile_id`` cone. ``dnsize`` may then shrink any gate whose paths
stay below 11.0 ns, stage 1 included. That is consistent with stage 1 ending
in cells of the smallest size (``runs/2026-12-25_stage1.rst``), but
``tile_synth_21c`` below shows that omitting ``dnsize`` does not make stage 1
faster.

Two script changes alter the mapping. Neither fits the area:

* ``tile_synth_21c`` omits ``dnsize``. The area grows by 7.4%. Without
  parasitics, stage 1 on the synthesized database is slower than the flow's
  (slack 0.259 ns against 0.575 ns, both with ABC's buffers still in).
* ``tile_synth_21d`` maps without area recovery (``map -r``). The area grows
  by 55%.

After the tree
--------------

``tile_cts_21`` ran ``make tile-cts`` on the netlist of ``tile_synth_21a``
(7.6 minutes from synthesis to the tree on 4 threads) and read it with::

    TIMING_ODB=build/rsse_tile/results/ihp-sg13g2/rsse_tile/base/4_cts.odb TIMING_PROPAGATED=1 SIGNOFF_MODE=func openroad -no_splash -exit -threads 4 flow/rsse_tile/timing.tcl

::

    TIMING slow setup WNS -0.048 ns TNS -0.128 ns hold WNS 0.076 ns
    TIMING fast setup WNS 0.254 ns TNS 0.000 ns hold WNS -0.000 ns

The netlist is the flow's own, so this run is the current flow's baseline
after the tree. Stage 1 ends at -0.012 ns. Its worst path starts at
``state_register[183]`` (loaded from ``tile_id``) and ends at
``stage2_scaled_q[123]``, which is the history family that binds
``stage1_base``. The worst slack of the run is the input path from
``sti_d[39]`` to ``state_register[185]``. Its design area after the tree is
484,810 um2 (71%). It differs from ``stage1_base`` (-0.044 ns, 494,094 um2 at
73%) because the flow has changed since 8e3182f, among other things by the
global placement cap ``-routability_max_density 0.85``. The ABC setting has
no part in that difference. The gain was
below 0.5 ns, so ``make tile-grt`` was not run.

Results
-------

Cell area is the synthesized area with every flip-flop at its scan twin, as
``flow/scripts/tile_outline.py`` counts it. Logic cells exclude ABC's
buffers, which the floorplan removes.

.. list-table::
   :header-rows: 1

   * - run
     - ABC script
     - logic cells
     - cell area (um2)
     - change
     - stage 1 (ns)
   * - flow at 7270 ps
     - area script
     - 34,278
     - 387,581
     -
     - -0.044 (``stage1_base``, tree, flow of 8e3182f)
   * - ``tile_synth_21a``
     - area script, ``-D 5500`` from config.mk
     - 34,278
     - 387,581
     - 0 (same netlist)
     - -0.012 (``tile_cts_21``, tree, current flow)
   * - ``tile_synth_21b``
     - ``-D 5500`` on map, upsize and dnsize
     - 34,278
     - 387,581
     - 0 (same netlist)
     - not run
   * - ``tile_synth_21c``
     - without ``dnsize``
     - 34,278
     - 416,203
     - +7.4%
     - 0.259 wire-free (0.575 for the flow's)
   * - ``tile_synth_21d``
     - ``map -r``
     - 66,697
     - 600,935
     - +55%
     - not run

Not run
-------

* No global route and no sign-off check. Every timing figure is an estimate
  at the tree, apart from the wire-free figures in the synthesized database.
* ``tile_synth_21c`` and ``21d`` were not placed, since both exceed the area
  limit. The wire-free stage 1 figures come from OpenSTA on
  ``1_synth.odb`` with no parasitics and with ABC's buffers in place. They
  show only that omitting ``dnsize`` did not make stage 1 faster.
* The synthesized netlist was not simulated, because no netlist changed.

What could move ABC
-------------------

ABC maps the whole flat tile against one required time, set by its deepest
cone. Stage 1 will be mapped for delay only if it is that cone, or if it is
mapped on its own, for example with its modules kept as separate hierarchy
during synthesis. We have not tried either.
