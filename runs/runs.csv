run,block,stage reached,setup WNS slow (ps),setup TNS slow (ps),hold WNS slow (ps),hold WNS fast (ps),placement overflow,DRC count,standard cell area (um2),core area (um2),utilization (%),cells,SLVT (%),date,commit
qr_tile_trial_place,qr_tile,placement (3_6),104.1,0.0,7.1,0.0,0.099,not routed,3699,20313,46.8,28892,0.0,2026-12-22,2fb40f1
qr_tile_place_53,qr_tile,placement (3_6),116.7,0.0,7.4,0.1,0.100,not routed,3707,19565,51.8,28917,0.0,2026-12-22,2fb40f1
turriff_qr_place,turriff_qr,placement (3_6),-23.3,-47.0,12.0,1.1,0.0996,not routed,7722,191411,25.7,59565,0.1,2026-12-22,2fb40f1
turriff_qr_strip24,turriff_qr,floorplan (failed in 2_4 pdn),,,,,,not routed,,,,,,2026-12-22,2fb40f1
turriff_qr_place_2,turriff_qr,placement (3_6),-43.5,-46.1,12.1,1.2,0.0993,not routed,7640,191411,25.5,58756,0.1,2026-12-22,e1c09bc
qr_tile_route_1,qr_tile,global route (failed GRT-0116; 4809 overflow),,,,,,not routed,,,,,,2026-12-22,1f44abe
qr_tile_route_2_run5,qr_tile,global route (overflow 554; stopped in the incremental round),,,,,,not routed,,,,,,2026-12-23,b1d04dd
qr_tile_route_2,qr_tile,global route (5_1),-132.9,-2731.5,,,0 (global route),not routed,,,,,,2026-12-23,b1d04dd
turriff_qr_place_3,turriff_qr,placement (3_6),-2.6,-12.8,12.0,0.1,,not routed,7641,191411,25.5,58884,0.3,2026-12-23,af0805b
turriff_qr_cts_1,turriff_qr,clock tree (4_1),0.1,0.0,-196.4,,,not routed,,191411,,,,2026-12-23,af0805b
qr_tile_drt_1,qr_tile,detailed route (stopped at round 39; 22 violations),,,,,,22 (not final),,,,,,2026-12-23,af0805b
turriff_qr_cts_2,turriff_qr,clock tree (4_1; hold repair not finished),0.5,,-256.2 (start of repair),,,not routed,,191411,,,,2026-12-23,cf469a0
qr_tile_route_3,qr_tile,routed and run through the sign-off (6_final; ECO of 852 Vt swaps),4.5,0.0,24.9,6.5,,48 router (21 shorts); 14 deck,4216,19565,57.8,34856,0.9,2026-12-23,324232f
turriff_qr_cts_3,turriff_qr,global route (5_1) on the tile's clock-tree views; stopped for the routed views,-76.7,-15143.1,,-123.7 (global route),0 (global route),not routed,,191411,,82731,,2026-12-23,a379297
turriff_qr_cts_4,turriff_qr,routed and run through the sign-off (6_final; 0 router violations; ECO of 1978 Vt swaps),-17.1,-69.3,-142.9,-99.6,0 (global route),0 router; 61847 deck,8692,191411,89.0,70197,2.2,2026-12-23,05104a3
qr_tile_route_4,qr_tile,routed and run through the sign-off (6_final; ECO of 203 Vt swaps),14.5,0.0,34.7,9.9,,7 router (2 shorts); 0 deck,3949,19565,56.5,31118,0.6,2026-12-23,8498c5d
turriff_qr_route_2,turriff_qr,routed and run through the sign-off (6_final; 0 router violations; ECO of 1417 Vt swaps),1.0,0.0,-73.5,-100.1,0 (global route),0 router; 2 deck,8734,194990,54.1,71302,0.9,2026-12-23,74cc6d9
qr_tile_route_5,qr_tile,routed and run through the sign-off (6_final; 0 router violations; ECO of 274 Vt swaps),17.7,0.0,32.0,6.7,,0 router; 0 deck,3915,19565,56.3,30722,0.6,2026-12-23,e906664
qr_tile_route_6,qr_tile,routed (6_final; trial with scan_en free after the tree; partial sign-off),2.5 (flow),,,9.8 (flow),,0 router,,19565,,,,2026-12-24,f39fabf (flow/lib/post_cts.tcl)
turriff_qr_route_3,turriff_qr,routed and run through the sign-off (6_final; 3 router violations; ECO of 983 Vt swaps and 1069 repair cells),-142.0,-6849.4,4.3,-15.6,0 (global route),3 router; 40 deck,8265,194987,87.2 (cells and tiles over the core),63970,1.0,2026-12-24,042ea8e
turriff_qr_route_4,turriff_qr,routed to its end and judged by the sign-off (6_final; SIGNOFF FAIL with 22 passed in run signoff_make_2; 0 router violations; ECO of 1046 + 599 Vt swaps; 26 clock delay and 2167 hold buffers),3.6,0.0,15.0,0.8,0 (global route),3 sign-off routing; 0 deck,,194987,,65723,0.9,2026-12-24,c299384
qr_tile_route_6,qr_tile,routed and run through the sign-off by make (6_final; signoff_make_2),2.5,0.0,32.5,9.8,,0 router; 0 deck,3922,19565,56.3,30745,0.5,2026-12-24,c299384
qr_tile_route_7,qr_tile,routed and run through the sign-off (6_final; tile part of tests/signoff.sh; six threads),15.7,0.0,34.3,11.8,,0 router; 0 deck,3930,19565,56.4,30888,0.4,2026-12-24,e8d8134
release_2 tile,qr_tile,routed and signed off by make from a clean checkout (6_final; tile part of tests/signoff.sh and --release both SIGNOFF PASS; six threads),15.7,0.0,34.3,11.8,,0 router; 0 deck,3930,19565,56.4,30888,0.4,2026-12-24,4e92f81
release_2 top,turriff_qr,ECO swaps (5_5_eco_swaps; 0 router violations after 5 rounds; the ECO clock balance stopped at DRT-1231; twelve threads),0.4,,-39.2,,0 (global route),0 router,8236,194987,24.5,63228,1.2,2026-12-25,1924d50
release_3 tile,qr_tile,routed and signed off by make from a clean checkout (6_final; tile part of tests/signoff.sh and --release both SIGNOFF PASS; six threads; repeats release_2),15.7,0.0,34.3,11.8,,0 router; 0 deck,3930,19565,56.4,30888,0.4,2026-12-25,7b4b5db
release_3 top,turriff_qr,routed and run through the sign-off by make from a clean checkout (6_final; SIGNOFF FAIL on two stale pending rows; open: ir slack clocks electrical; twelve threads),2.8,0.0,11.4,-1.3,0 (global route),0 router; 0 deck,8350,194987,,64778,1.2,2026-12-25,392eb10
release_4 top (1590c95),turriff_qr,routed again in a session of its own after the repair routing stopped at 361 violations (6_final; sign-off FAIL only on a stale pending row; open: ir clocks electrical; twelve threads; rebuilt from the floorplan at 41789ac),7.6,0.0,4.0,0.4,0 (global route),0 router; 0 deck,8223,194987,,63655,0.9,2026-12-25,1590c95
release_4 top (3221bee),turriff_qr,11 slew buffers and routed again (6_final; SIGNOFF OPEN 27 passed; open: ir (tool row) and clocks (one pin); every own check passes; twelve threads; from the database of 1590c95's repair step),7.6,0.0,4.0,0.4,0 (global route),0 router; 0 deck,8224,194987,,63666,0.9,2026-12-25,3221bee
release_5 tile,qr_tile,routed and signed off by make from an empty build folder (6_final; SIGNOFF PASS 28 passed; release bars SIGNOFF PASS 29; six threads),15.7,0.0,34.3,11.8,,0 router; 0 deck,3930,19565,56.4,30888,0.4,2026-12-25,976b7e4
release_5 top,turriff_qr,routed by make from an empty build folder (6_final; SIGNOFF FAIL 25 passed; failed: slack (hold FF -1.8 ps) and electrical (1 tile input at 392.4 ps); open: ir (tool row) and clocks (13 pins); own checks 12 of 14; twelve threads),2.3,0.0,6.9,-1.8,0 (global route),0 router; 0 deck,8330,194987,,64825,1.9,2026-12-25,976b7e4
release_6 top,turriff_qr,routed by make on the top's placement redone from its floorplan in a build folder copied from release_5 (6_final; SIGNOFF FAIL 26 passed; failed: slack (setup -40.8 ps on the axi_aclk to clk crossing; hold FF -2.2 ps func and -6.4 ps shift) and clocks (its pending row matched nothing; every clock pin under 60 ps); open: ir (tool row); own checks 12 of 14; twelve threads),-40.8,-162.1,0.1,-6.4,0 (global route),0 router; 0 deck,8323,194987,,64698,2.1,2026-12-26,49f5c2d
release_7 top,turriff_qr,routed by make on release_6's placement with the clock stage redone (axi_aclk along a copy of clk's trunk) in a build folder copied from release_6 (6_final; SIGNOFF OPEN 28 passed; open: ir (tool row); own checks 14 of 14; twelve threads),3.2,0.0,14.9,12.9,0 (global route),0 router; 0 deck,8341,194987,,64916,1.2,2026-12-26,a411830
release_8 tile,qr_tile,routed and signed off by make from an empty build folder (6_final; SIGNOFF PASS 27 passed with lock passing in a run of its own; six threads),15.7,0.0,34.3,11.8,,0 router; 0 deck,3930,19565,56.4,30888,0.4,2026-12-26,653bcbb
release_8 top,turriff_qr,built by make from an empty build folder to the repair step (5_6) and stopped in its routing after two DRT-1231 stops in one session; not signed off; twelve threads,-28.8,,,,0 (global route),not finished,,194987,,,,2026-12-26,653bcbb
release_9 tile,qr_tile,routed and signed off by make from an empty build folder (6_final; SIGNOFF PASS 28 passed with lock; six threads),15.7,0.0,34.3,11.8,,0 router; 0 deck,3930,19565,56.4,30888,0.4,2026-12-27,376a1f6
release_9 top,turriff_qr,built from an empty build folder at 376a1f6 to the clock step (its DRT-1231 stop routed by a new session by hand with 95f4165's script); the repair step's routing replaced by a whole-top routing probe by hand; the last step under make at 0a35908 (its stamp made by hand after a machine stop); the last ECO under make at eb2a27b and again at 6239759 (6_final; GDS and views; SIGNOFF OPEN 28 passed; open: ir (tool row); own checks 14 of 14; twelve threads),4.7,0.0,11.5,3.3,0 (global route),0 router; 0 deck,8330,194987,,64774,1.1,2026-12-27,6239759
