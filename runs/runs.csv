run,commit,stage,wns_ps,tns_ps,hold_wns_ps,route_wns_ps,overflow,drc,cells,cell_area_um2,utilization_pct,slvt_pct,source,note
001a,n/a,place,-56.4,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,"earlier report, no log","MISS_DEPTH 8, first placement"
001b,a4e4e16,groute,-61.4,-1324.9,26.1,-72.1,0,n/a,57864,9621.4,55.0,10.0,"earlier run log, rerun matched",MISS_DEPTH 8
002,6982c46,groute,-61.3,-296.0,27.0,-43.7,0,n/a,55856,9185.9,54.9,9.6,earlier run log,MISS_DEPTH 4
003a,6982c46 (working tree),place,-1.6,-1.6,27.0,n/a,n/a,n/a,55541,9193.8,54.9,9.4,run log,flow of 6982c46; rtl/ may have held uncommitted edits
003b,6982c46 (working tree),place,28.4,0.0,24.4,n/a,n/a,n/a,56292,9173.5,54.8,6.5,run log,repair stage of 4fabffd with a 10 ps margin; ci-flow passed
003c,c795ebd,place,-1.4,-2.0,27.4,n/a,n/a,n/a,55711,9152.1,54.7,11.0,run log,flow of c795ebd
003d,c795ebd,groute,33.4,0.0,27.4,0.8,0,n/a,54661,9101.7,54.6,10.2,run log,flow of 4fabffd with a 10 ps margin; scan_out[12] at 0.8 ps on the trial route
003e,c795ebd,groute,41.9,0.0,23.7,44.6,0,n/a,56021,9255.5,55.1,12.3,run log,flow of 4fabffd
003f,c795ebd,groute,39.7,0.0,27.4,16.2,0,n/a,54523,9109.5,54.6,10.2,run log,flow of 4fabffd with 20% slew and load margins added
003g,4fabffd,place,-77.5,-6228.5,26.6,n/a,n/a,n/a,55687,9201.9,54.8,9.7,run log,flow of c795ebd on the RTL of 4fabffd
003h,4fabffd,groute,41.4,0.0,25.5,39.8,0,n/a,56361,9199.5,54.8,5.9,run log,closure run; ci-flow passed
004a,2d60d2a,signoff,32.0,0.0,5.7,21.1,0,89,63958,9954.0,56.9,n/a,sign-off report,"first full pass; 3,290 router markers, IR drop 57.2%; route_wns is the global route after repair"
004b,1ec0049,signoff,41.1,0.0,7.8,23.9,0,6,62230,9841.1,56.1,2.4,"sign-off report, partial","M7 straps in the grid, structure allowances; 3,141 router markers, IR drop 2.93%; SDC of edbeb43"
004c,3d84117,signoff,41.1,0.0,7.8,23.9,0,6,62230,9841.1,56.6,2.4,sign-off report,"clean rebuild with --record; whole sign-off: 23 passed; 3,141 router markers, 13 LVS shorts, 2 opens"
005a,3d84117 (working tree),route,13.4,0.0,4.6,21.9,0,36,n/a,n/a,n/a,n/a,router report,"trial: register file pins midway between M5 tracks, 8 nm gap inside each pair; 29 markers from the gaps; timing on placement estimates"
005b,3d84117 (working tree),route,27.6,0.0,7.9,n/a,0,524,n/a,n/a,n/a,n/a,router report,"trial: pairs abutted, pins 20 nm from the M5 tracks; 454 markers at four east pin edges"
005c,d88c943,signoff,46.3,0.0,0.2,35.1,0,1,63119,9918.1,56.3,n/a,"sign-off report, partial","east pins midway between M5 tracks, pairs abutted; 32 router markers and 13 shorts at sign-off (41 in the router), 6 LVS shorts; routing, lvs, drc, parasitics and slack only"
006a,01df9d1,signoff,36.0,0.0,0.7,23.4,0,0,64190,10015.0,57,2.0,sign-off report,"review RTL on the flow of 005c; whole sign-off: 24 passed; 2 pins over the slew limit; pending rows had nothing under them"
006b,d88c943 (working tree),signoff,30.7,0.0,11.6,n/a,0,0,n/a,n/a,58,n/a,"sign-off report, partial","V4 kept out of the pin strips, SDC read again on the global routes, route hold margin 20 ps; routing, lvs, drc, parasitics and slack only"
006c,eaa38a1,signoff,55.1,0.0,4.8,48.0,0,0,64269,9994.2,57,5.8,"sign-off report, partial","route hold margin 10 ps and the route_repair stage; slack and electrical only"
006d,9fe37f9,signoff,55.1,0.0,4.8,48.0,0,0,64269,9994.2,57,5.8,sign-off report,"clean rebuild with --record; SIGNOFF PASS, 28 passed; own checks passed"
007a,working tree,route_repair,35.3,0.0,7.8,35.3,0,0,59957,n/a,n/a,n/a,flow report,"attempt 1: SRAM clocks three levels above the leaf, scan chains ordered by leaf, mask ties shared; 3,271 hold buffers"
007b,working tree,route_repair,33.3,0.0,7.6,33.3,0,0,58495,n/a,n/a,n/a,flow report,"attempt 2: route hold margin 7 ps, setup margin 30 ps; 3,188 hold buffers"
007c,working tree,route_repair,67.7,0.0,8.5,67.7,0,0,60521,n/a,n/a,n/a,flow report,"attempt 3: no hold repair on the placement estimate; 3,350 hold buffers"
007e,937bf6b,route_repair,77.9,0.0,7.2,77.9,0,0,60726,9749,n/a,7.4,flow report,"clean clone, hook nets, frozen outline, named crossings; 3,484 hold buffers, 245 ties; ECO +223 cells, 12 resized, 3 moved"
007f,937bf6b,signoff,80.9,0.0,7.0,n/a,0,0,60726,9749,n/a,7.4,sign-off report,"base, whole run with --record; SIGNOFF PASS, 29 passed"
007f-eco,937bf6b,signoff,28.3,0.0,6.6,n/a,0,0,60921,9776,n/a,7.6,sign-off report,"late change, whole run with --record; SIGNOFF PASS, 29 passed; 223 added, 12 resized, 3 moved"
008a,19fea72,signoff,80.9,0.0,7.0,n/a,0,0,60726,9749,n/a,7.4,sign-off report,"base, clean clone, release run (--release); SIGNOFF PASS, 30 passed; own checks passed"
008b,19fea72,signoff,28.3,0.0,6.6,n/a,0,0,60921,9776,n/a,7.6,sign-off report,"late change, release run (--release) on the same build; SIGNOFF PASS, 30 passed; own checks passed"
009,caecf88,record,n/a,n/a,n/a,n/a,n/a,n/a,60726,9749,n/a,7.4,power record of run 008,"power by cause: SRAM macros 121.5 mW of Liberty power plus 70.0 mW fixed, registers 20.4 mW with 81% of edges idle"
010a,working tree before e04f89b,route_repair,32.8,0.0,6.8,32.8,0,0,58146,n/a,n/a,n/a,flow report,"SRAM and register clock gates (SRAM gates then with scan enable), SRAM gates where release 1.0 had its buffers; 6,126 hold buffers; power 172.3 mW (power check alone)"
010b,working tree,route_repair,52.6,0.0,6.8,52.6,0,0,56082,n/a,n/a,n/a,flow report,"SRAM gates on a tree of their own, input gates and leaves a level higher, estimates from the extraction rules; 2,271 hold buffers"
010c,4446edc (working tree),route_repair,40.1,0.0,7.5,40.1,0,0,56301,n/a,n/a,n/a,flow report,"pass-through stages left to the placer; 2,230 hold buffers; 739,763 um of global routes"
010d,4446edc,route_repair,34.9,0.0,6.9,34.9,0,0,55935,n/a,n/a,n/a,flow report,"pass-through stages in their planned rows; 2,052 hold buffers; 727,493 um of global routes"
010g,a391454,route_repair,39.1,0.0,8.0,39.1,0,0,56910,n/a,n/a,n/a,flow report,"clean clone: hook drivers kept, port buffers kept, register tree delayed one buffer at its root, clock moves within 30 ps of the mean; 3,304 hold buffers, 326 ties; ECO +216 cells, 28 resized, 2 moved"
011b,7af8796,signoff,41.3,0.0,8.6,n/a,0,0,56910,9438.7,n/a,2.9,sign-off report,"base, release run (--release) on the clean clone 011a, whose final DEFs equal 010g's; SIGNOFF PASS, 30 passed; own checks passed"
011c,7af8796,signoff,24.5,0.0,8.7,n/a,0,0,57112,9466,n/a,3.1,sign-off report,"late change, release run (--release) on the same build, run alone after a side-by-side start ran out of memory; SIGNOFF PASS, 30 passed; own checks passed; 216 added, 28 resized, 2 moved"
012a,working tree (a38106d),route_repair,51.8,0.0,7.5,51.8,0,0,57998,n/a,n/a,n/a,flow report,"first build with spares, tie pairs and the count hook, release 1.1's hold margins (7/4 ps); base signed off at +7.3 ps hold at FF (slack only); 2,531 hold buffers"
012b1,working tree,route_repair,39.6,0.0,11.0,39.6,0,0,58912,n/a,n/a,4.2,flow report,"trial: hold margins 12/11 ps; signed off at +42.0/+10.9 ps (slack only); 4,472 hold buffers"
012b2,working tree,route_repair,39.7,0.0,9.2,39.7,0,0,58435,n/a,n/a,4.1,flow report,"trial: margins 10/8.5 ps, SRAM clock pins at 11 ps hold uncertainty in both repairs; signed off at +45.8/+8.8 ps; 3,995 hold buffers"
012b3,working tree,route_repair,48.0,0.0,9.1,48.0,0,0,55888,n/a,n/a,0.8,flow report,"trial: as 012b2 with the setup repair after the tree on L and R cells; signed off at +49.4/+9.6 ps; 4,281 hold buffers"
012b4,working tree,route_repair,47.1,0.0,5.5,47.1,0,0,n/a,n/a,n/a,0.8,flow report,"trial: margins 7/4 ps, L and R after the tree; 2,630 hold buffers, hold at FF too low"
012b5,working tree (70be635),route_repair,47.8,0.0,9.5,47.8,0,0,n/a,n/a,n/a,0.8,flow report,"trial: margins 10 ps and 9.5 ps on the extracted routes for the missed ends only; 2,958 hold buffers"
012b6,working tree (6ddfdb6),route_repair,46.4,0.0,11.0,46.4,0,0,n/a,n/a,n/a,0.8,flow report,"trial after run 012c: 16 port captures under 12 ps take a buffer; signed off at +48.8/+9.5 ps (slack only)"
012c,d80788e,signoff,48.5,0.0,8.5,n/a,0,0,54570,9395.2,n/a,0.8,sign-off report,"base, --record: SIGNOFF PASS, 29 passed; hold at FF 0.06 ps short of release 1.1; 2,967 hold buffers, 675 spares; own checks passed"
012d,d80788e,signoff,27.4,0.0,9.2,n/a,0,0,54768,9422.1,n/a,1.0,sign-off report,"late change, --record, on the build of 012c: SIGNOFF PASS, 29 passed; 206 added, 15 resized, 0 moved, 8 removed; own checks passed"
012e,d80788e,signoff,26.9,0.0,9.1,n/a,0,0,54768,9422.1,n/a,1.0,sign-off report,"metal revision, --record, on the late change of 012d: SIGNOFF PASS, 29 passed; 0 added, removed, resized or moved; 4 nets routed again (6 by the check's count); M1 to M4 and V1 to V3 only; own checks passed"
013a,7d05be5,route_repair,46.4,0.0,11.0,46.4,0,0,54586,n/a,n/a,0.8,flow report,"clean clone, make at 8 threads, three levels to GDS; 16 port captures under 12 ps take a buffer; 2,983 hold buffers; late change 206 added, 15 resized, 1 moved"
013b,7d05be5,signoff,48.8,0.0,9.5,n/a,0,0,54586,9396.4,n/a,0.8,sign-off report,"base, --record on the build of 013a with the configuration of 7f0cbee: SIGNOFF PASS, 29 passed"
013c,7d05be5,signoff,25.3,0.0,9.0,n/a,0,0,54784,9423.2,n/a,1.0,sign-off report,"late change, --record on the same build: SIGNOFF PASS, 29 passed; frozen 7 of 7 with the packet-length registers listed; 206 added, 15 resized, 1 moved, 8 removed"
013d,7d05be5,signoff,24.9,0.0,9.2,n/a,0,0,54784,9423.2,n/a,1.0,sign-off report,"metal revision, --record on the same build: SIGNOFF PASS, 29 passed; 0 added, removed, resized or moved; 4 nets routed again (6 by the check's count); M1 to M4 and V1 to V3 only"
013e,653e1b6,signoff,48.8,0.0,9.5,n/a,0,0,54586,9396.4,n/a,0.8,sign-off report,"base, release run (--release) on a clean clone of 653e1b6 beside the locked limits, final DEFs equal to the 3e985c3 build's; SIGNOFF PASS, 30 passed; own checks passed"
013f,653e1b6,signoff,25.3,0.0,9.0,n/a,0,0,54784,9423.2,n/a,1.0,sign-off report,"late change, release run (--release) on the same build after the base; SIGNOFF PASS, 30 passed; own checks passed; 221 eco cells, 1 moved"
013g,653e1b6,signoff,24.9,0.0,9.2,n/a,0,0,54784,9423.2,n/a,1.0,sign-off report,"metal revision, release run (--release) on the same build after the late change; SIGNOFF PASS, 30 passed; own checks passed; no cell changed; make views-metal passed on the same build"
014a,79a581f,route_repair,44.6,0.0,10.1,44.6,0,0,58865,n/a,n/a,0.8,flow report,"mended RTL (completion queue of 24, reset notice, clear ahead of fills), three levels to GDS at 8 threads; 3,813 hold buffers; late change 213 added and 21 resized on its third attempt; metal change takes one spare inverter"
014b,79df38c,signoff,48.4,0.0,9.9,n/a,0,0,58865,10113.8,n/a,0.8,sign-off report,"base, --record on the build of 014a: SIGNOFF PASS, 29 passed; own checks passed, the spare check after its parser was mended"
014c,79df38c,signoff,27.9,0.0,9.9,n/a,0,0,59059,10140.1,n/a,1.0,sign-off report,"late change, --record on the same build: SIGNOFF FAIL on frozen alone, its exception list naming release 1.2's swept gates; 213 added, 21 resized, none moved"
014d,79df38c,signoff,26.0,0.0,9.9,n/a,0,0,59059,10140.1,n/a,1.0,sign-off report,"metal revision, --record on the build of 014a: SIGNOFF PASS, 29 passed; 0 added, removed, resized or moved; one spare inverter used; own checks passed"
014e,0b0ca30,signoff,27.9,0.0,9.9,n/a,0,0,59059,10140.1,n/a,1.0,sign-off report,"late change again with its frozen exceptions corrected, same build: SIGNOFF PASS, 30 passed, record 18 of 18 equal to 014c; eco_cells 234, none moved; own checks passed"
