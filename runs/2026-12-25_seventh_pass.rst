Seventh pass: setup at global route, a routable tile, the top's ECO
=================================================================

The sixth pass left the tile at 123 routing violations (``tile_route_7``)
and -1.95 ns on sign-off's extraction, with a timing ECO whose detailed
route did not converge (``tile_eco_11``). This pass finds why the east band
was packed, repairs setup at global route on a placement that leaves room
for it, and routes the top's ECO on the tile's early views.

Tile: why the east band was packed
----------------------------------

Cell area in 20 um bins (fill and decaps left out), read on
``tile_route_7``'s databases with an OpenROAD Python probe:

- After detailed placement, the bins from x = 800 um to 820 um held 84% to
  98% cell area between y = 220 um and 380 um; after the tree, those from
  760 um to 820 um held 90% to 99%. The tile as a whole holds about 75%.
- The patch of the 123 violations (x 760 to 800 um, y 240 to 330 um) held
  92%.
- Global placement (``3_3_place_gp.log``) kept its timing-driven buffers
  (2,704 inserted for 809 fanout violations, then 11,352 inserted and 2,778
  removed: +21.6% area) and raised its target density from 0.68 to 0.818,
  then to 0.880 for routability.

Tile: density cap and setup repair at global route (``tile_route_8``)
---------------------------------------------------------------------

Branch ``tileb``, merged: ``-routability_max_density 0.85`` on global
placement (``config.mk``), setup repaired at global route
(``SKIP_INCREMENTAL_REPAIR = 0`` in ``route.mk``), and every net routed
again from scratch after the repairs (``global_routed.tcl``), whose
congestion report is the one counted.

- Global placement: the routability step stopped at the cap (GPL-0053,
  target 0.880 above 0.85) and went back to its least congested iteration
  (0.818); the final target was 0.808. The violation patch of
  ``tile_route_7`` held 79% cell area after the tree, against 92%; the
  bins from 800 um to 820 um still held 87% to 97%.
- First route before the repair: 0 overflows.
- The repair at global route (``tile_grt_8``): 547 buffers, pin swaps on 952
  cells, 93 hold endpoints; setup -0.77 ns, TNS -90.4 ns on global-route
  parasitics at sign-off's RC scaling. Its overflow check had read the
  first route's report, since the repairs' incremental routes write none:
  a route of every net from scratch on that database gave 2 single
  overflows. ``global_routed.tcl`` now makes that route, writes the guides
  from it and counts its overflow.
- ``tile_route_8``: 2 overflows; setup -0.79 ns, TNS -77.7 ns on global-route
  parasitics. The worst path is a stage-1 recursion path through 40 gates
  (``gen_stage1[2].sample_q[2]`` to ``stage2_less[21]``), launched 0.19 ns
  later than it is captured.
- Detailed route, 8 threads, 30 iterations, 1 h 43 min beside other runs:
  17,691, 9,980, 9,367, 2,520, 1,401, 948, ... 22, 16, 12, 12, 5, 5. The 5
  are Metal2 shorts at four places and one Metal4 short with VSS, none in
  ``tile_route_7``'s patch.
- On sign-off's extraction (``eco_extract.tcl``, x1.12 at slow), read with
  both corners loaded: setup -0.41 ns, TNS -23.0 ns; hold +0.02 ns; no
  slew, capacitance or fanout violation (``report_check_types``). The
  sixth pass's routed tile read -1.95 ns there.

Tile: the last violations
-------------------------

``route_clean.tcl`` clears the routing stage's last violations before the
ECO.

- Thirty more iterations on the router's own wires, with no cell moved:
  ``tile_route_7``'s 123 went to 96 (``tile_route_clean_7b``), and
  ``tile_route_8``'s 5 stayed at 5 (``tile_route_clean_8``, first run).
- Padding, first form: 131 cells padded near ``tile_route_7``'s 96
  violations, 511 moved, 698 nets routed again: 15,154 and 8,705
  violations after two iterations; stopped. On ``tile_route_8``'s 5: 31
  padded, 51 moved, 126 nets: 1,402 violations after the first iteration
  and 153 after the twelfth; stopped.
- The moved cells' pins lay under other nets' wires. ``unroute_changed_nets``
  (``flow/lib/eco.tcl``) now also routes again every net with a Metal1 or
  Metal2 segment or a via over a changed cell's new place (1.5 s for the
  tile's 567,515 wire shapes). ``tile_route_clean_8b``: 29 padded, 48 moved,
  178 nets: 1,581, 614, 471, 310, 273, 226, 141, 126, 114, 111, 53, 35, 35,
  9, 9, 9, 4, 4, 4, 0: no violation left after twenty iterations.

Tile: no timing repair in the ECO
---------------------------------

The ECO (``eco.tcl``) made no repair in this pass: with setup repaired at
global route the routed tile read -0.41 ns, and each repaired cell moves
its neighbours under routed wires. It kept its padding, reroute and the two
antenna rounds of ``eco_finish.tcl`` (2 then 0 violations after the second
round), then fill, GDS and the abstract, one corner per session
(``tile_eco_12``).

Sign-off, ``signoff run signoff/rsse_tile.toml --record``: SIGNOFF FAIL.

- Pass: lock, design, size, placement, structure, bench, grid, crossings,
  parasitics, corners, equiv, coverage, clocks, constrained, exceptions,
  sdc, mutants, rtl, gatesim, routing, power (59.64 mW), LVS, IR, DRC,
  goals.
- Fail: antenna, 1 net (``sti_v[26]`` on Metal3 at ``input197/A``, ratio
  500.4 against 200); none in tile_eco_13 below.
- Open: slack, -1.314 ns at slow, 294 of 2,688 endpoints, worst
  ``multiple_q[115]`` to ``stage2_scaled_q[12]``. 1.56 ns of it is
  ``_54351_`` (``sg13g2_inv_1``) on 340.6 fF: a net whose loads the route
  clean-up moved and routed again; before the clean-up, no pin was over a
  limit and setup read -0.41 ns. Output budgets: ``sto_h[29]`` -0.169 ns
  in ``func``, and ``fti_d`` to ``fto_d`` -0.539 ns in ``shift`` at slow.
- Open: electrical, the two pins of that kind (``_54351_/Y``,
  ``_54355_/Y``, 341 fF against 300 fF).
- Chain flush on its netlist (``tests/scan/run.sh rsse_tile``): 1 chain of
  1,344 registers, 5,426 bits compared, SCAN PASS.

Tile: the worst path sized in the ECO (``tile_eco_13``)
-------------------------------------------------------

Branch ``tileb``, merged after the top's runs: the ECO repairs the worst
setup path alone, by sizing on the extracted parasitics, from
``tile_eco_12``'s database. ``repair_design`` in that session read no
parasitics (EST-0027) and changed nothing, and buffer removal crashed the
repair (signal 11 in ``Resizer::stitchTrees``), so both are out of it.

- Repair: -1.314 to -0.681 ns on its own count, 95 resized cells and 231
  pin swaps; 386 cells changed and 1,771 nets routed again (with the nets
  over the changed cells). Detailed route 5,025, 1,094, 808, 265, ... 45,
  then 0; the two antenna rounds ended at 0 violations each.
- Sign-off, ``signoff run signoff/rsse_tile.toml --record``:
  SIGNOFF OPEN. 27 checks pass, among them DRC, LVS, routing, antenna (0
  nets), electrical, IR, gatesim, equiv and power (59.77 mW); slack is
  open: setup at slow -0.854 ns, 251 of 2,688 endpoints, worst
  ``state_register[182]`` to ``stage2_scaled_i[208]``; ``sto_v[12]``
  -0.047 ns in ``func``; ``fti_d`` to ``fto_d`` -0.546 ns in ``shift``;
  hold +0.023 ns.
- Chain flush on its netlist: 1 chain of 1,344 registers, SCAN PASS.
- Picture: ``doc/pictures/rsse_tile_eco_13.png``; sign-off excerpts:
  ``runs/excerpts/rsse_tile_signoff.txt``.

The top's sign-off below read ``tile_eco_12``'s views and GDS, not these.

Top: detailed route of ``top_grt_16`` (``top_route_17``)
--------------------------------------------------------

On the tile's early views, 8 threads, 20 iterations: 19,442, 3,683, 3,213,
100, 5, ..., 2 (one Metal4 short at ``u_sample_delay_x``'s pin edge, as in
``top_route_15``). The flow's extraction and timing script (nominal RC):

- setup -2.848 ns (TNS -177.2 ns) at slow; hold -0.195 ns at slow and
  -0.314 ns at fast; removal at fast -0.051 ns; recovery +1.43 ns;
- 211 slew and 71 capacitance pins, worst ``cluster_driver_121/A`` at
  8.07 ns and ``u_broadcast.bc_tap_q[11]`` at 1.222 pF;
- the four tile clock pins within 0.001 ns at both corners.

Top: timing ECO (``top_eco_17``)
--------------------------------

On the tile's early views. The repair changed 3,600 cells (685 hold
buffers for 800 hold endpoints at fast) and routed 6,505 nets again; every
signal net then loses its wires and is routed again from scratch.

- First run: the antenna repair on the global route (113 nets, 179 diodes)
  rerouted its nets with the overflow allowed, and two of them crossed
  ``u_sample_delay_x``'s north edge, where Metal4 is closed and the vertical
  capacity is 0 (``u_recompute.part_row_i[68]``, ``net15844``). Both run
  from the gap between the delay SRAMs down to the gap between the survivor
  SRAMs, through two macros. The SRAM guide check stopped the ECO.
- Second run: every net routed again after the antenna repair. Two nets
  still crossed there, and 58 antenna nets came back. Not kept.
- Third run: as many crossing nets as the overflow limit (10) pass on,
  named in the log. The detailed route ended at 6 violations; the antenna
  round's repair rerouted without allowing the overflow and the router
  stopped (DRT-0352).
- Fourth run (``top_eco_17``): that repair allows the overflow. Two nets
  across the SRAM edge passed on; detailed route 18,408, 3,409, 3,182, 161,
  47, ... 6 after 20 iterations; the antenna rounds left 0 antenna nets.

The ECO's own table, on sign-off-style extraction (x1.12 at slow) and the
tile's early views:

===================================  ==========  ==========
figure                               before      after
===================================  ==========  ==========
signal wire (um)                     3,200,864   3,273,871
core reset tree wire (um)              118,613     122,176
setup WNS, slow (ns)                    -3.800      -3.497
setup TNS, slow (ns)                    -549.2      -703.1
hold WNS, slow (ns)                     -0.236      +0.045
hold WNS, fast (ns)                     -0.276      -0.243
recovery WNS, slow (ns)                 +1.161      +1.082
removal WNS, fast (ns)                  -0.014      +0.359
pins over the slew limit                   271         252
pins over the capacitance limit             97          80
routing violations                                       6
antenna nets                                             0
===================================  ==========  ==========

The worst slew pins are the cluster drivers of the broadcast nets
(``cluster_driver_151/A``, 8.06 ns), and the worst capacitance is on the
broadcast registers (``u_broadcast.bc_tap_q[25]``, 1.247 pF): the
broadcast branches that the top's global route detours, open since
``top_grt_16``.

Top: sign-off of ``top_eco_17``
-------------------------------

``signoff run signoff/rsse_top.toml --record``, with the tile's final views
and GDS (``tile_eco_12``) in ``build/rsse_top/tile_views``: SIGNOFF FAIL.

- The netlist names ``clock_split_0`` twice, as a buffer of the post-tree
  clock splits and as its branch net (``cts_post.tcl``), and so does
  ``reset_root`` (``reset_tree.tcl``). Sign-off's Yosys refused it, so rtl,
  structure, equiv, crossings, power, IR and the final gate simulation
  ended in ERROR, and 130 nets read no parasitics (parasitics FAIL). The
  same netlist stopped the chain flush (Verilator: "Instance has the same
  name as variable"), the flat recursion timing (an unparsed line in the
  parasitic annotation) and the IR sum (no top voltage file). Both scripts
  now name the nets apart (``clock_split_net_N``, ``reset_root_net``), and
  the ECO renames any net named as a cell on a database from before; no
  run has these changes yet.
- macros: the tile's LEF differs from the one the layout was made with, on
  its Metal2 and Metal3 obstructions. The top was placed and routed on the
  tile's early abstract (``tile-early-views``), and the final abstract
  obstructs more at the tile's edges. LVS: 19 faults where a top wire
  touches a tile's inner Metal2 at its edge, and 42 shorts between pins of
  ``u_tile0``. DRC: 46 Metal2 spacing markers along y = 965 um at the
  tiles' edge, and 44 Metal3 spacing markers, two of the three named at x = 0.94 um
  on the block's west edge. The ECO's route from scratch does not mend
  this: the database holds the tile master it was floorplanned with.
- routing and antenna: nothing fails under their pending rows (6 routing
  violations by the ECO's count pass sign-off's routing check; 0 antenna
  nets), so the rows go.
- Open: slack at slow -3.497 ns (``u_broadcast.next_pol`` to
  ``u_lms.p2_pair_i[37]``), hold -0.372 ns at slow and -0.594 ns at fast on
  ``u_tile2/sv_rec[13]`` to ``u_survivor_y.record[61]`` (the repair ran on
  the early views), shift ``rst_n`` to ``ring_out`` -7.47 ns, shift removal
  -0.005 ns; clocks 446 ps slew at typical on 20 pins (``u_lms.tap_x``);
  electrical 252 slew and 79 capacitance pins at slow.

What the next top run needs, from these: place and route the top on the
tile's final abstract (or an early abstract with the final one's edge
obstructions), with the renamed nets, and buffer the broadcast branches.
