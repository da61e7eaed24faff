run,commit or note,stage reached,WNS,TNS,hold,overflow,DRC count,area
partial-slices,ingress and order stood in; chains in slices,place,-51.9,-388.5,3.3,0.099,not run,24668
partial-bands,ingress and order stood in; chains in bands,place,-39.5,-275.7,1.5,0.099,not run,24666
partial-derate,ingress and order stood in; synthesis derate 1.10,place,-66.5,-161.0,1.3,0.100,not run,24749
place-resize-free,working tree 8c98d3366c5b; placer free to resize,place,-36.1,-135.4,18.6,0.099,not run,25351
place-rvt-barred,working tree 8c98d3366c5b; RVT barred,place,0.8,0,11.5,0.099,not run,25334
place-no-resize,working tree 8c98d3366c5b; no resizing in placement,place,-55.1,-597.5,6.7,0.099,not run,25282
first-place,working tree 8c98d3366c5b; threshold voltage kept,place,61.5,0,7.8,0.099,not run,25321
first-place-ports,working tree 8c98d3366c5b; port buffers mended,place,59.9,0,7.9,0.099,not run,25320
twiddle-2,4774782; TWIDDLE_MULTIPLIERS=2; 57609 cells,synthesis,1.4,0,not run,not run,not run,23594
twiddle-3,4774782; TWIDDLE_MULTIPLIERS=3; 57852 cells,synthesis,2.0,0,not run,not run,not run,23600
twiddle-4,4774782; TWIDDLE_MULTIPLIERS=4; 59648 cells,synthesis,1.1,0,not run,not run,not run,23800
twiddle-5,4774782; TWIDDLE_MULTIPLIERS=5; 62019 cells,synthesis,0.6,0,not run,not run,not run,24127
place-two-multipliers,649b13f; TWIDDLE_MULTIPLIERS=2; 59627 cells synthesized; 62268 placed,place,45.0,0,7.9,0.099,not run,25459
equiv-place,649b13f placement against 29d6318 RTL; proved equal (exit 0) in 57 s; altered copy found unequal (exit 1),place,not run,not run,not run,not run,not run,not run
cts-leaf-memories,b01a856 (RTL ed87066e349b); memory clocks hung on the nearest leaf net,cts,29.4,0,10.0,not run,not run,26488
cts-memory-taps,b01a856 (RTL ed87066e349b); memory clocks on own buffers four levels up; delay cells for hold,cts,59.0,0,10.0,not run,not run,25823
first-route,b01a856 (RTL ed87066e349b); signoff slack at SS and FF on the final layout,final,64.9,0,7.7,0,0,25851
eco-hold-floor,b01a856 (RTL ed87066e349b); ECO trial with a hold floor of 8 ps on layout-hold-cells (not kept),eco,60.6,0,8.1,0,0,25828
layout-hold-cells,b01a856 (RTL ed87066e349b); delay cells allowed at global route; signoff slack at SS and FF,final,65.0,0,7.7,0,0,25828
ir-first-sites,b01a856 (RTL ed87066e349b); IR drop at TT with bumps alternating every 25 um; VDD 3.78% VSS 3.48% (limit 3%),final,not run,not run,not run,0,0,25828
ir-off-node,b01a856 (RTL ed87066e349b); IR drop with two VDD rows and points off the via nodes; VDD 6.18% VSS 4.33%,final,not run,not run,not run,0,0,25828
ir-node-sites,b01a856 (RTL ed87066e349b); IR drop with the handed-over bump sites on via nodes; VDD 2.89% VSS 3.03% (limit 3%),final,not run,not run,not run,0,0,25828
signoff-first,copies of first-route (RTL f549579); whole sign-off; failed structure ir record,signoff,64.9,0,7.7,0,0,25851
signoff-record,31d2b92 views (RTL f549579); whole sign-off with --record; failed ir only (5.31% VDD),signoff,65.0,0,7.7,0,0,25828
ir-skew-trial,clone of a1504b7; memory straps of their own and memory clocks two levels up (not committed),signoff --only power ir slack clocks,73.2,0,5.9,0,0,25915
ir-pads,layout of 31d2b92; sources along each bump's 16 um pad (solver and --only power ir),signoff --only power ir,not run,not run,not run,0,0,25828
ir-rows,layout of 31d2b92; bump rows over the stage 7 and 8 memories (solver alone; best VDD 2.81% VSS 2.76%),solver,not run,not run,not run,0,0,25828
review2-first,3691cf2 (RTL b0686065e622); new egress and control on the old outline; floorplan at 56.5% against 54%; WNS from the flow's final report,views,73.2,0,not run,0,0,26557
review2-outline,21bf5bc; core 379.08 x 126.36 um; whole sign-off with --record; open ir only (3.35% VDD 3.26% VSS),signoff,77.3,0,0.8,0,0,26571
review2-mesh,d9dca8c; M8 and M9 at 10.8 um; bump columns from 51.5 um; hold margin 20 ps; whole sign-off with --record; only the stale ir pending row failed,signoff,74.9,0,12.0,0,0,27207
make-signoff,4e4fb7d; make signoff on the built views; SIGNOFF PASS; own checks pass,signoff,74.9,0,12.0,0,0,27207
clean-signoff,ef9a9df clean checkout; make signoff from synthesis; SIGNOFF PASS (lock N/A beside the clone); same recorded figures; own checks pass,signoff,74.9,0,12.0,0,0,27207
hold-8-12,18f4c0f; hold margin 8 ps and 12 ps more at the memory inputs; ECO floor 8 ps; 5095 hold cells; 70394 placed; slack clocks routing checks,eco,66.5,0,7.1,0,0,not run
hold-4-16,18f4c0f; hold margin 4 ps and 16 ps more at the memory inputs; 5278 hold cells; flow report only,final,63.5,0,5.3,0,not run,not run
longprefix-first,a911fe4 RTL 0161669c47f8; flow 7f4bf49; whole sign-off; only record failed (synth_cells and cell_area moved),signoff,79.1,0,7.8,0,0,26590
closure,bbf6802 RTL 286a4233e8d8; whole sign-off with --record; SIGNOFF PASS; 71826 placed cells; 5045 hold cells,signoff,69.2,0,5.2,0,0,26602
release,dfbad99 clean tree; signoff --release; SIGNOFF PASS 31 passed; faults 7 of 7; record 16 of 16; rebuilt 7 of 7,signoff,69.2,0,5.2,0,0,26602
ci-clean,dfbad99 clean clone with empty HOME; .ci/run passed in 8 min 39 s,place,,,,,not run,not run
clean-signoff,dfbad99 clean checkout beside the lock; make signoff from synthesis in 21.6 min; SIGNOFF PASS 31 passed; record 16 of 16; rebuilt 7 of 7; own checks pass,signoff,69.2,0,5.2,0,0,26602
ci-clean-2,e26cf6a clean clone with HOME empty; .ci/run passed in 5 min 25 s,place,,,,,not run,not run
ci-clean-3,9d68f87 clean clone with HOME empty; .ci/run passed in 5 min 8 s,place,,,,,not run,not run
r11-taps-levels,5939520 RTL with 1.0 flow order/margins; memory taps two levels up; 2978 hold cells at the tree,eco,37.1,0,8.1,0,not run,
r11-taps-arrival,memory taps by arrival; setup margin 30; 1974 hold cells; sign-off hold 2.1 ps at a memory input,signoff slack,52.4,0,2.1,0,not run,
r11-margins,memory margin 6 and sizes; 2379 hold cells; sign-off hold 1.0 ps at a scan input from a port,signoff slack,67.2,0,1.0,0,not run,
r11-eco10,port margin 8 and ECO margin 10; 2685 hold cells,signoff slack,67.9,0,7.9,0,not run,
r11-list,2e40489+33f4f83 ECO list of sign-off's low ends (47); 2490 hold cells,signoff slack,67.9,0,8.5,0,not run,
r11-pipes,b83f31f81a97 pipes outside the transform inverted; 2836 to 2941 hold cells; taken back,signoff slack,81.1,0,6.1,0,not run,
r11-pins,be50a36 pins fixed at release 1.0; 2007 hold cells,signoff slack,55.8,0,6.2,0,not run,
r11-final,32f0bd0 with ECO list of 69f0841; SIGNOFF PASS 30 passed; 2070 hold cells; 58005 placed,signoff,55.8,0,8.5,0,0,25490
release-1.1,ae1fda7 signoff --release; SIGNOFF PASS 31 passed; faults 9 of 9; record 16 of 16,signoff,55.8,0,8.5,0,0,25490
ci-clean-4,ae1fda7 clean clone with HOME empty; .ci/run passed in 6.0 min,place,,,,,not run,not run
clean-signoff-1.1,72660c1 clean checkout beside the lock; make signoff from synthesis in 23.3 min; SIGNOFF PASS 31 passed; record 16 of 16; rebuilt 7 of 7; own checks pass,signoff,55.8,0,8.5,0,0,25490
ci-clean-5,6f6b0a8 clean clone with HOME empty; .ci/run passed in 4.6 min,place,,,,,not run,not run
ci-clean-6,3d6bbb0 clean clone with HOME empty; .ci/run passed in 4.6 min,place,,,,,not run,not run
r20-place-A,working tree ahead of 5818406; zones from scripts/outline.py; density 0.55; HPWL 276578 um; kept,place,56.7,,,,not run,
r20-place-B,as r20-place-A with placement density 0.45; stage 6 in the NE corner; HPWL 310022 um,place,45.5,,,,not run,
r20-place-C,as r20-place-A with every south delay memory R0 and pins west; HPWL 284554 um,place,55.2,,,,not run,
r20-tree-f0,tree and memory taps of 1.1; setup aim 30; 2774 hold cells (1663 at memory inputs); skew with memories 59.2 ps,final,56.6,,,,not run,
r20-tree-f1,tree evened by slack; aim 30; skew with memories 79.1 ps,final,56.5,,,,not run,
r20-tree-f2,tree evened by slack; aim 0; 2614 hold cells,final,47.7,,,,not run,
r20-tree-g,tree evened by slack; aim 0; taps aimed at 70 ps; 1713 hold cells; skew with memories 95.0 ps (over 80),signoff slack,52.4,,,,not run,
r20-tree-m30,as r20-tree-g with aim 30; 1675 hold cells; 57800 placed cells against 57201; whether the flow or sign-off read its setup was not kept,eco,89.8,,,,not run,
r20-tree-h2,tree of 1.1 without the tree's repair; aim 0; 2040 hold cells,final,36.4,,,,not run,
r20-tree-j1,tree evened by slack; aim 0; taps aimed at 50 ps; 2612 hold cells; skew with memories 79.4 ps,final,56.4,,,,not run,
r20-tree-l1,own balancing of gated subtrees; aim 0; taps aimed at 70 ps; 3276 hold cells,final,50.1,,,,not run,
r20-tree-l2,as r20-tree-l1 with taps aimed at 60 ps; 3237 hold cells,final,42.2,,,,not run,
r20-tree-k1,tree of 1.1; aim 30; taps aimed at 50 ps; 2766 hold cells,final,57.3,,,,not run,
r20-first,5818406 sign-off; taps aimed at 60 ps; 2173 hold cells; hold under 8.5 at 35 ends,signoff slack,64.4,0,7.5,0,not run,
r20-eco35,c83d66f ECO list of 35 ends from r20-first; 2185 hold cells,signoff slack,64.4,0,8.1,0,not run,
r20-final,9ce7ba8 ECO list of 37 ends; 2187 hold cells; whole sign-off with --record on the tree of 31b8ecb; SIGNOFF PASS 30 passed; 57672 placed,signoff,64.4,0,8.5,0,0,25494
ci-clean-7,badfb67 clean clone with HOME empty; .ci/run passed in 13.0 min,place,,,,,not run,not run
release-2.0,945507c signoff --release; SIGNOFF PASS 31 passed; faults 9 of 9; record 16 of 16; 57.7 min,signoff,64.4,0,8.5,0,0,25494
clean-signoff-2.0,945507c clean checkout beside the lock; make signoff from synthesis in 91.3 min; SIGNOFF PASS 31 passed; record 16 of 16; rebuilt 7 of 7; own checks pass,signoff,64.4,0,8.5,0,0,25494
ci-clean-8,8071f0d clean clone with HOME empty; .ci/run passed in 12.5 min,place,,,,,not run,not run
r21-sites-1,working tree before bc6d44e; spare sites by k-means on cell bins; a cell 51.1 um from its group; the flow stopped at global placement,place,,,,,not run,
r21-sites-2,bc6d44e; sites added for reach; sign-off slack 51.3 / hold 7.2 (128 ends under 8.5); 1951 hold cells,signoff slack,51.3,0,7.2,0,not run,
r21-eco101,b8f2cc8 ECO list of 101 ends on r21-sites-2; 2017 hold cells,signoff slack,51.3,0,8.3,0,not run,
r21-sites-3,working tree after 597cbab; blocks of five rows; 42 spares moved after placement; a group split 38 um in the list channel,signoff slack,85.7,0,6.3,0,not run,
r21-sites-5,working tree before 51b3e3c; sites off the core's top and bottom rows; 70 cells beyond 25 um (list channel sliver),place,,,,,not run,
r21-sites-7,51b3e3c groups fixed on legal sites; narrow rows blocked; reach 20.8 um at placement; 1866 hold cells,signoff slack,58.2,0,7.5,0,not run,
r21-eco155,51b3e3c ECO list of 155 ends; 1920 hold cells,signoff slack,58.2,0,7.7,0,not run,
r21-eco159,d2e56e3 ECO list of 159 ends; 1920 hold cells; layout of release 2.1,signoff slack,58.2,0,8.5,0,not run,
r21-noise-seed8,51b3e3c VARIANT=spare_seed_8 (groups from seed 8); 1885 hold cells; port skew 32.4 ps,signoff slack,84.1,0,5.9,0,not run,
r21-ingress-leaves,e551c1d VARIANT=ingress_leaves; ingress port registers +3.8 ps after the reference at SS (+17.8 in the release); 3398 hold cells; not kept,signoff slack,72.6,0,7.5,0,not run,
r21-qualification,086492d make spare-eco with tests/cases/eco_hold_ends.change; 10 delay spares 4.4 to 24.2 um; 30 nets rerouted in 2.3 s; frozen equiv slack routing drc lvs pass,signoff partial,58.2,0,8.6,0,0,
ci-clean-9,db6f127 clean clone with HOME empty; .ci/run passed in 23.0 min on a loaded machine,place,,,,,not run,not run
r21-first-record,db6f127 whole sign-off with --record on the layout of d2e56e3; SIGNOFF FAIL 29 passed; faults: the scan check counted the spare flops; own skew check 81.6 ps at SS,signoff,58.2,0,8.5,0,0,25599
r21-aim52,0eaceac memory clocks aim 52 ps ahead of the latest register; skew with memory pins 56.3 ps at SS; 2142 hold cells,signoff slack,63.0,0,5.7,0,not run,
r21-final,89ff3a8 ECO list of 219 ends; 2204 hold cells; layout of release 2.1,signoff slack,63.0,0,8.5,0,not run,
r21-qualification-2,8ed417f make spare-eco on the released database; 9 delay spares and 1 buffer 4.4 to 15.6 um; 29 nets rerouted in 2.4 s; frozen equiv slack routing drc lvs pass,signoff partial,63.0,0,8.6,0,0,
clean-signoff-2.1,b5c3b09 clean checkout beside the lock; make signoff SIGNOFF_ARGS=--release in 93.2 min; rebuilt 7 of 7; record 16 of 16; SIGNOFF FAIL 30 passed; faults: the scan fault's build stopped on the spare flops; own checks pass,signoff,63.0,0,8.5,0,0,25669
ci-clean-10,73975ce clean clone with HOME empty; .ci/run passed in 32.4 min at low priority beside a sign-off,place,,,,,not run,not run
faults-2.1,aaa7872 signoff --only faults on the layout of release 2.1; 7 of 7 caught,signoff partial,,,,,not run,
record-2.1,5231007 signoff --record on the released layout of 2.1; SIGNOFF PASS 30 passed in 85.9 min (a first start timed out in gatesim on a loaded machine),signoff,63.0,0,8.5,0,0,
metal-revision-1,295e3f4 make spare-eco with eco/metal1.change on the database of release 2.1; 1 xor2 spare 7.9 um; 4 nets rerouted in 4.6 s; eco-equiv and eco-equiv-rtl pass; patched bench 12 of 12,spare-eco,58.7,0,8.6,0,0,
metal-revision-1-range,da91f68 make spare-eco with eco/metal1.change holding ID and the range fix on the database of release 2.1; 8 spares 5.1 to 8.2 um; 20 nets rerouted in 4.4 s; eco-equiv and eco-equiv-rtl pass; range runs 6 of 6 and patched bench 12 of 12,spare-eco,58.7,0,8.6,0,0,
release-2.1,5578f03 clean checkout beside the lock; make signoff SIGNOFF_ARGS=--release exit 0 in 83.0 min (rebuild 11.7 min byte for byte); SIGNOFF PASS 31 passed; faults 9 of 9; record 16 of 16; own checks pass,signoff,63.0,0,8.5,0,0,
record-2.2,8f4b74b make signoff-revision SIGNOFF_ARGS=--record on the metal revision; SIGNOFF PASS dlc-metal1 30 passed in 51 min; every own check passed; exit 0 in 76 min,signoff,63.0,0,8.5,0,0,
release-2.2,2b07ec6 clean checkout beside the lock; make signoff SIGNOFF_ARGS=--release exit 0 in 192.2 min (rebuild of 2.1 10.0 min byte for byte); SIGNOFF PASS dlc 31 passed and SIGNOFF PASS dlc-metal1 32 passed; revision faults 3 of 3; record 16 of 16; rebuilt 7 of 7; own checks pass,signoff,63.0,0,8.5,0,0,
synth-1229,daa8149 first synthesis at 813.8 ps of release 3.0 (release 2.2's function in the base); 53474 standard cells; SLVT 14.7%; estimate with the 1.10 late derate,synth,-108.8,-4287.4,,,not run,23688
place-1229-1,daa8149 release 2.1's core and floorplan at 813.8 ps; worst out_valid to eg_valid against the 410 ps budget; next +54.5,place,-15.4,-15.4,8.0,0.099,not run,25619
place-1229-2,3ee1fa7 eg_valid from a register of its own; worst reset_n to s_axis_tready -19.6 then -3.1 and -2.9; enable slack +117.9 (egress); middle zone 37.2%; early and equiv pass,place,-19.6,-25.6,7.9,0.099,not run,25618
grt-1229-2,3ee1fa7 the tree and global route of place-1229-2; SS hold +12.7; SLVT 12.9%; wire 477406 um; no new pipeline register,grt,63.1,0,8.0,0,not run,25999
route-1229-2,3ee1fa7 make views on place-1229-2 and sign-off --only slack clocks electrical; slack and clocks pass (setup +73.7 hold +7.3); electrical fails: eg_valid driven by an AND2 after the tree stage's remapping,signoff-partial,73.7,0,7.3,0,0,
place-1229-3,1be6c16 every functional output buffered and held after the placement's repair; worst reset_n to s_axis_tready -19.8; enable slack +117.2 (egress); middle zone 37.3%; early and equiv pass; global route +56.6 and FF hold +7.7 with no overflow,place,-19.8,-24.8,7.9,0.099,not run,25618
route-1229-3,1be6c16 make views on place-1229-3 and sign-off --only slack clocks electrical rebuilt: all pass; setup +69.9 SS; hold FF +6.6 under the grade's 8 ps in five ends; skew with memory pins 61.6 ps; enable slack +160.3,signoff-partial,69.9,0,6.6,0,0,
synth-1229-2,b4e39f1 synthesis of the mended RTL (grid queue of six; transform entry wait; egress release window; replay after a drop; commit acknowledge through rst_n); 55324 standard cells; 16554 registers,synth,-152.5,-4692.6,,,not run,23918
route-1229-4,8888b77 make views of the mended RTL with the shift constraints at the flops; placement +39.4; global route +54.2 with no overflow; route 0 violations; ECO with release 2.1's hold-end list (196 hold buffers); sign-off --only slack: setup +63.0 hold +7.375 (17 ends under 8 ps),signoff-partial,63.0,0,7.4,0,0,
eco-1229-5,0ea5168 ECO again with the hold ends of route-1229-4 (249 hold buffers); sign-off --only slack: setup +63.0 hold +7.986 (1 end under 8 ps),signoff-partial,63.0,0,8.0,0,0,
eco-1229-6,4a60626 ECO again with the one end of eco-1229-5; sign-off --only slack: setup +63.0 hold +8.506,signoff-partial,63.0,0,8.5,0,0,
record-1229-1,4a60626 make signoff SIGNOFF_ARGS=--record on eco-1229-6; SIGNOFF FAIL 28 passed; electrical: test-enable net at 322 ps slew against 320 (the flow's timer gave it no slew under case analysis); faults: slvt_buffers failed without the fault (check-cells 55.1% against 54 +/- 1); own checks check-outline and check-cells failed; IR and gatesim passed,signoff,63.0,0,8.5,0,0,
eco-1229-7,b3bae0b ECO repairs the test-enable nets' limits with scan_en and test_mode free (one cell resized); sign-off --only slack electrical pass,signoff-partial,63.0,0,8.5,0,0,
route-1229-8,327718f zones and spares written again from the mended netlist (west 33.0 egress 21.0 delay 7.0; 79 groups); placement -71.7 (port_valid to eg_valid); sign-off --only slack electrical: hold +7.085,signoff-partial,53.5,0,7.1,0,0,
eco-1229-9,6481c3a ECO with the hold ends of route-1229-8 (138 hold buffers): hold +8.225; the record run on it failed rebuilt (north and south pins moved with the west and egress blocks) and was stopped,signoff-partial,53.5,0,8.2,0,0,
route-1229-10,59a109f west and egress blocks kept at 34.0 and 21.5 um; abstract and pin table equal to release 2.1's; sign-off --only slack electrical rebuilt: hold +6.99,signoff-partial,63.9,0,7.0,0,0,
eco-1229-11,797c76b ECO with the hold ends of route-1229-10 (164 hold buffers): hold +8.035; make signoff --record: SIGNOFF FAIL 29 passed; ir: 3.29% at the stage 7 memory against 3% (delay channel 7.0 um),signoff,63.9,0,8.0,0,0,
route-1229-12,c015c76 every zone of the trial kept (delay channel 7.5 um); sign-off --only slack electrical rebuilt ir: IR 2.96%; hold +7.185,signoff-partial,52.8,0,7.2,0,0,
eco-1229-13,7ec4dbe ECO with the hold ends of route-1229-12 (180 hold buffers); sign-off --only slack electrical rebuilt: setup +52.8 hold +8.506,signoff-partial,52.8,0,8.5,0,0,
record-1229,7ec4dbe make signoff SIGNOFF_ARGS=--record in a clean checkout of eco-1229-13; SIGNOFF PASS dlc_1229 30 passed; every own check passed; exit 0 in 58 min; IR 2.96%; skew with memory pins 71.0 ps; enable slack +144.2 ps (u_grid),signoff,52.8,0,8.5,0,0,
release-1229,668fa1b make signoff SIGNOFF_ARGS=--release in a fresh clone with an empty build folder (layout inputs of 7ec4dbe); views rebuilt to the release notes checksums; SIGNOFF PASS dlc_1229 31 passed; record 16 of 16 within the recorded figures; every own check passed; exit 0 in 63 min,signoff,52.8,0,8.5,0,0,
