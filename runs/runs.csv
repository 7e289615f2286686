run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells
mbx_slice_place_1,detailed placement,-72.3,-8999,-3.0,0.16% tiles,not routed,6653,20833
mbx_slice_place_2,detailed placement,-25.2,-1802,-2.5,0.18% tiles,not routed,6655,20936
mbx_top_place_1,detailed placement,-3.6,-3.6,-3.5,0,not routed,6457,46084
mbx_top_place_2,global placement (stopped),-2643.8,-2931457,3.8,not run,not routed,6327,43717
mbx_slice_place_3,detailed placement,-5.5,-59,0.0,0 (global route),not routed,6645,20870
mbx_slice_place_4,detailed placement,-124.1,-36746,-5.4,0 (global route),not routed,6759,21588
mbx_slice_place_5,detailed placement,-55.8,-7177,-0.7,0 (global route),not routed,6768,21457
mbx_slice_place_5,placement repair,0.0,0,0.7,0 (global route),not routed,6768,21460
mbx_slice_place_6,detailed placement,-45.6,-5881,-0.9,0 (global route),not routed,6768,21484
mbx_slice_place_6,placement repair,-4.3,-4.3,0.7,0 (global route),not routed,6769,21489
mbx_top_place_3,repair after placement (legalization failed),-51.1,-861,not read,not run,not routed,6233,39416
mbx_slice_place_7,detailed placement,-1.9,-23,-1.7,0 (global route),not routed,6763,21463
mbx_slice_cts_1,clock tree,-85.8,-1084,-2.0,0 (global route),not routed,7636,29517
mbx_slice_cts_2,clock tree,-53.9,-286,3.6,0 (global route),not routed,7271,24566
mbx_slice_cts_3,clock tree,-63.5,-411,5.2,0 (global route),not routed,7277,24805
mbx_slice_place_8,detailed placement,-76.6,-73063,-1.7,0 (global route),not routed,6781,21456
mbx_slice_place_8,placement repair,0.0,0,0.5,0 (global route),not routed,6786,21482
mbx_slice_cts_4,clock tree,-3.7,-66,5.9,0 (global route),not routed,7285,24456
mbx_top_place_4,detailed placement,8.9,0,11.0,0,not routed,6208,39327
mbx_slice_place_9,detailed placement,0.0,0,-1.5,0 (global route),not routed,6784,21469
mbx_slice_cts_5,clock tree,-2.7,-2.7,-2.2,0 (global route),not routed,7305,24765
mbx_top_place_5,detailed placement,-40.4,-709,10.6,not run,not routed,6288,39467
mbx_slice_place_10,detailed placement,0.0,0,-1.5,0 (global route),not routed,6784,21469
mbx_slice_cts_6,clock tree,-3.7,-3.7,0.3,0 (global route),not routed,7261,24141
mbx_top_place_6,detailed placement,3.2,0,6.4,0,not routed,6254,39272
mbx_top_place_7,detailed placement,0.3,0,6.4,0,not routed,6090,38263
mbx_slice_cts_7,clock tree (gates in 4s within 92 um),-3.9,-94,6.1,0 (global route),not routed,6933,22583
mbx_slice_cts_7,clock tree (gates in 8s within 25 um),-4.9,-57,6.2,0 (global route),not routed,6913,22448
mbx_slice_cts_8,clock tree (SRAMs on leaf feed),0.0,0,5.5,0 (global route),not routed,6944,22857
mbx_slice_cts_8,clock tree (SRAMs on upper feed),0.0,0,6.0,0 (global route),not routed,6940,22795
mbx_slice_cts_9,detailed placement,0.0,0,-0.2,0 (global route),not routed,6781,21482
mbx_slice_cts_9,clock tree,0.0,0,6.2,0 (global route),not routed,6905,22383
mbx_slice_cts_9,global route,-30.0,-1429,6.0,0,not routed,6910,22434
mbx_slice_route_1,detailed route,-30.6,-1801,0.6,0,3,6910,22434
mbx_slice_cts_10,clock tree,0.0,0,6.2,0 (global route),not routed,6954,22722
mbx_slice_cts_10,global route,0.0,0,6.0,0,not routed,6957,22764
mbx_slice_route_2,detailed route,-5.8,-37,-0.5,0,3,6957,22764
scan_shift_top_1,resize (scan chains stitched),0.3,0,-,-,not routed,108959,37904
mbx_top_cts_2,clock tree,10.5,0,7.7,not run,not routed,6324,39415
mbx_top_cts_3,clock tree,10.3,0,7.7,not run,not routed,6315,39287
mbx_top_place_8,detailed placement,1.0,0,6.3,not run,not routed,6080,37883
mbx_top_cts_4,clock tree,9.8,0,7.8,not run,not routed,6395,40146
mbx_top_cts_4,global route,-10.6,-28.6,8.0,0,not routed,6448,40508
mbx_slice_route_3,ECO and detailed route,10.3,0,2.5,0,3,6958,22772
mbx_slice_route_4,ECO and detailed route,8.6,0,8.3,0,3,6963,22833
mbx_top_route_1,detailed route (stopped in pass 13),not read,not read,not read,0,83,6448,40508
check_flat_timing_1,flat timing func SS (top wires estimated),-273.0,-11525.5,13.3,not run,not routed,62051,222258
check_flat_timing_1,flat timing func FF (top wires estimated),24.3,0,-3.0,not run,not routed,62051,222258
check_flat_timing_2,flat timing func SS (top wires estimated),-274.0,-11533.7,13.4,not run,not routed,62099,222810
check_flat_timing_2,flat timing func FF (top wires estimated),23.2,0,-6.2,not run,not routed,62099,222810
mbx_top_route_2,detailed route and final report,-47.6,-2834,-15.2,0,71,6448,40508
mbx_top_b0_place_1,detailed placement,-0.6,-0.6,6.1,not run,not routed,6101,38235
mbx_top_b0_place_1,global route of the placed top (ideal clocks),-52.2,-2265.5,6.6,0,not routed,6101,38235
mbx_top_pdn_1,floorplan and grid (IR estimate VDD 1.14% VSS 1.12%),not timed,not timed,not timed,not run,not routed,5688,36539
mbx_slice_route_5,detailed route,6.0,0,2.7,0,0,6953,22709
mbx_top_cts_5,cts,22.7,0,9.6,,,,
mbx_slice_route_6,ECO route and final,-0.2,-0.2,6.7,0,0,6963,22854
mbx_slice_signoff_5,sign-off PASS,2.3,0,5.0,0,0,6963,22854
mbx_top_route_3,detailed route and final report,-26.4,-235.7,-8.7,0,2,,42278
mbx_top_b0_route_1,global route,20.4,0,10.0,0,not routed,,
mbx_top_signoff_2,sign-off FAIL (23 pass),-26.4,-235.7,-2.8,0,2,6474,38590
check_final_2,own checks on the rebuilt levels,-61.5,,-4.8,,,,
mbx_top_eco_1,ECO repair (route not finished),5.9,0,10.0,,,,
mbx_top_route_4,detailed route and final report,-33.9,-267.2,-7.0,0,21,,43639
mbx_top_b0_route_2,detailed route and final report,-26.0,,,0,21,,43612
mbx_top_eco_2,ECO round 1 with markers step,-6.6,-12.7,-19.1,,0 (router); 1 open net,,43979
mbx_top_eco_3,ECO round 2 and open-net reroute,9.7,0,9.7,,0,,44756
mbx_top_signoff_3,sign-off stopped after 25 checks (open net),,,,,,,
mbx_top_signoff_4,sign-off FAIL (28 pass; routing),9.7,0,7.6,0,3,6726,41068
check_final_3,own checks on run mbx_top_eco_3,9.7,,7.6,,,,
mbx_top_b0_eco_1,ECO round 1 stopped in markers step (DRT-0206),-26.0,,-6.7,,4,,
mbx_top_eco_4,ECO rounds 1 and 2 with the trunk held,9.6,0,9.7,,0,,
mbx_top_b0_eco_2,ECO rounds 1 and 2 with the trunk held,9.9,0,10.0,,0,,
mbx_top_signoff_5,sign-off FAIL (28 pass; routing),9.6,0,6.6,0,18,6672,
mbx_top_b0_signoff_1,sign-off FAIL (27 pass; routing and slew),9.8,0,8.8,0,14,6727,
mbx_top_eco_5,ECO rounds 1 and 2 with the trunk as special wires,0.0,0,9.7,,0,,
mbx_top_b0_eco_3,ECO round 1 stopped after route (DRT-0300),,,,,0,,
mbx_top_b0_eco_3,second attempt (replace_cell) stopped after route (DRT-0300),,,,,0,,
check_final_4,own checks on run mbx_top_eco_5 (skew 102.9 ps SS),9.9,,4.2,,,,
mbx_top_signoff_6,sign-off PASS (29 checks),9.9,0,8.9,0,0,6670,
check_final_b0_1,own checks on run mbx_top_b0_eco_2 (skew 106.9 ps SS),9.8,,3.0,,,,
mbx_slice_signoff_6,sign-off PASS (rebuilt from committed files; record unchanged),2.3,0,5.0,0,0,6963,22854
mbx_top_route_5,detailed route killed for memory (27 GB peak),not timed,,,,84 (router; stopped),,
mbx_top_b0_route_3,detailed route and final report (tap on the root's input),-21.5,-319.1,-14.5,0,21,,43238
mbx_top_b0_eco_4,ECO round 1 stopped after route (held net core_clk got a wire; 32 router markers),-21.5,-319.1,-15.1,,32,,
mbx_slice_release_1,signoff --release PASS (28 checks),2.3,0,5.0,0,0,6963,22854
eco_hold_copies_1,hold and release test on B0 base route (13 of 13 router copies dropped; moved shapes refused),,,,,62 (one pass),,
mbx_top_route_6,detailed route and final report (flat skew 116.0 ps SS before ECO),-15.2,-111.7,-3.8,0,24,,
mbx_top_eco_6,ECO round 1 (round 2 not run; flat skew 95.2 ps SS),6.6,0,-0.1,,9 (held trunk beside rails),,
mbx_top_signoff_7,sign-off FAIL after ECO round 1 (routing 251 markers beside held trunk; drc 2 M5 bends; record),6.6,0,5.3,,251,6835,
check_final_5,own checks on run mbx_top_eco_6 (skew 95.2 ps SS; flat timing; SLVT; utilization; 17 chains shift clean),6.6,,5.3,,,,
mbx_top_eco_7,ECO round 1 (router pin access with trunk held; clk_root_out M5 patch; round 2 not run),8.2,0,,,0,,
mbx_top_signoff_8,sign-off after ECO round 1 of run mbx_top_eco_7 (only the emptied pending rows fail; figures recorded),8.2,0,7.8,,0,6835,
mbx_top_b0_eco_5,B0 ECO round 1 (route in its own process; pin access first; 0 markers; round 2 not run),6.3,0,,,0,,
check_final_6,"own checks on run mbx_top_eco_7 (skew 95.6 ps SS; flat timing func pass; shift FF, SLVT, utilization, scan not finished)",8.2,,7.6,,,,
check_final_7,own checks on run mbx_top_eco_7 completed (flat shift FF hold 10.3 ps; SLVT 1.8%; utilization 54.7%; 17 chains shift clean),8.2,,7.6,,,,
mbx_top_signoff_9,sign-off of run mbx_top_eco_7 without pending rows: SIGNOFF PASS (record unchanged),8.2,0,7.8,,0,6835,
mbx_top_b0_signoff_2,B0 sign-off of run mbx_top_b0_eco_5 (--record): every design check passes; only the emptied pending rows fail,6.3,0,8.8,,0,6742,
views_3,"hand-off views of slice, A0 round 1 (mbx_top_eco_7) and B0 round 1 (mbx_top_b0_eco_5); pin compare on the rounds passes",,,,,,,
check_final_b0_2,own checks on run mbx_top_b0_eco_5 (skew 85.5 ps SS; flat timing func and shift met; SLVT 2.0%; utilization 54.7%; 17 chains shift clean),6.3,,7.3,,,,
mbx_top_b0_signoff_3,sign-off of run mbx_top_b0_eco_5 without pending rows: SIGNOFF PASS (record unchanged),6.3,0,8.8,,0,6742,
mbx_top_eco_8,ECO round 1 rebuilt with the present scripts (route in its own process): DEF/netlist/SPEF equal to run mbx_top_eco_7,8.2,0,,,0,,
mbx_top_release_1,signoff run --release on A0 round 1 (run mbx_top_eco_8): SIGNOFF PASS with release bars,8.2,0,7.8,,0,6835,
mbx_top_b0_release_1,signoff run --release on B0 round 1 (run mbx_top_b0_eco_5): SIGNOFF PASS with release bars,6.3,0,8.8,,0,6742,
mbx_top_signoff_10,sign-off of run mbx_top_eco_8 with M9 supply pins added (supply-pin trial): SIGNOFF PASS (record unchanged),8.2,0,7.8,,0,6835,
release_1_0,"release 1.0 from commit fb3d1ca (make release in a clean clone, periods 1 and 2, make exit 0): SIGNOFF PASS and release bars passed at slice, A0 and B0 with records unchanged; own checks and pin compare pass; views built",8.2,0,7.8,,0,6835,
mbx_slice_route_7,"slice with 16 spare clusters (224 cells, 25.4 um2) to GDS: placed 53.4%, routed 54.9%",,,,0,0,6993,
mbx_slice_signoff_7,sign-off of run mbx_slice_route_7 (spare cells): SIGNOFF PASS (record unchanged),0.4,0,8.4,,0,3420,
spare_plan_1,"spare grid judged on A0 at placement and global route against a build without spares: overflow 0 both, usage 14.85% vs 14.83%, worst path unchanged",19.6,0,,0,not routed,,
slice_mutants_1,"slice mutants on the draw of release 1.0: 26/30 and 19/20 both benches, 26/30 and 18/20 top bench alone; six survivors examined, none catchable by a short test",,,,,,,
mbx_top_route_7,"A0 with 48 spare clusters (564 cells): placed +6.9 ps at SS, global route 0 overflow and +19.6 ps after repair, detailed route 21 markers (105 min at 8 threads); ECO round 1 repair from -27.6 ps setup and -21.2 ps hold extracted",-27.6,-237.8,-21.2,0,21,,
mbx_top_b0_route_4,"B0 with 48 spare clusters (564 cells): placed +4.6 ps at SS, global route 0 overflow and +20.1 ps after repair, detailed route 21 markers (181 min at 6 threads beside A0's ECO runs)",20.1,0,,0,21,,
mbx_top_eco_9,"A0 ECO round 1 with spare cells, pin access in the router: repair to +5.2 ps, route crashed writing pin access back (dbITerm::setAccessPoint) after a DRT-1231 retry; nothing written",5.2,,,,,,
rtl_repair_1,"RTL of 851dc8d: three faults mended (zeroing install against load retries, short resets on the configuration crossing); new checks in loads, cfg_reset and core_reset fail 2/16, 6/16 and 2/8 trials on 74cf1b6 and none on the mended RTL; top function checks pass, 4000 stores per kcycle, wake latency 13",,,,,,,
mbx_slice_signoff_8,"slice of the mended RTL built (42 min) and judged: electrical fails on slew, 45 pins of one 96-load net in the watch unit at 349 ps against 320 ps; slice ECO now repairs slew to 85% of the limit",,,,,,,
mbx_slice_signoff_9,"slice of the mended RTL with the ECO's slew repair: SIGNOFF PASS, 28 checks, record 16/16 unchanged; routed 54.8%, power 32.8 mW, mutants 26/30 and 19/20",3.8,0,8.2,0,0,3411.9,
function_1,"function checks of the RTL of 851dc8d with the testbench of d6a69ce, in a clean-clone CI trial of commit 2f8269e (10 of 10 steps, 4 flow and 3 function threads): top lines 99.65% branches 99.22% mutants 30/30 and 20/20; slice 100% 100% 26/30 and 19/20; 4000 stores per kcycle, wake latency 13",,,,,,,
mbx_slice_signoff_10,"slice built again from the committed files after the build area was lost (49.5 min at 8 threads) and judged on 1 thread: SIGNOFF PASS, 28 checks, record 16/16, every figure equal to run mbx_slice_signoff_9",3.8,0,8.2,0,0,3411.9,
mbx_top_route_8,"A0 of the mended RTL: placed +6.2 ps at SS, global route 0 overflow (14.84%) and +20.6 ps after repair, detailed route 21 markers (68 min at 8 threads, 20.3 GB); finish report setup -27.7 ps, TNS -212.7 ps, hold -4.7 ps",-27.7,-212.7,-4.7,0,21,,
mbx_top_eco_10,"A0 ECO round 1 of the mended RTL on run mbx_top_route_8: tap delay kept (span centred), setup repair to +1.8 ps estimated, 2206 hold buffers (database count), route 0 markers (49 min, 18.7 GB); final report setup -3.0 ps (TNS -3.6 ps) on a request crossbar head-gate enable, so A0 now runs a second round",-3.0,-3.6,,,0,,
mbx_top_b0_route_5,"B0 of the mended RTL: placed +1.6 ps at SS, global route 0 overflow (16.88%) and +20.4 ps after repair, detailed route 24 markers (93 min at 6 threads beside A0's ECO rounds, 23.1 GB); finish report setup -30.9 ps, TNS -414.4 ps, hold -2.6 ps",-30.9,-414.4,-2.6,0,24,,
mbx_top_eco_11,"A0 ECO round 2 on run mbx_top_eco_10 (10 ps margin): 12 cells resized, 130 hold buffers, 296 nets routed again with 0 markers (53 min, 18.6 GB); final report setup +5.6 ps, hold +6.3 ps",5.6,0,6.3,,0,,
mbx_top_signoff_11,"sign-off of A0 after ECO round 2 (run mbx_top_eco_11), cut by the end of the working period after 29 checks: 25 pass (timing, routing, LVS, equivalence, mutants among them), IR fails on VDD 2.05% against 2.0% in the north margin above slice 2, DRC and record not reported; own checks pass except flat skew 100.6 ps at SS",5.6,0,5.8,,,,
mbx_top_b0_eco_6,"B0 ECO round 1 of the mended RTL on run mbx_top_b0_route_5: one of three tap delay buffers out (18.3 ps), 26 cells resized, 1805 hold buffers, 3712 nets routed again with 0 markers (71 min at 6 threads beside A0's round 2); final report setup +4.3 ps, hold -3.8 ps, so B0 is short of hold on its first round; its sign-off run was cut by the end of the working period",4.3,0,-3.8,,0,,
mbx_top_eco_12,"A0 ECO round 1 again on run mbx_top_route_8 with new cells kept out of the die-edge rows and the early-leaf delay (1 buffer, leaf 478.0 to 493.8 ps): 2357 hold buffers, none in an edge row, 4731 nets routed again with 0 markers (58 min, 18.4 GB, beside B0 and a CI trial); final report setup -1.7 ps, hold +6.6 ps",-1.7,-1.7,6.6,,0,7009.7,
mbx_top_b0_eco_7,"B0 ECO round 1 again on run mbx_top_b0_route_5 with new cells kept out of the die-edge rows and the early-leaf delay: one of three tap delay buffers out (18.3 ps), 1 leaf buffer (447.7 to 464.2 ps), 2006 hold buffers, 4106 nets routed again with 0 markers (77 min at 6 threads beside A0 and a CI trial, 17.5 GB); final report setup +3.0 ps, hold +4.5 ps",3.0,0,4.5,,0,6923.5,
mbx_top_eco_13,"A0 ECO round 2 on run mbx_top_eco_12 (10 ps margin): no tap or leaf change (span centre 528.2 ps), 5 cells resized, 50 hold buffers, 119 nets routed again with 0 markers (64 min, 18.5 GB); final report setup +4.6 ps, hold +6.8 ps",4.6,0,6.8,,0,7013.4,
mbx_top_b0_eco_8,"B0 ECO round 2 on run mbx_top_b0_eco_7 (10 ps margin): 6 cells resized, 27 hold buffers, 77 nets routed again with 0 markers (77 min, 17.5 GB); final report setup -1.2 ps on a request crossbar head-gate enable, hold +6.7 ps; not kept, B0 is judged on round 1",-1.2,-1.2,6.7,,0,6925.5,
mbx_top_signoff_12,"sign-off of A0 after the new ECO round 2 (run mbx_top_eco_13), stopped after 25 min: drop passes on both rails but the stale pending VDD row failed the ir check; own checks on its extraction all pass (flat skew 87.1 ps SS, 67.7 ps FF)",4.6,0,,,,,
mbx_top_signoff_13,"A0 of the mended RTL: SIGNOFF PASS, 30 checks, record 17/17, DRC pass; IR VDD 1.47% VSS 1.67%; 270.7 mW",4.6,0,9.0,,0,6906.1,
mbx_top_b0_signoff_4,"B0 of the mended RTL on ECO round 1 (run mbx_top_b0_eco_7): SIGNOFF PASS, 30 checks, record 17/17, DRC pass, equivalence to the mended RTL; IR VDD 1.31% VSS 1.67%; 270.6 mW; own checks pass (flat skew 97.2 ps SS), pin comparison passes",3.0,0,7.7,,0,6820.9,
