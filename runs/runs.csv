run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,commit
001,acq_tile,detailed placement,25.5,0.0,-0.1,,,4878,223dea1
002,acq_top,detailed placement,-78.3,-412.0,,,,6911,0e8a1d4
003,acq_top,detailed placement,12.5,0.0,10.6,,,6851,e0fd460
004,acq_top,detailed placement,22.8,0.0,10.8,,,6884,62e6f39
005,acq_tile,own checks on detailed placement,,,,,,,ecb5ef7
005,acq_top,own checks on detailed placement,,,,,,,ecb5ef7
006,acq_tile,detailed placement,31.7,0.0,,,,6078,182071f
007,acq_tile,detailed placement,23.4,0.0,,,,6148,703ea54
008,acq_tile,RTL bench coverage and mutants,,,,,,,c454ad5
008,acq_top,RTL bench coverage and mutants,,,,,,,c454ad5
009,acq_top,global route,-140.1,-3196.7,-10.5,7,,6905,11e7e22
010,acq_tile,routed netlist proved equal to the RTL,,,,,,,a1001c6
010,acq_top,routed netlist proved equal to the RTL,,,,,,,a1001c6
011,acq_tile,sign-off on the routed layout,29.0,0.0,7.3,1,0,6400,03fd2b6
012,acq_top,latency on the placed netlists,,,,,,,ab8e3ed
016,acq_top,detailed placement,-2.6,,17.2,,,,d944893
016,acq_top,global route,-6.4,,-7.4,39,,,d944893
014,acq_tile,own checks on the routed layout,,,,,,,563215b
014,acq_top,own checks on the routed layout with flat timing of the hierarchy,-6.0,,-0.4,,,,563215b
015,acq_tile,cloned fanouts on the routed layout (slack through the copies as built),22.9,,,,,,563215b
015,acq_top,cloned fanouts on the routed layout (slack through the copies as built),80.1,,,,,,563215b
013,acq_tile,CI routed checks,29.0,0.0,7.3,,0,,258f35d
013,acq_top,CI routed checks,6.0,0.0,0.9,,0,,258f35d
017,acq_top,whole sign-off on the routed layout,6.0,0.0,0.9,39,2544,7212,d944893
018,acq_top,whole sign-off on the routed layout,24.3,0.0,6.0,4,644,7326,114035e
018,acq_top,own checks on the routed layout with flat timing of the hierarchy,0.4,,5.3,,,,2ef3ae6
013,acq_tile,make signoff (whole sign-off passes),29.0,0.0,7.3,,0,6400,2ef3ae6
013,acq_top,make signoff (whole sign-off fails on drop and DRC),24.3,0.0,6.0,,644,7326,2ef3ae6
020,acq_tile,detailed routing and ECO with strict equivalence,18.7,0.0,8.0,3,0,,9d54694
020,acq_top,detailed placement with strict equivalence,47.2,0.0,18.7,,,,9d54694
022,acq_tile,hand-off views and their checks on the routed layout,,,,,,,55cc991
022,acq_top,hand-off views and their checks on the routed layout (Liberty misses on rst_n),,,,,,,55cc991
025,acq_tile,hand-off views and their checks on the routed layout,,,,,,,55cc991
025,acq_top,hand-off views and their checks on the routed layout (rst_n compared with the latency counted),,,,,,,55cc991
019,acq_tile,routed with its own clock trunk (sign-off slack and clocks),25.5,0.0,3.6,2,0,6397,55cc991
019,acq_top,routed on the new tile view,8.0,0.0,5.5,11,0,,55cc991
019,acq_top,own checks on the routed layouts with flat timing of the hierarchy,5.1,,-2.0,,,,55cc991
023,acq_top,own drop check on the routed layout (lumped mode equals sign-off's check),,,,,,,55cc991
024,acq_top,power and ir checks on the routed layout with the old grid (2.38% VDD and 2.14% VSS without tile power),,,,4,,,55cc991
024,acq_top,power and ir checks on the routed layout with the new grid (1.65% VDD and 1.54% VSS without tile power),,,,,,,2ea54c0
024,acq_top,ECO on the routed layout with column 0's stage A box at the spine's height,31.4,0.0,5.3,0,,,e285a4f
026,acq_top,own SRAM edge check on the routed GDS (712 gaps of the kit's abstract and none of the top's),,,,,0,,ba354fc
027,acq_tile,make signoff from a clean checkout (whole sign-off with --release passes),16.2,0.0,7.5,,0,6320,a660b5d
027,acq_top,make signoff from a clean checkout (whole sign-off open on the check's tile nodes and SRAM abstract gaps),26.0,0.0,6.2,0,612,7458,a660b5d
030,acq_tile,CI routed checks on a clean clone (CI PASS in 52.0 minutes),16.2,0.0,7.5,,0,,44fdf7f
030,acq_top,CI routed checks on a clean clone (CI PASS in 52.0 minutes),26.0,0.0,6.2,0,0,,44fdf7f
031,acq_tile,make signoff from a clean checkout (whole sign-off passes; layout identical to run 027),16.2,0.0,7.5,,0,6320,1a4a1bf
031,acq_top,make signoff from a clean checkout (whole sign-off open on the check's tile nodes and SRAM abstract gaps; layout identical to run 027),26.0,0.0,6.2,0,612,7458,1a4a1bf
034,acq_tile,cloned sets on the routed layout of run 031 (each merged set repaired; all 168 sets meet setup as one register),9.8,,,,,,ef3f7cd
034,acq_top,cloned sets on the routed layout of run 031 (each merged set repaired; all 344 sets meet setup as one register),125.1,,,,,,ef3f7cd
035,acq_tile,routed tile of layout C (clustered tree; half sums; one sample and one code register); sign-off slack check,26.6,0.0,8.2,,,,e17b5cc
035,acq_tile,routed tile of layout D (layout C with threshold recovery); sign-off slack check,13.0,0.0,8.2,,,,06c65aa
036,acq_tile,make signoff from a clean clone of 04f0175 at f08ec03 (whole sign-off passes; layout D of run 035),13.0,0.0,8.2,,0,5734,f08ec03
036,acq_top,make signoff from a clean clone of 04f0175 at f08ec03 (whole sign-off open on the check's tile nodes and SRAM abstract gaps),17.2,0.0,6.1,2,572,7459,f08ec03
040,acq_top,ECO 1 flat-path script on release 1.1's routed top in a scratch session with incremental route and final stage (flat check: worst top path +9.9 ps; inside the tiles +6.5 ps),29.4,0.0,6.3,,32,,f7f9933
041,acq_top_eco1,ECO 1 first layout: whole sign-off 041a stopped before its DRC (records_write fails on RTL and both netlists; coverage and mutants cannot run; timing and layout checks pass),,,,,,,e049e85
041,acq_top_eco1,ECO 1 with the hand-off fix: whole sign-off 041b open on the check's tile nodes and SRAM abstract gaps (frozen check passes),34.4,0.0,6.1,,572,7462,39d5079
042,acq_top,proofs of the sample buffer's read-data timing and its one-user rule for survivor 103 (make proofs: all six tasks as expected),,,,,,,bc80343
043,acq_top_eco1,global route from scratch of the ECO'd top and of release 1.1's routed top (make eco1-groute: 4 and 2 gcell edges over adjusted capacity in the spine mouth),,,,4,,,74b3551
044,acq_tile,make signoff from a clean clone of 0b41e46 (whole sign-off passes; layout identical to run 036),13.0,0.0,8.2,,0,5734,0b41e46
044,acq_top,make signoff from a clean clone of 0b41e46 (whole sign-off open on the check's tile nodes and SRAM abstract gaps; layout identical to run 036),17.2,0.0,6.1,2,572,7459,0b41e46
044,acq_top_eco1,make signoff from a clean clone of 0b41e46 (ECO 1 rebuilt to run 041b's final.def; whole sign-off open on the same two items; frozen check passes),34.4,0.0,6.1,4,572,7462,0b41e46
045,acq_tile,mutant check of the folded RTL's draw (30 of 30 and 18 of 20 caught; survivors 99 and 101 as listed),,,,,,,a54ad22
045,acq_top,mutant check of the folded RTL's draw with the correlators case (30 of 30 and 17 of 20 caught; 27 of 30 before it),,,,,,,868067c
046,acq_top,SRAM stubs with 24 nm obstruction bars clear of each stub's end-of-line zone (router's report: 32 markers to 0; same wires and guides),13.1,0.0,-9.6,2,0,,c1d5e28
047,acq_top,eighth build of release 2.0's layouts: spares (79 groups); column 0's stage A below the spine; input paths keep 25 ps of hold; routed ECO (flat: top paths +16.0 ps; hold +6.6 ps at FF),22.1,0.0,6.7,0,0,7687,0708ce8
047,acq_tile,eighth build of release 2.0's layouts: spares (22 groups); threshold recovery to 14 ps; slew repair in the routed ECO (flat: inside the tiles +10.4 ps),14.0,0.0,9.6,0,0,5744,0708ce8
049,acq_top,mutant check of the gated RTL's draw with the extended correlators case (30 of 30 and 17 of 20 caught; 29 of 30 before it),,,,,,,c86597b
048,acq_tile,whole sign-off with --record in the working build (first run failed electrical on one net; after the ECO's slew repair SIGNOFF PASS),16.8,0.0,4.4,,0,5744,0708ce8
048,acq_top,whole sign-off with --record in the working build (open on the check's tile nodes and SRAM abstract gaps alone; logic of the hierarchy 323.23 mW),19.0,0.0,6.4,0,576,7687,c86597b
050,acq_tile,make signoff of release 2.0 in a clean clone (scan_en timed in shift; SIGNOFF PASS),18.4,0.0,4.8,,0,5740,985b4c4
050,acq_top,make signoff of release 2.0 in a clean clone (hand-off mended; open on the check's tile nodes and SRAM abstract gaps alone; flat top paths +24.4 ps; logic of the hierarchy 323.24 mW),33.0,0.0,6.6,0,610,7819,985b4c4
051,acq_top,power ir and drc of run 050's layouts tried again with signoff 1.6d (ir 6.97%/6.48% and 610 M4.S.2 markers as before; without the tile's whole run the tiles count 0 mW),,,,,610,,985b4c4
052,acq_tile,whole sign-off with the port bench as extra bench (SIGNOFF PASS; control mutants 19 of 20 and 18 of 20 by the own bench),18.4,0.0,4.8,,0,5740,c197d38
053,both,make ci in a clean clone with the tile's routed checks after the top's function run (CI PASS in 2764 s; slower than 2562 s and reverted),,,,,,,ce0b285
054,acq_top,whole sign-off in the working build after run 052 (open on the check's tile nodes and SRAM abstract gaps alone; 28 passed),33.0,0.0,6.6,,610,7819,a87032b
