run,date,commit,stage reached,WNS ps,TNS ps,worst hold ps,overflow,DRC count,cell area um2,note
001-trial-placement,2026-12-20,71fa8c8,global placement,-47.9,-565.6,-2.1,,,9957,"first full-size synthesis 66,578 cells; placed func timing at SS, ideal clocks, no repair"
001-trial-placement,2026-12-20,4efc1f2,global placement,-16.2,-60.6,-1.0,,,,"re-pipelined guided and white lanes, 62,592 cells"
002-first-route,2026-12-20,0719ffa,full sign-off,28.0,0,4.3,0,0,10420,"clock tree, repair, routing and GDS; fails structure, crossings, electrical port_buffers, record"
003-port-buffers,2026-12-20,bc4c795,full sign-off,31.2,0,6.8,0,0,10520,"port buffers and BUFx16f SRAM clock buffers; fails structure and crossings, not the layout's"
004-scan-enable-root,2026-12-20,81ab8c7,"full sign-off, stopped",,0,,0,,10501,scan_en port net held: electrical slew 0.75 ns at the tree's first level; stopped after 7.5 min
005-scan-enable-nets,2026-12-20,35bd090,"full sign-off, stopped",29.4,0,3.8,0,0,10487,nets inside the scan_en tree held: electrical slew 0.329 ns at SS; fix 35f9df6 rebuilds run 003's DEF
006-signoff-pass,2026-12-20,03113aa,full sign-off,31.2,0,6.8,0,0,10520,"SIGNOFF PASS; own checks pass"
007-one-pixel-a-cycle,2026-12-20,94e0102,global placement,8.1,0,-2.9,,,,"trial synthesis 43,270 cells at PIXELS_PER_CYCLE 1 against 61,253 at 2; 1 chosen; outline 281 rows"
008-hold-buffers,2026-12-20,c827662,routed (flow report),16.5,0,4.5,0,0,7272,"hold buffers by class at one pixel a cycle: 6,156 to 2,155 (scan 2,431 to 792, SRAM 973 to 62, other 1,791 to 1,266); at two pixels a cycle on the run-006 layout 8,209 to 2,750"
009-one-pixel-route,2026-12-20,02c6efc,"sign-off by parts, no record",30.7,0,7.1,0,0,7606,"first route at one pixel a cycle; every check that ran passed; 43,262 synthesised and 51,531 placed cells; IR 1.07%; 46.2 mW"
010-signoff-pass,2026-12-20,ccff86a,full sign-off,20.9,0,4.6,0,0,7274,"SIGNOFF PASS at one pixel a cycle, recorded; own checks pass; 47,623 placed cells, 2,155 hold buffers, IR 1.09%, 46.1 mW"
011-clean-checkout,2026-12-21,26c0e54,full sign-off,20.9,0,4.6,0,0,7274,"SIGNOFF PASS from a clean clone without --record; record 20 of 20; own checks pass"
012-release-candidate,2026-12-21,ea04817,full sign-off,20.9,0,4.6,0,0,7274,"SIGNOFF PASS 30 passed with lock, from a clean clone without --record; own checks pass; CI 4 passed in 6 min 52 s"
013-spares-and-scan-enable,2026-12-21,c80dcc5,full sign-off,23.2,0,3.7,0,0,7275,"SIGNOFF PASS recorded; 315 spare cells in 15 groups, scan_en timed in scan_shift, SRAM access counts in the bench; mutants 29 of 30 and 17 of 20; 47,838 placed cells, 2,058 hold buffers, IR 1.04%, 45.6 mW"
014-release-1.0,2026-12-21,7e3472b,full sign-off (release),23.2,0,3.7,0,0,7275,"SIGNOFF PASS 30 passed with --release and the lock compared, from a clean clone; record 20 of 20; own checks pass; DEF equal to run 013; CI 4 passed in 7 min 13 s"
015-power-baseline,2026-12-21,f3c4daa,full sign-off,23.2,0,3.7,0,0,7275,"SIGNOFF PASS 30 passed, clean clone of the release layout before the SRAM clock gates; 45.6 mW with 25.4 mW in the SRAMs; SRAM access duty 25.0% to 40.8% on the workload; SRAM paths by make sram-report"
016-sram-clock-gates,2026-12-21,4c6a238,full sign-off,30.4,0,5.6,0,0,7286,"SIGNOFF PASS recorded, after a first run failed the late_capture fault on an unprinted message; SRAM clocks gated, hold ECO of 11 cells; workload 28.8 mW (52.8 mW with 3 mW added a SRAM), IR 1.33%; mutants 29 of 30 and 17 of 20; own checks and SRAM gate check pass"
017-release-1.1,2026-12-21,00e3a5a,full sign-off (release),30.4,0,5.6,0,0,7286,"SIGNOFF PASS 31 passed with --release and the lock compared, from a clean clone; record 21 of 21, faults 2 of 2, goals 6 of 6; own checks pass; DEF equal to run 016; CI 4 passed in 7 min 26 s"
018-grade-1200-baseline,2026-12-21,9916363,timing of the 1.1 layout at 833 ps,-25.6,-1503.1,5.6,0,0,7286,"release 1.1 routed database timed at 833 ps with signoff --only slack,clocks,sdc; 229 of 16916 endpoints fail, all in the white and guided lanes' adder trees, none at ports, SRAMs or clock gates; views found timed on the router's extraction (16% more capacitance)"
019-grade-1200-signoff,2026-12-21,7e049f4,full sign-off,17.1,0,5.4,0,0,7353,"1.2 GHz grade at its own period with the 1.1 flow and RTL; SIGNOFF PASS hoodoo_rmd_1200 30 passed, recorded; SLVT 9.3%; workload 31.0 mW (56.6 mW with 3.2 mW added a SRAM), IR 1.41%; SS model minimum period 815.9 ps; own checks pass after the floorplan check follows CKINV cells"
020-release-1.2,2026-12-21,d146eb1,full sign-off (release) of both grades,17.1,0,5.4,0,0,7353,"SIGNOFF PASS hoodoo_rmd 31 passed and SIGNOFF PASS hoodoo_rmd_1200 31 passed, with --release and the lock compared, from a clean clone; rebuilt 5 of 5, record 21 of 21, faults 2 of 2 and goals 6 of 6 in both; own checks pass on both; DEFs equal to runs 016 and 019; CI 5 passed in 8 min 2 s; the figures are the 1.2 GHz grade's, those of the 1.125 GHz grade are run 016's"
021-eco1-signoff,2026-12-21,92bd83e,full sign-off of the metal-only change,30.4,0,5.6,0,0,7286,"SIGNOFF PASS hoodoo_rmd_eco1 31 passed, recorded; 4 spares of decoder group 0 rewired, 11 changed and 4 new nets, frozen 0 changes, cells added/removed/moved/resized 0; keep-out cleared one corner-spacing marker in round 2; drop path +264.1 to +217.3 ps at SS, counter +155.7 to +157.0 ps setup, +33.9 ps hold; slack, power and IR equal to the tape-out's"
022-eco1-1200-signoff,2026-12-21,92bd83e,full sign-off of the metal-only change,17.1,0,5.4,0,0,7353,"SIGNOFF PASS hoodoo_rmd_1200_eco1 31 passed, recorded; 5 spares of decoder group 0 rewired, 10 changed and 5 new nets, frozen 0 changes, cells added/removed/moved/resized 0; keep-outs stuck at 4 violations, regular neighbours cleared 3 then 1 marker in rounds 2 and 3, clock net unchanged; drop path +226.1 to +179.2 ps, counter +120.1 to +118.9 ps setup, +35.4 ps hold"
023-release-1.3,2026-12-21,4778227,full sign-off (release) of all four layouts,17.1,0,5.4,0,0,7353,"SIGNOFF PASS hoodoo_rmd 31, hoodoo_rmd_eco1 32, hoodoo_rmd_1200 31 and hoodoo_rmd_1200_eco1 32 passed, with --release and the lock compared, from a clean clone; frozen 0 changes and goals 10 of 10 in both changes; record 21 of 21 in all four; own checks pass; all four DEFs equal to runs 016, 019, 021 and 022; the figures are the 1.2 GHz change's"
024-bench-at-two-pixels,2026-12-21,34326fc,bench at two pixels a cycle,,,,,,,"changed RTL of release 1.3 at 2 (hoodoo_rmd_x2) against 1 (hoodoo_rmd_eco1), twelve bench runs pass at both; lock, design and bench 3 passed, SIGNOFF PARTIAL; 1,975 pixels per kcycle (goal 1,939), latency 36, 36 mid-row and 35 at a row end, in_ready gap 3; at 1 987, 38, 34 and 38, gap 8; workload SRAM counts equal at both values, so every SRAM is read about twice as often per cycle"
025-x2-trial-synthesis-outline,2026-12-21,34326fc,synthesis,-110.5,-12616.0,,,,14240,"derivative at two pixels a cycle: 62,876 cells, 10,491 registers, 14,239.5 um2 with the SRAMs; lane check fails on the one-lane netlist; outline 310 rows, core 334.80 x 83.70 um, die 343.44 x 85.86 um (29,487.8 um2), 54.0% planned"
026-x2-floorplan-placement,2026-12-21,868a444,global placement,-8.8,-38.9,-2.8,,,,"derivative floorplan with the packer in the guided channel (86.2 um) and the output pins beneath it; 21 spare groups; placed setup within 1% of the period, no RTL change"
027-x2-signoff,2026-12-21,1786f65,full sign-off,38.4,0,5.2,0,0,10119,"SIGNOFF PASS hoodoo_rmd_x2 30 passed, recorded, first run; own checks pass; 68,983 placed cells, SLVT 10.2%, workload 49.3 mW of it 15.4 mW SRAMs (73.3 mW with 3 mW a SRAM added), IR 1.70%; SS model minimum period 851.7 ps; global route 14 edges over adjusted capacity with free tracks"
028-released-layouts-rebuilt,2026-12-21,ed68c41,GDS of the four released layouts,,,,,,,"clean clone, empty build folder: DEFs 2136ba44, 42498b0c, a5ba99b6 and 23ef6016, equal to runs 016, 019, 021 and 022; tape-out hash checks pass in both changes"
029-x2-clean-clone,2026-12-21,e94e059,full sign-off from a clean clone,38.4,0,5.2,0,0,10119,"SIGNOFF PASS hoodoo_rmd_x2 30 passed, record 21 of 21, DEF 8cfa1282 equal to run 027, own checks pass, 25 min 46 s; CI 5 passed in 6 min 16 s"
030-parent-timing,2026-12-21,c3fb60c,flat timing in a test parent,38.4,0,5.2,,,,"hoodoo_rmd_x2 and hoodoo_rmd_eco1 timed flat from the views: register-to-register within 0.22 ps of sign-off, hold at FF +5.23 and +5.56 ps unchanged; port nets unannotated by read_spef -path (up to 48.0 ps setup too kind, 24.1 ps hold too harsh), now written as a parent SPEF; the models' clock-to-output arcs are nominal, so the parent derates the instance; models within 0.6 ps of the stitched parent but out_ready at SS in x2 (5.2 ps harsher)"
031-release-1.4,2026-12-21,f6a915e,release sign-off of five layouts,38.4,0,5.2,0,0,10119,"clean clone, --release: SIGNOFF PASS hoodoo_rmd 31, hoodoo_rmd_eco1 32, hoodoo_rmd_1200 31, hoodoo_rmd_1200_eco1 32, hoodoo_rmd_x2 31 passed; die goal 29,488 um2 within 29,480 to 29,495; DEFs 2136ba44, 42498b0c, a5ba99b6, 23ef6016 and 8cfa1282 unchanged; project checks pass on all five"
032-compact-synthesis-outline,2026-12-21,49b5e33,first synthesis and outline,,,,,,6822,"compact layout at one pixel a cycle on the changed copy: 43,266 cells, 6,821.6 um2 after scan; at 65% 256 rows, core 276.48 x 69.12 um, die 285.12 x 71.28 um (20,323 um2, goal at most 20,700)"
033-compact-floorplans,2026-12-21,49b5e33,global route of three floorplans,-4.1,-11.2,-6.9,18,,7093,"placed setup at SS: A (channels by area) -16.8 ps, B (even fill, taken) -4.1 ps, 0.60 density on B -18.3 ps; global route over adjusted capacity: A 26, B 18, C (packer region) 59 edges; row shift, routability target and M6 pitch tried against the overflow (27, 15, 20 edges), none taken"
034-compact-signoff,2026-12-21,8ba72b1,full sign-off,26.3,0,5.7,18,0,7272,"SIGNOFF PASS hoodoo_rmd_compact 30 passed, --record; die 20,323 um2, setup +26.3 / hold +5.7 ps, 28.5 mW, IR 1.42%, SLVT 3.7%; own checks pass; parent timing: register paths as sign-off, hold at FF +5.73 ps, models within 0.8 ps"
035-released-layouts-rebuilt,2026-12-21,8291993,final DEFs of five layouts from a clean clone,,,,,,,"after the configuration settings changed: DEFs 2136ba44, 42498b0c, a5ba99b6, 23ef6016 and 8cfa1282 equal to their records by make released-def; own checks of both changes pass against the tape-out plan's 54%; the comparison fails on a changed DEF"
036-release-1.5,2026-12-21,9ce2495,release sign-off of six layouts,26.3,0,5.7,18,0,7272,"clean clone, --release: SIGNOFF PASS hoodoo_rmd 31, hoodoo_rmd_eco1 32, hoodoo_rmd_1200 31, hoodoo_rmd_1200_eco1 32, hoodoo_rmd_x2 31, hoodoo_rmd_compact 31 passed; both grades' first sign-off commands killed for memory beside three flows and rerun alone; DEFs 2136ba44, 42498b0c, a5ba99b6, 23ef6016, 8cfa1282 unchanged, compact dc850c94 equal to run 034; CI 5 passed in 5 min 49 s"
037-eco2-trial-synthesis,2026-12-22,d44602a,synthesis of the changed copy,,,,,,,"1.125 GHz 43,266 to 43,530 cells, 8,138 to 8,168 registers, 81 to 82 clock gates; 30 new registers in the decoder and packer, none of 1.3 missing or renamed; 1.2 GHz 43,612 to 43,430 cells, the same registers"
038-eco2-layout,2026-12-22,2397801,ECO layout of both changes,22.3,0,6.4,,0,,"router's timing at 1.125 / 1.2 GHz: setup +22.3 / +14.1, hold at FF +6.4 / +6.1 ps; routing with every other net held stalled at 15 to 87 violations; incremental route 0 violations but -631 ps until the new cells were placed again by wire length; the router moved 87 + 3 clock and 47 + 1 clock untouched nets"
039-eco2-signoff,2026-12-22,2397801,full sign-off of both changes,30.4,0,5.1,,0,7355,"SIGNOFF PASS hoodoo_rmd_eco2 31 and hoodoo_rmd_1200_eco2 31 passed with --record; setup +30.4 / +17.6, hold at FF +5.1 / +5.3 ps, 29.04 / 31.14 mW, IR 1.34% / 1.42%; own checks pass but eco2-wiring; parent timing as sign-off on both, the 1.2 GHz grade's first"
040-release-1.6-first-run,2026-12-22,e344cf8,release sign-off of both grades and their changes,17.1,0,5.2,,0,7355,"clean clone, --release: SIGNOFF PASS hoodoo_rmd 31, hoodoo_rmd_eco1 32, hoodoo_rmd_1200 31, hoodoo_rmd_1200_eco1 32; SIGNOFF FAIL hoodoo_rmd_eco2 (rebuilt, faults) and hoodoo_rmd_1200_eco2 (faults); the 1.125 GHz change rebuilt as f7d78a7a, not da80d4e6; the changes' routed netlist was never built, so the SRAM gate fault and four project checks could not run"
041-eco2-signoff-clean-build,2026-12-22,fc67d21,full sign-off of the 1.125 GHz change from a clean build,30.3,0,5.2,,0,7355,"DEF f7d78a7a; SIGNOFF PASS hoodoo_rmd_eco2 31 passed with --record; setup +30.3 / +264.0 / +370.4, hold +9.9 / +7.5 / +5.2 ps, 29.04 mW, IR 1.34%; own checks pass but eco2-wiring (181 nets routed again with the same pins, 5 clock nets); parent timing as sign-off"
042-release-1.6,2026-12-22,fc67d21,release sign-off of eight layouts,17.1,0,5.2,,0,7355,"clean clone, --release: SIGNOFF PASS hoodoo_rmd 31, hoodoo_rmd_eco1 32, hoodoo_rmd_eco2 32, hoodoo_rmd_1200 31, hoodoo_rmd_1200_eco1 32, hoodoo_rmd_1200_eco2 32, hoodoo_rmd_x2 31, hoodoo_rmd_compact 31 passed; project checks pass but eco2-wiring on both changes (181 nets routed again with the same pins, 5 of them clock nets, and 39 with 1); six released DEFs unchanged, changes f7d78a7a and 641df27d equal to runs 041 and 039"
043-eco2-logic-cut,2026-12-22,ed3313b,logic edit of both changes,,,,,,,"cones cut at equal nets: 341 / 342 cells added (541 / 544 in 1.6), 169 / 160 removed, 54 / 53 start nets reused, 2 / 4 buffered; trial synthesis 368 / 370 cells of logic that differs; proved equal to the changed RTL on both; forced wrong cut stops the edit"
044-eco2-rework-layout,2026-12-22,4085ffa,route and repair of both changes (trial builds),2.3,0,5.5,,,,"scratch route of every changed net with the rest held: 0 router violations, then 303 / 211 / 222 markers at the splice (not taken); tap through a BUFx4 by arrival, leaf flops among their leaves, cells off held M1/M2 sites, branches of clock nets routed held, incremental route from old wiring: skew at SS 36.0 / 26.3 (start 35.8 / 26.3) on the router's extraction, 5 / 33 start nets routed again with the same pins (181 / 39 in 1.6)"
045-eco2-rework-signoff,2026-12-22,ddeb6d1,full sign-off of both changes,14.0,0,4.8,,0,7317,"SIGNOFF PASS hoodoo_rmd_eco2 31 and hoodoo_rmd_1200_eco2 31 passed with --record after a first run failed clocks at 1.2 GHz (CRC clock slew 61.9 ps at TT, gate resized to ICGx6p67DC); skew 33.6 / 23.7, port skew 18.7 / 12.1, max_clock_tree_path 278.9 / 257.6; setup +14.0 / +17.1, hold at FF +4.8 / +5.3 ps; 28.95 / 31.13 mW; own checks pass but eco2-wiring (4 and 31 start nets routed again with the same pins); parent timing as sign-off"
046-release-1.7,2026-12-22,5e55e23,release sign-off of eight layouts,14.0,0,4.8,,0,7317,"clean clone, --release: SIGNOFF PASS hoodoo_rmd 31, hoodoo_rmd_eco1 32, hoodoo_rmd_eco2 32, hoodoo_rmd_1200 31, hoodoo_rmd_1200_eco1 32, hoodoo_rmd_x2 31, hoodoo_rmd_compact 31; SIGNOFF FAIL hoodoo_rmd_1200_eco2 on rebuilt (setup repair of the placed change swapped one more cell, DEF af6abe43 against 19e1b1f1); six earlier DEFs unchanged, 1.125 GHz change equal to run 045"
047-latency-bound,2026-12-23,f56923a,bench at both sizes,,,,,,,"locked bench measures the bound under the requirement's condition; packer's almost-full flag rises on an output stall's backlog (status word let through only with out_ready high, after review row L1): early_header worst 38 (was 41), stall sweep 0 of 121 over 40 at both sizes (release 1.7: 20 and 4); input_gaps still 605 / 606 words over 40, worst 107 / 153"
048-back-end-advance,2026-12-23,3080368,bench at both sizes,,,,,,,"back end steps on flow, guided stream and SRAM accesses on the front's tokens, no wait for the pair after the last needed one: input_gaps 0 words over 40, worst 35 at both sizes; workload 32 mid-row and 36 at a row end (was 34 and 38), 987 and 1,975 pixels per kcycle; control mutants 14 of 20"
049-latency-mend-layouts,2026-12-23,3080368,full sign-off of eight layouts,14.1,0,3.5,,0,10187,"every layout from the mended RTL: SIGNOFF PASS hoodoo_rmd 30, hoodoo_rmd_1200 30, hoodoo_rmd_eco1 31 (metal-only change again, new plans), hoodoo_rmd_eco2 30 and hoodoo_rmd_1200_eco2 30 (laid out whole), hoodoo_rmd_x2 30, hoodoo_rmd_compact 30; hoodoo_rmd_1200_eco1 not built, one corner-spacing marker beside the counter after three plans; whole-layout runs of both 1.3 changes failed goals (metal-only limits); x2 output pins one pitch west"
050-eco1-1200-plan,2026-12-23,8b9847c,full sign-off of the 1.2 GHz metal-only change,14.1,0,5.0,,0,7386,"new plan: the new term ANDed in at pin C of the OA211 ahead of the counter (tap _040497_, the complement of pending_drop), since run 049's plans at the counter's AO32 left a corner-spacing marker that sign-off's routing check alone confirmed on the spliced DEF; three routing rounds, 10 changed and 5 new nets; DEF 33adb182; SIGNOFF PASS hoodoo_rmd_1200_eco1 31 passed with --record; new nets' setup +191.5 ps, counter's hold at FF +36.0 ps as before"
051-release-1.8,2026-12-23,62e033b,release sign-off of eight layouts,14.1,0,3.5,,0,10187,"clean clone, --release: SIGNOFF PASS hoodoo_rmd 31, hoodoo_rmd_eco1 32, hoodoo_rmd_eco2 31, hoodoo_rmd_x2 31, hoodoo_rmd_1200 31, hoodoo_rmd_1200_eco1 32, hoodoo_rmd_1200_eco2 31, hoodoo_rmd_compact 31 passed; project checks pass on all eight; every DEF equal to its recorded run (49 and 50); 86 min with two chains side by side"
052-mutant-proofs,2026-12-23,34d1402,mutant proofs,,,,,,,"make mutant-proofs and mutant-proofs-other pass again on the mended RTL (slots_cfa, slots_chroma, white_window, white_slot; the white ones at both sizes): the RTL's clocked assertions left out of the proof model, the white harnesses on the lanes' new ports, every inside position compared with the centre's slot (white_slot failed with positions 0 and 2 alone)"
053-parent-timing,2026-12-23,c5bcbfa,flat timing in a test parent,,,3.5,,,,"make parent-timing on hoodoo_rmd_1200, hoodoo_rmd_eco1, hoodoo_rmd_1200_eco1, hoodoo_rmd_eco2 and hoodoo_rmd_1200_eco2: every endpoint more than 1 ps from sign-off starts at a port; flat hold at FF +4.97, +6.08, +4.97, +4.63, +3.54 ps"
054-hold-monitor,2026-12-23,a111f6f,bench with the hold monitor,,,,,,,"tests/hold_monitor.sv bound into every read capture: 0 overwrites and 0 underflows over 133 runs a size (12 bench runs and 121 stall sweep cases); two planted faults caught by make hold-monitor-fault; both targets in CI (about 45 s and 30 s from clean)"
055-white-hold-proof,2026-12-23,573409e,white hold register proof,,,,,,,"make white-hold-proof: the white capture hold register never loads at one pixel a cycle (PDR, and k-induction at depth 2 with five asserted invariants, each under 1 s); the same harness fails at two pixels a cycle, covers reach a take at both sizes and a hold load at two; in CI, 15 s"
056-gate-monitor,2026-12-23,ea14e01,bench with the gate monitor,,,,,,,"tests/gate_monitor.sv bound into the white and guided lanes: 0 errors over 133 runs a size; survivors 92, 98 and 103 of the release 1.8 mutant draw, as three patches, each caught by make gate-monitor-fault with its lane and stage; both targets in CI (about 60 s and 40 s)"
057-signature-queue-proof,2026-12-23,846362b,signature queue proof,,,,,,,"make signature-proof (bound 6, one pixel a cycle): PDR undecided at frame 53 after 1 h; signature-proof-other (bound 8): undecided at frame 35 after 30 min; signature-cover reaches 6 at step 103; signature-bound-fault fails at step 103 with the bound at 5; the depth stays unproved"
058-signature-queue-induction,2026-12-23,a4fa77e,signature queue induction,,,,,,,"make signature-induction: ghost descriptors, a count of stripe ends in flight and timing lemmas, all asserted; base case holds to depth 24, the induction step fails on the close rule (a cut closes a stripe without an advance); the depth stays unproved"
