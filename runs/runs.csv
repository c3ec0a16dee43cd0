run,date,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2,note
synth-1,2026-12-20,942800f,dte_bank_group,synthesis,2,0,,,,18540,3409.0,first synthesis of the partition RTL at WINDOW_DEPTH 8; slack is the synthesis estimate; 8 SRAMs add 6879.7 um2
synth-1,2026-12-20,942800f,dte_top,synthesis,4,0,,,,21292,3309.6,first synthesis of the top with the partitions as black boxes; slack is the synthesis estimate
depth-8,2026-12-20,d4a03a6,dte_bank_group,synthesis,,,,,,18674,3458.5,window depth trial at 8 (8 SRAMs add 6879.7 um2)
depth-9,2026-12-20,d4a03a6,dte_bank_group,synthesis,,,,,,19782,3657.3,window depth trial at 9; nearest 20000; chosen
depth-10,2026-12-20,d4a03a6,dte_bank_group,synthesis,,,,,,20354,3814.5,window depth trial at 10
place-bg-1,2026-12-20,7af987d,dte_bank_group,placement,9.3,0,,,,21525,3939,depth 8; die 166.0 x 129.9 um; aspect 1.278
place-bg-2,2026-12-20,abbcb87,dte_bank_group,placement,72.6,0,,,,21316,4231,depth 8; die 162.6 x 133.1 um; aspect 1.222
route-bg-1,2026-12-20,abbcb87,dte_bank_group,detailed route,50.5,0,15.1,0,0,29970,5064,depth 8; SS setup; FF hold; signoff slack +55.2 ps
route-top-1,2026-12-20,55337c0,dte_top,detailed route,17.1,0,7.6,0,0,35578,,die 692.2 x 327.8 um; aspect 2.11; IR estimate VDD 4.99%
route-bg-2,2026-12-20,9e505ba,dte_bank_group,detailed route,66.0,0,15.7,0,0,34541,5343.1,depth 9; die 164.2 x 134.5 um; aspect 1.221; signoff IR 0.406% VDD
route-top-2,2026-12-20,75d2a6e,dte_top,detailed route,18.3,0,-3.5,0,0,33321,,run5; die 698.6 x 330.5 um; aspect 2.114; IR estimate 1.93% VDD; netlist before the per-column write register
place-top-3,2026-12-20,75d2a6e,dte_top,placement,20.3,0,,,,,,final RTL with one write register per column; placed against the partition's placed views; die 698.6 x 330.5 um
route-top-3,2026-12-20,b95ded1,dte_top,detailed route,40.1,0,-0.3,0,0,36900,,final RTL on the partition's final views; SS setup and FF hold on extracted wires; sign-off hold at FF -1.4 ps on bd_req_data[116]; insertion at SS 331 to 349 ps to partition pins and 550 to 568 ps to the top's flops; IR estimate 1.81% VDD
eco-top-1,2026-12-20,a6f5a8a,dte_top,ECO,40.1,0,3.7,,0,37137,,hold repair on extracted wires (margin 8 ps) and routing of 646 touched nets; sign-off hold at FF 0.0 ps (-0.005 ps) on bd_req_data[96] and every check up to macros passed; flat timing FF hold -17.3 ps
eco-top-2,2026-12-20,c00c631,dte_top,ECO,27.2,0,14.8,,0,37528,,as eco-top-1 with the core clock's inputs repaired for 25 ps of earlier data; 628 hold buffers and 1271 nets routed again
signoff-bg-final,2026-12-20,b95ded1,dte_bank_group,sign-off,71.3,0,16.3,,0,19782,5343.1,full sign-off of the final GDS of the flow at commit 9e505ba: SIGNOFF PASS with 28 checks passed; IR 0.406% VDD; power 60.8 mW
signoff-top-final,2026-12-20,c00c631,dte_top,sign-off,12.0,0,16.1,,,22105,5803.7,full sign-off of run eco-top-2: 27 checks passed; ir failed (5.25% VDD against 2.5%) and drc failed (four rules in 476 of 2380 windows); power 513.0 mW
grid-top-1,2026-12-20,c00c631,dte_top,sign-off (partial),4.8,0,17.4,,2,36658,,trial of eco-top-2's flow with the spine's M5-to-M8 stacks at 4 rows and the partition pins' M6-to-M9 stacks at one column with a 0.34 x 0.08 um cut pitch (not committed); --only drc ir grid routing lvs slack clocks: drc failed on V0.M1.AUX.3 alone (2 markers); IR 6.25% VDD; insertion 302.5 ps to partition pins and 502.3 ps to flops (flow)
grid-top-2,2026-12-21,f6ed616,dte_top,detailed route,44.6,0,18.0,0,0,36047,,grid fed at the partitions' pin middle (band of ten M7 pairs; M8 over every M6 pin; M9 halfway around the middle) with DFI pins in ten 8-bit lanes (not committed); IR estimate 1.74% VDD; clock at the partition pins 260.4 to 274.1 ps and the top's flops 478.6 ps (SS; flow)
grid-top-3,2026-12-21,f6ed616,dte_top,detailed route,22.3,0,18.7,0,0,37338,,as grid-top-2 with the DFI pins in five byte lanes of both beats; IR estimate 1.73% VDD and 1.60% VSS; clock at the partition pins 273.3 to 286.7 ps and the top's flops 475.7 ps (SS; flow); flat insertion 486.1 ps SS and skew 57.7 ps
signoff-top-grid,2026-12-21,f6ed616,dte_top,sign-off,,,,,,22105,,full run of grid-top-3: ir 1.84% VDD and 1.55% VSS (passes; failed only on its stale pending row); slack clocks routing lvs power placement passed; bench coverage gatesim read a testbench being edited and stand for nothing
route-bg-3,2026-12-21,d8c81d9,dte_bank_group,detailed route,36.8,0,15.8,0,0,34612,5329.7,partition rebuilt against the revised port budgets; synthesis's cell area fell and the derived die became 163.944 um wide; off the top's column and M9 pitch so the top's floorplan stopped
route-bg-4,2026-12-21,48827ba,dte_bank_group,detailed route,26.5,0,14.5,0,0,,,as route-bg-3 with the die held to the outline frozen with the RTL (164.214 x 134.46 um)
closing-1-bg,2026-12-21,aa1f961,dte_bank_group,sign-off,50.9,0,16.3,0,0,19290,5311.3,make signoff from a clean checkout: SIGNOFF PASS with 27 checks passed; flow SS setup +26.5 ps and FF hold +14.5 ps on the frozen outline; IR 0.450%; power 60.9 mW; mutants 28 of 30 and 20 of 20
closing-1-top,2026-12-21,aa1f961,dte_top,sign-off,9.6,0,16.1,0,0,22105,5691.2,make signoff from a clean checkout: SIGNOFF PASS with 28 checks passed; flow SS setup +10.3 ps and FF hold +16.9 ps after the ECO (38990 cells); IR 1.86% VDD and 1.57% VSS (estimate 1.74%); DRC with no judged marker in 476 windows; power 512.1 mW; flat insertion 549.9 ps SS and skew 75.6 ps; make measures passed
budgets-2-bg,2026-12-21,ec4169f,dte_bank_group,detailed route,31.1,0,15.5,0,0,19453,,trial of the second port budget revision on a copy of the closing-1 build: synthesis on the new budgets gave 19453 cells and both levels were rebuilt; flow SS hold +38.0 ps; sign-off of the partition ran apart from the lock
budgets-2-top,2026-12-21,ec4169f,dte_top,detailed route,29.4,0,18.9,0,0,36655,,top on the budgets-2 partition: insertion 244.0 to 256.3 ps to the partition pins and 471.0 ps to the spine's latest flop in the CTS report (flow 294.4 and 513.0 ps in the final summary); the views of both levels read cleanly at SS and FF in both modes
cts-root-1,2026-12-21,9c33c2c,dte_top,final,14.8,0,16.7,0,0,36767,,closing-1 build with the tree builder's root buffer removed so that the trunk drives the first split: insertion 292.6 to 298.5 ps to the partition pins and 522.9 ps to the spine's worst flop at SS (closing-1 323.5 to 329.0 and 550.0); flat skew 79.7 ps SS; no sign-off run
closing-2-bg,2026-12-21,ea5d0f5,dte_bank_group,sign-off,41.7,0,15.1,0,0,19453,5292.1,make signoff from a clean checkout: SIGNOFF PASS with 27 checks passed; layout identical to budgets-2; flow SS setup +31.1 ps and FF hold +15.5 ps; IR 0.355% VDD and 0.326% VSS; power 61.0 mW; mutants 29 of 30 and 20 of 20
closing-2-top,2026-12-21,ea5d0f5,dte_top,sign-off,13.3,0,18.5,0,0,22105,5692.3,make signoff from a clean checkout: SIGNOFF PASS with 28 checks passed; flow SS setup +29.4 ps and FF hold +18.9 ps after the ECO (36655 cells); insertion 282.7 to 294.4 ps to the partition pins (flow) and 513.2 ps flat with 83.4 ps skew at SS; IR 1.861% VDD and 1.573% VSS; power 513.9 mW; make measures and make views-check passed; three port budget groups exceeded by 8.0 to 46.9 ps
rebuild-1100-1,2026-12-21,4b0246f,both,final,,,,,,,,clean clone of 4b0246f built with make all (grade 1100): final DEF of dte_bank_group sha256 7f32c1de...51fc1 and of dte_top 22c9b976...60e7b; equal to a clean build of 86bbfa1 (release 1.0) on the same machine
g4800-1,2026-12-21,uncommitted,dte_bank_group,final,0.8,0,12.6,0,0,34604,5283.7,first layout of the DDR5-4800 grade at 833 ps: release 1.0's netlist and settings with SLVT open to repair (settings of fc980d4 without its 30 ps setup aim); 1756 SLVT cells after placement; worst cfg_rdata outputs behind 35 ps hold buffers
g4800-1,2026-12-21,uncommitted,dte_top,final,-3.6,-4.9,17.1,0,0,45742,,top on the g4800-1 partition with SLVT open to repair: +8.3 ps before the ECO and -3.6 ps after it at bd_req_data[49]; 3530 SLVT cells after placement; insertion 268.9 ps to the partition pins and 471.9 ps to the top's flops
g4800-2,2026-12-21,fc980d4,dte_bank_group,final,8.1,0,16.5,0,0,34630,5315.1,partition setup aim 30 ps
g4800-2,2026-12-21,fc980d4,dte_top,final,-17.8,-164.7,17.9,0,0,44510,,ECO setup step by sizing and Vt swap; the new partition views moved the worst path to bd_rsp_ready into 160 response registers (outputs of those registers +64.6 ps)
g4800-3,2026-12-21,uncommitted,dte_top,final,-17.8,-51.6,11.6,0,0,35565,,"useful skew by a BUFx4 in front of the response registers on 13 leaves (responses -1.9 ps; registers 50 ps after the mean of the top's flops, 523.0 ps); ECO input hold margin 15 ps; bd_req_data[77] -17.8 ps with two hold buffers that its final timing did not need"
g4800-4,2026-12-21,uncommitted,dte_top,final,3.5,0,10.3,0,0,44041,,"hold aim 10 ps ahead of the ECO, ECO may remove buffers, skew buffer BUFx12f SLVT (496.1 ps to the latest flop); sign-off slack check -7.7 ps at bd_req_data[140] and hold +9.8 ps; make port-budgets failed on six groups against the derived budgets"
g4800-5,2026-12-21,bba74ff,dte_bank_group,final,0.8,0,6.3,0,0,32880,5152.3,partition on the revised budgets with a 12 ps hold aim; sign-off slack check setup +12.3 ps and hold +7.8 ps; 2838 SLVT cells (9.55%)
g4800-5,2026-12-21,bba74ff,dte_top,final,31.2,0,10.2,0,0,34089,,"no extra ECO input hold margin, ECO setup aim 35 ps; sign-off slack check setup +9.0 ps and hold +9.9 ps; make port-budgets passed (every group within its revised budget by at least 81.8 ps); 6571 SLVT cells (19.28%); insertion 256.4 to 278.8 ps to the partition pins and 484.6 ps to the top's flops"
rebuild-1100-2,2026-12-21,bba74ff,both,final,,,,,,,,clean clone of bba74ff built with make all (grade 1100): both final DEF files equal to release 1.0's by SHA-256; make port-budgets (1.0's three listed overruns at their closing-2 figures) and make check-floorplan passed on them
g4800-signoff-1,2026-12-21,bba74ff,dte_bank_group_4800,sign-off,12.3,0,7.8,0,0,19453,5152.3,full sign-off of layout g4800-5 with --record (make GRADE=4800 signoff-grade in the working build): 28 checks passed and gatesim failed on run registers from random start seed 2 (fails on the RTL as well; pending row added after this run); IR 0.349% VDD and 0.387% VSS; power 66.78 mW; mutants 29 of 30 and 20 of 20; DRC 48 windows
g4800-signoff-1,2026-12-21,bba74ff,dte_top_4800,sign-off,9.0,0,9.9,0,0,22105,5445.3,"full sign-off of layout g4800-5 with --record: 28 checks passed; gatesim failed the same way and levels failed on the partition's FAIL; IR 2.039% VDD and 1.724% VSS (flow estimate 1.99% and 1.64%); power 562.41 mW; mutants 28 of 30 and 20 of 20; DRC pass on 476 windows; own checks of the grade passed on the same build (flat SS +45.4/+13.2 ps, FF hold +8.5 ps; insertion 484.8 ps, skew 85.9 ps SS)"
g4800-signoff-2,2026-12-21,179ba02,dte_bank_group_4800,sign-off,12.3,0,7.8,0,0,19453,5152.3,full sign-off again on the same layout without --record and with the pending row: SIGNOFF OPEN with 29 checks passed and gatesim open; the record check found all 19 figures equal to g4800-signoff-1
drc-draws-1100,2026-12-21,86bbfa1,dte_top,drc,,,,,0,,,"sign-off drc of the released 1.0 top (rebuild with equal DEF) with --seed 2 3 4 5 and --only drc, 3 jobs each: 476 windows a draw, no judged marker in any, 1071 distinct windows of 2380 in the four draws"
g4800-signoff-2,2026-12-21,179ba02,dte_top_4800,sign-off,,,,,,,,full sign-off of the top on layout g4800-5 without --record after the partition's SIGNOFF OPEN: the machine was shut down before the run ended; no verdict
release-1.1,2026-12-21,d0b6cd1,dte_bank_group,sign-off,41.7,0,15.1,0,0,19453,5292.1,make signoff SIGNOFF_JOBS=6 from a clean checkout with the locked limits beside it and no --record (101 minutes for both grades): SIGNOFF PASS with 29 checks passed (lock and record included); final DEF equal to release 1.0's
release-1.1,2026-12-21,d0b6cd1,dte_top,sign-off,13.3,0,18.5,0,0,22105,5692.3,same run: SIGNOFF PASS with 30 checks passed; record check equal to closing-2's figures; final DEF equal to release 1.0's; own checks of grade 1100 passed (flat SS +37.0 ps and FF hold +15.5 ps; insertion 513.2 ps and skew 83.4 ps at SS)
release-1.1,2026-12-21,d0b6cd1,dte_bank_group_4800,sign-off,12.3,0,7.8,0,0,19453,5152.3,same run: SIGNOFF OPEN with 29 checks passed and gatesim open on run registers from random start seed 2 (pending row); record check equal to g4800-signoff-1's figures
release-1.1,2026-12-21,d0b6cd1,dte_top_4800,sign-off,9.0,0,9.9,0,0,22105,5445.3,same run: SIGNOFF OPEN with 29 checks passed; gatesim open the same way and levels on the partition's OPEN; record check equal; own checks of grade 4800 passed (flat SS +45.4 ps and FF hold +8.5 ps; insertion 484.8 ps and skew 85.9 ps at SS); DFI pin table equal to 1.0's; picture equal to g4800-5's
registers-diag-1,2026-12-21,d0b6cd1,dte_bank_group_4800,bench,,,,,,,,diagnostic copies of the RTL bench outside the project at 833 ps from random start seed 2: reset T_REFI 9360 nCK fails the same way at cycle 4708; print statements show the run's register sweep writing REF_POSTPONE 0 at 833 ps (7 at 909 ps) before the model's first refresh step
drc-draws-4800,2026-12-21,d0b6cd1,dte_top_4800,drc,,,,,0,,,"sign-off drc of the DDR5-4800 top on the build of run release-1.1 with --seed 2 3 4 5 and --only drc, 3 jobs each, side by side: 476 windows a draw, no judged marker in any; 1210 distinct windows of 2380 with the release run's default draw"
bench-starts-1,2026-12-21,c49f349,dte_top,bench,,,,,,,,"scripts/bench_starts.sh with the starts and periods of make bench-starts: the 12 testbench runs on the RTL in Verilator from random starts 4 to 13 at 909 and 833 ps, 12 side by side: 240 runs, 240 passed (runs/bench_starts.csv)"
bench-starts-2,2026-12-21,c49f349,dte_top,bench,,,,,,,,"scripts/bench_starts.sh with sign-off's starts 1 to 3 and start 14 at 909 and 833 ps: 96 runs, 96 passed; start 2 at 833 ps (the failing run of release-1.1) passes; starts 3 and 14 at 833 ps write REF_POSTPONE 0 and pass"
registers-diag-2,2026-12-21,c49f349,dte_top,bench,,,,,,,,"copy of the bench outside the project writing T_REFI 9000 in the refresh sweep: run registers from start 2 at 833 ps stops with the bench error of the refresh hold-off (cycle 2522)"
fn-1.2,2026-12-21,c49f349,all four levels,function,,,,,,,,"signoff run --only lock,design,bench,coverage,mutants -j 3 on dte_bank_group, dte_top and both DDR5-4800 levels side by side: all five checks passed at each; mutants 29 of 30 and 20 of 20 at the partitions, 28 of 30 and 20 of 20 at the tops, every verdict equal to release-1.1's; uncovered lines and branches equal to release-1.1's"
release-1.2-try1,2026-12-21,be14101,all four levels,sign-off,,,,,,,,"make signoff SIGNOFF_JOBS=6 from a fresh clone with an empty build/, grades side by side, 23:27 to 00:38: final DEFs of all four levels equal to release-1.1's by SHA-256; SIGNOFF PASS dte_bank_group (29), dte_top (30), dte_bank_group_4800 (30, gatesim 24 of 24); dte_top_4800's sign-off was killed by the kernel for want of memory after 16 checks had passed (gatesim 24 of 24 among them), beside the 1,100 MHz top's run, so it gave no verdict and make exited 2; own checks of both grades passed"
release-1.2,2026-12-22,95ea8ef,dte_bank_group,sign-off,41.7,0,15.1,0,0,19453,5292.1,make signoff SIGNOFF_JOBS=6 from a clean checkout with the locked limits beside it and no --record; grades one after the other (151 minutes for both): SIGNOFF PASS with 29 checks passed (lock and record included); final DEF equal to release-1.1's by SHA-256
release-1.2,2026-12-22,95ea8ef,dte_top,sign-off,13.3,0,18.5,0,0,22105,5692.3,same run: SIGNOFF PASS with 30 checks passed; record check equal to closing-2's figures; final DEF equal to release-1.1's; own checks of grade 1100 passed (flat SS +37.0 ps and FF hold +15.5 ps; insertion 513.2 ps and skew 83.4 ps at SS)
release-1.2,2026-12-22,95ea8ef,dte_bank_group_4800,sign-off,12.3,0,7.8,0,0,19453,5152.3,same run: SIGNOFF PASS with 30 checks passed (gatesim 24 of 24); record check equal to g4800-signoff-1's figures; final DEF equal to release-1.1's
release-1.2,2026-12-22,95ea8ef,dte_top_4800,sign-off,9.0,0,9.9,0,0,22105,5445.3,same run: SIGNOFF PASS with 31 checks passed (gatesim 24 of 24 and levels included); record check equal; final DEF equal to release-1.1's; own checks of grade 4800 passed (flat SS +45.4 ps and FF hold +8.5 ps; insertion 484.8 ps and skew 85.9 ps at SS)
synth-eco1,2026-12-22,039c844,dte_top_eco1,synthesis,,,,,,22617,3516.4,synthesis of the ECO 1 patched top with the released settings; 7129 flops against the release's 7063; the register comparison with the released synthesis found 23 changed registers and 66 new ones; cones 2756 cells (runs/eco1.rst)
eco1-3,2026-12-22,1db094c,dte_top_eco1,eco,,,,9280,20699,,,new cells at the centre of their connections and incremental routing without a full global route first: 1506 cells legalized over 12 rows away and detailed routing near 20000 violations after 8 iterations; stopped (runs/eco1.rst)
eco1-10,2026-12-22,1db094c,dte_top_eco1,eco,1.5,0,18.9,0,0,38704,,routed clean with no start cell moved; cones +2.2 ps after two repair passes; repair had buffered input port nets far from the ECO
eco1-signoff-1,2026-12-22,82066c8,dte_top_eco1,sign-off,-0.2,-0.2,,0,,22617,,"sign-off of eco1-10 with --record: frozen failed on FILLER_* (fill is not compared), slack failed on bd_req_data[60] by 0.2 ps; equiv, bench, design, crossings, coverage, mutants, gatesim, routing, ir, lvs and the timing checks passed; stopped before its end when eco1-15 replaced the layout"
eco1-15,2026-12-22,e7d4e34,dte_top_eco1,eco,10.5,0,18.9,0,0,39070,,ECO on the release top's final database: 3373 cells added and 958 removed against the start and none moved; 5179 nets routed again; cones +10.5 ps; insertion 513.8 ps to the worst flop (runs/eco1.rst)
bench-starts-eco1-1,2026-12-22,039c844,dte_top_eco1,bench,,,,,,,,every sign-off run and refresh_cycle on the patched sources from random starts 4 to 13 at 909 ps: 130 runs passed (runs/bench_starts_eco1.csv)
eco1-signoff-2,2026-12-22,b7940b2,dte_top_eco1,sign-off,12.3,0,18.4,0,0,22617,5926.4,"sign-off of the ECO top rebuilt from b7940b2 (final DEF equal to eco1-15's run; release top and partition DEF equal to release 1.2's), with --record: SIGNOFF FAIL, 29 checks passed and goals failed on nets_rerouted (7668 against 5321, now in signoff/pending); own checks beside it failed port-budgets: cfg_rdata 46.0 ps over its budget (8.0 in the release), scan_out* 47.0 and scan_in* 17.0"
mend-1,2026-12-23,5ac069b,dte_top,layout,-40.1,-305.8,13.7,,,40209,,"top with the mended RTL at 1,100 MHz: missed from u_bridge.access_addr[2] through the register decode's clear into the violation log's entry clock gates, 24 stages (runs/mends.rst)"
mend-1,2026-12-23,5ac069b,dte_top_4800,layout,17.4,0,10.3,,,38575,,"DDR5-4800 top with the mended RTL; 311.8 ps to the partition pins against 300 planned"
mend-2,2026-12-23,e88acf8,dte_top,layout,-13.2,-13.2,18.4,,,40711,,"the log's clear registered (in the working tree, committed with mend-3's change in 6328f19): missed from u_log.count[3] through the room count chained over every source"
mend-2,2026-12-23,e88acf8,dte_top_4800,layout,-10.9,-408.1,10.3,,,44496,,"as mend-2 at 1,100 MHz; missed on bd_rsp_ready into the response registers"
mend-3,2026-12-23,6328f19,dte_top,layout,9.3,0,16.5,,,37308,,"log ranks from the holding registers alone; 22532 cells after synthesis; sign-off --only slack,electrical read -11.7 ps on bd_req_data[152] behind three hold buffers"
mend-3,2026-12-23,6328f19,dte_top_4800,layout,-14.1,-1025.0,10.4,,,37831,,"missed on bd_rsp_ready behind the BUFx12f SLVT skew buffer"
mend-4a,2026-12-23,6328f19,dte_top_4800,layout,-2.3,-13.9,10.4,,,44366,,"skew buffer BUFx12f RVT (a settings copy outside the tree)"
mend-4b,2026-12-23,6328f19,dte_top_4800,layout,2.6,0,10.4,,,34644,,"skew buffer BUFx12f LVT; sign-off --only slack read -9.0 ps on bd_req_data[143]"
mend-4c,2026-12-23,6328f19,dte_top,layout,9.4,0,16.5,,,37335,,"ECO sizing step at 40 ps; sign-off --only slack read -11.7 ps as mend-3"
mend-4e,2026-12-23,6328f19,dte_top,layout,12.3,0,16.5,,,37216,,"mend-4c with 15 ps of ECO input hold margin; sign-off --only slack read -4.9 ps on bd_req_data[149]"
mend-4f,2026-12-23,6328f19,dte_top,layout,13.3,0,16.5,,,37287,,"mend-4c with 25 ps of setup kept through the ECO hold repair; sign-off --only slack read +0.8 ps"
mend-4h,2026-12-23,6328f19,dte_top_4800,layout,2.6,0,10.4,,,34586,,"mend-4b with 25 ps kept through the hold repair; sign-off --only slack read -4.9 ps on bd_rsp_ready"
mend-4i,2026-12-23,6328f19,dte_top_4800,layout,-2.3,-13.6,10.4,,,44309,,"mend-4a with 25 ps kept through the hold repair"
mend-4j,2026-12-23,6328f19,dte_top,layout,14.3,0,16.5,,,37257,,"mend-4c with 35 ps kept through the hold repair; sign-off --only slack read +3.7 ps"
mend-4k,2026-12-23,6328f19,dte_top_4800,layout,2.5,0,10.1,,,34547,,"mend-4b with 35 ps kept through the hold repair; sign-off --only slack read -4.7 ps on bd_rsp_ready"
mend-4l,2026-12-23,6328f19,dte_top_4800,layout,6.7,0,10.4,,,44141,,"skew buffer BUFx6f LVT, 25 ps kept; sign-off --only slack,electrical read -0.4 ps and failed electrical on scan enable slew"
mend-4m,2026-12-23,6328f19,dte_top_4800,layout,17.3,0,10.0,,,44417,,"skew buffer BUFx4f LVT, 25 ps kept; sign-off --only slack,electrical read +5.9 ps and failed electrical: 113 scan enable pins over 320 ps of slew, worst 374.8 ps"
mend-5,2026-12-23,2ba3500,dte_top,layout,5.5,0,16.5,0,0,37955,,"mend-4j's settings with the test enables repaired again in the ECO; sign-off --only slack,electrical passed at +3.0 ps setup and 17.1 ps hold; final DEF 18ff72ba...ac9c"
mend-5,2026-12-23,2ba3500,dte_top_4800,layout,17.3,0,10.0,0,0,44429,,"mend-4m's settings with the test enables repaired again in the ECO; sign-off --only slack,electrical passed at +6.9 ps setup and 9.9 ps hold; final DEF c8bf96a1...2164"
bench-starts-mend-1,2026-12-23,76891b3,dte_top,bench,,,,,,,,"every run on the RTL with the mends and their cases from random starts 1 to 8 at 909 and 833 ps: 192 of 192 passed; the three new cases failed on the sources before the mend (runs/mends.rst)"
eco1-16,2026-12-23,2ba3500,dte_top_eco1,eco,0.9,0,16.6,0,0,39793,,"ECO 1 stage on layout mend-5's 1,100 MHz top from the patched mended sources: 23 changed and 66 new registers, 2407 cone cells; 2696 cells added, 858 removed (swept), none moved; 4469 nets routed again; cones -497.8 ps before repair and +2.7 ps after; not signed off"
signoff-mend-bg-1100,2026-12-23,2ba3500,dte_bank_group,sign-off,41.7,0,15.1,0,0,19453,,"partition sign-off with --record on the rebuild for layout mend-5 (final DEF equal to release 1.2's): SIGNOFF PASS, 28 checks; recorded figures unchanged; testbench before 150e9b3"
signoff-mend-bg-4800,2026-12-23,2ba3500,dte_bank_group_4800,sign-off,12.3,0,7.8,0,0,,,"DDR5-4800 partition sign-off with --record on the same rebuild (final DEF equal to release 1.2's): SIGNOFF PASS, 29 checks; recorded figures unchanged; testbench before 150e9b3"
signoff-mend-1100,2026-12-23,55cffac,dte_top,sign-off,3.0,0,17.1,0,0,22532,5758.0,"sign-off of layout mend-5 with --record: SIGNOFF PASS, 29 checks; mutants 27 of 30 (survivor 15 in the log's entry fields, answered by 150e9b3) and 20 of 20; IR 1.861% VDD; power 512.9 mW"
signoff-mend-4800,2026-12-23,55cffac,dte_top_4800,sign-off,6.9,0,9.9,0,0,22532,,"sign-off of layout mend-5 with --record: SIGNOFF PASS, 30 checks; mutants 27 of 30 and 20 of 20; IR 2.039% VDD; power 563.3 mW"
own-mend-1100,2026-12-23,55cffac,dte_top,own checks,15.4,0,15.5,,,37955,,"own checks of layout mend-5: every one passed but port-budgets, which failed on six groups over their budget (cmd* 109.6 ps, scan_out* 111.6, bd_rsp_* 70.8, bd_req_ready 50.7, cfg_rdata 43.8, cfg_* 31.3); flat setup and hold are the SS and FF figures; insertion 523.5 ps, skew 85.5 ps"
own-mend-4800,2026-12-23,55cffac,dte_top_4800,own checks,33.3,0,5.5,,,44429,,"own checks of layout mend-5 at 833 ps: every one passed but port-budgets, which failed on bd_req_* 3.2 ps over its budget; insertion 522.4 ps, skew 94.4 ps, SLVT 21.93% of the top and 11.50% of the design"
signoff-mend-1100-2,2026-12-23,9ca9c7c,dte_top,sign-off,3.0,0,17.1,0,0,22532,5758.0,"sign-off of layout mend-5 again on the testbench of 150e9b3, without --record: SIGNOFF PASS, 30 checks, its record check passing; mutants 28 of 30 (survivors 6 and 17) and 20 of 20"
signoff-mend-4800-2,2026-12-23,9ca9c7c,dte_top_4800,sign-off,6.9,0,9.9,0,0,22532,,"sign-off of layout mend-5 at 833 ps again on the testbench of 150e9b3, without --record: SIGNOFF PASS, 31 checks, its record check passing; mutants 28 of 30 (survivors 6 and 17) and 20 of 20"
held-1,2026-12-23,2d7bf6b,dte_top,detailed route,11.8,0,16.4,0,0,39625,,"layout try on the working tree of 2d7bf6b: the top's flow times the partition by its budget view (no margin) and the trunk is SLVT; partition clock pins 244.0 to 254.6 ps; make port-budgets: every group within its budget by 23.0 ps or more, failing only because the three listed overruns were within their budgets"
held-2,2026-12-23,2d7bf6b,dte_top,detailed route,-37.8,-37.8,12.8,0,0,36539,,"layout try as held-1 with a 10 ps margin on every budget: the ECO's enable repair over the whole design put 914 buffers on 902 nets and took u_bg4/bd_req_ready into u_backdoor.credit_return[4] from +7.2 to -37.8 ps"
held-2-4800,2026-12-23,2d7bf6b,dte_top_4800,detailed route,18.1,0,10.3,0,0,35116,,"layout try of held-2 at 833 ps: partition clock pins 238.6 to 248.9 ps; make port-budgets passed, every group within by 54.9 ps or more; the ECO's enable repair put 712 buffers on 687 nets"
held-3,2026-12-23,1f8f2b3,dte_top,detailed route,11.2,0,15.7,0,0,35631,,"the ECO repairs only the test enables' own trees (6 buffers); partition clock pins 233.8 to 251.0 ps; make port-budgets passed, by 62.6 ps or more"
held-3-4800,2026-12-23,1f8f2b3,dte_top_4800,detailed route,18.1,0,10.3,0,0,34408,,"held-3 at 833 ps (4 enable buffers in the ECO); partition clock pins 238.7 to 249.0 ps; make port-budgets passed, by 136.2 ps or more; its DEF equals layout held-4's by SHA-256"
signoff-held-3,2026-12-23,1f8f2b3,dte_top,sign-off,0.4,0,15.4,,,35631,,"signoff run --only slack,electrical on layout held-3: both passed; setup +0.4 ps on bd_rsp_ready into u_backdoor.bd_rsp_data[44]"
signoff-held-3-4800,2026-12-23,1f8f2b3,dte_top_4800,sign-off,8.5,0,3.1,,,34408,,"signoff run --only slack,electrical on layout held-3 at 833 ps: both passed; setup +8.5 ps on bd_req_data[159], hold +3.1 ps at FF on dfi_wrdata_p0[58]"
held-4,2026-12-23,0cdc67f,dte_top,detailed route,17.3,0,19.0,0,0,36715,,"useful skew on the backdoor's response registers at 1,100 MHz (19 BUFx4f LVT before 160 clock pins); partition clock pins 254.2 to 270.7 ps; make port-budgets passed, by 34.7 ps or more; core skew 95.5 ps at SS"
signoff-held-4,2026-12-23,0cdc67f,dte_top,sign-off,16.7,0,18.5,,,36715,,"signoff run --only slack,electrical on layout held-4: both passed; setup +16.7 ps on bd_rsp_ready into u_backdoor.bd_rsp_data[105]"
eco1-17,2026-12-23,13d7608,dte_top_eco1,eco,-11.2,-11.2,18.8,0,0,38651,,"ECO 1 stage on layout held-4's 1,100 MHz top: 2775 cells added, 839 removed (swept), none moved; 4603 nets routed again; cones -525.7 ps before repair and +4.1 ps after; final report -11.2 ps on scan_in[4] into u_bg4/scan_in[0] against the budget view; not signed off"
release-1.2.1-bg,2026-12-23,13d7608,dte_bank_group,sign-off,41.7,0,15.1,0,0,19453,5292.1,"make signoff SIGNOFF_GRADES=""1100 4800"" SIGNOFF_FLAGS=--record from a clean checkout: SIGNOFF PASS, 28 checks, record written; final DEF equal to release 1.2's"
release-1.2.1-top,2026-12-23,13d7608,dte_top,sign-off,16.7,0,18.5,0,0,22532,5819.8,"release run: SIGNOFF PASS, 29 checks, record written; layout held-4; mutants 28 of 30 and 20 of 20; IR 1.862% VDD; power 513.5 mW; own checks passed, port budgets within by 34.7 ps or more, skew 95.5 ps"
release-1.2.1-bg-4800,2026-12-23,13d7608,dte_bank_group_4800,sign-off,12.3,0,7.8,0,0,19453,5152.3,"release run: SIGNOFF PASS, 29 checks, record written; final DEF equal to release 1.2's"
release-1.2.1-top-4800,2026-12-23,13d7608,dte_top_4800,sign-off,8.5,0,3.1,0,0,22532,5595.6,"release run: SIGNOFF PASS, 30 checks, record written; layout held-4; mutants 28 of 30 and 20 of 20; IR 2.040% VDD; power 562.4 mW; own checks passed, port budgets within by 136.2 ps or more, skew 82.2 ps"
