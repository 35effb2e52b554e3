run,netlist,stage_reached,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,router_violations,cell_area_um2,cells,utilization_pct,slvt_pct,record
01,trial netlist with the block's ports and 30 SRAMs,detailed route,-442.4,-134059.3,-4.7,,49341,2139.1,18037,63.3,34.1,01_trial_grid.rst
01b,same,detailed route,-491.2,-136519.4,-121.4,,277,2121.1,17439,63.2,38.2,01_trial_grid.rst
02,units without store queue and miss buffers (33284 cells),placement,-107.6,-902.5,-35.9,0.0997,,6198.9,42465,62.9,7.7,02_partial_placement.rst
02b,same,placement,-49.3,-8827.4,-33.6,0.0988,,5934.9,39972,62.9,6.2,02_partial_placement.rst
02c,same,placement,75.7,0.0,-29.5,0.0980,,5857.5,38517,62.8,8.9,02_partial_placement.rst
03,units without store queue and miss buffers (33284 cells),clock tree,-47.9,-312.2,-32.2,,,6810.2,49237,63.9,7.9,03_partial_clock_tree.rst
03b,same,clock tree,-76.3,-516.2,-56.3,,,6780.2,49418,63.9,6.0,03_partial_clock_tree.rst
03c,same,clock tree,-105.0,-1560.0,1.3,,,6651.4,47648,63.7,6.6,03_partial_clock_tree.rst
03d,same,clock tree,-87.1,-2216.2,-0.1,,,6652.2,47758,63.7,7.4,03_partial_clock_tree.rst
04,units without store queue and miss buffers (33284 cells),detailed route,-70.9,-2492.9,-7.1,,186,6947.2,51163,64.1,11.2,04_partial_route.rst
04a,same,detailed route,-20.9,-114.5,2.1,,0,6818.3,49396,63.9,8.3,04_partial_route.rst
04b,same,finished (extracted),2.1,0.0,4.0,,0,6818.3,49396,63.8,8.3,04_partial_route.rst
06,working copy of the RTL with store queue and miss buffers (151399 cells at SQ_DEPTH 10),placement,-372.4,-775323.8,-31.4,0.0994,,25326.0,189089,66.4,12.5,06_working_rtl_placement.rst
07,full RTL at SQ_DEPTH 32 (180422 cells),placement,-515.0,-1123492.6,-35.3,,,30533.8,225793,66.2,11.6,07_full_placement.rst
07b,full RTL at SQ_DEPTH 10 (145129 cells),placement,-618.5,-899583.4,-31.6,,,25268.9,186788,66.4,14.4,07_full_placement.rst
08,RTL 4bffea6 at SQ_DEPTH 10 (123430 cells),placement,0.1,0.0,-35.5,,,21071.0,151767,64.9,17.4,08_queue_rework.rst
08b,RTL d89943f at SQ_DEPTH 10 (126467 cells),placement,-34.9,-674.1,-29.2,,,21385.0,153353,65.2,16.4,08_queue_rework.rst
09,RTL 4bffea6 at SQ_DEPTH 10 (123430 cells),clock tree,-145.3,-121119.7,-7.8,,,22505.8,166874,66.2,15.2,09_first_route.rst
09b,same,detailed route,-307.4,-246624.5,-11.7,,1,23278.0,176032,67.0,18.2,09_first_route.rst
09c,same,finished (extracted),-208.2,-185321.6,-16.6,,1,23278.0,176032,67.0,18.2,09_first_route.rst
10,RTL 8b7456d at SQ_DEPTH 17 (136684 cells),placement,-36.3,-4439.0,-29.4,,,,169418,,,10_depth17_route.rst
10b,same,clock tree,-273.4,-397078.0,-7.3,,,,184916,67.2,,10_depth17_route.rst
10c,same,detailed route,-337.4,-634530.0,-1.6,,0,,194555,68.0,,10_depth17_route.rst
10d,same,finished (extracted),-281.9,-409143.0,-10.4,,0,,194555,68.0,,10_depth17_route.rst
11,CI build of 9f95983 at SQ_DEPTH 17 (136995 cells),finished (extracted),-279.9,-591750.4,-8.8,,0,25980.4,195117,68.3,21.3,11_first_whole_signoff.rst
11b,same,whole sign-off (func SS and FF),-63.1,-2490.0,7.4,,,25980.4,195117,68.3,21.3,11_first_whole_signoff.rst
12,RTL d95ab33 at SQ_DEPTH 17 (138011 cells),placement,5.6,0.0,-34.2,,,23698.5,171318,66.1,21.6,12_rtl_freeze.rst
12b,same,clock tree,-127.4,-46262.7,-0.8,,,25815.6,192782,68.1,26.8,12_rtl_freeze.rst
12c,same,detailed route,-149.3,-53183.0,-9.9,,0,27456.0,201386,69.7,35.8,12_rtl_freeze.rst
12d,same,finished (extracted),-109.3,-29041.4,-7.5,,0,27456.0,201386,69.7,35.8,12_rtl_freeze.rst
12e,frozen RTL 362db81 at SQ_DEPTH 17 (136907 cells),placement,-34.7,-663.9,-39.1,,,23170.4,166796,65.6,18.6,12_rtl_freeze.rst
12f,same,clock tree,-179.8,-42302.0,-0.4,,,25166.1,186679,67.5,24.2,12_rtl_freeze.rst
12g,same,detailed route,-395.4,-365463.2,-2.7,,0,26087.6,195257,68.4,26.5,12_rtl_freeze.rst
12h,same,finished (extracted),-276.3,-223426.1,-4.2,,0,26087.6,195257,68.4,26.5,12_rtl_freeze.rst
14a,run 12 netlist (362db81) with the tables aim,placement,-2.4,-5.2,1.2,,,22377.2,157320,64.9,9.0,14_timer_agreement.rst
14a,same,global route,-86.5,-3666.4,-20.3,1467,,22828.3,159780,65.3,8.9,14_timer_agreement.rst
14a,same,detailed route,-43.3,-626.0,8.3,,0,23334.6,165283,65.8,11.6,14_timer_agreement.rst
14a,same,finished (extracted),-14.0,-61.6,8.5,,0,23334.6,165283,65.8,11.6,14_timer_agreement.rst
14b,same with every port register at its pin,global route,-249.1,-43437.9,-66.2,900,,22904.2,160700,,,14_timer_agreement.rst
14c,same with the widened M5 pads,global route,-427.2,-31326.8,-24.2,1141,,22945.9,161156,65.4,9.8,14_timer_agreement.rst
14d,same with output registers that feed logic left in place,global route,-162.5,-7448.5,-10.5,382,,23141.8,162756,65.6,11.0,14_timer_agreement.rst
14d,same,finished (extracted),-10.4,-10.4,2.3,,0,23678.6,168234,66.1,14.0,14_timer_agreement.rst
14e,same with repair on the detailed routes,finished (extracted),1.8,0.0,2.8,,0,23686.6,168339,66.1,14.0,14_timer_agreement.rst
15,frozen RTL 362db81 at SQ_DEPTH 17 (136907 cells),placement,13.8,0.0,-35.0,,,23458.1,170890,65.9,21.0,15_power_grid.rst
15b,RTL with the port registers at SQ_DEPTH 17 (136376 cells) with the run 15 grid (integ/i1),finished (extracted),1.8,0.0,6.8,,6205,23950.9,167359,66.4,14.2,15_power_grid.rst
15c,same with the jumpers moved and the M8 bands every 18 rows (gridfix/g1),finished (extracted),35.7,0.0,1.2,,0,23992.2,165019,66.4,19.7,15_power_grid.rst
16,RTL with every port registered at SQ_DEPTH 17 (136376 cells) with the run 15 grid and end stacks (gridfix/g2),placement,25.1,0.0,2.1,,,22768.8,159087,65.3,10.0,16_closure_layout.rst
16,same,clock tree,17.0,0.0,3.7,,,23246.4,161401,65.7,10.7,16_closure_layout.rst
16,same,global route,-187.9,-65539.2,-11.5,910,,23246.4,161401,65.7,10.7,16_closure_layout.rst
16,same,finished (extracted),6.2,0.0,1.1,,0,23715.5,166277,66.1,12.7,16_closure_layout.rst
17,same as run 16 with hold repaired to 8 ps on the detailed routes (integ/r17),placement,25.1,0.0,2.1,,,22768.8,159087,65.3,10.0,17_closure_layout.rst
17,same,global route,-187.9,-65539.2,-11.5,910,,23246.4,161401,65.7,10.7,17_closure_layout.rst
17,same,finished (extracted),6.2,0.0,8.4,,0,23715.7,166279,66.1,12.7,17_closure_layout.rst
18,victim start moved on tag reads only and back-invalidate fixes in the miss buffers (release 1.0),placement,19.4,0.0,5.1,,,22770.1,159136,65.3,11.8,18_release_layout.rst
18,same,global route,-121.6,-35167.3,-38.0,726,,23485.8,163563,65.9,16.0,18_release_layout.rst
18,same,finished (extracted),0.4,0.0,8.1,,0,24015.8,169303,66.4,16.1,18_release_layout.rst
19,release 1.0 with the refetch-failure ECO (release 1.1),ECO routed,-23.2,-57.3,8.1,,0,,169405,,,19_eco_layout.rst
19,same,ECO repaired and finished (extracted),0.3,0.0,8.1,,0,24025.2,169405,66.4,16.1,19_eco_layout.rst
20,release 1.0 rebuilt from the sources derived from the root design,finished (extracted),0.4,0.0,8.1,,0,24015.8,169303,66.4,16.1,20_release_run.rst
20,release 1.1 ECO on it,ECO repaired and finished (extracted),0.3,0.0,8.1,,0,24025.2,169405,66.4,16.1,20_release_run.rst
21,release 1.0 (run 18 layout) read for the release 1.2 analysis,finished (read only),0.4,0.0,8.1,,0,24015.8,169303,66.4,16.1,21_release_1.2_analysis.rst
22 x5,release 1.0 on run 18's placement with the new clock tree,finished (extracted),18.4,0.0,8.1,,,23882.8,163141,66.3,,22_release_1.2_first_layouts.rst
22a,release 1.2 root design (6ddedea),finished (extracted),7.7,0.0,8.0,,69,23718.7,162299,66.2,16.1,22_release_1.2_first_layouts.rst
22b,release 1.2 with tap points near the SRAMs and early leaves stepped down,finished (extracted),14.1,0.0,-0.7,,,23816.3,162655,,,22_release_1.2_first_layouts.rst
22d,release 1.2 with the spare groups kept off the SRAM pin edges,finished (extracted),36.8,0.0,2.0,,123,23779.9,162048,,,22_release_1.2_first_layouts.rst
22f,release 1.2 with one more router pass after the repair rounds,routed (extracted),7.8,0.0,8.0,,34,,162299,,,22_release_1.2_first_layouts.rst
22g,release 1.2 with hold repaired to 10 ps on the routed wires (6bad241),finished (extracted),7.7,0.0,10.1,,33,23726.0,162394,66.2,16.1,22_release_1.2_first_layouts.rst
23a,main's RTL (8b2da59) with the SRAM stacks at the read data pins removed (72b721f),finished (extracted),14.3,0.0,5.7,,0,23769.7,162261,66.2,16.0,23_release_1.2_port_fixes.rst
23b,the port fixes before the back-invalidate ready rule (bb93223),finished (extracted),16.9,0.0,10.1,,0,,167389,,18.1,23_release_1.2_port_fixes.rst
23c,the port fixes (21786fa),routed (extracted),17.1,0.0,10.1,,0,24036.2,165159,,,23_release_1.2_port_fixes.rst
23,the port fixes with the SRAM clock taps spread (f324a9d),finished (extracted),3.4,0.0,10.1,,0,23922.5,163457,66.3,15.1,23_release_1.2_port_fixes.rst
24,release run of 73c9daa; layout 23 rebuilt byte for byte,finished (extracted),3.4,0.0,10.1,,0,23922.5,163457,66.3,15.1,24_release_1.2_release_run.rst
