run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,record
place-21c5f28,21c5f28,placement,0.059,0.000,-0.007,0.0999,,21694,placement_first.rst
place-6eb57e1,6eb57e1,placement,0.051,0.000,-0.006,0.0984,,20138,placement_two_modes.rst
cts-r1,fa59d13,cts,0.016,0.000,0.010,,,21861,clock_trunk_first.rst
cts-r2,fa59d13,cts,0.048,0.000,0.010,,,21840,clock_trunk_first.rst
cts-r3,fa59d13,cts,0.026,0.000,0.010,,,21789,clock_trunk_first.rst
backend-r6,fa59d13,final,0.094,0.000,-0.069,0,4,21799,backend_first.rst
backend-r7,fa59d13,route,0.060,0.000,0.010,0,337,22023,backend_first.rst
backend-r7c,fa59d13,final,0.058,0.000,0.008,0,4,22138,backend_first.rst
backend-r8,2448528,final,0.070,0.000,0.006,0,4,20463,backend_first.rst
backend-r9,ece9e7c,final,0.047,0.000,0.009,0,4,20482,backend_first.rst
signoff-e6cdae6,e6cdae6,signoff,0.109,0.000,-0.002,0,0,20480,signoff_first.rst
ir-grid-e6cdae6,e6cdae6,ir estimate,,,,,,,ir_grid.rst
signoff-6d776e6,6d776e6,signoff,0.015,0.000,0.016,0,0,20640,signoff_second.rst
signoff-3ec6774,3ec6774,signoff,0.015,0.000,0.016,0,0,20640,signoff_third.rst
trial-a,f5875db,signoff --only timing,0.072,0.000,0.014,0,,,closure_trials.rst
trial-b,7df483f,signoff,0.119,0.000,0.014,0,0,20579,closure_trials.rst
mutation-second,2b2d58e,signoff --only bench coverage mutants,,,,,,,verification plan (Mutation results)
signoff-2b2d58e,2b2d58e,signoff,0.119,0.000,0.014,0,0,20579,signoff_closure.rst
release-046449a,046449a,release,0.119,0.000,0.014,0,0,20579,release_1_0.rst
trial-tree-skew-25,046449a,signoff --only slack clocks,0.0805,0.000,0.0145,,,,release_1_0_findings.rst
eco1-trial,pre-7527458,eco stage; signoff --only frozen,,,,,,,eco_1.rst
eco1-layout,7527458,eco stage; signoff --only layout and logic checks,0.119,0.000,0.014,0,0,20580,eco_1.rst
eco1-record,24781af,eco stage; signoff --record,0.119,0.000,0.014,0,0,20580,eco_1.rst
mutants-seed2-1.0,24781af,signoff --only mutants --seed 2 (release bench),,,,,,,verification plan (Release 1.1)
mutants-seed2-1.1,1175053,signoff --only mutants --seed 2 (ECO copy),,,,,,,verification plan (Release 1.1)
release-24781af,24781af,release (1.0 and ECO 1),0.119,0.000,0.014,0,0,20580,release_1_1.rst
release-1175053,1175053,release (1.0 and ECO 1),0.119,0.000,0.014,0,0,20580,release_1_1.rst
rebuild-1.1,a5c83d7,release 1.1 rebuilt from 1175053 (1.0 and ECO 1; lock n/a),0.119,0.000,0.014,0,0,20580,rebuild_releases.rst
main-1,6ba53a2,final (skew bound; guarded setup repair); signoff with the bench mid-edit (layout checks pass),0.117,0.000,0.011,0,0,20587,mainline_layout.rst
ci-2323b31,2323b31,.ci/run from a clean clone (empty HOME),,,,,,,README
head-mut-seed2,434f721,signoff --only mutants --seed 2 (1.1 bench in the mainline),,,,,,,bench_clocks.rst
bench-base,1df5566,signoff --only lock design bench coverage faults,,,,,,,bench_clocks.rst
bench-probe-0833,1df5566,signoff --only design bench with core_clk 0.8333 ns (scratch copy),,,,,,,bench_clocks.rst
bench-mut-default,1df5566,signoff --only mutants,,,,,,,bench_clocks.rst
bench-mut-seed2,1df5566,signoff --only mutants --seed 2,,,,,,,bench_clocks.rst
bench-power,1df5566,signoff --only power (mainline layout),,,,,,,bench_clocks.rst
power-probe-0833,1df5566,signoff --only power with core_clk 833.3 ps (scratch copy),,,,,,,bench_clocks.rst
signoff-record-1df5566,1df5566,make signoff --record,0.117,0.000,0.011,0,0,20587,mainline_layout.rst
signoff-fa95be2,fa95be2,make signoff from a clean export beside the lock,0.117,0.000,0.011,0,0,20587,mainline_layout.rst
ci-d5afb79,d5afb79,.ci/run from a clean clone (empty HOME); passed in 12.5 min,,,,,,,README
rebuild-1.0,f11ea92,release 1.0 rebuilt from 046449a (lock n/a),0.119,0.000,0.014,0,0,20580,rebuild_releases.rst
g0,9f9fce3,make final with core_clk 833.3 ps and release 1.0's pins (flow estimate),0.057,0.000,0.015,0,0,20645,speed_grade.rst
g0-timing,9f9fce3,signoff --only timing clocks on g0,0.060,0.000,0.013,,,,speed_grade.rst
g0-power,9f9fce3,signoff --only power ir on g0 (121.2 mW; drop 1.70%),,,,,,,speed_grade.rst
g0-fresh,9f9fce3,g0 in a scratch copy with pins placed by region (flow estimate),0.056,0.000,0.013,0,0,20634,speed_grade.rst
mainline-0dcffcb,0dcffcb,make final and make paths MARGIN_PS=167 and 2000 in a scratch export (same DEF as signoff-fa95be2),0.109,0.000,0.015,0,0,20587,speed_grade.rst
signoff-record-fb8261f,fb8261f,make signoff --record,0.060,0.000,0.013,0,0,20645,speed_grade.rst
mut-seed2-0833,ea22fed,signoff --only mutants --seed 2 at core_clk 833.3 ps (27/30 19/20),,,,,,,speed_grade.rst
release-c7a279b,c7a279b,make release from a clean export beside the lock and the locked bench (SIGNOFF PASS; 31 checks),0.060,0.000,0.013,0,0,20645,speed_grade.rst
ci-51f4cb5,51f4cb5,.ci/run from a clean clone beside a copy of the lock (empty HOME); passed in 12.7 min,,,,,,,README
g1,7a8ca31,make final with the trunk rule on M6:M7 (flow estimate),0.050,0.000,0.015,0,0,20712,trunk_rule.rst
g1-signoff,7a8ca31,signoff --only routing drc lvs slack clocks electrical parasitics corners on g1,0.047,0.000,0.014,,0,,trunk_rule.rst
rebuild-1.1-302fbf7,302fbf7,make rebuild-1.1 after the release 1.2 commit (releases 1.0 and 1.1; both hashes equal),0.119,0.000,0.014,0,0,20580,rebuild_releases.rst
signoff-543dae4,543dae4,make signoff from a clean export beside the lock (mainline with the trunk rule; SIGNOFF PASS; 31 checks),0.047,0.000,0.014,0,0,20712,trunk_rule.rst
rebuild-1.2,0556b3c,make rebuild-1.2 (release 1.2 from c7a279b; lock n/a; hash equal),0.060,0.000,0.013,0,0,20645,rebuild_releases.rst
ci-2f97f80,2f97f80,.ci/run from a clean clone beside a copy of the lock (empty HOME); passed in 7.8 min,,,,,,,README
sp-pitch18,69f4470,global placement with spares at an 18 um pitch (85 clusters; floorplan check failed: reach 19.2 um),,,,,,,spare_cells.rst
sp-pitch16.5,69f4470,global placement with spares at a 16.5 um pitch (110 clusters; reach 17.3 um),,,,,,,spare_cells.rst
t13a,69f4470,make final with spares at 17 um and hold repair on global routes (flow estimate; 5933 hold buffers),0.027,0.000,0.015,0,0,,spare_cells.rst
t13b,12c386b,make final with hold repair in the routed ECO only (flow estimate; 4413 hold buffers),0.052,0.000,0.015,0,0,,spare_cells.rst
signoff-record-12c386b,12c386b,make signoff --record (SIGNOFF FAIL: port_buffers on three scan_out ports ending on spare flops),0.057,0.000,0.012,0,0,20711,spare_cells.rst
signoff-record-03ccfe1,03ccfe1,make signoff --record on the release 1.3 layout (SIGNOFF PASS; 30 checks; every project check passing),0.049,0.000,0.012,0,0,20648,spare_cells.rst
hold-census-13,03ccfe1,make hold-census on release 1.2 / mainline / release 1.3 builds (4834 / 5558 / 4045 hold buffers),,,,,,,spare_cells.rst
release-fa1d0f8,fa1d0f8,make release from a clean export beside the lock (release 1.3; SIGNOFF PASS; 31 checks; record 28 of 28; hash recorded),0.049,0.000,0.012,0,0,20648,spare_cells.rst
rebuild-1.2-fa1d0f8,fa1d0f8,make rebuild-1.2 after the release 1.3 commit (release 1.2 from c7a279b; lock n/a; hash equal),0.060,0.000,0.013,0,0,20645,rebuild_releases.rst
ci-5f46649,5f46649,.ci/run from a clean clone beside a copy of the lock (empty HOME); passed in 8.3 min,,,,,,,README
rebuild-1.3,8a5f1f6,make rebuild-1.3 (release 1.3 from fa1d0f8; lock n/a; hash equal),0.049,0.000,0.012,0,0,20648,rebuild_releases.rst
ci-106f038,106f038,.ci/run from a clean clone beside a copy of the lock (empty HOME); passed in 8.1 min,,,,,,,README
eco2-first,pre-3e8c81c,ECO 2 stage with the read-back AO22 after the read data OR4 from a cluster 26 um away (+15.4 ps through the spares at SS),,,,,,,eco_2.rst
eco2-term,pre-3e8c81c,ECO 2 stage with the read-back on OR4 term C and every changed net routed afresh (+120.4 ps through the spares; 27 nets rerouted; V1 to M7 changed),0.044,0.000,0.015,,0,,eco_2.rst
eco2_try2,pre-3e8c81c,signoff of the eco2-term layout with the unpatched bench (frozen equiv timing clocks routing drc lvs ir power passed; design failed on a 13th bench run; bench failed as planned),0.049,0.000,0.012,,0,,eco_2.rst
eco2-keep-tapped,pre-3e8c81c,ECO 2 stage with tapped nets keeping their wires and new and cut nets on M2 to M4 (tapped branches climbed to M7; 12 masks),,,,,,,eco_2.rst
eco2-layers-all,pre-3e8c81c,ECO 2 stage with every changed net held to M2 to M4 (upper wires of tapped nets moved; 30 nets rerouted; +88.0 ps; 12 masks),,,,,,,eco_2.rst
eco2-final,3e8c81c,ECO 2 stage as committed (+88.1 ps setup and +48.6 ps hold through the spares; 28 nets rerouted; V1 to M5 changed) and make eco2-checks,0.044,0.000,0.015,,0,,eco_2.rst
eco2_rec1,3e8c81c,signoff --record of the ECO configuration without the function checks (frozen 0 cells changed and 28 nets rerouted; 24 checks passed; goals short of the bench figure),0.049,0.000,0.012,0,0,20648,eco_2.rst
eco2_rec2,970efd6,signoff --record of the ECO configuration's design bench coverage gatesim mutants and faults with the bench patch (all passed; 12 runs),,,,,,,eco_2.rst
ci-970efd6,970efd6,.ci/run from a clean clone beside a copy of the lock (empty HOME) with the ECO copy's design bench and faults; passed in 18.5 min beside a release run,,,,,,,README
eco2_bench_final2,970efd6,signoff --only design bench coverage mutants faults of the ECO configuration on the integrated bench (all passed; faults caught in the aqm run),,,,,,,eco_2.rst
release-970efd6,970efd6,make release from a clean export beside the lock (release 1.4: SIGNOFF PASS for release 1.3's layout with its hash equal and for ECO 2; 32 checks; record 28 of 28; hash recorded),0.049,0.000,0.012,0,0,20648,eco_2.rst
ci-0618943,0618943,.ci/run from a clean clone beside a copy of the lock (empty HOME) after the release 1.4 commit; passed in 17.3 min beside a rebuild run,,,,,,,README
rebuild-1.3-0618943,0618943,make rebuild-1.3 after the release 1.4 commit (release 1.3 from fa1d0f8; SIGNOFF PASS under the release bars; lock n/a; limits and hash equal),0.049,0.000,0.012,0,0,20648,rebuild_releases.rst
l1,d25c164,signoff --only lock design bench coverage mutants faults on the mainline with release 1.4's function and the locked 1.4 bench (all passed; 4 survivors as before),,,,,,,power_recovery.rst
ci-10968c9,10968c9,.ci/run from a clean clone beside a copy of the lock (empty HOME) after ECO 2 joined the mainline; passed in 12.2 min,,,,,,,README
p14,970efd6,signoff --only power on release 1.4's final layout (ECO 2 build; 121.55 mW) split by make power-split,,,,,,,power_recovery.rst
b1,d25c164,signoff --only design bench with the macro clock gates (18 of 18),,,,,,,power_recovery.rst
b2,d25c164,signoff --only design bench with the macro clock gates and the register blocks in the counters' region (18 of 18),,,,,,,power_recovery.rst
tree-1,d25c164,make cts with macro branches balanced to the registers' middle (flow estimate; link write data padded by hold buffers),0.0125,0.000,0.010,,,,power_recovery.rst
c1,d25c164,signoff --only lock design bench coverage mutants faults on the 1.5 RTL (all passed; 27 of 30 and 19 of 20; faults 6 of 6),,,,,,,power_recovery.rst
t1-first,d25c164,make final and signoff (SIGNOFF FAIL: port skew on three chain-end registers and the unlisted crossing; 90.29 mW),0.0519,0.000,0.0020,0,0,20699,power_recovery.rst
record-t1,2a982c9,signoff --record on the second t1 layout (SIGNOFF PASS; 30 checks; 90.25 mW; cell area 8228.6 um2),0.0488,0.000,0.0068,0,0,20699,power_recovery.rst
ci-59ce470,59ce470,.ci/run from a clean clone beside a copy of the lock (empty HOME) on the release 1.5 commit; passed in 14.1 min beside the release run,,,,,,,README
release-59ce470,59ce470,make release from a clean export beside the lock (release 1.5: SIGNOFF PASS under the release bars; 31 checks; record 28 of 28; every project check passed; final DEF equal to record-t1's),0.0488,0.000,0.0068,0,0,20699,power_recovery.rst
ci-27b9acf,27b9acf,.ci/run from a clean clone beside a copy of the lock (empty HOME) after the release 1.5 commit; passed in 13.1 min beside a rebuild run,,,,,,,README
rebuild-1.4-27b9acf,27b9acf,make rebuild-1.4 after the release 1.5 commit (release 1.4 from 970efd6; SIGNOFF PASS under the release bars for 1.3's layout and ECO 2; lock n/a; limits and both hashes equal; 60 min),0.049,0.000,0.012,0,0,20648,rebuild_releases.rst
ci-abcabd1,abcabd1,.ci/run from a clean clone beside a copy of the lock (empty HOME) after the release 1.4 rebuild; passed in 9.4 min,,,,,,,README
wide-hash,dcea442,make final of the wide outline with the shared scripts on release 1.5's netlist (floorplan and global placement equal to 1.5's; final DEF sha256 d0042fd8... equal to release 1.5's),,,,,,,tall_outline.rst
tall-a,dcea442 (trial copy),placement of tall candidate A (bank corners; FIFO row of facing pairs with 8 um channels; links in the column gaps; 4 threads); floorplan check failed the spare reach (34.3 um); final 0.082 setup 0.016 hold,0.084,0.000,,1 edge,,20392,tall_outline.rst
tall-b,dcea442 (trial copy),placement of tall candidate B (banks stacked from the south; FIFO row; links in the north corners; 4 threads); final 0.035 setup 0.015 hold,0.070,0.000,,0 edges,,20400,tall_outline.rst
tall-c,dcea442,placement of tall candidate C (bank corners; FIFO stacks under the north edge; links in the column gaps; 8 threads; chosen); floorplan check clean; final 0.056 setup 0.011 hold,0.063,0.000,,1 edge,,20400,tall_outline.rst
tall-d,dcea442 (trial copy),placement of tall candidate D (banks stacked from the south; FIFO stacks; links in the north corners; 4 threads); routed ECO left 16 violations,0.075,0.000,,0 edges,16,20399,tall_outline.rst
tall-a12,dcea442 (trial copy),placement of tall candidate A with 12 um FIFO channels (4 threads); floorplan check failed only the stack rule; final 0.043 setup 0.015 hold,0.065,0.000,,0 edges,,20434,tall_outline.rst
tall-s1,8a3e708,make signoff-outline OUTLINE=tall on candidate C (SIGNOFF FAIL: ir VSS 2.26% with the first bump array; views and record not yet there; pin check without its table; every other check passed),0.0581,0.000,0.0101,0,0,20711,tall_outline.rst
tall-ir1,e0ba1ae,sign-off drop check alone on the tall layout with the bump array turned with the outline (PASS: 1.31% VDD and 1.62% VSS),,,,,,,tall_outline.rst
tall-chain-ends,3c0ffcd,probe of the tall final DEF: each chain's first and last flop against the east edge,,,,,,,tall_outline.rst
ci-3c0ffcd,3c0ffcd,.ci/run from a clean clone beside a copy of the lock (empty HOME) with both outlines through global placement; passed in 20 min beside the tall record run,,,,,,,README
release-521c72f,521c72f,make release from a clean export beside the lock (release 1.6: SIGNOFF PASS under the release bars for the wide and the tall outline; 31 checks each; record 28 of 28 each; every project check passed for both; view names 9 of 9; GDS library clean; wide final DEF equal to release 1.5's; 71 min),0.0581,0.000,0.0101,0,0,20711,tall_outline.rst
tall-record,3c0ffcd,signoff --record on the tall layout (SIGNOFF PASS; 30 checks; figures written under cirebon_ibuf_tall),0.0581,0.000,0.0101,0,0,20711,tall_outline.rst
rebuild-1.5-32913b9,32913b9,make rebuild-1.5 after the release 1.6 commit (release 1.5 from 59ce470; SIGNOFF PASS under the release bars; 30 checks; lock n/a; limits and hash equal; 34 min),0.0488,0.000,0.0068,0,0,20699,rebuild_releases.rst
ci-836db5c,836db5c,.ci/run from a clean clone beside a copy of the lock (empty HOME) after the release 1.6 commit and the release 1.5 rebuild; both outlines through global placement; passed in 16 min,,,,,,,README
area-t1,2bc8647,trial on 2bc8647 with uncommitted flow changes: final of the wide outline from release 1.6's placement with HB1 to HB4 freed for hold repair (hold cells 2091),,,,,,,area_recovery.rst
area-t2,2bc8647,trial on 2bc8647 with uncommitted flow changes: area-t1 with the FIFO write branch 60 ps and the banks 40 ps ahead (hold cells 1747),,,,,,,area_recovery.rst
area-t5,2bc8647,trial on 2bc8647 with uncommitted flow changes: HB4 alone for hold repair with buffers barred (hold cells 1346; setup fell to +30.0 ps),0.0300,,,,,,area_recovery.rst
area-t7,1ee956a,HB4 first and the smaller hold cells for the ends left; sizing recovery stage (wide 8114.6 um2 and 1453 hold cells; tall 8156.9 and 1056),0.0446,0.000,0.0155,,,,area_recovery.rst
release-0e41cc7,0e41cc7,make release in a clean export (flow of area-t7); stopped after the wide outline: 30 checks passed and goals failed on cell_area_um2 alone (open); every wide project check passed,,,,,,,area_recovery.rst
area-t10,075da90,placement setup margin 30 ps; hold cells only where they miss and then shrunk (wide 8001.6 um2 and 600 hold cells; tall 8045.5 and 552),0.0385,0.000,0.0151,,,,area_recovery.rst
release-075da90,075da90,make release in a clean export; stopped in the wide sign-off since the record figures of release 1.6 no longer held,,,,,,,area_recovery.rst
record-075da90,075da90,make signoff --record on area-t10; stopped after the wide sign-off read hold at FF -4.3 ps on two shift paths from the deq to the cnt region (flow +16.6 ps),,,-0.0043,,,,area_recovery.rst
area-t15,5ebffca,hold cells shrunk only down to 25 ps (wide 8006.0 um2 and 596 hold cells; tall 8046.6 and 545),0.0357,0.000,0.0151,,,,area_recovery.rst
record-3b8a676,3b8a676,make signoff --record on area-t15; stopped after the wide sign-off (29 checks passed; goals open on cell area and failed on hold at FF +1.1 ps against the goal of +5),0.0450,0.000,0.0011,,,,area_recovery.rst
record-t15,3b8a676,signoff --record on area-t15 of each outline (both SIGNOFF OPEN: 29 passed; goals open on cell area and on the wide hold; figures written to runs/signoff.csv; run side by side),0.0450,0.000,0.0011,0,0,,area_recovery.rst
release-67b0eb5,67b0eb5,make release from a clean export beside the lock (release 1.7: 30 checks passed for each outline and record 28 of 28; SIGNOFF FAIL on goals alone: cell area of both and the wide hold open in signoff/pending; every project check passed for both; GDS library clean; 94 min beside rebuild-1.6 and CI),0.0450,0.000,0.0011,0,0,,area_recovery.rst
ci-67b0eb5,67b0eb5,.ci/run from a clean clone beside a copy of the lock (empty HOME) on the release 1.7 commit; both outlines through global placement; passed in 20 min beside the release run,,,,,,,README
rebuild-1.6-67b0eb5,67b0eb5,make rebuild-1.6 after the release 1.7 commit (release 1.6 from 521c72f; SIGNOFF PASS under the release bars for both outlines; limits and both hashes equal; 86 min),0.0488,0.000,0.0068,0,0,,rebuild_releases.rst
x4-58d60bc,58d60bc,make final of both outlines with register gates and the core kept at release 1.0's size; wide clock check at SS: insertion 348.0 ps and skew 81.6 ps (over 80) with branches balanced on their middles,0.0335,0.000,0.0151,0,0,7368.1,release_1_8.rst
cts-c1-c7,c3c0551,tree-stage trials on the wide and tall placements: gates at their flops' centroid; gates hung in place of buffers that drove gates alone (latest flop 378.8 and 384.9 ps in the estimate); all gates ICGx5 (354.0); balance on latest arrivals with a fixed target (331.8) or a target taken each round (347.1); ICGx4 and ICGx3 on the tall (334.3 and 328.7),,,,,,,release_1_8.rst
x5-c3c0551,c3c0551,make final of both outlines balanced on latest arrivals; clock check at SS: wide 325.1 ps and 50.2 ps; tall 349.3 ps and 48.1 ps (0.7 ps under the cap),0.0293,0.000,0.0150,0,0,7356.0,release_1_8.rst
x6-e07bafd,e07bafd,make final of both outlines with register gates at ICGx3; clock check at SS: wide 326.8 ps and 57.0 ps; tall 322.9 ps and 37.3 ps,0.0354,0.000,0.0151,0,0,7331.1,release_1_8.rst
record-c20016f,c20016f,make signoff-outline --record of each outline side by side (wide SIGNOFF FAIL: clock-pin slew at TT 91.6 ps on 21 pins of the status register and a goals failure for pending rows that nothing failed under; tall: 29 passed and goals failing only on the stale pending row; the tall final DEF is that of release 1.8); the project checks that ran after a flow script changed under them are not counted,0.0390,0.000,0.0129,0,0,7352.0,release_1_8.rst
record-3f79b63,3f79b63,make signoff-outline --record of the wide outline with far flops of each register gate gathered (SIGNOFF PASS: 30 passed; figures written to runs/signoff.csv); the power-up check's netlist run found no register gate (they are ICGx3 after the tree) and the floorplan check took gated captures for synchroniser stages; both fixed in 1c1d352 and run again on both outlines (PASS),0.0521,0.000,0.0151,0,0,7391.0,release_1_8.rst
eqrel-a9add49,a9add49,make equivalence-release: release 1.7's RTL against its synthesis; that netlist against release 1.8's with clock gates as enables; release 1.8's RTL against its synthesis; all equivalent in 3.5 min (a direct proof ended without an answer after 20 min),,,,,,,release_1_8.rst
ci-6e8f529,6e8f529,.ci/run from a clean clone beside a copy of the lock (empty HOME) on the release 1.8 candidate; both outlines through global placement; passed in 29 min beside the release run and the rebuild of 1.7,,,,,,,README
release-6e8f529,6e8f529,make release from a clean export beside the lock (release 1.8: SIGNOFF PASS under the release bars for both outlines with 31 checks passed each and record 28 of 28; every project check passed for both; the RTL proven equal to release 1.7's with clock gates as enables; GDS library with 224 shared structures equal; 100 min beside the rebuild of 1.7 and CI),0.0390,0.000,0.0129,0,0,7391.0,release_1_8.rst
rebuild-1.7-6e8f529,6e8f529,make rebuild-1.7 after the release 1.8 commit (release 1.7 from 67b0eb5; SIGNOFF FAIL on its open goals alone as in its release run; limits and both hashes equal; 97 min),0.0450,0.000,0.0011,0,0,8006.0,rebuild_releases.rst
bench6,692aaa8,signoff run --only design bench on the repaired RTL with the new egress checks (18 of 18; packets 4 cycles after the first credit after any truncation; 64 two-cell packets at quantum 16/1/2 and 64-cell packets at quantum 1 at one cell a cycle),,,,,,,release_1_9.rst
record-wide,b1aa44f,make signoff-outline --record of the wide outline (SIGNOFF FAIL on the committed views alone: 29 passed; power-up check failed on its count of 477 register gates against 490 and passed once raised; figures written to runs/signoff.csv),0.0366,0.000,0.0149,0,0,7778.6,release_1_9.rst
record-tall,b1aa44f,make signoff-outline --record of the tall outline (SIGNOFF FAIL on the committed views alone: 29 passed; the same power-up count fixed),0.0363,0.000,0.0150,0,0,7874.5,release_1_9.rst
ci-0902252,0902252,.ci/run from a clean clone beside a copy of the lock (empty HOME) on the release 1.9 candidate; passed in 24 min beside the release run,,,,,,,README
release-0902252,0902252,make release from a clean export beside the lock (release 1.9: SIGNOFF PASS under the release bars for both outlines with 31 checks passed each and record 28 of 28; every project check passed for both; final DEFs equal to the record runs'; GDS library with 221 shared structures equal; 101 min),0.0363,0.000,0.0149,0,0,7778.6,release_1_9.rst
mutants-bec708e,bec708e,signoff run --only lock design bench coverage mutants with the bench checks of a cut at the previous packet's last read and quantum 1 on every port (all passed; lines 100% branches 98.6%; mutants 29 of 30 and 18 of 20),,,,,,,release_1_9.rst
ci-32f3d5e,32f3d5e,.ci/run from a clean clone beside a copy of the lock (empty HOME) with the bench checks of bec708e; passed in 15 min,,,,,,,README
trial-full-round-wide,72f0a9e,make final of the wide outline with full_round.patch (a full DWRR round a cycle; area by the sizing recovery's count against 7756.2 for release 1.9),0.0452,0.000,0.0150,,0,7964.7,egress_small_quanta.rst
trial-full-round-tall,72f0a9e,make final of the tall outline with full_round.patch (against 7851.5 for release 1.9),0.0371,0.000,0.0150,,0,7920.9,egress_small_quanta.rst
trial-full-round-early-charge-wide,72f0a9e,make final of the wide outline with full_round_early_charge.patch (full round and a packet's first cell charged at its grant),0.0428,0.000,0.0151,,0,7947.6,egress_small_quanta.rst
trial-full-round-early-charge-tall,72f0a9e,make final of the tall outline with full_round_early_charge.patch,0.0540,0.000,0.0151,,0,7978.0,egress_small_quanta.rst
bench-full-round,72f0a9e,signoff run --only design bench on the tree with full_round.patch (design 14 of 14; bench 18 of 18),,,,,,,egress_small_quanta.rst
bench-full-round-early-charge,72f0a9e,signoff run --only design bench on the tree with full_round_early_charge.patch (design 14 of 14; bench 18 of 18),,,,,,,egress_small_quanta.rst
quanta-rate,72f0a9e,make quanta-rate on release 1.9's RTL with the 15 quanta_rate cases (5 pass and 10 fail: the listed miss; the patches pass 7 / 12 / 14),,,,,,,egress_small_quanta.rst
ci-62ab1ef,62ab1ef,.ci/run from a clean clone beside a copy of the lock (empty HOME) with the quanta_rate cases; passed in 20 min (coverage lines 100% branches 98.6%; mutants 29 of 30 and 18 of 20),,,,,,,README
rebuild-1.8-72f0a9e,72f0a9e,make rebuild-1.8 from commit 72f0a9e (release 1.8 by its own make release: SIGNOFF PASS for both outlines with 30 checks passed each; limits and both hashes equal; 76 min),,,,,,,rebuild_releases.rst
bench2,7993a05,signoff run --only design bench on the new scheduler (design 14 of 14; bench 18 of 18); make quanta-rate 15 of 15,,,,,,,egress_small_quanta.rst
trial-turns-first-wide,743c5ec,make final of the wide outline with the first form of the new scheduler in a working tree on 743c5ec (winner's turns subtracted after the compares; recovery count),0.0355,0.000,0.0150,,0,7984.7,egress_small_quanta.rst
trial-turns-first-tall,743c5ec,make final of the tall outline with the first form of the new scheduler in a working tree on 743c5ec (recovery count),0.0426,0.000,0.0151,,0,7960.1,egress_small_quanta.rst
record-wide,bcbbf3d,make signoff-outline --record of the wide outline on commit 7993a05's RTL (SIGNOFF FAIL on the committed views alone: 28 passed; every project check passed; mutants 30 of 30 and 17 of 20; figures written to runs/signoff.csv),0.0360,0.000,0.0150,0,0,7864.2,release_1_10.rst
record-tall,bcbbf3d,make signoff-outline --record of the tall outline on commit 7993a05's RTL (SIGNOFF FAIL on the committed views alone: 28 passed; every project check passed; mutants 30 of 30 and 17 of 20),0.0368,0.000,0.0150,0,0,7889.4,release_1_10.rst
ci-f5f6523,f5f6523,.ci/run from a clean clone beside a copy of the lock (empty HOME) on the release 1.10 commit; passed in 21 min beside the release run (lines 100% branches 98.6%; mutants 30 of 30 and 17 of 20),,,,,,,README
release-f5f6523,f5f6523,make release from a clean export beside the lock (release 1.10: SIGNOFF PASS under the release bars for both outlines with 31 checks passed each and record 28 of 28; every project check passed for both; final DEFs equal to the record runs'; GDS library with 214 shared structures equal; 73 min),0.0360,0.000,0.0150,0,0,7864.2,release_1_10.rst
ci-a8f5ac2,a8f5ac2,.ci/run from a clean clone beside a copy of the lock (empty HOME) with the QUANTUM 0 check; passed in 16 min (lines 100% branches 98.6%; mutants 30 of 30 and 18 of 20; control 107 caught),,,,,,,release_1_10.rst
ci-704dd7d,704dd7d,.ci/run from a clean clone beside a copy of the lock (empty HOME) after the release record; passed in 19 min (lines 100% branches 98.6%; mutants 30 of 30 and 18 of 20),,,,,,,README
rebuild-1.9-9ec7e75,9ec7e75,make rebuild-1.9 from commit 9ec7e75 (release 1.9 by its own make release: SIGNOFF PASS for both outlines with 30 checks passed each; limits and both hashes equal; 66 min),,,,,,,rebuild_releases.rst
trial-carry-wide-1,911a709,final (wide; working tree over 911a709 with the write answered at once; carried deficit under one gate),0.0380,0.000,0.0143,0,,8007.2,quantum_write.rst
trial-carry-wide-2,911a709,final (wide; working tree over 911a709 with the write answered at once; carried deficit in two gates),0.0383,0.000,0.0150,0,,8045.4,quantum_write.rst
trial-carry-wide-3,911a709,final (wide; working tree over 911a709 with the write answered at once; refill test from the port's move),0.0426,0.000,0.0151,0,,8015.2,quantum_write.rst
trial-carry-wide-4,911a709,final (wide; working tree over 911a709 with the write answered at once; compares registered a cycle ahead),0.0360,0.000,0.0150,0,,8048.1,quantum_write.rst
final-wide-66a5ac9,66a5ac9,final (wide; answer held until the carry-over ends),0.0381,0.000,0.0150,0,,8115.9,quantum_write.rst
final-tall-66a5ac9,66a5ac9,final (tall; answer held until the carry-over ends),0.0366,0.000,0.0150,0,,8144.9,quantum_write.rst
release-223a1ec,223a1ec,make release from a clean export beside the lock (stopped in the wide outline's sign-off after rebuilt failed 1 of 6 items: the committed Liberty and SDC views were still release 1.10's; the other checks of the wide sign-off that had ended passed),,,,,,,quantum_write.rst
ci-54d5bf1,54d5bf1,.ci/run from a clean clone beside a copy of the lock (empty HOME); failed in the planted-fault check because the machine's disk filled (No space left on device in 5 of 6 fault runs); design bench coverage and mutants had passed (lines 100% branches 98.6%; mutants 28 of 30 and 17 of 20),,,,,,,quantum_write.rst
release-54d5bf1,54d5bf1,make release from a clean export beside the lock; stopped after the wide outline's sign-off crashed in its mutant coverage listing when the machine's disk filled (No space left on device); every check of the wide outline that had ended passed (bench 18 of 18),,,,,,,quantum_write.rst
release-86798da,86798da,make release from a clean export beside the lock; stopped after two minutes because runs/signoff.csv still held release 1.10's figures (cell area and synthesised cells more than 2% away) so its record check would fail; record runs of both outlines followed,,,,,,,quantum_write.rst
ci-86798da,86798da,.ci/run from a clean clone beside a copy of the lock (empty HOME) beside two record runs; failed in the planted-fault check because two fault runs' compiles were killed when the machine ran short of memory (cc1plus Killed); design bench coverage and mutants had passed,,,,,,,quantum_write.rst
record-wide-86798da,86798da,make signoff-outline --record (wide) beside the tall one; killed for want of memory before faults and record after 29 checks passed (goals included); project checks: core_clk insertion 358.4 ps over 350 and the power-up check's gate count (490 expected; 494 built),0.0381,0.000,0.0150,0,0,8115.9,quantum_write.rst
record-tall-86798da,86798da,make signoff-outline --record (tall) beside the wide one; killed for want of memory before faults and record after 29 checks passed (goals included); project checks: core_clk insertion 353.3 ps over 350 and the power-up check's gate count,0.0366,0.000,0.0150,0,0,8144.9,quantum_write.rst
ci-820bd51,820bd51,.ci/run from a clean clone beside a copy of the lock (empty HOME) alone on the machine; passed (mutants 29 of 30 and 17 of 20: survivors 5 and controls 93 99 102),,,,,,,README
trial-quanta-deq-wide,1484214,final (wide; scratch clone with the quanta register block clocked from the dequeue's region; core_clk insertion 346.3 ps and skew 63.6 ps by the project's clock check; not committed),0.0352,0.000,0.0150,0,,8079.1,quantum_write.rst
trial-quanta-deq-tall,1484214,final (tall; the same scratch change; core_clk insertion 345.7 ps and skew 67.9 ps; cell area over the 8150 goal by the recovery's count; not committed),0.0422,0.000,0.0150,0,,8165.8,quantum_write.rst
final-wide-7fcf9f3,7fcf9f3,make final (wide); core_clk insertion 351.1 ps over 350 at the ungated branch (balance kept the first round's target),0.0310,0.000,0.0117,0,,8303.0,quantum_write.rst
final-tall-7fcf9f3,7fcf9f3,make final (tall); core_clk insertion 342.2 ps,0.0352,0.000,0.0150,0,,8269.9,quantum_write.rst
final-wide-3af6da6,3af6da6,make final (wide); stopped at the recovery stage since the balance took each round's latest branch and every branch reached about 360 ps,,,,,,,quantum_write.rst
final-wide-9ea2575,9ea2575,make final (wide); core_clk insertion 350.9 ps over 350 at a queue-state flop; setup 29.9 ps under the 30 ps goal,0.0299,0.000,0.0150,0,,8291.0,quantum_write.rst
final-tall-9ea2575,9ea2575,make final (tall); core_clk insertion 342.4 ps,0.0429,0.000,0.0150,0,,8323.4,quantum_write.rst
final-wide-1f1e83d,1f1e83d,make final (wide); core_clk insertion 348.9 ps and skew 59.3 ps; area census 8358.3; hold cells 1318 (283 shift),0.0355,0.000,0.0150,0,,8336.0,quantum_write.rst
final-tall-1f1e83d,1f1e83d,make final (tall); core_clk insertion 327.6 ps and skew 56.4 ps; area census 8372.7; hold cells 1251 (488 shift),0.0323,0.000,0.0134,0,,8349.6,quantum_write.rst
final-wide-ab63dc6,ab63dc6,make final (wide); the same layout figures as final-wide-9ea2575 (core_clk insertion 350.9 ps),0.0299,0.000,0.0150,0,,8291.0,quantum_write.rst
final-tall-ab63dc6,ab63dc6,make final (tall); the same layout figures as final-tall-9ea2575,0.0429,0.000,0.0150,0,,8323.4,quantum_write.rst
record-wide-1f1e83d,fe8a881,make signoff-outline --record (wide) on the layouts of commit 1f1e83d; SIGNOFF FAIL on the hold goal alone (+4.95 ps at scan_in[4] in shift mode at FF against +5); 29 other checks passed; its project checks then ran on the layout rebuilt by commit 9d8591f's recovery; the floorplan check failed on the old 54% bar,0.0360,0.000,0.00495,0,0,8358.3,quantum_write.rst
record-tall-1f1e83d,fe8a881,make signoff-outline --record (tall); stopped by hand after 10 minutes once the recovery stage was to change,,,,,,,quantum_write.rst
slack-wide-9d8591f,9d8591f,signoff run --only slack corners goals (wide) on the rebuilt layout; setup +36.0 ps and hold +10.6 ps,0.0360,0.000,0.0106,,,,quantum_write.rst
slack-tall-9d8591f,9d8591f,signoff run --only slack (tall) on the rebuilt layout; setup +42.1 ps and hold +14.1 ps,0.0421,0.000,0.0141,,,,quantum_write.rst
release-862a75c,862a75c,make release RELEASE_FLAGS=--record in a clean export beside the lock; the sign-off refused --record under --release (SIGNOFF ERROR: CI and releases compare figures with the record) and the run was stopped in the tall outline's hand-off; final DEFs equal to the mainline's,,,,,,,quantum_write.rst
ci-862a75c,862a75c,.ci/run from a clean clone beside a copy of the lock (empty HOME) beside the release run; passed in 17 minutes (mutants 30 of 30 and 16 of 20: survivors controls 95 96 103 106),,,,,,,README
record-wide-862a75c,862a75c,make signoff-outline --record -j 7 (wide) beside the tall one; SIGNOFF PASS (30 checks; record not applicable as it wrote the figures); every project check passed,0.0360,0.000,0.0106,0,0,8358.6,quantum_write.rst
record-tall-862a75c,862a75c,make signoff-outline --record -j 7 (tall) beside the wide one; 29 checks passed (goals included) and the sign-off was killed for want of memory before faults and record; figures not written,0.0421,0.000,0.0141,0,0,8372.8,quantum_write.rst
bench-final-1570b72,1570b72,signoff run --only design bench with the unchanged-value case first; passed (18 of 18); make quantum-write passed 4 of 4; a copy of the RTL with the control 106 change fails the dwrr run at 10.5 us,,,,,,,quantum_write.rst
ci-f833029,f833029,.ci/run from a clean clone beside a copy of the lock (empty HOME) alone on the machine; passed in 20 minutes (mutants 30 of 30 and 16 of 20: survivors controls 95 96 103 106),,,,,,,README
