run,level,stage reached,WNS (ps),TNS (ps),hold (ps),overflow,DRC count,area (um2),commit/notes
01,dir_bank,global,,,,,,,"record 01: stitch and repair in one session, EST-0104 then a crash in repair_design; stage split in two"
02,dir_bank,place,+11.2,0,+0.1,0.099,not routed,3379,"first placement of the real bank RTL, flow mode"
03,dir_tracker,place,-29.7,-560,,0.099,not routed,,"record 02: scan_en held to the partition budget in the flow mode, repair started at 5475 SE pins"
04,dir_tracker,place,-4.2,-39.6,-3.6,0.099,not routed,8759,"record 02: scan_en over the whole period in the flow mode"
05,dir_slice,place,-3250,,,0.099,not routed,,"record 03: test pins at 4 ns in the flow mode, then check_setup stopped on test_mode"
06,dir_slice,place,,,,0.099,not routed,,"record 03: check_setup stopped on 8 unconstrained tracker pins fed by tie cells in the banks"
07,dir_bank,place,,,,,not routed,,"record 04: logic-side halo by blockages, DPL-0033 with 307 taps and endcaps inside them"
08,dir_bank,place,+15.7,0,+0.1,0.099,not routed,3402,"record 05: final of this pass; func and bist WNS, shift +2249"
09,dir_tracker,place,-16.0,-1837,-4.2,0.099,not routed,8782,"record 05: final of this pass; func and bist WNS, shift +2236; victim input paths"
10,dir_slice,place,+133.4,0,+12.8,0.099,not routed,44467,"record 06: on the partition abstracts; shift +5102; 10 top chains of 471 flops fail the check"
11,dir_slice,place,+32.4,0,+12.9,0.099,not routed,44471,"record 06: top placed again with twelve chains of at most 392 flops; shift +5106; every floorplan and scan check passes; worst path rst_n to the ingress"
12,dir_tracker,place,-63.9,-13012,-0.3,,not routed,13035 core,"record 07: 32 entries; victim input buffers pulled away from their pins"
13,dir_tracker,global route,-27.4,-2015,+7.1,0,not routed,13035 core,"record 07: input buffers held at the pins; CTS -35.3; first global route stopped on GRT-0228"
14,dir_tracker,route,-71.7,-20400,+9.3,0,0,13035 core,"records 07 and 09: inputs 65% and outputs 80% outside; CTS -9.2, global route -50.2; sign-off figures at SS/FF, IR 0.541%"
15,dir_bank,route,+6.6,0,+10.3,0,0,5992 core,"record 08: SIGNOFF PASS on commit 54c9d22 (signoff --record); IR 0.393%"
16,dir_slice,global route,-704.6,,-197.9,0,not routed,,"record 10: trial on the tracker's tree-stage view; repair after global routing stopped by hand after 30 minutes"
17,dir_slice,global route,-548.9,,-79.5,0,not routed,,"record 10: clock on M5 to M7; repair of hold alone after global routing stopped by hand after 40 minutes"
18,dir_slice,route,-669,-16520,-75.7,0,0,50490 core,"record 10: routed without repair after global routing; sign-off fails electrical, slack, crossings, clocks, ir and lvs; flat func SS setup -724.2, hold -48.2"
19,dir_tracker,route,+6.1,0,+6.3,0,0,12813 core,"record 11: one-hot response decode (commit 9d80b1e), payload straps, eco stage with 31 threshold swaps; sign-off OPEN, electrical only (2 pins 324 ps against 320); IR 0.33%"
20,dir_bank,route,+6.6,0,+10.3,0,0,5992 core,"record 11: rebuilt through the eco stage (no swap), same layout as run 15; SIGNOFF PASS (signoff --record)"
21,dir_slice,route,+152.6,0,+15.9,0,0,50325 core,"record 11: top logic kept in the strip, clock spine and trunk, new grid, slew repair at global routing; sign-off fails drc (M9 width, M4 at the tracker's register files), open electrical and levels; flat func SS setup +6.1, FF hold -27.0"
22,dir_tracker,global route,-5.2,-49.5,+9.9,0,not routed,12813 core,"record 12: first global route of this pass, 10 pins up to 348 ps of slew after the final full route; stopped in detailed routing, rebuilt from global routing with slew repair on the final routes"
23,dir_slice,route,+30.9,0,+16.5,0,not checked,50325 core,"record 12: trial outside the build folder on a global-routed tracker abstract; trunk delayed 2 buffers, 1,433 repeaters, 1 pin at 205 ps; eco found repeater names breaking the SPEF and held repeaters blocking swaps"
24,dir_bank,route,+6.6,0,+10.3,0,0,5992 core,"record 12: make -j3 THREADS=7 signoff on 32af5ad; SIGNOFF PASS (--record)"
24,dir_tracker,route,+0.8,0,+7.3,0,0,12813 core,"record 12: same make; tracker without its unread inputs, macro straps 0.12 um, 80 threshold swaps; SIGNOFF PASS (--record), IR 0.345%"
24,dir_slice,route,+12.3,0,-36.1,0,1 (router),50325 core,"record 12: same make; the router ended with 1 violation, given as 0 here until record 13; feeds from measured insertion, 1,412 channel repeaters, M9 2 um; SIGNOFF FAIL on clocks, slack and routing (one misplaced register, one M6 short); IR 1.83%, sum 2.23%; flat func/bist SS setup +15.0, FF hold +2.5, shift hold -65.4"
25,dir_slice,place,,,,,not routed,50325 core,"record 13: trial top on run 24's partitions (make in a separate worktree, partitions held by make -o); hard blockage over the bank columns stopped the place stage on the taps under it (DPL-0033)"
25,dir_slice,place,+123.5,0,,,not routed,50325 core,"record 13: same trial with the bank columns' rows cut; cfg_valid[3] came out of global placement 100 um up the west channel, beside its one load"
25,dir_slice,route,+12.2,0,+12.5,0,0,50325 core,"record 13: same trial with registers moved into the strip before the tree and M7 bands along the partitions' edges; 1,431 repeaters; sign-off failed only on the stale pending rows and on levels (copied partition runs)"
26,dir_bank,route,+5.9,0,+2.3,0,0,5992 core,"record 13: make -j3 THREADS=7 signoff from an empty build folder on a fresh clone; earliest input at 0 ps; SIGNOFF PASS (--record)"
26,dir_tracker,route,+3.6,0,+10.1,0,0,12813 core,"record 13: same make; 38 threshold swaps; SIGNOFF PASS (--record), IR 0.345%"
26,dir_slice,route,+6.5,0,+14.6,0,0,50325 core,"record 13: same make; rowless bank columns, 2 registers moved into the strip, M7 edge bands, 1,338 repeaters; SIGNOFF PASS (--record); IR 1.833%, sum 2.226%; flat setup +6.2 at SS, hold +2.2 at FF in every mode"
27,dir_bank,cts,-233.8,-44616.5,,,not routed,,"record 14: trial 1 outside make, register-file clock gates hung on the tree tap nearest the registers' mean, enables on ren_in and wen_in; worst at a gate's enable from lk_kind"
27,dir_bank,cts,-124.0,-39284.5,+14.7,,not routed,,"record 14: trial 2, ren_in and wen_in tied high; every gate on the root net, register files 18 to 50 ps after the registers at SS; worst BIST address to register file address"
27,dir_bank,cts,-144.2,-37426.0,+15.0,,not routed,,"record 14: trial 3, registers delayed by two root buffers counted from the registers' shift alone; register files 22.7 ps early"
27,dir_bank,cts,+35.2,0,+14.9,,not routed,,"record 14: trial 4, lookup inputs at 35% and BIST inputs at 50% outside, root-buffer count from what a buffer takes off the difference; register files 0.2 ps from the registers at SS (commit b0ef727)"
27,dir_bank,route,+14.0,0,-16.4,,0,,"record 14: make -j3 THREADS=7 signoff on a fresh clone at b0ef727, stopped at the tracker's tree; gates on the root net with 40 to 60 um of low-layer wire, register files 80 ps late at FF; sign-off hold at FF -19.9 ps (lookup addresses)"
27,dir_bank,route,+62.2,0,+9.8,,0,,"record 14: trial 5 outside make (commit 6ad5d62), a BUFx6f beside each register file fed from the root, one root buffer ahead of the registers; register files +9.8 ps at SS and +17.6 ps at FF; sign-off slack setup +55.8 ps, hold +5.2 ps; power 25.71 mW"
28,dir_bank,route,+56.5,0,+4.6,0,0,6000.5 core,"record 14: make -j3 THREADS=7 signoff on a fresh clone, started at 6ad5d62, last restarted at c41d4cb; one root buffer ahead of the registers, register files +9.6 ps at SS and +17.4 ps at FF; SIGNOFF PASS (--record); power 25.71 mW, IR 0.235%"
28,dir_tracker,route,+3.4,0,+3.7,0,0,12861 core,"record 14: same make; BIST inputs at 50% outside, both register-file buffers moved down the tree (register files -35.2 ps at SS after extraction), 41 threshold swaps; SIGNOFF PASS (--record); power 18.25 mW, IR 0.328%"
28,dir_slice,route,+17.0,0,+14.3,0,0,50428 core,"record 14: same make; feeds by the middle arrival and 14 bounded flavor swaps, 1,415 repeaters; SIGNOFF PASS (--record); power 131.1 mW, IR 0.863%; flat setup +6.8 ps, hold +6.5 ps; flat budget miss in shift at SS, bank 2 earliest input -5.1 ps"
29,dir_slice,route,+17.0,0,+14.3,0,0,50428 core,"record 15: trial on a copy of run 28's build at 6d241f7, the top's eco stage and later only; feed swaps bounded by each partition's earliest input (20 ps), one swap on bank 2 where run 28 kept four; flat timing passes in every mode (bank 2's earliest input +13.8 ps in shift at SS); top sign-off fails levels and record only, because the trial's makes rewrote the partitions' GDS and views"
30,dir_bank,route,+56.5,0,+4.6,0,0,6000.5 core,"record 15: make -j3 THREADS=7 signoff from an empty build folder on a fresh clone at 6d241f7, stopped in its checks after flat timing; every database equal to run 28's; SIGNOFF PASS (--record); power 25.71 mW"
30,dir_tracker,route,+2.4,0,+4.0,0,0,12861 core,"record 15: same make; clock-tree database other than run 28's from the same inputs, 40 threshold swaps; SIGNOFF FAIL electrical: 10 pins at up to 331.8 ps slew at SS on one net behind an SLVT BUFx6f; power 18.25 mW, IR 0.327%"
30,dir_slice,route,+13.0,0,+19.1,0,0,50428 core,"record 15: same make; 31 threshold swaps, bank 2 bounded at -13.2 ps at SS by its earliest input; SIGNOFF FAIL levels only (tracker not signed off); power 131.11 mW, IR 0.863%; flat timing passes in every mode, setup +6.0 ps, hold +6.7 ps, bank 2's earliest input +7.5 ps in shift at SS"
31,dir_bank,route,,,,0,0,6000.5 core,"record 15: make -j3 THREADS=7 signoff from an empty build folder on a fresh clone at 5637641; the slew stage found no violator but wrote its database after extracting it, which rewrote the wires: SIGNOFF FAIL routing, drc, lvs; stopped with the tracker at global routing"
32,dir_bank,route,+55.8,0,+4.7,0,0,6000.5 core,"record 15: make -j3 THREADS=7 signoff from an empty build folder on a fresh clone at 00db08a; slew stage copied the routed database; SIGNOFF PASS (--record); release run PASS; power 25.71 mW, IR 0.234%; build lost with the machine"
32,dir_tracker,route,+3.0,0,+7.1,0,0,12861 core,"record 15: same make; slew stage repaired 10 pins up to 339.6 ps with 4 buffers and routed again; 20 threshold swaps; SIGNOFF PASS (--record); release run PASS; power 18.25 mW, IR 0.329%"
32,dir_slice,route,+21.6,0,+17.2,0,0,50428 core,"record 15: same make; 26 threshold swaps, 12 on feeds, bank 2 bounded at -13.0 ps at SS; SIGNOFF PASS (--record); power 131.11 mW, IR 0.863%; flat timing passes in every mode, setup +5.4 ps, hold +10.0 ps at FF; own checks after flat timing and the top's release run lost with the machine"
33,dir_bank,route,+55.8,0,+4.7,0,0,6000.5 core,"record 15: make -j3 THREADS=7 signoff from an empty build folder on a fresh clone at 00db08a, new machine; figures as run 32; SIGNOFF PASS (--record); release run PASS"
33,dir_tracker,route,+3.0,0,+7.0,0,0,12861 core,"record 15: same make; slew stage found the same 10 pins as run 32 and repaired them; SIGNOFF PASS (--record); power 18.25 mW, IR 0.329%; unfinished at landing: top sign-off and checks not read"
34,dir_bank,route,+55.8,0,+4.7,0,0,6000.5 core,"record 15: make -j3 THREADS=7 signoff from an empty build folder on a fresh clone at eed3f7d, one go, exit 0; figures as runs 32 and 33; SIGNOFF PASS (--record) and --release; power 25.71 mW, IR 0.234%, 9,168 placed cells"
34,dir_tracker,route,+3.0,0,+7.0,0,0,12861 core,"record 15: same make; slew stage repaired the same 10 pins with 4 buffers; SIGNOFF PASS (--record) and --release; power 18.25 mW, IR 0.329%, 57,884 placed cells"
34,dir_slice,route,+21.6,0,+17.2,0,0,50428 core,"record 15: same make; 12 feed swaps, bank 2 bounded at -13.0 ps at SS; SIGNOFF PASS (--record); power 131.11 mW, IR 0.863%; flat timing passes in every mode with no budget miss, setup +5.4 ps, hold +10.0 ps at FF; every own check passes; release 1.1"
35,dir_tracker,cts,-47.2,-317.7,,,,,"record 16: make THREADS=7 build/dir_tracker/groute.odb on a fresh clone at fc8a938 (tracker rates mended); placed +6.2 ps, after the clock tree -47.2 ps on vic_sharers inputs into the evict slots; global routing stopped with congestion (GRT-0116)"
36,dir_bank,route,+38.7,0,-1.8,0,0,6000.5 core,"record 16: make -j3 THREADS=7 signoff on a fresh clone at 42b6cb6 (slot empty test registered); register-file hold check derated; SIGNOFF OPEN: hold -1.8 ps at FF, bist_data into u_sram_d3 wdata_in[50], +10.6 ps there after global routing"
36,dir_bank,route,+18.9,0,+18.9,0,0,6000.5 core,"record 16: same clone at af1145f, hold margin 25 ps, rebuilt from its floorplan; SIGNOFF PASS (--record) once the pending hold row went (496c37e); power 25.73 mW"
36,dir_tracker,groute,,,,3067,,12917 core,"record 16: same clone at 42b6cb6; after the clock tree +0.3 ps; global routing stopped (GRT-0116) with 3,051 vertical and 16 horizontal overflows in a band from 95 to 123 um; global placement's wire length 14% above run 34's"
36,dir_tracker,route,-15.0,-71.9,+4.3,0,380,12917 core,"record 16: same clone at b721226, 10% of M3 and M5 kept free in global routing; global routing without overflow in 287 s (slacks after its repair); detailed routing 43,678 violations after its first pass and 380 after its sixteenth, still running when the session landed"
37,dir_bank,route,+18.9,0,+18.9,0,0,6000.5 core,"record 17: make -j2 THREADS=7 on a fresh clone at 17f476f (lanes copy replays whatever their bank's credit); same bank as run 36; SIGNOFF PASS (--record); power 25.73 mW, IR 0.249%, 9,936 placed cells"
37,dir_tracker,groute,-1.4,-6.4,+10.5,0,,12727 core,"record 17: same make; global placement wire length 323,714 um (run 36: 386,267); global routing without overflow in 126 s, 10% of M3 and M5 kept free"
37,dir_tracker,route,+6.2,0,+3.6,0,0,12727 core,"record 17: make -j2 THREADS=12 signoff in the same clone; detailed routing 32,331 violations after the first pass and none after the twelfth, 1,857 s; SIGNOFF FAIL on mutants (22 of 30 by the slice bench) and a stale constant-output entry, then SIGNOFF PASS (--record) at 3b1a799 with the tracker bench as an extra bench (28 of 30); power 18.17 mW, IR 0.226%, 56,628 placed cells"
37,dir_slice,route,+14.6,0,+23.0,0,0,50346 core,"record 17: same clone; routed in 829 s with no violation; flat timing failed in shift at SS (bank 3 scan_en -5.5 ps against its 0 ps earliest-input budget); rebuilt from its eco stage at b27d393 (three feed swaps undone); SIGNOFF PASS (--record); power 131.12 mW, IR 0.835%, 33,548 placed cells"
38,dir_bank,route,+18.9,0,+18.9,0,0,6000.5 core,"record 18: run 37's two makes on a fresh clone at 912b158; databases byte for byte run 37's; SIGNOFF PASS (--record, --release); power 25.73 mW, IR 0.249%, 9,936 placed cells"
38,dir_tracker,route,+6.2,0,+3.6,0,0,12727 core,"record 18: same makes; detailed routing none after the twelfth pass, 2,346 s, databases byte for byte run 37's; the tracker bench is the level's bench; SIGNOFF PASS (--record, --release); power 24.06 mW in the tracker bench's workload, IR 0.315%, 56,628 placed cells"
38,dir_slice,route,+14.6,0,+23.0,0,0,50346 core,"record 18: same makes; databases byte for byte run 37's; SIGNOFF PASS (--record, --release); power 137.01 mW, IR 0.835%, 33,548 placed cells; own checks pass; release 1.2"
