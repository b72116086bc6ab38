run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
place_01,gemv_slice,place,-26.4,-26.4,17.1,0,,6840,37433,first netlists; 136 x 114 um; 45.73% util; flow SDC -172.8 ps on scan_en
place_01,gemv_front,place,-231.9,-58954.7,49.4,0,,12200,64274,first netlists; 92 x 240 um; 57.18% util; lane product path
place_02,gemv_slice,place,-26.4,-26.4,17.1,0,,6854,37464,setup repair after placement; 45.79% util; flow SDC -63.3 ps on scan_en
place_02,gemv_front,place,-139.1,-43618.1,49.3,0,,12239,64616,setup repair; 99 x 240 um; 53.14% util; lane product path
place_03,gemv_slice,place,1.8,0.0,17.3,0,,6765,37329,second netlists; 45.23% util; flow SDC -60.4 ps on scan_en
place_03,gemv_front,place,-73.8,-1567.8,49.3,0,,9728,39832,second netlists; 42.29% util; tb_address outputs
place_04,gemv_slice,place,19.5,0.0,18.6,0,,6765,36808,project scan swap; 138.4 x 110.16 um; 45.99% util; flow SDC -113.6 ps on scan_en
place_04,gemv_front,place,-68.2,-29820.0,48.8,0,,9929,41948,82 x 232.32 um; 54.08% util; tb_address and tb_ready paths
place_04,gemv_front,place,-42.2,-3331.6,48.8,0,,9923,41868,83.6 x 232.32 um; 52.97% util; tb_address shared by four buses
place_05,gemv_front,place,-2.1,-15.1,49.1,0,,9873,41504,case analysis over all of placement; 52.71% util; scan_en left unbuffered (31.7 ns slew)
place_06,gemv_slice,place,20.7,0.0,18.4,0,,5923,30068,ROWS 12 netlist; 127.5 x 104.76 um; 46.06% util; flow SDC -1660.7 ps on scan_en
place_06,gemv_front,place,-0.4,-0.8,49.0,0,,9909,41483,87.6 x 221.52 um; 52.91% util; flow SDC -1426.5 ps on scan_en
place_06,gemv_tile,place,-14.9,-25.5,20.2,0,,77438,34803,412.02 x 257.52 um on the partition abstracts; area includes partitions; routability loop 13 rounds
place_07,gemv_slice,place,20.7,0.0,18.4,0,,5923,30068,same as place_06; 46.06% util
place_07,gemv_front,place,-0.4,-0.4,45.0,0,,9860,40409,resynthesized front end; 52.64% util
place_07,gemv_tile,place,-14.1,-31.2,20.3,0,,77421,34647,no routability loop; place stage 720 s against 928
route_slice_01,gemv_slice,route,37.3,0.0,-3.0,0,2,,32517,first routed slice; hold FF -3.0 ps on scan_in[0]; two M4 spacing markers between stacked SRAMs
route_front_01,gemv_front,route,-103.5,-28673.4,7.6,0,0,,41519,first routed front end; tb_ready budget against an early clock gate
cts_01,gemv_slice,cts,10.8,0.0,8.9,,,4005,32471,own buffer for each SRAM clock pin and for each scan port; 1076 hold buffers; register latency 273.0 to 304.7 ps at SS
route_slice_02,gemv_slice,route,31.3,0.0,-3.0,0,2,4057,33177,global route hold margin 15 ps; signoff hold -2.1 ps at FF on scan_in[0]; rtl and gatesim fail on the netlist
cts_tile_01,gemv_tile,cts,-347.2,-93740.6,-118.7,,,,34652,on routed partition views; top flops 372 to 750 ps and partition pins 349 to 375 ps at SS; stopped in hold repair
route_slice_03,gemv_slice,route,6.0,0.0,-3.0,0,0,4052,33171,SRAM gap 0.96 um; signoff hold -13.4 ps at FF on scan_in[0] and setup -0.06 ps on build_grant[0]; rtl and gatesim pass
route_front_02,gemv_front,route,6.8,0.0,3.0,0,0,4299,40713,tb_ready 180 ps outside; own tb_valid registers; SIGNOFF PASS (build/signoff/gemv_front_full2)
cts_tile_02,gemv_tile,cts,-73.4,-474.6,-117.4,,,,44025,partition trunk and gated-branch delays; top registers 363 to 665 ps and partition registers about 535 to 600 ps at SS; route attempt stopped in hold repair at -599 ps on global-route parasitics
route_slice_04,gemv_slice,route,6.4,0.0,6.3,0,0,,33184,four buffers on each scan input and 12 ps route setup margin; SIGNOFF PASS (build/signoff/gemv_slice_full3); routed utilization 48.28%
route_tile_01,gemv_tile,global route,-1486.5,,-811.8,0,,,44025,no repairs on global routes; clock and data nets detour round the partitions through the channels; latency 472 to 1589 ps at SS; stopped at the stage's bars
cts_tile_03,gemv_tile,cts,-67.3,,-189.6,,,,,trial: clock gates copied by region (95 copies of 42 gates); top registers' mean 728.8 ps against 595.5; stopped in hold repair; not kept
signoff_01,gemv_front,signoff,3.8,0.0,3.0,0,0,4158,40713,make signoff from a clean checkout; same layout as route_front_02; SIGNOFF PASS (27 checks)
signoff_01,gemv_slice,signoff,0.5,0.0,6.3,0,0,3994,33184,make signoff from a clean checkout; same layout as route_slice_04; SIGNOFF PASS (27 checks); mutants 29 of 30 and 17 of 20
route_tile_02,gemv_tile,global route,-298.7,,-71.6,0,10719,,42728,spine along the strips and channels with 76 gate copies; latency 506.8 to 747.0 ps on global routes; first router round 56.5 min at 5 threads left 10719 markers; no GDS yet (signoff_01)
route_tile_03,gemv_tile,route (trial),-234.1,-22558.8,-66.0,0,1066,,43907,rest of the route stage by hand from the global routes of signoff_01; two router rounds at 10 threads (10715 then 1066 markers); top's registers 471.0 to 708.8 ps at SS extracted; GDS made
place_08,gemv_tile,place (trial),5.7,0.0,,0,,,35318,trial: place_density 0.40 in place of 0.55; channels 20.8% of their free area against 22.8%; 376 um2 of cells in the east reserve; not taken
eco_tile_01,gemv_tile,eco (trial),,,-5.6,,16315,,,trial on route_tile_03: 98 slew buffers and 1906 hold buffers (hold -80.4 to -5.6 ps on estimates); first router round 1 h 54 min at 3 threads left 16315 markers; stopped; not taken
signoff_02,gemv_slice,signoff,0.5,0.0,6.3,0,0,3994,33184,make signoff in the clone of signoff_01; same layout; SIGNOFF PASS (27 checks)
signoff_02,gemv_front,signoff,3.8,0.0,3.0,0,0,4158,40713,make signoff in the clone of signoff_01; same layout; SIGNOFF PASS (27 checks)
signoff_02,gemv_tile,signoff,-232.1,-24060.0,-82.1,0,0,5463,35621,first tile GDS from make signoff; router 0 markers after five rounds at 12 threads; SIGNOFF FAIL: equiv rtl drc lvs (slices drawn off their places in the GDS; fixed) routing (stale row) record; pending slack clocks electrical ir
signoff_03,gemv_tile,signoff,-232.1,-24060.0,-82.1,0,0,5463,35621,make signoff after the stream and proof fixes; partitions PASS; tile 23 passed, lvs 1 short (tb_factor ties inside gemv_front), open slack clocks electrical ir record; flat 656.9 ps insertion and 155.0 ps skew at SS
views_01,gemv_slice,views,,,,,,,,views of the signoff_03 layout at 2 threads; abstract and Liberty unchanged byte for byte; mode SDCs read back with the same slack
views_01,gemv_front,views,,,,,,,,views of the signoff_03 layout at 2 threads; abstract and Liberty unchanged byte for byte; mode SDCs read back with the same slack
views_01,gemv_tile,views,,,,,,,,first abstract and Liberty of the tile; 6 unloaded drivers without parasitics; mode SDCs read back with the same slack
narrow_01,gemv_tile_narrow,global route,-292.1,-39150.6,-55.2,0,,5457,43216,narrow outline 387.288 x 257.52 um from the base's placed tile at 3 threads; 623 east cells shifted 24.732 um west; base chains kept; strips and channels 20.3% of their free area; east pins pass tools/compare_pins.py; no detailed route yet
route_slice_05,gemv_slice,route,18.5,0.0,11.1,0,0,,31522,chains by clock gate bank and HB4xp67 hold cells; 1004 hold cells in place of 2701 BUFx2; routed utilization 47.57% (floorplan check fails); SIGNOFF PASS (/var/cache/adularia/signoff_slice_05_record)
cts_tile_05,gemv_tile,cts,-75.3,-924.0,-39.2,,,,45009,rails beside unstrapped VSS stretch blocked; narrow reserve blocked; branch balance; register latency 405.5 to 684.8 ps at SS on placement parasitics; global route lost with the machine
route_front_03,gemv_front,route,1.7,0.0,8.2,0,0,,40899,tie cell per constant port; 15 ps route margin; sign-off FAIL on slack only (-9.5 ps at fwd_data[103]); ECO at 15 ps stopped on RSZ-0074
cts_tile_06,gemv_tile,cts,-114.4,-1540.7,1.8,,,,44878,on the re-hardened front end and rebuilt slice; FF hold -20.7 ps; register latency 405.8 to 678.9 ps at SS; placement overflow estimate 598 (39 in cts_tile_05); global route not finished before the hand-in
cts_tile_04,gemv_tile,cts,,,,,,,,trunk and spine nets at double width; rail stretch without strap vias found as the VSS drop cause; figures in runs/cts_tile_04.rst
route_slice_06,gemv_slice,route,18.5,0.0,11.1,0,0,,31522,route_slice_05 rebuilt at 4 threads on a new machine; the ECO reads 2.1 ps setup and 5.4 ps hold at FF on the sign-off port reference and repairs nothing; SIGNOFF PASS with --record (setup +2.0 ps; hold +5.9 ps at FF; 47.57%)
route_front_04,gemv_front,route,-13.4,-20.2,5.3,0,0,,40988,route stage takes its port reference on global routes; ECO re-reads the SDC on extracted parasitics (-14.2 ps) and sizes gates and scan flops to +3.5 ps; SIGNOFF PASS with --record (front_08: setup +2.3 ps; hold +6.7 ps at FF; 53.08% routed)
cts_tile_07,gemv_tile,cts,-109.9,-1421.2,6.6,48,,,44878,trial at 6 threads on the slice of route_slice_06 and the front end's route-stage views; placement overflow estimate 48 (598 in cts_tile_06); FF hold -19.9 ps; register latency 405.7 to 681.8 ps; every setup miss at a clock-gate enable; 60 um spine stops tried: latest stop 505.1 ps against 480.1 (rejected)
route_tile_04,gemv_tile,global route,,,,,,,,route stage on the tree of cts_tile_07; global route stopped after 100 min in its third round of 30 iterations (double-width rule dropped from two spine nets); without the rule on any net a separate global route ended with 1425 overflows at the middle channel's ends; no detailed route
route_tile_05,gemv_tile,global route,-97.3,-2642.8,9.2,135,,,39865,tree stage by make at 6 threads with chains bank by bank and delay cells first (1927 hold buffers against 6755; FF hold +9.2 ps; latency 389.6 to 666.9 ps); global route with M2 0.35 and M3 0.25 ended with 135 overflows at the two bus junctions (over the bound of 100); repair on global routes stopped after 55 min; the trunk rule dropped after GRT-0273 restarts; figures are the tree stage's
route_tile_06,gemv_tile,global route,-628.5,,-121.4,0,,,40976,placement with the bus junctions blocked (overflow estimate 0); tree stage setup -116.7 ps and latency up to 728.5 ps; global route 0 overflows in 23.7 min; on global routes setup -628.5 ps in the adder tree and registers 603.3 to 928.8 ps at SS; detailed router at 12 threads left 16334, 1994, 1457 and 96 markers after four rounds (1 h 40 min) and was in its fifth at the hand-in; a 3-thread trial blocking only 12 um of the middle channel ends read tree-stage setup -74.6 ps and 21 global-route overflows
route_tile_07,gemv_tile,route,-275.3,-39506.2,-44.5,0,10,,40736,adder tree's input and pair-sum registers anchored under the front end during global placement; junction blocks cut to 12 um; global route 0 overflows (setup -270.1 ps at activation inputs; hold FF -36.4 ps); seven router rounds at 12 threads in 2 h 2 min left 10 markers; a 24 um-block variant read -356.6 and -48.7 ps on global routes
eco_tile_02,gemv_tile,eco,,,,,,,,trial on route_tile_07: 805 hold buffers for 509 endpoints and 7 slew buffers; router rounds of 30.6 and 28.2 min left 3582 and 990 markers; stopped in its third round; not kept (runs/route_tile_07.rst)
narrow_02,gemv_tile_narrow,global route,-109.0,-2810.3,8.8,848,,,39057,narrow revision from route_tile_07's placement at 3 threads; tree-stage figures; global route 848 overflows (786 on M2); the incremental global route after slew repair stopped on GRT-0232 (runs/route_tile_07.rst)
signoff_04,gemv_tile,signoff,-266.1,-37090,-49.8,0,10,,40736,"partial sign-off of route_tile_07 through make eco (repair off) and finish, DRC deck and function checks left out: ir 0.94% and clocks (port skew 40.0 ps, slew 47.1 ps) pass; routing and lvs fail on the 10 router markers; 20 slew pins; flat insertion 703.0 ps and skew 102.6 ps at SS; summed IR VDD 1.654% VSS 1.493%; scan 12 of 12; reset run 11 of 11"
route_tile_08,gemv_tile,global route,-943.4,,,0,,,41116,"trial, not kept: activation skid registers fixed in the west end of the middle channel and the east slices far stages beside their pins during global placement; tree stage -81.8 ps (TNS -1217.6); on global routes act_data still routed through the north strip (-257.3 ps) and the reset enable crossed the tile twice (-943.4 ps); fixing the weight skid by its ports made global placement diverge (GPL-0305)"
views_02,gemv_tile,views,,,,,,,,"make views on the finished tile of route_tile_07 after its ECO (GDS, LEF, Liberty at SS, TT and FF each in a session of its own, netlist, SPEF, mode SDCs); the FF model gives clk a max clock tree path of 256.0 ps below its min of 358.5 ps, not explained"
narrow_03,gemv_tile_narrow,global route,-249.8,-31140.5,-34.2,0,,,39892,"narrow revision at 3 threads: 98 nets across the front end with pins over 75 um from both strips buffered in the north strip at the tree stage; global route 0 overflows in 20.6 min, 737 slew buffers; not routed in detail"
eco_tile_03,gemv_tile,eco,-267.1,-39206.6,-5.8,0,0,,41548,"hold and slew ECO on route_tile_07 at 12 threads (flow/gemv_tile/eco_steps.tcl): 805 hold buffers, 7 slew buffers; seven router rounds 3582 to 0 markers; 1 h 38 min"
signoff_05,gemv_tile,signoff,-267.7,-38360,-4.7,0,0,,,"partial sign-off of eco_tile_03 (function checks left out; DRC deck on its own, pass on 219 of 1092 windows): routing, lvs, ir, clocks pass; setup -267.7 ps, output setup -232.7 ps, hold FF -4.7 ps on 3 endpoints, 9 slew pins; flat insertion 702.0 ps, skew 102.7 ps at SS, flat hold FF -1.3 ps; summed IR VDD 1.655% VSS 1.496%; scan 12 of 12"
rebuild_01,gemv_slice,route,18.5,0.0,11.1,0,0,,31522,"clean clone of f39c815 built by make at 4 threads; final.odb, final.def and final.v identical to those of slice_06"
rebuild_01,gemv_front,route,-13.4,-20.2,5.3,0,0,,40988,"clean clone of f39c815 built by make at 4 threads; 6_eco.odb, final.odb, final.def and final.v identical to those of front_08"
narrow_04,gemv_tile_narrow,route,-280.8,-32778.3,-61.7,0,0,,39892,"narrow_03's tree stage routed by flow/route.tcl at 11 threads by hand (ROUTE_SETUP_FLOOR=-300 ROUTE_HOLD_FLOOR=-50); seven router rounds 12729 to 0 markers, 2 h 19 min; 27 slew pins"
narrow_04,gemv_tile_narrow,eco,-252.7,-34835.5,-15.4,0,0,,40711,"eco/narrow_eco.tcl at 11 threads: 16 slew nets buffered, 792 hold buffers, 11 delay cells; hold FF -46.1 to -15.4 ps; router 3906 to 0 markers; 1 h 25 min; finish at 12 threads; pins pass tools/compare_pins.py (1505 signal pins)"
signoff_06,gemv_tile_narrow,signoff,-252.73,,-15.17,0,0,,,"partial sign-off of narrow_04 (DRC deck in a run of its own, function checks left out); machine shut down before the verdict: 12 checks read as passing, slack and electrical (4 pins, 328.4 ps) failed, the rest not read; outputs lost"
views_03,gemv_tile_narrow,views,,,,,,,,"views of narrow_04's finished tile by flow/views.tcl by hand, each Liberty corner in a session of its own; FF model's max clock tree path 240.6 ps below its min 334.5 ps as in views_02; lost with the machine"
cts_tile_08,gemv_tile,cts,-56.5,-486.5,9.4,,,,39478,"spine feed of the middle channel east half from the east channel (latest stop 478.7 to 383.0 ps) and tap trim toward the 80th percentile; register latency 291.9 to 572.0 ps at SS (405.4 to 693.5 before) with the partitions' trunk undelayed by the new bound; trials at 3 threads on the placement of route_tile_07 rebuilt by make at 4 threads, which repeated its placement and tree-stage lines"
release_01,gemv_slice,signoff,2.0,0.0,5.9,0,0,3902.9,,"signoff run --release on a make rebuild at 4 threads (c43b4ad) on a replaced machine; SIGNOFF PASS (28 checks); record check within runs/signoff.csv"
release_01,gemv_front,signoff,2.3,0.0,6.7,0,0,4182.4,,"signoff run --release on a make rebuild at 4 threads (c43b4ad) on a replaced machine; SIGNOFF PASS (28 checks); record check within runs/signoff.csv"
route_tile_09,gemv_tile,route,-204.6,-19861.6,-18.8,0,53,,40435,"make THREADS=4 on route_tile_07's placement with the clock of cts_tile_08; global route 0 overflows in 8.4 min; router 12660 to 53 markers in seven rounds; 102 min"
route_tile_09,gemv_tile,eco,-205.0,-19238.9,6.6,0,0,,40698,"tile ECO with the slew and hold steps: 12 slew nets buffered, 251 hold buffers, no delay cells; router 2166 to 0 in ten rounds; flat insertion 570.9 ps and skew 82.9 ps at SS (62.3 ps at FF), flat setup -215.6 ps, flat hold -1.2 ps at FF"
narrow_05,gemv_tile_narrow,eco,-247.6,-24776.6,-0.3,0,0,,,"make THREADS=4 final-narrow on the clock of cts_tile_08 and the tile's ECO with its slew and hold steps: routed -246.0 ps, hold FF -57.9 ps, 7 markers; ECO 14 slew nets, 559 hold buffers, 5 delay cells, 0 markers; pins pass (1505 signal pins)"
signoff_07,gemv_tile,signoff,-204.96,,6.35,0,0,5365.3,,"full sign-off of route_tile_09 at 8 threads: 26 passed (clocks, ir, lvs, routing, DRC deck, bench, coverage, mutants, gatesim); slack open (setup -205.0 ps, output setup -202.2 ps); electrical failed on a stale pending row and levels on partition runs kept elsewhere (both pass in an --only run afterwards); summed IR VDD 1.634% VSS 1.493%; scan 12 of 12"
signoff_08,gemv_tile_narrow,signoff,-247.56,,-2.16,0,0,,,"full sign-off of narrow_05 at 5 threads: 26 passed (frozen, goals, routing, lvs, ir, DRC deck, bench, coverage, mutants); slack open (setup -247.6 ps, hold -2.2 ps at FF); clocks fail on port skew 51.8 ps at FF; electrical failed on a stale pending row, levels and record as in signoff_07"
views_04,gemv_tile,views,,,,,,,,"make THREADS=4 views on route_tile_09 and narrow_05 (GDS, LEF, Liberty at SS, TT and FF each in a session of its own, netlist, SPEF, mode SDCs) for both revisions; clock tree paths at SS 266.4 to 566.4 ps (base) and 286.9 to 595.1 ps (narrow), at FF 176.3 to 182.3 ps (base) and 193.0 to 403.2 ps (narrow), against flat timing at FF of 308.4 to 370.7 ps on the base, not explained"
signoff_09,gemv_slice,signoff,2.0,0.0,5.9,0,0,3902.9,,"full run of the release_01 slice into build/signoff at 5 threads after signoff_07; SIGNOFF PASS (28 checks)"
signoff_09,gemv_front,signoff,2.3,0.0,6.7,0,0,4182.4,,"full run of the release_01 front end into build/signoff at 5 threads after signoff_07; SIGNOFF PASS (28 checks)"
signoff_09,gemv_tile,signoff,,,,,,,,"signoff run --only levels,electrical on route_tile_09 after the partitions' runs and the pending row's removal: both pass (SIGNOFF PARTIAL)"
cts_narrow_06,gemv_tile_narrow,cts,-242.3,-13841.7,9.0,,,,39068,"make THREADS=4 cts-narrow with the spine branch lines fed from the last south stop short of each line (both channels had been fed from the stop past them); latest stop 409.1 to 379.5 ps at SS; port-register spread at the tree stage 13.3 ps TT and 16.5 ps FF (narrow_05 18.5 and 22.3, routed 47.1 and 51.8); routed estimate 27.0 and 28.7 ps from the base's tree-to-route change; not routed"
views_05,gemv_tile,views,,,,,,,,"flow/views.tcl by hand on route_tile_09 at SS, TT and FF (one session a corner, 4 threads, scratch folder): write_timing_model wrote the network delay to the front end's pin without the front end's own tree; the paths are now written from the latency report without derates, from the port with the SDC's driver; clk at SS 471.2 to 584.8 ps (flat 473.2 to 584.8), TT 361.1 to 453.2 (361.9 to 455.5), FF 300.3 to 382.5 (300.6 to 384.1); partitions' views unchanged byte for byte and 1.6 to 6.1 ps under their latency in the tile; make views not run"
route_slice_07,gemv_slice,cts,0.6,0.0,-1.5,,,,31006,"chains restitched along the tree's leaves after the tree stage (3269 of 3520 links within a leaf) and table-bus and reset hold budgets from the tile's FF timing; 506 hold cells (631 in route_slice_05); 47.16% util"
route_slice_07,gemv_slice,route,15.8,0.0,10.1,0,0,,31173,"657 hold cells in place of 1004, 79 on scan links within a bank (407); global route 12.9 ps setup and 14.5 ps hold at FF; routed utilization 47.29% (floorplan check fails); first build with eco_repair 0: SIGNOFF FAIL on slack (tb_ready output setup -1.1 ps at SS; tb_address hold -21.2 ps at FF in shift) and record"
route_slice_07,gemv_slice,signoff,0.4,0.0,8.4,0,0,3867.2,31173,"second build with eco_setup_margin 5: the ECO resized nothing and its router passes left setup 0.1 ps at the ECO; shift constraints with the table bus's hold budgets; signoff run --release SIGNOFF PASS (28 checks); 47.29% util; scan shift 2 of 2"
cts_tile_09,gemv_tile,cts,1.0,0.0,9.7,,,,41871,"tree-stage trials at 4 threads on the release stage, reset copies, chain ends and anchors (commits 6e3ac84 to 5bde39f, partitions of release_01): trial 7 (09a9ed7) -30.7 / -133.9 ps with 4 placement overflows; trial 9 (registered tag comparison) +1.0 / 0.0 ps with 150"
route_tile_10,gemv_tile,route,,,,2032,,,,"make THREADS=4 on cts_tile_09 trial 7 (commit 09a9ed7); stopped in its global route, which left 2,032 overflows at the foot of the west channel"
route_tile_11,gemv_tile,cts,-70.8,-146.2,9.5,,,,42000,"make THREADS=4 from commit 5bde39f with the slice of route_slice_07; stopped after the tree stage, where act_valid reached the activation skid's free control registers 70.8 ps short (fixed by anchoring them, commit after it)"
route_tile_12,gemv_tile,route,,,,,,,42408,"make THREADS=4 from commit 00f40b2 (tree stage -95.3 / -163.9 ps at SS on fwd_ready through a hold buffer); stopped after 55 minutes in its global route, whose extra rounds did not converge on a far register's net across the front end"
route_tile_13,gemv_tile,cts,-99.5,-211.1,7.3,154,,,42193,"make THREADS=4 from commit b855e16 (slice of route_slice_07): 154 overflows at placement (u_reset.core_sync_n across the front end), tree stage misses on fwd_ready through a placement hold buffer into the forward skid's gate enables; its global route was still in extra rounds, disabling clock nets' rules in the west strip, after 40 minutes, and the run did not finish"
cts_tile_10,gemv_tile,cts,-10.5,-12.1,8.4,0,,,41956,"make THREADS=4 placement and tree stage with the reset feed along the south strip, crossing buffers, the gate guard on hold repair and the tap trim capped at 565 ps (partitions of release_01 and route_slice_07): placement 0 overflows (154 before); tree setup SS -99.5 to -10.5 ps; register latency SS 292.1 to 581.6 ps (630.8 at the uncapped trim); first try at the uncapped trim -10.3 / -26.9 ps"
route_slice_08,gemv_slice,cts,10.9,0.0,-4.5,,,,30733,"leaves of up to 30 flops within 60 um on BUFx8, sibling leaves of the gated banks merged up to 36 flops, BUFx12f leaf for tb_ready and build_grant (flow/gemv_slice/cts_steps.tcl): 164 clock buffers in place of 294, 363 hold cells in place of 506; 46.72% util; hold miss only on build_grant[1]_reg/SE"
route_slice_08,gemv_slice,route,26.2,0.0,4.7,0,0,,31154,"route stage with its port reference on global routes and HB1xp67 top-ups (flow/gemv_slice/route_steps.tcl): 399 hold cells on global routes, 762 in all; routed and final utilization 46.91% (floorplan check passes); a first build with the stage's own reference took 825 hold cells on global routes and was stopped"
route_slice_08,gemv_slice,signoff,14.8,0.0,4.7,0,0,3818.3,31154,"signoff run --release SIGNOFF PASS (28 checks) after a --record run that rewrote the slice's lines of runs/signoff.csv; worst hold on an SRAM write data pin at FF; clock pin slew 48.4 ps at TT; scan shift 2 of 2"
route_tile_14,gemv_tile,route,-802.1,-28107.7,-43.2,42,51,,42268,"make THREADS=4 from cts_tile_10 run B (partitions of release_01 and route_slice_07), tree rules off before the global route, incremental routes allowed congestion; global route 42 overflows at the west end of the middle channel and the north-west corner; release-stage gate enables detoured round them; 1894 s"
route_tile_14,gemv_tile,eco,-180.4,-2681.5,2.0,,31,,,"tile ECO: slew buffers on the detoured enables, setup and hold repair, 1066 cells; router left 31 markers at u_slice0's west edge (x 12 to 13 um, y 226 to 236 um)"
signoff_10,gemv_tile,signoff,-180.37,,2.02,,31,5736.6,,"signoff run -j 10 on route_tile_14: SIGNOFF FAIL, 23 passed; failed routing, drc, lvs (the 31 markers), clocks (TT slew 68.9 ps on 3 pins), electrical (one SE pin 327.2 ps); open slack (SS only), record; flat timing setup -267.6 ps SS, hold +2.0 ps FF, insertion 625.7 ps SS, skew 101.4 ps SS, annotation 0; IR VDD 1.805% VSS 1.998%; scan 12 of 12; reset 11 of 11"
narrow_07,gemv_tile_narrow,route,-312.6,-20243.9,-31.9,43,27,,41698,"make narrow THREADS=4 from route_tile_14's placement; tree stage -10.5 ps SS, latency 292.1 to 581.2 ps; global route 43 overflows at the base's two places"
narrow_07,gemv_tile_narrow,eco,-110.5,-1472.2,2.5,,2,,,"tile ECO on the narrow: 685 cells, router 2 markers at u_slice0's west edge"
signoff_11,gemv_tile_narrow,signoff,-110.55,,2.52,,2,5690.6,,"signoff run -j 5 on narrow_07: SIGNOFF FAIL, 26 passed; failed routing (2 markers), electrical (one D pin 332.1 ps); open slack (SS only), clocks (TT slew 64.7 ps; port-register skew passes), record; drc and lvs pass; flat setup -246.8 ps SS, insertion 620.2 ps SS, skew 96.4 ps; pins 0 failed; scan 12 of 12"
signoff_12,gemv_tile,signoff,-180.37,,2.02,,31,5736.6,,"signoff run -j 12 on route_tile_14's ECO'd database streamed again with the slice of route_slice_08 and that slice's release run: SIGNOFF OPEN, 23 passed, the figures of signoff_10, levels passes; flat timing with that slice: hold -5.9 ps at FF into u_adder_tree.operand registers, setup -294.2 ps at SS, insertion 625.7 ps, skew 104.9 ps"
route_tile_15,gemv_tile,route,-351.0,-136830.3,-11.6,0,0,5884,42234,"make THREADS=4 at commit fdb19ef with release_01 and route_slice_08 marked up to date: release decision's registers anchored at the middle channel's west end, spine stops every 60 um; route-stage global route 0 overflows and -308.9 ps at SS; latest register 604.3 ps at SS (tree stage 583.9)"
route_tile_15,gemv_tile,eco,-967.2,-48301.3,-3.0,,3,,,"tile ECO with the route stage's margins on its electrical repair: setup repair reached -142.3 ps on estimates, 1,534 nets rerouted round the channel's west end; not finished or signed off"
route_tile_15,gemv_tile_narrow,route,-437.0,-77866.6,-8.1,3,1,,41710,"make narrow THREADS=4 from route_tile_15's placement; global route 3 overflows in one gcell at the north-west corner, -485.3 ps at SS"
route_tile_15,gemv_tile_narrow,eco,-1258.0,-29353.5,2.5,,1,,,"tile ECO without the margins: 1,273 nets rerouted, a rebuffer net of 110.2 fF and 871.8 ps of wire; not finished or signed off"
route_tile_15,gemv_tile,route,-158.6,-30254.9,-20.2,0,1,,43343,"the same tree routed again with setup and hold repaired on global routes (route_grt_repair 1) before the detailed route"
route_tile_15,gemv_tile,eco,-158.6,-29484.4,5.8,,218,,,"hold and electrical repair only (eco_setup_repair 0): 247 nets changed, router stopped after 64 rounds with 218 markers, 101 at the north-west corner; not finished or signed off"
release_02,gemv_slice,signoff,14.8,0.0,4.7,0,0,3818.3,28305,"make signoff from a clean clone (9480a80, THREADS=5); SIGNOFF PASS (27 checks), again with --release; --record unchanged"
release_02,gemv_front,signoff,2.3,0.0,6.7,0,0,4182.4,34036,"make signoff from a clean clone (9480a80, THREADS=5); SIGNOFF PASS (27 checks), again with --release; --record unchanged"
release_02,gemv_tile,route,-702.3,-431861.8,-32.9,119,92,,42522,"route stage of the release run on the slice of release_02: 119 global-route overflows at the north-west corner and the middle channel's west end (bound raised to 150)"
release_02,gemv_tile,eco,-1018.2,-225072.9,-2.4,,1505,,,"tile ECO: 3,636 nets changed, 2,485 rerouted round the congestion; the ECO router reported 1,505 markers, sign-off's checker none"
release_02,gemv_tile,signoff,-1018.2,,-2.4,,0,5798.0,25455,"SIGNOFF FAIL: 22 passed; routing, drc and lvs fail only on stale pending rows; slack, clocks, electrical and record open; flat insertion 628.8 ps and skew 119.7 ps at SS"
release_02,gemv_tile_narrow,route,-785.7,-450408.6,-26.3,111,61,,42086,"make narrow inside make signoff, from release_02's base placement; 111 global-route overflows"
release_02,gemv_tile_narrow,eco,-1094.6,-354776.0,2.9,,24,,,"narrow ECO: 663 cells added; pins (1,505) and floorplan checks pass; sign-off not ended when recorded"
release_02,gemv_tile_narrow,signoff,-1094.6,,,,24,,25455,"SIGNOFF FAIL: 23 passed; drc and lvs fail on 24 router markers at u_slice0's west edge; routing, slack, clocks, electrical and record open"
route_tile_16,gemv_tile,route,-129.7,-3915.2,3.0,0,0,,43492,"release cluster, 60 um spine stops, setup and hold repaired on global routes (1,076 hold buffers); router 7 rounds at 7 threads"
route_tile_16,gemv_tile,eco,-123.7,-3151.4,8.4,,0,,,"hold and slews only, then the last pass on the extracted layout (11 slew misses buffered, 7 delay cells)"
route_tile_16,gemv_tile,signoff,-123.7,,,0,0,5757.9,25455,"SIGNOFF FAIL, 26 passed: setup at SS only (116 endpoints); routing, drc, lvs, hold, clocks, electrical pass; flat insertion 604.7 ps, skew 95.2 ps at SS"
route_tile_16,gemv_tile_narrow,route,-209.6,-42086.8,0.2,3,1,,42968,"narrow from route_tile_16's base placement, repair on global routes"
route_tile_16,gemv_tile_narrow,eco,-142.0,-11747.2,7.4,,0,,,"hold and slews only, then the last pass (11 slew misses, 1 delay cell)"
route_tile_16,gemv_tile_narrow,signoff,-142.0,,,,0,,25455,"SIGNOFF FAIL, 24 passed: setup at SS only (500 endpoints) besides release_02's stale rows; flat setup -169.9 ps, insertion 604.8 ps, skew 95.8 ps at SS"
route_tile_17,gemv_tile,eco,-29.1,-599.2,8.4,,0,,,"route_tile_16's routed database; ECO path steps (5 detoured buffers put on their lines, u_label.count[1]_reg 3 steps earlier), hold and slews, last pass"
route_tile_17,gemv_tile,signoff,-30.2,,,,0,5757.9,25455,"make signoff: SIGNOFF OPEN, 28 passed (slack, record open); setup at SS only (71 endpoints); flat setup -86.2 ps, insertion 604.7 ps, skew 95.2 ps at SS"
route_tile_17,gemv_tile_narrow,eco,-55.2,-3438.5,6.9,,0,,,"route_tile_16's routed database; ECO path steps (11 detoured cells, 8 registers earlier), hold and slews, last pass"
route_tile_17,gemv_tile_narrow,signoff,-55.2,,,,0,,25455,"make signoff: SIGNOFF OPEN, 29 passed (slack, record open); setup at SS only (168 endpoints); flat setup -126.1 ps, insertion 605.2 ps, skew 96.2 ps at SS"
release_03,gemv_slice,signoff,31.2,0.0,4.7,0,0,,28305,"make signoff from a clean clone (2468c64, THREADS=5); SIGNOFF PASS (27 checks); every stage gave release_02's flow figures"
release_03,gemv_front,signoff,10.3,0.0,6.7,0,0,,34036,"make signoff from a clean clone (2468c64, THREADS=5); SIGNOFF PASS (27 checks); every stage gave release_02's flow figures"
release_03,gemv_tile,route,-129.7,-3911.7,3.4,0,0,,43492,"route from the same tree as route_tile_16, whose route gave TNS -3,915.2 ps and hold +3.0 ps: not repeatable to the bit"
release_03,gemv_tile,eco,-29.9,-625.9,8.0,,2,,,"the same path steps as route_tile_17; the last pass leaves 2 router markers (M6 spacing, eco_slew_net_34 against u_slice0's west edge)"
release_03,gemv_tile,signoff,-31.7,,8.0,,1,,25455,"SIGNOFF FAIL: 26 passed; routing fails on one M6 spacing marker at u_slice0's west edge; slack (setup at SS, 76 endpoints) and record open; flat setup -85.3 ps, insertion 604.6 ps, skew 95.1 ps at SS; views within 2.6 ps"
release_03,gemv_tile_narrow,route,-209.6,-41883.4,0.3,3,1,,42968,"narrow build beside the base's route and ECO; route_tile_16's gave TNS -42,086.8 ps"
release_03,gemv_tile_narrow,eco,-55.2,-3452.3,4.8,,2,,,"the same path steps as route_tile_17; the last pass leaves 2 router markers (M4 spacing, net15514 against u_slice0's west edge)"
release_03,gemv_tile_narrow,signoff,-55.2,,4.8,,1,,25455,"SIGNOFF FAIL: 27 passed; routing fails on one M4 spacing marker at u_slice0's west edge; slack (setup at SS, 167 endpoints) and record open; flat setup -129.8 ps, insertion 605.3 ps, skew 96.3 ps at SS; views within 2.6 ps"
release_04,gemv_slice,signoff,14.8,0.0,4.7,0,0,,28305,"make signoff from a clean clone (a004ce6 to 94808b5, THREADS=5); SIGNOFF PASS (27 checks); every stage gave release_02's flow figures"
release_04,gemv_front,signoff,2.3,0.0,6.7,0,0,,34036,"make signoff from a clean clone (a004ce6 to 94808b5, THREADS=5); SIGNOFF PASS (27 checks); every stage gave release_02's flow figures"
release_04,gemv_tile,route,-130.3,-3950.3,3.1,0,6,,43492,"second start, after the kernel stopped the first for memory; from the same tree as release_03, whose route gave TNS -3,911.7 ps and no marker"
release_04,gemv_tile,eco,-29.3,-625.2,8.4,,0,,,"no marker after the ECO's route or its last pass, so no marker round ran"
release_04,gemv_tile,signoff,-31.0,,8.4,,0,,25455,"SIGNOFF OPEN: 27 passed (routing, drc, lvs pass); slack (setup at SS, 75 endpoints) and record open; flat setup -86.2 ps, insertion 604.6 ps, skew 95.3 ps at SS, hold +4.7 ps at FF; views within 2.6 ps"
release_04,gemv_tile_narrow,route,-209.6,-42186.7,-1.8,3,1,,42968,"narrow build beside the base's route and ECO; release_03's gave TNS -41,883.4 ps and hold +0.3 ps at FF"
release_04,gemv_tile_narrow,eco,-55.2,-3431.9,8.6,,1,,,"the router's report ends on one M6 marker of net15511 at u_slice0's west edge through four marker rounds; the written database holds no wire there"
release_04,gemv_tile_narrow,signoff,-55.2,,8.6,,0,,25455,"SIGNOFF OPEN: 28 passed (routing, drc, lvs pass); slack (setup at SS, 168 endpoints) and record open; flat setup -128.4 ps, insertion 605.2 ps, skew 96.2 ps at SS, hold +4.7 ps at FF; views within 2.6 ps"
