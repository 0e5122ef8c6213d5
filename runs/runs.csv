run,level,rtl_commit,fb_taps,stage_reached,wns_slow_ns,tns_slow_ns,hold_slow_ns,hold_fast_ns,overflow,drc,logic_cells,die_um,utilization_pct,note
tile_first_L4,rsse_tile,1a3dfd5,4,placed,-2.257,-556.260,0.295,0.091,,,33624,833.28 x 833.28,76,first synthesis count at L = 4
fb_count_L3,rsse_tile,1a3dfd5,3,synthesis,,,,,,,28693,779.52 x 779.52,58,FB_TAPS count
fb_count_L5,rsse_tile,1a3dfd5,5,synthesis,,,,,,,35213,856.80 x 856.80,58,FB_TAPS count
fb_count_L6,rsse_tile,1a3dfd5,6,synthesis,,,,,,,41840,910.56 x 910.56,58,FB_TAPS count
tile2_base,rsse_tile,b3ed361,3,placed,-1.607,-247.322,0.287,0.088,,,28693,779.52 x 779.52,,timing baseline at L = 3
tile2_run1,rsse_tile,work,3,placed,-2.216,-479.069,0.285,0.087,,,29112,782.88 x 782.88,,new stage split with a multiplier square
tile2_run2,rsse_tile,work,3,placed,-1.022,-101.103,0.287,0.088,,,29698,786.24 x 786.24,,square table; candidate add in stage 2
tile2_run3,rsse_tile,3742f38,3,placed,-0.349,-5.050,0.285,0.087,,,32951,816.48 x 816.48,75.7,8-way tap select; 4-row tree
tile_cts_1,rsse_tile,3742f38,3,clock tree,-0.795,-25.9,0.136,0.002,,,32951,816.48 x 816.48,,no post-tree repair yet
top_first_L3,rsse_top,2c0722d+work,3,synthesis,,,,,,,21454,,,first top synthesis count at L = 3
top_scratch_1,rsse_top,2c0722d+work,3,placed,-0.143,-0.701,-0.657,-0.267,,,21454,2653.56 x 1769.04,57,tile views of the tile before 3742f38; hold not repaired before the tree
tile_place_2,rsse_tile,30dd73a,3,placed,-0.474,-15.223,0.286,0.088,,,33038,823.20 x 823.20,72,shuffle without the constant subset bits
adder_run1,rsse_tile,06c78d0,3,placed,-0.087,-0.466,0.283,0.087,,,36010,850.08 x 850.08,,Kogge-Stone final adder kept through ABC
adder_run2,rsse_tile,work,3,placed,-0.249,-3.825,0.284,0.087,,,35684,,,only node outputs kept
adder_run3,rsse_tile,work,3,placed,-0.468,-8.671,0.284,0.086,,,38612,,,prefix adder in the compares too; reverted
tile_route_1,rsse_tile,3742f38,3,detailed route iteration 1,-3.551,,0.026,,37,15935,32951,816.48 x 816.48,78,global route estimate; detailed route stopped (not converging)
top_place_1,rsse_top,38c48a8,3,placed,0.022,0.000,-0.665,-0.270,,,21454,2715.93 x 1810.62,52,tile views from the tile of 30dd73a; hold is repaired after the tree
tile_place_3,rsse_tile,06c78d0,3,placed,-0.087,-0.466,0.283,0.087,,,36010,850.08 x 850.08,,build/rsse_tile; same figures as adder_run1
top_place_2,rsse_top,06c78d0,3,placed,-0.066,-0.256,-0.659,-0.267,,,21841,2755.62 x 1837.08,52,tile views from tile_place_3; hold is repaired after the tree
tile_place_4,rsse_tile,664f906,3,placed,-0.041,-0.073,0.283,0.087,,,34304,840.00 x 840.00,68,timing-driven placement keeps 9802 rebuffers (+13% area)
tile_place_k0,rsse_tile,664f906,3,placed,-0.716,-24.746,0.284,0.087,,,34304,840.00 x 840.00,62,timing-driven buffers not kept (GPL_KEEP_OVERFLOW=0)
tile_place_ntd,rsse_tile,664f906,3,placed,-1.040,,,,,,34304,840.00 x 840.00,62,not timing-driven
tile_cts_2,rsse_tile,664f906,3,clock tree,-0.046,-0.105,0.115,-0.012,,,34304,840.00 x 840.00,70,post-tree repair without margin
tile_route_2,rsse_tile,664f906,3,global route,,,,,0,,34304,840.00 x 840.00,70,adjustments 0.65/0.15/0.15; antenna repair stopped on GRT-0232
tile_route_3,rsse_tile,664f906,3,detailed route,,,,,0,0,34304,840.00 x 840.00,70,0 violations; antenna diodes found no room beside fill (DPL-0036)
tile_route_4,rsse_tile,664f906,3,routed,-1.124,,0.142,0.019,0,0,34304,840.00 x 840.00,70.6,sign-off slow setup; recovery -0.388; own nominal extraction -0.667
tile_eco_5,rsse_tile,664f906,3,routed ECO,-0.504,-21.49,,,0,0,34304,840.00 x 840.00,,sign-off; recovery -0.451; every net routed again; 1 antenna net
top_cts_1,rsse_top,96a0c38,3,clock tree,-1.524,-101.9,0.055,0.026,,,,2744.28 x 1829.52,,global route stopped at 31739 overflows (SRAM column)
tile_route_5,rsse_tile,664f906,3,routed,,,,,0,1,34304,840.00 x 840.00,,post-tree repair with 0.40 ns margin and the reset tree on buf_8; Metal3 adjustment 0.05; extracted view -1.57 ns
tile_eco_6,rsse_tile,664f906,3,ECO global route,,,,,1,,34304,840.00 x 840.00,,repair -1.57 to +0.048 ns on the extracted view; one Metal3 overflow stopped the ECO
signoff_top_1,rsse_top,8fe03f2,3,synthesis,,,,,,,21841,2744.28 x 1829.52,,whole sign-off run on the netlist: SIGNOFF OPEN; recorded
tile_eco_7,rsse_tile,664f906,3,ECO detailed route,,,,,1,117,34304,840.00 x 840.00,,stopped after iteration 8 (13507 -> 117 violations)
tile_eco_8,rsse_tile,34bb6a1,3,routed ECO,-1.563,-73.36,0.035,,1,0,34304,840.00 x 840.00,72.2,incremental ECO: 1400 cells changed and 2710 nets routed again; legalisation moved unchanged cells up to 175 um; whole sign-off (DRC LVS routing antenna gatesim crossings pass)
tile_eco_9,rsse_tile,34bb6a1+work,3,routed ECO,-9.124,-190.8,,,1,0,34304,840.00 x 840.00,,unchanged cells locked during legalisation: resized cells moved up to 156 um; reverted
top_cts_2,rsse_top,34bb6a1+work,3,clock tree,-5.701,-997.8,0.107,-0.001,17027,,,2744.28 x 1829.52,,SRAM Metal4 obstructions in the top; free resizing; broadcast register drives 0.8 pF unbuffered; global route stopped after 20 iterations
top_grt_p1,rsse_top,34bb6a1+work,3,global route probe,,,,,3809,,,2744.28 x 1829.52,,top_cts_2 database with the clock non-default rules off; 30 iterations; overflow at the SRAM pin edges and around the cluster centre
top_route_3,rsse_top,c5dc6d7,3,global route,-2.920,-1312.6,0.053,-0.003,3606,,,2800.98 x 1867.32,,80 um street west of the SRAM column; clock non-default rules off; 30 iterations; overflow at the SRAM pin edges (wires escaping over the SRAMs through dead-end Metal4 gaps) and round the cluster centre
tile_eco_10,rsse_tile,7079e14,3,routed ECO,-1.563,-73.36,0.035,,1,0,34304,840.00 x 840.00,72.2,the committed ECO run again after tile_eco_9: same figures as tile_eco_8; whole sign-off SIGNOFF OPEN (slack and electrical open; DRC LVS routing antenna gatesim crossings constrained pass); chain flush 1344 registers
top_grt_q,rsse_top,bfd9eb1,3,global route probe,-3.289,-154.8,0.086,-0.014,1759,,,2857.68 x 1905.12,,floorplan of bfd9eb1 with the tile views of tile_eco_9; 50 rounds; 1680 of the overflow round the SRAM column
top_place_w,rsse_top,bfd9eb1+work,3,detailed placement failed,,,,,,,,2857.68 x 1905.12,,SRAM channels of unequal height (1.0 1.5 1.1 0.8 0.6 of the mean); six cells failed; five of them stood in the tile cluster's horizontal channel and east margin; 1200 to 1730 um from the nearest row; beyond the 1000 um limit (record corrected in top_route_6)
top_route_4,rsse_top,7079e14,3,global route,-2.067,-157.7,0.139,-0.004,2010,,21915,2857.68 x 1905.12,80,50 rounds; 1825 overflows round the channel between SRAM pairs 0 and 1; hold repair on the congested estimate (-3.25 ns) stopped by hand
top_route_5,rsse_top,923d27d,3,routed (first pass),-25.154,-2907,-3.491,-1.833,1988,3186,21915,2857.68 x 1905.12,80,global-route overflow and routing violations carried to GDS and sign-off; 10 detailed-route iterations (32210 -> 3186); whole sign-off figures; shorts and spacing with the SRAM supplies round the channel between pairs 0 and 1
top_grt_a,rsse_top,d9af78e+work,3,global route probe,-2.178,-275.5,-0.994,-0.627,14,,21915,2857.68 x 1905.12,,placement density 0.60 (0.64 after timing-driven buffering) with equal SRAM channels; clock tree setup -0.251 ns; 14 overflows all on the state nets at the tile cluster
top_grt_b,rsse_top,d9af78e+work,3,global route probe,-1.896,-157.4,-0.990,-0.604,15,,21915,2857.68 x 1905.12,,placement density 0.60 and SRAM channels 0.6 1.3 1.2 1.3 0.6 of the mean; clock tree setup -0.547 ns
top_grt_c,rsse_top,d9af78e+work,3,global route probe,-10.783,-1571,-1.182,-0.910,549,,21915,2857.68 x 1905.12,,SRAM channels 0.6 1.3 1.2 1.3 0.6 of the mean at placement density 0.75; clock tree setup -7.164 ns
tile_eco_e2,rsse_tile,d9af78e,3,ECO detailed route probe,,,,,,88,34304,840.00 x 840.00,,second ECO round on tile_eco_10: repair from -1.56 to -0.259 ns on its own estimate; 1492 cells changed; legalisation moved cells up to 184.6 um again; detailed route held at 88 violations after 15 iterations; stopped
top_grt_e,rsse_top,835196a+work,3,detailed route probe,-2.634,-152.4,-0.520,-0.352,7,129,21915,2857.68 x 1905.12,,Metal5 adjustment 0.05 and 30 rounds with 7 overflows passed on; no hold or antenna repair; detailed route 16051 -> 129 violations in 15 iterations; 111 Metal5 shorts on the diagonal nets that jog over a tile; stopped
top_grt_f,rsse_top,f53a32a+work,3,global route probe,,,,,4,,21915,2857.68 x 1905.12,,Metal4 adjustment 0.05 with Metal5 0.05 and 60 rounds: overflow 564 15 6 4 5 4 after rounds 10 to 60
tile_place_p,rsse_tile,055e4a3+work,3,detailed route probe,,,,,0,190,34304,840.00 x 840.00,,global placement with -routability_max_density 0.85: target density 0.68 -> 0.779 (not 0.935); 40 um bins over 85% cell area 101 -> 63; south-west corner bins 1.04 and 0.97 -> 0.73 and 0.69; global route 0 overflows; setup at global route -0.782 ns; detailed route at 190 violations after 12 iterations; stopped to give the top's route the cores
top_route_6,rsse_top,055e4a3,3,detailed route (stopped),-2.562,-170.3,-0.273,-0.162,3,168,21915,2857.68 x 1905.12,64,placement density 0.60; cluster on channel gcells; Metal5 adjustment 0.05; 60 rounds; hold and antenna repair at global route (0 antenna violations); timing figures are global-route estimates after hold repair; detailed route 16974 -> 111 in 17 iterations then 274 and 168; at iteration 15: 118 violations; 98 Metal5 shorts; mostly on diagonal shuffle nets at the cluster centre; stopped at the session's landing in iteration 20 of 30
top_route_7,rsse_top,07b448f,3,detailed route,-4.535,-220.6,-0.188,-0.105,0,105,21915,2857.68 x 1905.12,64,top_route_6's tree with 100 global-route rounds: overflow 3 after rounds 60 and 70; 2 after 80; 0 after 86; timing figures are global-route estimates (hold after 8 hold buffers); 522 tile diodes; 0 antenna nets; detailed route 20 iterations in 60.6 min: 15683 -> 105; final report stopped on the centre clock buffer's supply (PSM-0069: R0 in an MX row)
tile_place_p_route,rsse_tile,055e4a3+work,3,detailed route (2-hour limit),,,,,0,71,34304,840.00 x 840.00,,tile_place_p continued from its tree: the 2-hour limit stopped detailed routing in iteration 16 at 71 violations; not adopted
tile_load_p,rsse_tile,d4c739d+work,3,routed; ECO stopped,-0.738,-19.60,0.178,0.033,0,0,,840.00 x 840.00,,set_load 0.5 pF on sv_rec* and pm_out* (DR-14): output drivers 60 buf_8 and 20 buf_4 (tile_eco_10: 68 buf_1 and 12 buf_2); setup after the tree -0.018 ns against +0.009 ns for tile_eco_10's tree; routed (flow parasitics; same timing script) -0.738 ns TNS -19.6 against -1.069 ns TNS -13.2 for tile_eco_10's route; detailed route 0 violations; sign-off-style extraction in the ECO -1.21 ns; the ECO's setup repair stopped on RSZ-0074 (no tree from global routes for net20229)
top_eco_7,rsse_top,d4c739d,3,GDS and whole sign-off,-11.214,-1341,-0.063,-0.055,0,217,21915,2857.68 x 1905.12,,timing ECO on top_route_7's filled database: centre clock buffer flipped R0 -> MX; 2202 cells changed (511 hold buffers); the incremental global route in a fresh session saw no other net's wires and its 2489 nets took detours (signal wire 3636582 -> 3878704 um); detailed route 20 iterations: 16358 -> 217; SIGNOFF OPEN (routing 211 markers; DRC 14; LVS 9 shorts; antenna 24 nets; recovery -10.72 ns; 712 slew pins at slow); 22 checks pass; chain flush 8 chains 10445 registers; IR sum 0.524%; flat recursion slow -3.442 ns
top_eco_p,rsse_top,2f13afc+work,3,ECO probe (stopped),,,,,,,21915,2857.68 x 1905.12,,top_eco_7's ECO with a full global_route (30 rounds) in its session before the incremental one: the router routed 0 nets (minimum degree 2147483647; wirelength 0 um) since every net had wires; stopped after the repair
handoff_1,rsse_top,8fe03f2,3,hand-off views,,,,,,,21915,2857.68 x 1905.12,,make handoff (flow of 86e1570) on the databases of tile_eco_10 and top_eco_7: pin check passes and fails on a copy with in_valid and in_pol swapped; supply ports as pg_pin in every Liberty view; fast SPEF at 0.88 of nominal (the scaling of eco_extract.tcl gives 0.786); SDC reference pins as sign-off; south port probe at slow: in_valid -5.759 ns and in_q -1.696 ns
top_cts_8a,rsse_top,3120a63+work,3,clock tree check failed,-0.215,-1.346,0.057,0.009,,,21915,2857.68 x 1905.12,,tile views of the new pin plan; edge cells (198 drivers; 324 repeaters; 8 ties; 94 registers); reset tree 678 buffers; one far-half buffer per over-slew clock net and pass: 53 to 22 splits in eight passes; 23 clock nets left with register pins over 150 ps at slow (worst 0.343 ns); stage stopped on its check
top_cts_p,rsse_top,0d4c8da+work,3,clock tree check failed (probe),-0.280,-2.741,0.060,0.031,,,21915,2857.68 x 1905.12,,top_grt_8's placement with CTS_BUF_DISTANCE 150: 181 clock nets split (179 at 300); top registers' mean latency 3.12 ns (2.58 ns at 300); worst register clock slew 0.151 ns; not adopted
top_grt_8,rsse_top,dda3117,3,global route,-1.258,-141.2,-0.515,-0.421,8,,21915,2857.68 x 1905.12,,tile views of the new pin plan; cluster 5.28 um west; edge cells as top_cts_8a; 179 clock nets split in one pass (worst register clock slew 0.148 ns; tile clock pins 0.002 ns apart); overflow 198 78 18 19 14 12 10 8 after rounds 10 to 80 then GRT-0230; 8 on Metal4 at the delay_x pin edge; 91 top nets detoured through the cluster (vertical corridor east of the SRAMs full); recovery +0.349 ns; removal +0.090 ns at fast; 96 slew and 53 capacitance pins; figures are global-route estimates after 7 hold buffers (RSZ-0064); not routed
stage1_base,rsse_tile,8e3182f,3,clock tree,-0.044,-0.108,0.077,-0.016,,,34278,840.00 x 840.00,73,unchanged RTL again: same figures as before (design area 494094 um2); worst path from state_register[183] (tile_id[1] merged over the four slots) through the tap 2 selects; compare family -0.009 ns; multiples 0.038 ns
stage1_subset,rsse_tile,8e3182f+work,3,clock tree,-0.070,-0.331,0.076,0.003,,,34640,840.00 x 840.00,73,own subset copy per slot (keep against merging); worst path then from a point bit of the newest symbol through the same selects; compare 0.084 ns; multiples 0.001 ns; reverted
stage1_halves,rsse_tile,8e3182f+work,3,clock tree,-0.181,-2.495,0.073,0.002,,,33941,840.00 x 840.00,72,subset copy + compare one in the carry row + one-hot kept tap select + kept early halves in the corrected sample; history -0.181 ns; compare 0.184 ns; multiples -0.049 ns; reverted
stage1_onehot,rsse_tile,8e3182f+work,3,clock tree,-0.133,-0.431,0.074,-0.033,,,33865,840.00 x 840.00,72,subset copy + compare + one-hot kept tap select; select ends in sg13g2_nand4_1 driving 36 fF; compare 0.167 ns; multiples 0.014 ns; reverted
stage1_compare,rsse_tile,8e3182f+work,3,clock tree,-0.405,-6.993,0.075,-0.001,,,33935,840.00 x 840.00,73,compare change alone; compare family 0.021 ns; history -0.405 ns and multiples -0.372 ns moved by synthesis and placement although untouched; reverted
tile_cts_6,rsse_tile,8e3182f,3,clock tree,-0.044,-0.108,0.077,-0.016,,,34278,840.00 x 840.00,,feedthrough RTL; every pin on the east and south edges; port loads from the top's wires; estimates at sign-off's RC scaling (x1.12 slow; nominal reads -0.003 ns); tree buffers 300 um apart: launch insertion 1.198 ns at slow; post-tree repair asked 0.40 ns of margin and stopped at -0.044 ns (stage 1)
tile_route_6,rsse_tile,8e3182f,3,global route,-0.710,,,,5,,34278,840.00 x 840.00,,tile_cts_6 routed globally without setup repair: 5 single Metal3 overflows beside the east pins; stage 1 -0.710 ns and sto_d -0.556 ns on global-route parasitics at sign-off's scaling; tap multiples -1.533 ns on nets detoured round the east edge; the flow's own worst -1.889 ns was the tile number's one-cycle paths
tile_grt_r,rsse_tile,f106e2f,3,global route with setup repair (failed),-0.483,-44.9,,,72,,34278,840.00 x 840.00,,setup repair at global route: -1.533 -> -0.483 ns (274 endpoints) with 494 buffers and 925 resized cells (+1.6% area); overflow 72 beside the east pins; not adopted
tile_route_6a,rsse_tile,f106e2f,3,global route (failed limit),,,,,21,,34278,840.00 x 840.00,,tile_route_6 with the tile number's two-cycle paths read before global route: 21 Metal3 overflows in the column of the TopMetal1 strap at 769.6 um; limit then 10
tile_route_6b,rsse_tile,60e8814,3,global route (failed),,,,,111,,34278,840.00 x 840.00,,pins 5 tracks apart and ten TopMetal1 straps ending at 694 um: post-tree -0.426 ns; 111 overflows (85 Metal3) round the south-east corner; reverted
tile_cts_7,rsse_tile,43796bf,3,clock tree,-3.420,-95.36,0.189,0.002,,,34278,840.00 x 840.00,,partial placement blockage of 130 um at half density in the south-east corner (0.46 against 0.77 after global placement): post-tree repair -0.593 ns, then 413 chained buffers removed and the repair without buffers ended at -3.10 ns
tile_route_6d,rsse_tile,be6c444,3,global route (failed),,,,,27927,,34278,840.00 x 840.00,,tile_cts_7 with the buffer chains kept: 27927 overflows (20977 Metal3) in the ring round the blockage; reverted to tile_route_6's floorplan and tree
top_grt_9,rsse_top,22b6609,3,global route (outline not frozen; superseded),-0.986,-187.6,0.112,0.050,0,,25367,2908.71 x 1939.14,,die from the outline script (not the frozen one); five-tap LMS; tile views of tile_cts_6 after its tree (estimates); edge cells; core reset tree; clock checks; 530 tile diodes; recovery +2.11 ns at slow; removal +0.37 ns at fast; tile clock pins 0.007 ns apart; 33 slew and 4 capacitance pins; figures are global-route estimates after the hold repair
top_grt_10,rsse_top,dfa7482,3,global route,-1.875,-219.7,0.056,-0.176,0,,25367,2857.68 x 1905.12,,top_grt_9 at the frozen outline (cells 51.7% of the column's free area): 0 overflows; recovery +2.28 ns at slow; removal +0.34 ns at fast; tile clock pins 0.007 ns apart; 55 slew and 27 capacitance pins; figures are global-route estimates after the hold repair; tile views of tile_cts_6 (estimates)
recompute_base,rsse_recompute,dc74b93,3,synthesis,3.257,0,,,,,6408,,,unit alone with ideal wires at slow; worst part_sample_i[0] to total_i[18] 3.602 ns through the tree and the ripple add
recompute_base_L6,rsse_recompute,dc74b93,6,synthesis,2.990,0,,,,,9702,,,unit alone with ideal wires at slow; worst part_row_i[46] to total_i[16] 3.855 ns
recompute_rows,rsse_recompute,e3c7303,3,synthesis,4.208,0,,,,,6613,,,tree rows registered and added before the saturation; worst now the product select tap_q[39] to part_row_i[26] 2.621 ns; tree 1.89 ns; add and saturation 2.43 ns
recompute_rows_L6,rsse_recompute,e3c7303,6,synthesis,4.086,0,,,,,9504,,,as recompute_rows; product select 2.74 ns; tree 2.25 ns; add and saturation 2.69 ns
recompute_total,rsse_recompute,e3c7303+work,3,synthesis,4.546,0,,,,,6816,,,separate total register in place of one alignment stage; add 2.04 ns; 638 flip-flops against 630; not kept
top_route_10,rsse_top,dfa7482,3,routed and filled (no GDS),-2.921,-95.56,-0.390,-0.222,0,54,25367,2857.68 x 1905.12,,top_grt_10 routed in 20 iterations: 16690 -> 54 violations (44 shorts; 42 Metal4 with VDD or VSS over the SRAM pairs); timing on the final report's nominal extraction with the tile's early views: worst u_input.slot_q from the south sample pins; recovery +3.03 ns; tile clock pins 0.001 ns apart; 166 slew and 51 capacitance pins; no ECO; no GDS (needs the routed tile's)
tile_route_6c,rsse_tile,5c46421,3,detailed route (stopped),,,,,21,123,34278,840.00 x 840.00,,tile_route_6a's global route replayed exactly (21 overflows); detailed route 30 iterations: 8393 -> 123 (not monotonic: 310 then 800; 204 then 637); 46 antenna violations started a new round; stopped at the landing; limit to the ECO 10
tile_grt_p,rsse_tile,c895e46,3,global route (failed),,,,,1695,,34278,840.00 x 840.00,,tile_route_6 with the 181 east pins after the shuffle pairs placed 7 tracks apart up to 791 um (4 tracks and 591 um before): overflow 1695 (988 Metal3; 230 vertical markers) in the south-east and north-east corners of the east band against 21; global placement pulled the results and control logic into the north-east corner; not adopted (branch pins)
top_grt_11,rsse_top,dd50c7b+work,3,global route (stopped in the setup repair),-5.608,-494.3,-0.637,-0.385,0,,25242,2857.68 x 1905.12,,south input registers held beside their pins; Metal4 closed over the SRAMs for global routing; estimates at sign-off's RC scaling; 0 overflows after 43 rounds (11.8 min; 2.7 min in top_grt_10); figures are global-route estimates before the repair; repair_design inserted 244 buffers (setup -1.164 ns after it); setup repair then stayed 300 iterations on u_lms.p2_pair_i[33] in 8 minutes and was stopped; global route with NUM_CORES 4 (local route.mk); tile views of tile_cts_6 (estimates)
top_grt_12,rsse_top,5ad43ea+work,3,global route failed (legalisation),-4.256,-416.7,-0.662,-0.521,0,,25242,2857.68 x 1905.12,,top_grt_11 without setup repair at global route and with each clock gate's root buffer beside its gate (155 moved); after the tree setup -0.209 ns and hold +0.043 ns at slow and +0.006 ns at fast; 0 overflows; figures are global-route estimates before the repair; repair_design 225 buffers; detailed placement then failed on 76 repair buffers over the tiles and channels (DPL-0036)
top_grt_13,rsse_top,77eae04+work,3,global route failed (script),-4.256,-416.7,-0.662,-0.521,0,,25242,2857.68 x 1905.12,,top_grt_12 with the repair's legalisation window from DETAIL_PLACEMENT_ARGS; the routing stage does not get that variable and the script stopped on it; figures as top_grt_12
top_grt_14,rsse_top,3b232d7+work,3,global route failed (guide check),-6.627,-2452.8,0.065,-0.306,0,,25242,2857.68 x 1905.12,,top_grt_12 with the repair's window written out; before the repair as top_grt_12 (setup -4.256 ns; 283 slew and 90 capacitance pins); repair_design on global-route parasitics (225 buffers; 20% margins) and hold repair (10 buffers; RSZ-0064 at -0.306 ns at fast); legalisation moved cells up to 1851 um (total 165122 um); after the repair setup -6.627 ns and 101 slew and 35 capacitance pins (worst wire19203/A 6.196 ns); 353 diodes; the stage then stopped on its own check: 51 nets with Metal4 guides across the SRAMs after the incremental routes
top_grt_15,rsse_top,288f126+work,3,global route,-4.075,-665.0,-0.140,-0.123,0,,25242,2857.68 x 1905.12,,tree of top_grt_12 (setup -0.209 ns; hold +0.043 ns at slow and +0.006 ns at fast; 155 clock gate roots beside their gates; south input registers beside their pins: in_valid to u_input.slot_pol +0.474 ns after the tree); Metal4 closed over the SRAMs; first route 0 overflows after 43 rounds (15.4 min; 5.05 m); hold repair (4 buffers; -0.306 ns left at fast); every net routed again: 0 overflows (5.21 m); 349 diodes; 1 antenna net left; no Metal4 guide across an SRAM; figures are global-route estimates at sign-off's RC scaling after the antenna repair; recovery +0.34 ns at slow; 362 slew and 105 capacitance pins (worst cluster_driver_5/A 7.325 ns; bc_r_i[1] 0.982 pF); tile clock pins 0.007 ns apart; global route with NUM_CORES 4 (local route.mk)
top_route_15,rsse_top,288f126+work,3,routed and filled (no GDS),-4.742,-583.5,-0.095,-0.243,0,2,25242,2857.68 x 1905.12,,top_grt_15 routed on 4 threads (local route.mk) in 20 iterations and 25.4 min: 9014 3641 3112 129 43 18 16 16 5 3 2 then 2 to the end; the 2 markers are one Metal4 short of net13105 with a VSS! pin 3.6 um inside u_sample_delay_x's pin edge; 20 antenna nets after routing; timing on the final report's nominal extraction with the tile's early views: in_* to u_input +0.120 ns (hold +0.240 ns); worst u_input.slot_pol to u_sample_delay_x.next_address[0] (0.51 pF on an sg13g2_o21ai_1); out_i[1] -0.901 ns; recovery +2.47 ns; tile clock pins 0.001 ns apart; 484 slew pins (256 broadcast registers and row drivers; 81 SRAM pins) and 126 capacitance pins (74 broadcast registers); no ECO; no GDS (needs the routed tile's)
tile_route_7,rsse_tile,8e3182f,3,detailed route,,,,,21,123,34278,840.00 x 840.00,,flow of 78bc949 on tile_route_6's placement and tree: global route as tile_route_6a (21 Metal3 overflows); detailed route 8 threads 30 iterations 17500 -> 8393 (3rd) -> 123 at the places of tile_route_6c in 2 h 20 min beside other runs; the stage's 2-hour timeout stopped by hand and its last steps run by hand; 123 violations passed to the ECO
tile_eco_11,rsse_tile,8e3182f,3,timing ECO (stopped in detailed route),-1.946,,0.018,,,8344,34278,840.00 x 840.00,,tile_route_7 extracted as at sign-off: setup at slow -1.95 ns (738 endpoints; multiple_i[103]) hold +0.02 ns; first run stopped on RSZ-0074 (stale global routes of the cells legalised after padding); second: 145 cells padded near the 123 violations; setup repair to -0.463 ns on the repair's count with its 0.10 ns margin (101 endpoints) by 624 upsized cells and 626 pin swaps, no buffers (1001 RSZ-0075); 3061 cells changed and 5197 nets routed again; detailed route 24054 12259 11115 8653 8344 after 5 iterations in 77 min (up to 27 min an iteration on about 2 cores); stopped
tile_route_clean_7,rsse_tile,8e3182f,3,route clean-up (stopped),,,,,,1273,34278,840.00 x 840.00,,tile_route_7 with its 123 violations: 145 cells padded; 497 cells moved; 671 nets routed again; detailed route 7434 3361 3016 1536 1273 after five iterations; the moved cells land under other nets wires; stopped; a second run with the routing stage guides read first: 7447 -> 274 after 17 iterations, still running at the landing
top_grt_16,rsse_top,d397cab+work,3,global route,-2.501,-461.6,-0.180,-0.159,1,,25242,2857.68 x 1905.12,,south output registers held beside their pins with the input registers (30 and 31); after the tree setup -0.346 ns and hold +0.043 ns at slow and +0.011 ns at fast (top registers' mean clock 3.108 ns; 2.849 ns in top_grt_15); first route 0 overflows (5.12 m; setup -5.535 ns; 285 slew and 86 capacitance pins); 104 nets with guides across the cluster held out of repair_design on global-route parasitics (144 buffers in 142 nets; 13 resized) and given an sg13g2_buf_8 beside their driver (72; 63 of them broadcast registers) or as their driving buffer (7); legalisation at most 246.7 um (1851 um in top_grt_14); after it setup -2.504 ns (TNS -1331 ns) and 45 slew and 9 capacitance pins; hold repair 12 buffers; second route 1 overflow passed on (5.26 m); 339 diodes; 0 antenna nets; no Metal4 guide across an SRAM; figures are global-route estimates at sign-off's RC scaling after the antenna repair; recovery +0.84 ns at slow; 127 slew and 45 capacitance pins (worst cluster_driver_182/A 7.930 ns; u_broadcast.bc_tap_q[7] 1.024 pF); 57.5 min for the stage (39.9 min after the first route); global route with NUM_CORES 4 (local route.mk); tile views of tile_cts_6 (estimates)
tile_grt_8,rsse_tile,8e3182f,3,global route with setup repair,-0.770,-90.4,,,2,,34278,840.00 x 840.00,,"branch tileb: global placement capped at routability density 0.85 (target 0.68 -> 0.818, 0.880 refused, 0.808 at the end); first route 0 overflows; setup repaired at global route: 547 buffers, pin swaps on 952 cells, 93 hold endpoints; the stage's overflow check read the first route's report (0), since the repairs' incremental routes write none; a route of every net from scratch on its database gave 2"
tile_route_8,rsse_tile,8e3182f,3,detailed route,-0.790,-77.7,,,2,5,34278,840.00 x 840.00,,"tile_grt_8 with every net routed again from scratch after the repairs (global_routed.tcl): 2 overflows; detailed route 8 threads 30 iterations 17691 9980 9367 2520 1401 ... 12 5 5 in 1 h 43 min beside other runs; 5 shorts (4 Metal2, 1 Metal4 with VSS); on sign-off's extraction with both corners loaded: setup -0.41 ns TNS -23.0 ns hold +0.02 ns, no slew capacitance or fanout violation"
tile_route_clean_7b,rsse_tile,8e3182f,3,route clean-up (stopped),,,,,,8705,34278,840.00 x 840.00,,"tile_route_7: 30 more iterations on its own wires with no cell moved 149 -> 96; round 1: 131 cells padded, 511 moved, 698 nets routed again: 15154 and 8705 after two iterations; stopped"
tile_route_clean_8,rsse_tile,8e3182f,3,route clean-up (stopped),,,,,,153,34278,840.00 x 840.00,,"tile_route_8: 30 more iterations on its own wires 23 -> 5 (5 for the last 27); round 1: 31 cells padded, 51 moved, 126 nets: 1402 779 821 621 303 ... 153 after twelve iterations; stopped"
tile_route_clean_8b,rsse_tile,8e3182f,3,route clean-up,,,,,,0,34278,840.00 x 840.00,,"nets over the moved cells routed again too (unroute_changed_nets): 29 cells padded, 48 moved, 178 nets: 1581 614 471 310 273 226 141 126 114 111 53 35 35 9 9 9 4 4 4 0 in twenty iterations"
tile_eco_12,rsse_tile,8e3182f,3,routed ECO (no repair); whole sign-off,-1.314,-140.6,,0.020,2,0,34278,840.00 x 840.00,74.7,"tile_route_clean_8b with the ECO making no repair, then two antenna rounds and fill; sign-off SIGNOFF FAIL: antenna 1 net (sti_v[26], ratio 500 against 200); open slack (-1.314 ns through _54351_ sg13g2_inv_1 on 340.6 fF, a net the route clean-up rerouted; output budgets sto_h[29] -0.169 ns, fti_d to fto_d -0.539 ns in shift) and electrical (2 capacitance pins); DRC LVS routing IR gatesim equiv power pass; power 59.64 mW; chain flush 1344 registers pass"
tile_eco_13,rsse_tile,8e3182f,3,routed ECO (worst path sized); whole sign-off,-0.854,-49.2,,0.023,2,0,34278,840.00 x 840.00,74.7,"branch tileb, merged: tile_eco_12's database with the worst setup path repaired by sizing on the extracted parasitics (repair_design in that session read none: EST-0027, nothing changed; buffer removal crashed the repair: signal 11 in Resizer::stitchTrees): -1.314 -> -0.681 ns on its own count with 95 resized cells and 231 pin swaps; 386 cells changed, 1771 nets routed again; detailed route 5025 1094 808 265 ... 45 ... 0; antenna rounds 0 then 0 violations; sign-off: slack open (-0.854 ns, 251 endpoints; sto_v[12] -0.047 ns; fti_d to fto_d -0.546 ns in shift); antenna, electrical, DRC, LVS, routing, IR, gatesim, equiv pass; power 59.77 mW; chain flush 1344 registers pass"
top_route_17,rsse_top,e3c7303,3,routed and filled,-2.848,-177.2,-0.195,-0.314,1,2,25242,2857.68 x 1905.12,,"top_grt_16 routed on the tile's early views: 8 threads 20 iterations 19442 3683 3213 100 5 ... 2 (one Metal4 short at u_sample_delay_x's pin edge); flow's extraction: removal at fast -0.051 ns, recovery +1.43 ns, 211 slew and 71 capacitance pins (cluster_driver_121/A 8.07 ns; u_broadcast.bc_tap_q[11] 1.222 pF); tile clock pins within 0.001 ns"
top_eco_17,rsse_top,e3c7303,3,timing ECO and sign-off on the tile's early routing,-3.497,-703.1,-0.372,-0.594,1,6,25242,2857.68 x 1905.12,,"repair on the early views: 3600 cells changed (685 hold buffers); every net routed again from scratch; first runs stopped on two nets across u_sample_delay_x's north edge (now passed on up to the overflow limit) and on DRT-0352 in the antenna round (its repair now allows the overflow); ECO figures slow setup -3.800 -> -3.497 ns, fast hold -0.276 -> -0.243 ns, slew pins 271 -> 252, capacitance 97 -> 80, 0 antenna nets, 6 routing violations; sign-off with the tile's final views (tile_eco_12): Yosys refused the netlist (clock_split_0 a cell and a net), 130 nets without parasitics, 19 LVS faults where a top wire touches a tile's inner Metal2 at its edge and 42 shorts between pins of u_tile0; the layout was routed on the early abstract, whose Metal2 and Metal3 obstructions differ from the final LEF's (macros check); routing and antenna pass"
top_grt_18,rsse_top,b699737,3,global route,-1.849,-575.3,-0.284,-0.749,0,,25242,2857.68 x 1905.12,,"from synthesis on tile_eco_13's views (each written in a session of its own); an sg13g2_buf_8 beside each of the 94 broadcast registers drives its branch to the row drivers; clock split again after the tree's repair (3 nets); after the tree hold +0.031 ns at slow and +0.013 ns at fast, tile clock pins within 0.002 ns; first route 0 overflows, setup -1.987 ns, 98 slew and 33 capacitance pins; repair_design 135 buffers (124 held nets: 10 buffers beside drivers, 11 sized); after it -1.704 ns, 17 slew and 7 capacitance pins; hold repair 8 buffers (RSZ-0064); every net routed again: 0 overflows; 253 diodes, 0 antenna violations; end: removal at fast -0.518 ns, 28 slew and 17 capacitance pins; figures are global-route estimates at sign-off's RC scaling; 39.7 min"
top_route_18,rsse_top,b699737,3,routed and filled,-3.532,-578.9,-0.555,-1.008,0,4,25242,2857.68 x 1905.12,,"top_grt_18 routed on 8 threads in 20 iterations and 27 min: 19040 3629 3379 231 88 21 21 10 ... 4; timing from the ECO's extraction before its repair (sign-off's RC scaling): worst setup through net13301 (sg13g2_buf_1, 2927 um, 0.601 pF); worst hold at fast on u_survivor_y.record[56], clocked 2.866 ns after the edge (its leaf 1400 um away); 182 slew and 56 capacitance pins"
top_eco_18,rsse_top,f566ed2,3,timing ECO and whole sign-off,-4.512,-306,-0.557,-0.455,0,3,25242,2857.68 x 1905.12,,"first run (b699737) stopped on its overflow check (report 923, router's final table 0); second run: 4137 cells changed (510 hold buffers; design and setup repair on wire load models), every net routed again (0 overflow), 21 buffers on that route, 1 net across an SRAM passed on; ECO table setup -3.532 -> -4.511 ns, hold fast -1.008 -> -0.414 ns, recovery -0.115 -> -1.122 ns, slew pins 182 -> 122, capacitance 56 -> 34, 3 routing violations, 0 antenna nets; sign-off FAIL (23 passed): routing and LVS one Metal5 short, DRC 2 M3.b at the west pins rst_n and ring_in, setup -4.512 ns (369 endpoints), hold -0.557 ns slow / -0.455 ns fast, recovery -1.122 ns, 122 slew and 33 capacitance pins, clock slew 455.6 ps on 25 pins, one port register 0.558 ns off; power 356.47 mW; IR sum 0.417%; scan PASS; flat timing: shuffle +0.413 ns, tiles' stage 1 -0.854 ns"
top_grt_19,rsse_top,63c87af,3,global route,-1.899,-524.3,-0.283,-0.748,0,,25242,2857.68 x 1905.12,,"top_grt_18 with slew and capacitance repaired again on the last route of every net (25 slew and 30 capacitance violations found; 40 buffers in 45 nets, 7 resized; 5 buffers beside drivers of held nets); after it setup -1.878 ns, 9 slew and 1 capacitance pins; no net across a closed SRAM edge; after the diodes removal at fast -0.519 ns, 28 slew and 3 capacitance pins (top_grt_18: 28 and 17); figures are global-route estimates at sign-off's RC scaling; 42.6 min"
top_route_19,rsse_top,63c87af,3,routed and filled,-2.616,-409.9,-0.575,-1.016,0,0,25242,2857.68 x 1905.12,,"top_grt_19 routed on 8 threads in 12.4 min: 18818 3590 3190 135 30 4 4 0; timing from the ECO's extraction before its repair: 99 slew and 35 capacitance pins (top_route_18: -3.532 ns, 182 and 56)"
top_eco_19,rsse_top,4904213,3,timing ECO and whole sign-off,-3.116,-206.3,-0.428,-0.458,0,2,25242,2857.68 x 1905.12,,"hold buffers first (90; 3069 cells changed, 7487 nets routed again), no design or setup repair on wire load models; every net routed again (0 overflow in the router's final table), 29 buffers in 24 nets on that route; 143 diodes; detailed route to 4, antenna rounds to 8 then 12 violations, 0 antenna nets; ECO table setup -2.616 -> -3.116 ns, hold fast -1.016 -> -0.395 ns, recovery -0.193 -> -0.593 ns, slew pins 99 -> 102; sign-off FAIL (23 passed): routing and LVS 2 shorts, DRC 2 M3.b at the west pins, setup -3.116 ns (470 endpoints, TNS as sign-off counts it), hold -0.428/-0.473/-0.458 ns, recovery -0.593 ns, 102 slew and 34 capacitance pins, clock slew 296.4 ps on 12 pins, one port register 0.610 ns off; power 356.79 mW; IR sum 0.417%; scan PASS; flat timing shuffle +0.412 ns, tiles' stage 1 -0.854 ns; hand-off views handoff_2"
top_eco_19_fix,rsse_top,58f6a11,3,routing fix after the ECO and whole sign-off,-3.116,-206.4,-0.428,-0.458,0,0,25242,2857.68 x 1905.12,,"make top-eco-fix on top_eco_19: the 3 signal nets of the ECO's 12 router violations (net13039, cluster_branch_43, cluster_branch_49) lose their wires and are routed again on their own guides: 529 3 8 0, 0 antenna nets; final report and GDS again; sign-off OPEN (25 passed): routing and LVS pass; open DRC 2 M3.b at the west pins rst_n and ring_in, slack (setup -3.116 ns, hold -0.428/-0.473/-0.458 ns, recovery -0.593 ns), electrical (102 slew and 34 capacitance pins), clocks (296.4 ps on 12 pins; one port register 0.610 ns off), levels"
tile_synth_21a,rsse_tile,a5e4415+work,3,synthesis,,,,,,,34278,840.00 x 840.00,57.0,ABC_CLOCK_PERIOD_IN_PS 5500 in config.mk: abc got -D 5500 and the netlist was byte-identical to 7270 (387581 um2 with scan flip-flops); Yosys puts -D only into {D} of its built-in scripts and the area script has none; reverted
tile_synth_21b,rsse_tile,a5e4415+probe,3,synthesis,,,,,,,34278,840.00 x 840.00,57.0,copy of the area script outside the repository with map -D 5500 and upsize/dnsize -D 5500: ABC 'Cannot meet the target required times (5500.00)'; map's least delay 10920.95 ps in its own model; netlist byte-identical; ABC's critical path starts at tile_id[1]
tile_synth_21c,rsse_tile,a5e4415+probe,3,synthesis,,,,,,,34278,840.00 x 840.00,61.2,"area script without dnsize (outside the repository): 416203 um2 with scan flip-flops (+7.4%, over the 3% limit); wire-free stage 1 slack 0.259 ns against 0.575 ns for the flow's netlist; not placed"
tile_synth_21d,rsse_tile,a5e4415+probe,3,synthesis,,,,,,,66697,840.00 x 840.00,88.3,area script with map -r (no area recovery; outside the repository): 600935 um2 with scan flip-flops (+55%); not placed
tile_cts_21,rsse_tile,a5e4415+work,3,clock tree,-0.048,-0.128,0.076,-0.000,,,34278,840.00 x 840.00,71,netlist of tile_synth_21a (the flow's own); stage 1 -0.012 ns from state_register[183] (tile_id) to stage2_scaled_q[123]; worst sti_d[39] to state_register[185]; design area 484810 um2; current flow's baseline after the tree; gain below 0.5 ns so no global route
grt_probe_m2_065,rsse_top,a5e4415,3,global route probe (first route only),-1.987,-262.783,-0.22,-0.372,0,,25242,2857.68 x 1905.12,,"first global route on top_cts_19's tree with the flow's layer adjustments (Metal2 0.65): 5315947 um of wire, 15 min; Metal5 demand 228254; 98 slew and 33 capacitance pins; a probe script on the stage's own hook, not committed"
grt_probe_m2_045,rsse_top,a5e4415,3,global route probe (first route only),-1.275,-254.764,-0.194,-0.212,0,,25242,2857.68 x 1905.12,,"as grt_probe_m2_065 with Metal2 at 0.45: 4533379 um, 45 s, Metal5 demand 144582; 44 slew and 1 capacitance pins; with -critical_nets_percentage 10 as well every figure was the same"
grt_probe_m2_035,rsse_top,a5e4415,3,global route probe (first route only),-1.043,-261.739,-0.193,-0.15,0,,25242,2857.68 x 1905.12,,"as grt_probe_m2_065 with Metal2 at 0.35: 4498617 um, 26 s; 45 slew and 1 capacitance pins; not taken (one path's WNS, no TNS, less reserve for pin access)"
top_synth_21,rsse_top,3ec9887,3,synthesis,,,,,,,25242,,,ABC_CLOCK_PERIOD_IN_PS 5000 and then 2500: 1_2_yosys.v byte-identical to the one at 7270 (the area script takes no {D}); config restored
top_cts_20,rsse_top,3ec9887,3,clock tree,-0.088,-0.206,0.074,0.039,,,25242,2857.68 x 1905.12,,"from placement with the west pins one wire wide and the tree built with -no_obstruction_aware: 22 far groups split (top_cts_19: 178), mean top register clock 2.414 ns at slow (2.862), 150 tree buffers at x 800-850 um (346), longest clock net to a load 996 um (1381); placement estimates"
top_grt_20,rsse_top,3ec9887,3,global route,-1.276,-258.969,-0.049,-0.259,0,,25242,2857.68 x 1905.12,,Metal2 at 0.45 (route_layers.tcl): stage of 8 min (top_grt_19: 43); first route 4275972 um and -1.188 ns; 9 slew and 0 capacitance pins at the end; 270 hold buffers
top_route_20,rsse_top,3ec9887,3,routed and filled,-2.898,-124.059,-0.083,-0.19,0,0,25242,2857.68 x 1905.12,,top_grt_20 routed on 8 threads in 12 min: 16660 5527 4836 118 2 0; timing from the ECO's extraction before its repair: 24 slew and 13 capacitance pins (top_route_19: 99 and 35)
top_eco_20,rsse_top,3ec9887,3,timing ECO and whole sign-off (not recorded),-4.257,-180.0,0.062,-0.009,0,0,25242,2857.68 x 1905.12,,"505 cells changed, 1915 nets routed again; 0 routing violations, 0 antenna nets; ECO table: setup -2.898 -> -4.257 ns, hold fast -0.190 -> -0.014 ns, slew 24 -> 23, capacitance 13 -> 9; sign-off (--out /var/cache/rsse/so_top20): DRC, routing, LVS pass; setup -4.257 ns (321 endpoints; u_input.slot_pol to u_sample_delay_x B_MEN through an sg13g2_nor2_1 on 0.265 pF), hold -0.009 ns at fast (1 endpoint), clock slew 199.9 ps on 8 pins, port skew passes"
top_cts_21,rsse_top,4b736d2,3,clock tree,-0.347,-5.591,0.087,0.044,,,25242,2857.68 x 1905.12,,as top_cts_20 with the placer's routability model on the router's adjustments (route.tcl sources route_layers.tcl) and SETUP_SLACK_MARGIN 1.0 for the repair after the tree (96 s); placement estimates
top_grt_21,rsse_top,4b736d2,3,global route,-1.311,-141.377,-0.074,-0.21,0,,25242,2857.68 x 1905.12,,first route 4254768 um and -0.914 ns (TNS -147.7); 7 slew and 0 capacitance pins at the end; 2 hold buffers (RSZ-0064)
top_route_21,rsse_top,4b736d2,3,routed and filled,-3.619,-93.507,0.023,-0.113,0,0,25242,2857.68 x 1905.12,,top_grt_21 routed on 8 threads in 12 min: 16393 5501 4905 143 13 4 4 0; timing from the ECO's extraction before its repair: 29 slew and 14 capacitance pins
top_eco_21a,rsse_top,4b736d2,3,timing ECO (stopped at its end),-2.105,-207.627,0.136,-0.009,0,0,25242,2857.68 x 1905.12,,"ECO of top_route_21 with the 20% margins on its route: 401 cells changed, 1523 nets routed again; 9 slew and 14 capacitance pins after; its script was edited while it ran and it stopped with a Tcl error on its last line after writing its database, SPEF and table, which were kept apart (/var/cache/rsse/eco21a); ECO table figures"
top_eco_21,rsse_top,b40a859,3,timing ECO and whole sign-off,-1.193,-38.6,0.123,-0.002,0,0,25242,2857.68 x 1905.12,,"ECO of top_route_21 with 50% margins on its route: ECO table setup -3.619 -> -1.193 ns, TNS -93.5 -> -59.9 ns, slew 29 -> 0, capacitance 14 -> 2; sign-off SIGNOFF OPEN, 26 passed (DRC, LVS, routing pass): setup -1.193 ns (131 endpoints, u_input.slot_pol to u_recompute.tap_i[5]), hold -0.002 ns at fast (1 endpoint), clock slew 195.9 ps on 5 pins, 2 capacitance pins; hold at slow from the ECO table; superseded by top_eco_22"
top_eco_23,rsse_top,37d54b4,3,timing ECO (not adopted),-2.172,-103.241,0.005,-0.058,0,0,25242,2857.68 x 1905.12,,"top_eco_22's ECO with the clock nets split again on the extraction (29 split) and hold repaired with 0.10 ns in hand (588 hold buffers against 111): ECO table setup -2.172 ns, TNS -103.2 ns, hold fast -0.058 ns, 0 slew and 1 capacitance pins; worse than top_eco_22 on setup and hold, so branch top23 was not merged"
top_eco_22,rsse_top,702261e,3,timing ECO and whole sign-off,-0.481,-9.218,0.075963,-0.043,0,0,25242,2857.68 x 1905.12,,"ECO of top_route_21 sizing for setup on the extraction (170 resized, 39 pin swaps; the repair's own WNS -3.619 -> -0.356 ns) before 111 hold buffers; 740 cells changed, 2664 nets routed again, 203 buffers on the route of every net at 50% margins; 0 routing violations, 0 antenna nets; sign-off SIGNOFF OPEN, 26 passed (DRC, LVS, routing pass): setup -0.481 ns (50 endpoints, 45 in u_lms p5 to p6 through a chain of 33 rebuffer cells), hold -0.043 ns at fast (2 SRAM address pins), clock slew 190.9 ps on 8 pins, 3 slew and 1 capacitance pins (an SRAM output); power 342.45 mW; scan-top PASS, ir-sum 0.417%, flat timing FAIL on the tiles' stage 1 only"
top_cts_24,rsse_top,94a1f73,3,clock tree,-0.2,-0.971,0.087,0.044,,,25242,2857.68 x 1905.12,,as top_cts_21 with the clock split aiming at 0.120 ns of sink slew at slow (60 nets split; worst sink slew 0.119 ns) and the repair's chained rebuffer cells taken out again (200 removed); placement estimates
top_grt_24,rsse_top,94a1f73,3,global route,-0.717,-149.197,0.075,-0.07,0,,25242,2857.68 x 1905.12,,first route 4246128 um and -0.888 ns (TNS -178.1); 7 slew and 0 capacitance pins at the end
top_route_24,rsse_top,94a1f73,3,routed and filled,-2.407,-79.253,-0.036,-0.184,0,0,25242,2857.68 x 1905.12,,top_grt_24 routed on 8 threads in 12 min: 16321 5222 4992 170 16 2 2 0; timing from the ECO's extraction before its repair: 30 slew and 16 capacitance pins
top_eco_24,rsse_top,94a1f73,3,timing ECO and sign-off (not recorded; not adopted),-0.823,-18.19,0.127,-0.017,0,0,25242,2857.68 x 1905.12,,"ECO as top_eco_22's: 111 resized, 130 hold buffers, 768 cells changed, 2645 nets routed again, 187 buffers on its route; ECO table setup -2.407 -> -0.823 ns, hold fast -0.184 -> +0.007 ns, slew 30 -> 0, capacitance 16 -> 1; sign-off (--out /var/cache/rsse/so_top24): setup -0.823 ns (36 endpoints, u_lms.p6_pol to tap_y[41]), hold -0.017 ns at fast (1 endpoint, u_tile2/sv_rec[20] to u_survivor_x.record[68]), clock slew 176.5 ps on 4 pins, 1 capacitance pin (the SRAM output of top_eco_22); the same classes open as top_eco_22 with worse setup, so branch top24 was not merged"
top_eco_25,rsse_top,162b1de,3,timing ECO and whole sign-off,-0.103,-0.112,0.117,-0.035,0,0,25242,2857.68 x 1905.12,,"ECO of top_route_21 that first takes out the 212 rebuffer cells strung in series by the repair after the tree (first run stopped on GRT-0703 with the removal inside the incremental router's session), then sizes for setup on the extraction (100 resized) and inserts 111 hold buffers; 609 cells changed, 2280 nets routed again, 197 buffers on its route; 0 routing violations, 0 antenna nets; ECO table setup -3.619 -> -0.503 ns, TNS -93.5 -> -5.9 ns; sign-off SIGNOFF OPEN, 26 passed (DRC, LVS, routing pass): setup -0.103 ns on 2 endpoints (u_recompute.term_rows_q[21] to align_q[26]; u_broadcast.next_pol to u_lms.p2_pair_q[55] -0.009 ns), hold -0.035 ns at fast on 3 scan inputs, clock slew 229.2 ps on 6 pins, 2 slew and 2 capacitance pins; power 342.35 mW; scan-top PASS, ir-sum 0.417%, flat timing FAIL on the tiles' stage 1 only"
top_final_26,rsse_top,0df08a5,3,closing ECO (not adopted),-0.2001,-0.2784,,0.005,0,0,25242,2857.68 x 1905.12,,"make top-eco-final on top_eco_25's routed database, each corner timed in a session of its own as sign-off does: 4 resized and 16 pin swaps for setup, a buffer at the middle of the 1551 um route into u_recompute.align_q[26], buffers at an SRAM output and a far SRAM address pin, tap_valid and _26047_ one size up, 6 clock buffers beside far sinks, 6 delay cells on scan inputs (21 cells changed); every net of every cell whose connections changed was taken (530 nets, 848 routed again); 0 routing violations, 0 antenna nets; on its extraction setup -0.200 ns on 4 endpoints (align_q[26]: the mid-route buffer gained nothing, upstream nets came back longer), hold +0.005 ns at fast, clock pins at most 146.0 ps at typical"
top_final_27,rsse_top,a47d58a,3,closing ECO (not adopted),-0.0528,-0.0556,,0.0182,0,0,25242,2857.68 x 1905.12,,"align_q[26] moved onto its D route beside clknet_leaf_150_clk_regs instead of the mid-route buffer; only the nets of pins whose net changed (63); 22 cells changed, 435 nets routed again, 0 routing violations, 0 antenna nets; on its extraction setup -0.053 ns (align_q[28]) and -0.003 ns (align_q[23]), which the sizing had lifted out of the 100 ps window in its own view; hold +0.018 ns at fast; clock pins at most 141.8 ps at typical"
top_final_28,rsse_top,aeeda3f,3,closing ECO (stopped),0.0083,0.0,0.1335,0.0189,0,35,25242,2857.68 x 1905.12,,"window of far registers taken before the sizing: align_q[26], [28] and [23] moved (24 cells changed, 456 nets routed again); detailed route 1320 ... 0, then 3 antenna nets and a round of 7 diodes without Metal4 closed over the SRAMs routed net18161 across one: 35 shorts and spacing markers, stage stopped; figures of its database before the round (eco_final-failed.odb), extracted and timed one corner a session"
top_final_29,rsse_top,a0c55f5,3,closing ECO and whole sign-off (not recorded),0.0048,0.0,0.1348,0.0176,0,0,25242,2857.68 x 1905.12,,"antenna round with Metal4 closed over the SRAMs: 7 diodes, 0 routing violations, 0 antenna nets; sign-off (--out /var/cache/rsse/top26/so_1): setup +0.004813 ns, hold +0.017578 ns at fast, clock pins 141.8 ps at typical, DRC, LVS, routing, IR pass; open electrical: u_survivor_y.u_point_high.u_macro/B_DOUT[10] 64.39 fF against 64 fF, untouched and at the same value in top_eco_25, which the timer's -violators list had left out; slack and clocks failed only on their pending rows; scan-top PASS"
top_final_30,rsse_top,7fc8658,3,closing ECO and whole sign-off (not recorded),0.000411,0.0,0.131485,0.019741,0,0,25242,2857.68 x 1905.12,,"pins above 97% of their limits from the timer's full report: B_DOUT[10] gets a buffer and _38626_ one size up; 26 cells changed (4 resized and 16 pin swaps for setup, 3 registers moved onto their routes and clock leaves, 3 buffers at SRAM pins, 3 drivers one size up, 6 clock buffers, 7 delay cells) and 9 diodes, 466 nets routed again, 0 routing violations, 0 antenna nets; sign-off (--out /var/cache/rsse/top26/so_2): SIGNOFF OPEN, 30 passed, only levels open (the tile); setup +0.000411 ns at slow (u_lms.p2_pair_q[55]), hold +0.019741 ns at fast, +0.084894 ns at typical, clock pins at most 141.77 ps at typical, port skew 0.195 ns, no slew or capacitance pin over, wire 3565709 um (top_eco_25: 3561041), power 342.38 mW; scan-top PASS (8 chains), ir-sum 0.417% worst, flat timing: shuffle +0.413 ns, tiles' stage 1 -0.854 ns"
