Runs on a new machine: CI, a tile rebuild stopped by the route guard, and the hand-off figures
==============================================================================================

This session's machine was new: 15 cores (AMD EPYC), 48 GiB, an empty
``/var/cache``, so no database of an earlier run was on it. Every figure
here comes from a run on this machine on 2026-12-27, times in UTC.

CI
--

``.ci/run`` on a clean clone with an empty HOME passed (``ci rc=0``) on
67e5135 in 27 min 10 s, beside the tile rebuild below, and on cff8816 in
16 min 52 s with the machine otherwise idle.

Tile rebuild (``rebuild_tile_1``)
---------------------------------

``make tile-abstract`` in a clean clone of 67e5135 at ``/work/rebuild``, with
``build/`` a link to an empty folder under ``/var/cache``, one make call.
The tile's flow is that of d39ad6d, whose ``tile_eco_13`` is the release's
tile.

=================================  ==========  ==========
step                               start       end
=================================  ==========  ==========
synthesis to tree                  10:54:06    11:07:46
global route                       11:07:46    11:29:42
detailed route (stopped)           11:29:42    14:29:43
=================================  ==========  ==========

- Synthesis gives 34,278 logic cells and 1,344 flip-flops, the release's
  counts. Global route ends with 2 overflows and a worst slack of -0.79 ns
  on its estimates, as ``tile_route_8`` did.
- The detailed router's violations after each iteration were 17,691, 9,980,
  9,367, 2,520, 1,401, 948, 710, 522, 487, 407, 261, 194, 168, 133, 114, 97,
  93, 236, 105, ..., 22, 16, 12, 12 up to the 28th iteration. The seventh
  pass's route (``runs/2026-12-25_seventh_pass.rst``) gave the same
  sequence from 17,691 to the last 12, then 5 and 5, in 1 h 43 min for all
  30 iterations. The first iteration took 14 min 17 s here (87 min of
  CPU on 8 threads).
- At 14:29:43, in the 29th iteration, the Makefile's guard
  (``timeout 10800``) stopped the router, and make failed (Error 124). ORFS
  writes the routed database only at the end, so none was left.

The guard's comment called a route that had not ended in three hours one
that does not converge. Here the route was converging as before and was
only slower: per iteration, about 1.9 times as long as the seventh pass's
route beside other runs, while CI took no longer than on earlier machines.
The router ends after its 30 iterations on its own
(``flow/rsse_tile/route.mk``), so the guard only has to stop a hung
router. It is now 5 h. The Makefile is no input of any stage key, so no
database changes with it.

Estimate, not run: the tile's route clean-up and ECO took 55 and 51 min in
``release_3``. At this machine's ratio for the route (3 h for 28 iterations
against 1 h 43 min for 30), the tile alone would take about 7 h here, and
``make signoff`` about 10 h. That is more than a session, so the tile's
final database, and with it any sign-off run on it, could not be rebuilt in
this session.

Pending rows
------------

``signoff/pending`` now keys the tile's slack misses by item,
``rsse_tile:slack:setup/func/slow_1p08V_125C`` and
``rsse_tile:slack:output_setup/func/slow_1p08V_125C``, and the top's
``levels`` miss by ``rsse_top:levels:rsse_tile``. Not run: a sign-off slack
run on the tile's final database with these rows. No tile database past
global route exists on this machine (above).

Hand-off figures (``figures_probe``)
------------------------------------

``make handoff`` now writes ``build/handoff/figures.txt``
(``flow/handoff/figures.tcl`` for each corner, then
``flow/scripts/handoff_figures.py``). As no final database of the top was
on this machine, the scripts ran on a probe in a worktree of d08df35 with
the two scripts added:

- the tile's early views (``make tile-early-views``) from
  ``rebuild_tile_1``'s ``4_cts.odb``;
- ``make top-place`` on those views (13:24 to 13:45), with the tile's
  final abstract skipped (``-o``);
- one SPEF of placement estimates at slow RC (``estimate_parasitics
  -placement -spef_file``), copied for typ and fast;
- the top's abstract and Liberty from ``flow/handoff/abstract.tcl`` and
  ``flow/handoff/timing_model.tcl`` on ``3_place.odb`` and that SPEF;
- ``figures.tcl`` at each corner, then ``handoff_figures.py``.

Every figure came out, and the script exited 0. What the probe shows of the
layout is that of a placement with no clock tree: its clock figures (a mean
``clk`` arrival of 15.8 ns at slow, tree paths up to 23.8 ns) and its port
slacks say nothing of the block. The pins and supply shapes it reads from
the LEF:

- south: 54 pins on Metal4, 0.26 um x 1.00 um, centres from x 321.12 um
  (``in_valid``) to 575.52 um (``out_q[9]``), 4.80 um apart;
- west: 24 pins on Metal3, 1.00 um x 0.20 um, 2.52 um apart, centres at
  y 709.38 to 752.22 um (scan), 945.42 and 947.94 um (``rst_n``, ``clk``)
  and 1,158.78 to 1,166.34 um (ring);
- supplies: 51 shapes of ``VDD`` and 53 of ``VSS`` on TopMetal2, one
  ``VSS`` strap at y 948.90 um from x 1,088.18 um.

These are a probe's, not the release's, and the integration notes do not
quote them.

The script fails on bad views: with ``max_clock_tree_path`` renamed in a
copy of the typical Liberty it printed ``FIGURES ERROR ... clk has no
max_clock_tree_path`` and exited 1, and with the fast session's output left
out it printed ``FIGURES ERROR no session figures for fast`` and exited 1.
Not run: ``figures.tcl`` on a port group with no constrained path, where it
stops with FLW-0310.

Not run
-------

- Any layout stage past global route of either level, any sign-off run,
  chain flush, IR sum or hand-off on this machine.
- ``make handoff`` with ``figures.txt`` on a final database.
