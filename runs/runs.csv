run,date,commit,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,note
01_first_synthesis,2026-12-20,5ceafd1,synthesis,-1,,,,,2939,22647 cells and 4628 registers; slack is the synthesis estimate of the layout
02_first_mutants,2026-12-20,bdd2347,bench,,,,,,,25 of 30 mutants and 13 of 20 in control caught against bars of 26 and 14
03_trial_placement,2026-12-20,bf41608,placement,84.5,0,3.2,,,10648,die 174.96 x 116.64 um; 54.0% at the start of placement; ideal clocks; shift mode +8973.5 ps
05_testbench,2026-12-20,80c4cf9,bench,,,,,,,ten runs pass; coverage 99.1% lines and 98.5% branches; mutants 27 of 30 and 16 of 20
06_first_signoff,2026-12-20,37b19e3,signoff,48.9,0,5.3,0,0,3800.1,FAIL on ir (5.21% VDD and 6.26% VSS at 65.5 mW) and rtl (miss registers declared [45:5] paired by name); record had no file
07_denser_mesh,2026-12-20,08b2572,signoff,100.4,0,10.3,0,0,3766.4,PASS; M8 and M9 rails every 6.25 um and M7 pairs every 5.4 um; SRAM views without placeholder power; IR 1.03% VDD and 1.19% VSS at 29.9 mW
08_own_checks,2026-12-20,08b2572,signoff,,,,,,,scan 8 chains; no unknown control output; utilization 54.33%; SLVT 3.61%; idle 5.23% of peak
09_clean_signoff,2026-12-20,c6fd373,signoff,100.4,0,10.3,0,0,3766.4,make signoff from a clean checkout: SIGNOFF PASS and own checks pass; 25 min 11 s
10_gate_checks,2026-12-20,e0de2a1,bench,,,,,,,ten runs pass; mutants 27 of 30 and 17 of 20 with 97 caught; 105 and 108 caught by the control unit testbench only
11_closure,2026-12-20,1c5c666,signoff,86.3,0,9.3,0,0,3744.3,PASS with the new limits; scan_en timed in shift; register skew 16.3 ps; 1310 hold buffers; supply pins under the bumps; IR 1.02% VDD and 1.18% VSS
12_release_signoff,2026-12-20,07da127,signoff,86.3,0,9.3,0,0,3744.3,signoff --release: SIGNOFF PASS with nothing open; record 21 of 21 equal
13_clean_release,2026-12-20,07da127,signoff,86.3,0,9.3,0,0,3744.3,make signoff from a clean checkout of the release commit: SIGNOFF PASS; own checks and views check pass; 28 min 23 s
14_eco1,2026-12-21,e6f315f,signoff,83.5,0,9.3,0,0,3756.1,"ECO 1 on the 1.0 database: 113 cells added, 11 removed, none moved, 261 nets rerouted; 28 passed, goals (rerouted bound 250, now 263) and record (no ECO row yet) failed; own checks and views check pass"
15_eco1_record,2026-12-21,030a14f,signoff,83.5,0,9.3,0,0,3756.1,"signoff --record on the ECO configuration: SIGNOFF PASS, 29 passed, 19 figures written for cmp_unit_eco1"
16_eco1_release,2026-12-21,dbc8893,signoff,83.5,0,9.3,0,0,3756.1,"signoff --release on the ECO configuration: SIGNOFF PASS with nothing open, 30 passed, record 21 of 21 equal"
17_clean_release,2026-12-21,dbc8893,signoff,83.5,0,9.3,0,0,3756.1,make signoff from a clean clone: SIGNOFF PASS for 1.0 (28 passed) and ECO 1 (29 passed); own checks views check and equivalence pass; 57 min 19 s
18_grade_start,2026-12-21,4d299c0,signoff extraction,-27.5,-249.3,9.3,,,3756.1,the 1.1 layout timed at 1.0 ns: 17 endpoints fail in cycle M and the unpacker-to-source path
19_grade_first,2026-12-21,4d299c0,route,98.9,0,9.3,0,0,,first grade layout at 1.0 ns; 1280 SLVT cells (4.85%) of which 26 scan flops; slack from sign-off extraction
20_grade_recover,2026-12-21,3704548,route,32.9,0,9.7,0,0,,scan flops barred from SLVT and spare slack given back in the ECO stage: 375 SLVT cells (1.42%)
21_grade_signoff,2026-12-21,3704548,signoff,33.1,0,9.7,0,0,3725.0,first whole sign-off of the grade: 27 passed; electrical (scan_en port buffer) and record failed; views check failed abstract_same (pins moved)
22_grade_signoff,2026-12-21,358a3ce,signoff,32.7,0,8.9,0,0,3727.6,scan_en buffered and pins copied from 1.0: 28 passed and only record failed; own checks pass; views check 18 of 18 once implant obstructions are set aside; 244 SLVT cells (0.92%)
23_grade_record,2026-12-21,358a3ce,signoff,32.7,0,8.9,0,0,3727.6,"signoff --record on the grade's configuration: SIGNOFF PASS, 28 passed, 19 figures written for cmp_unit_1ghz"
24_grade_release,2026-12-21,2c250f0,signoff,32.7,0,8.9,0,0,3727.6,"signoff --release on the grade's configuration: SIGNOFF PASS with nothing open, 29 passed, record 21 of 21 equal"
25_clean_release,2026-12-21,2c250f0,signoff,32.7,0,8.9,0,0,3727.6,"make signoff from a clean clone: SIGNOFF PASS for 1.0 (28 passed), 1.1 (29) and 1.2 (28); own checks, views checks and equivalence pass; DEFs byte-identical; 83 min 8 s"
26_spare_trial,2026-12-21,6e14a96,signoff,61.7,0,9.6,0,0,,first spare clusters (23 of 19 cells): routed with the flow's extraction; sign-off stopped after drc with 20 checks passed; the review then found 12 faults
27_spare_signoff,2026-12-21,7320ac4,signoff,63.2,0,9.0,0,0,3851.1,"reworked clusters (31 of 21 cells; 651 spares, 2.90%): 28 passed and only record failed; own checks, spare report, equivalence and views check 18 of 18 pass"
28_spare_record,2026-12-21,6bf46fc,signoff,63.2,0,9.0,0,0,3851.1,"signoff --record on release 1.3's configuration: SIGNOFF PASS, 28 passed, 19 figures written for cmp_unit_spare"
29_spare_release,2026-12-21,740b1df,signoff,63.2,0,9.0,0,0,3851.1,"signoff --release on release 1.3's configuration: SIGNOFF PASS with nothing open, 29 passed, record 21 of 21 equal"
30_spare_clean_release,2026-12-21,740b1df,signoff,63.2,0,9.0,0,0,3851.1,"make signoff from a clean clone: SIGNOFF PASS for 1.0 (28 passed), 1.1 (29), 1.2 (28) and 1.3 (28); own checks, spare report, views checks and equivalence pass; DEFs byte-identical; 115 min 13 s"
31_eco2_signoff,2026-12-21,b0cf8f7,signoff,63.2,0,9.0,0,0,3851.1,"ECO 2 metal-only on release 1.3: 29 passed and only record failed (no row yet); 0 cells added/removed/resized/moved; 10 nets rerouted; masks M1-M6 and V1-V5; own checks, spare report, mask list, views check 18 of 18 and equivalence pass"
32_eco2_record,2026-12-21,38c51a9,signoff,63.2,0,9.0,0,0,3851.1,"signoff --record on release 1.4's configuration: SIGNOFF PASS, 29 passed, 19 figures written for cmp_unit_eco2"
33_eco2_release,2026-12-21,423bc0a,signoff,63.2,0,9.0,0,0,3851.1,"signoff --release on release 1.4's configuration after a rebuild on a new machine: SIGNOFF PASS with nothing open, 30 passed, record 21 of 21 equal; 23 min 2 s"
34_eco2_clean_release,2026-12-21,423bc0a,signoff,63.2,0,9.0,0,0,3851.1,"make signoff from a clean clone: SIGNOFF PASS for 1.0 (28 passed), 1.1 (29), 1.2 (28), 1.3 (28) and 1.4 (29); own checks, spare reports, mask list, views checks and equivalence pass; final DEFs match by MD5; 159 min 15 s"
35_clean_after_release,2026-12-21,6eb74a6,signoff,63.2,0,9.0,0,0,3851.1,"make signoff from a clean clone after the CI change: SIGNOFF PASS for all five releases (28, 29, 28, 28, 29 passed); own checks pass; final DEFs equal run 34's byte for byte; 147 min 50 s"
36_compact_trial,2026-12-21,2a4f9f7,signoff,76.7,0,10.3,0,0,3806.8,"trial of the compact floorplan (uncommitted first version on 2a4f9f7): placed +75.6 ps, global route with no overflow; sign-off 28 passed, only record failed (no row yet); 25 clusters of 1.3's script"
37_compact_spares,2026-12-21,02a1e5a,signoff,53.7,0,8.4,0,0,3828.6,"2.0 with the spare settings (always-on flop, channel reach, rings closed in the ECO stage): sign-off 28 passed, only record failed; 2 walker registers in bank channel 1 out of a spare's reach"
38_compact_signoff,2026-12-21,12f3b6b,signoff,134.4,0,7.7,0,0,3830.7,"2.0 with the bank channels clear while legalizing: sign-off 28 passed, only record failed (no row yet); own checks, spare reports, equivalence and floorplan check pass; views check 16 of 17 (liberty_SS: rst_n 9.3 ps over the 5 ps bound), then 17 of 17 with the views timed as sign-off times tied gate inputs (f53ad98)"
39_compact_record,2026-12-21,303be08,signoff,134.4,0,7.7,0,0,3830.7,"signoff --record on release 2.0's configuration: SIGNOFF PASS, 28 passed, 19 figures written for cmp_unit_compact; 15 min 37 s"
40_compact_release,2026-12-21,1cccd27,signoff,134.4,0,7.7,0,0,3830.7,"signoff --release on release 2.0's configuration: SIGNOFF PASS with nothing open, 29 passed, record 21 of 21; 18 min 9 s"
41_compact_clean_release,2026-12-21,1cccd27,signoff,134.4,0,7.7,0,0,3830.7,"make signoff from a clean clone: SIGNOFF PASS for 1.0 (28 passed), 1.1 (29), 1.2 (28), 1.3 (28), 1.4 (29) and 2.0 (28), records 21 of 21; own checks, spare reports, mask list, views checks and equivalence pass; final DEFs of 1.0 to 1.4 match run 32's MD5 sums; 111 min 54 s in three lanes"
42_power_breakdown,2026-12-21,61c9987,breakdown,,,,,,,"power by group at SS in the peak and idle windows: 1.4 8.373 and 0.460 mW, 2.0 8.162 and 0.571 mW in the standard cells (sign-off extraction); the clock network is 63% of 2.0's peak; the breakdown fails on a layout without activity"
43_lp_tree_trials,2026-12-21,4e51356,cts,60.2,0,6.9,,,,"release 2.1 at the clock tree, placement wires: register gates from synthesis (485 of 3 to 6 bits as ICGx4 LVT: 6.669 mW; as ICGx1 RVT: 6.937 mW; 104 of 8 to 64 bits: 6.318 mW peak, 0.432 idle, 0.092 leakage) against 2.0's 8.033, 0.379 and 0.059 mW; figures are of 43c"
44_lp_layout,2026-12-21,4e51356,final,59.4,0,8.7,0,0,,"43c to GDS with setup repair on global routes kept to paths under its margin: 6.436 mW peak, 0.502 idle (misses 0.466), leakage 0.094 mW (LVT 0.057); 2,359 hold buffers; flow extraction"
45_lp_rvt_tree,2026-12-21,4e51356,final,53.0,0,9.0,0,0,,"RVT tree and slack above 35 ps given back: 6.428 mW, 0.411 idle, leakage 0.082 with 263 cells taken to SLVT by the recovery; flow extraction"
46_lp_recover_no_slvt,2026-12-21,4e51356,final,51.7,0,9.1,0,0,,"SLVT barred in the recovery: leakage 0.079 mW, since the repair after the RVT tree sized all cells together and took 610 to SLVT; flow extraction"
47_lp_few_cells_cts,2026-12-21,4e51356,final,47.2,0,9.0,0,0,,"repair after the tree kept to paths under its margin: 4 SLVT cells, leakage 0.065 mW, idle 0.463 mW with the port buffers BUFx2 again; flow extraction"
48_lp_port_buffers,2026-12-21,4e51356,final,48.4,0,9.2,0,0,,"port buffers as HB1xp67: 6.391 mW peak, 0.399 idle, leakage 0.066 mW, 6 SLVT cells, 2,815 hold buffers; flow extraction; went to sign-off as run 49"
49_lp_trial_signoff,2026-12-21,4e51356,signoff,54.8,0,8.75,0,0,3686.6,"sign-off of run 48's layout: 28 passed, only record failed (no row yet); 28.07 mW against the goal of 29.1; the review found its 6 SLVT cells not needed"
50_lp_record,2026-12-22,8253a1f,signoff,45.8,0,8.75,0,0,3686.6,"release 2.1's layout (SLVT taken back to LVT in the ECO stage), signoff --record: SIGNOFF PASS, 28 passed, 19 figures for cmp_unit_compact_lp; 28.06 mW, leakage 0.066 mW, idle 0.400 mW (own check), 0 SLVT, 2,815 hold buffers; 25 min 22 s"
51_lp_release,2026-12-22,d7800ee,signoff,45.8,0,8.75,0,0,3686.6,"signoff --release on release 2.1's configuration: SIGNOFF PASS with nothing open, 29 passed, record 21 of 21; 32 min 52 s beside run 52"
52_lp_clean_release,2026-12-22,d7800ee,signoff,45.8,0,8.75,0,0,3686.6,"make signoff from a clean clone: SIGNOFF PASS for 1.0 (28 passed), 1.1 (29), 1.2 (28), 1.3 (28), 1.4 (29), 2.0 (28) and 2.1 (28), records 21 of 21; own checks, spare reports, mask list, views checks and equivalence pass; final DEFs of 1.0 to 1.4 match run 32's MD5 sums, 2.0's run 38's, 2.1's run 50's; 168 min 36 s in three lanes of 5 cores"
53_dropin_trace,2026-12-22,0abeeb9,trace,,,,,,,"clock path trace of 2.0 and 2.1 by part of the tree at SS and FF with and without derates: 105 ps from three more levels and RVT buffers below the root gate; scan-hop hold buffers by branch pair (2.1: 877 of 1,538 between two register gates)"
54_dropin_trials,2026-12-22,6ce0ccd,cts,,,,,,,"trials of the tree on 2.1's and 2.2's placements: register gates copied by cluster as leaves, LVT tree and mux, copies sized by load (r2: 294.9 ps at SS, 141.3 ps at FF, 24.1 ps skew against 2.0's 301.1, 141.9, 13.5); three attempts at the west inputs' setup in the views (285.2, 275.9, 255.8 ps against 2.0's 256.6)"
55_dropin_trial_signoff,2026-12-22,6ce0ccd,signoff,46.8,0,8.22,0,0,3579.5,"r2's layout, signoff --record: SIGNOFF PASS, 28 passed, goals 9 of 9 (latency 263.0 ps, skew 24.4 ps, 27.97 mW); views failed west inputs' setup at SS, so the layout changed and the record was renewed in run 56"
56_dropin_record,2026-12-22,e3e0f77,signoff,47.5,0,8.54,0,0,3591.5,"release 2.2's layout, signoff --record: SIGNOFF PASS, 28 passed, 19 figures for cmp_unit_compact_dropin; 28.03 mW, latency 263.5 ps, skew 22.8 ps, idle 0.366 mW and leakage 0.0665 mW (own check), 0 SLVT, 1,539 hold buffers (232 on scan hops); views check 20 of 20; 26 min"
57_dropin_release,2026-12-22,7b21932,signoff,47.5,0,8.54,0,0,3591.5,"signoff --release on release 2.2's configuration (code of 8c2274c): SIGNOFF PASS with nothing open, 29 passed, record 21 of 21; 51 min beside run 58; CI alone on 8c2274c: 48 of 48 in 750 s"
58_dropin_clean_release,2026-12-22,8c2274c,signoff,47.5,0,8.54,0,0,3591.5,"make signoff from a clean clone: SIGNOFF PASS for 1.0 (28 passed), 1.1 (29), 1.2 (28), 1.3 (28), 1.4 (29), 2.0 (28), 2.1 (28) and 2.2 (28), records 21 of 21; own checks, spare reports, mask list, views checks, hold census and equivalence pass; final DEFs of 1.0 to 2.2 match their recorded MD5 sums; 2 h 53 min 36 s in four lanes of 3 cores; load up to 22.6 while run 57 shared the machine, 14.1 after"
59_wide_trials,2026-12-22,4c57ae0,trial,72.1,0,,1,,,"release 3.0's trial: synthesis 19,669 cells; bench passes unchanged (walk 3.0, expand 0.25), cmp_cache fully covered, own mutants 8 of 8 killed; placement with the data channel open (6 spare clusters in it, 32 in all, 3.42%) and blocked (28, 2.99%); cycle R +112.8 ps at placement against 2.2's +158.9; macro clock buffers at the pins (rows 24 ps early, 3 ps and -11 ps with 2.2's taps); placed grid's IR 1.02% and 1.07% at 0.63 V"
60_wide_layout,2026-12-22,a90ab51,signoff,56.8,0,8.89,0,0,3600.4,"release 3.0's first layouts: sign-off found the SRAM derates naming the bank macro (fixed, every release's final DEF unchanged), then 27 passed and the skew goal failed (31.7 ps against 25) with the rows' buffers fed straight from the tap; 26.73 mW"
61_wide_record,2026-12-22,99dd446,signoff,66.6,0,9.24,0,0,3630.3,"release 3.0's layout (feed buffers for the rows, clock leaf trim at the tree step and the ECO stage), signoff --record: SIGNOFF PASS, 28 passed, 19 figures for cmp_unit_wide; 26.50 mW, skew 23.8 ps, latency 274.3 ps, IR 1.12% and 1.19%, idle 0.230 mW and leakage 0.0679 mW (own check), 0 SLVT, 1,515 hold buffers (317 on scan hops, 0 on SRAM inputs); views check 17 of 17; final DEF md5 053a16c5"
62_wide_release,2026-12-22,972788e,signoff,66.6,0,9.24,0,0,3630.3,"signoff --release on release 3.0's configuration (layout of run 61, record of 972788e): SIGNOFF PASS with nothing open, 29 passed, record 21 of 21; 18 min on 8 cores"
63_wide_release_outline,2026-12-22,3e7adfa,signoff,66.6,0,9.24,0,0,3630.3,"signoff --release on release 3.0's configuration with the goal that holds the die to its outline (19,935 um2): SIGNOFF PASS with nothing open, 29 passed, goals 8 of 8, record 21 of 21; 17 min on 8 cores"
64_wide_clean_release,2026-12-22,3e7adfa,signoff,66.6,0,9.24,0,0,3630.3,"make signoff from a clean clone: SIGNOFF PASS for all nine releases (1.0 to 2.2 and 3.0), own checks, spare reports, mask list, views checks, hold censuses and equivalence pass; every final DEF at its recorded MD5 sum; 1 h 57 min 31 s in five lanes; load above 15 for about 90 s at the lanes' start (peak 18.1) and twice briefly at 15.0 to 15.5"
65_mend_first,2026-12-23,93a197d,signoff,59.3,0,8.57,0,0,3658.5,"release 3.1's first layout (3.0's recipe and outline, the mended RTL, 19,643 synthesized cells), signoff --record: SIGNOFF PASS, 28 passed; own idle-power check failed on leakage 0.0736 mW (limit 0.073): 2,249 LVT cells against 3.0's 1,713; views check: abstract byte-identical to 3.0's; the tests fail on 3.0's RTL"
66_mend_record,2026-12-23,56431f2,signoff,50.6,0,8.61,0,0,3644.9,"release 3.1's layout with the ECO stage's leakage recovery (margin 35 ps, SLVT barred), signoff --record: SIGNOFF PASS, 28 passed, 19 figures for cmp_unit_mend; 26.68 mW, skew 22.5 ps, latency 275.1 ps, IR 1.12% and 1.19%, idle 0.229 mW and leakage 0.0688 mW (own check), 0 SLVT, 1,473 hold buffers (293 on scan hops, 0 on SRAM inputs); views check 18 of 18 with the abstract byte-identical to 3.0's; final DEF md5 5c5b5aca"
67_mend_release,2026-12-23,b586eb2,signoff,50.6,0,8.61,0,0,3644.9,"signoff --release on release 3.1's configuration (layout of run 66, the flush cases at the end of the limits run): SIGNOFF PASS with nothing open, 29 passed, goals 8 of 8, record 21 of 21; 15 min on 8 cores; sign-off's mutants leave 3.0's seven survivors (26 of 30, 17 of 20)"
68_mend_clean_release,2026-12-23,c95b3d6,signoff,50.6,0,8.61,0,0,3644.9,"make signoff from a clean clone: SIGNOFF PASS for all ten releases (1.0 to 2.2, 3.0 and 3.1), own checks, spare reports, mask list, views checks, hold censuses, floorplan checks and equivalence pass; every final DEF at its recorded MD5 sum (3.1 5c5b5aca); 2 h 24 min 54 s; load peak 20.0 at the lanes' start"
69_mend23_new_layout,2026-12-23,18e85dd,layout,62.3,0,9.40,0,0,,"release 2.3's first try, not kept: 2.2's make rules on the patched RTL (19,394 synthesized cells), a new layout in 2.0's slot (the layout tool's slacks); three of 2.2's goals failed: L2 outputs' clock to output +49.3 ps against 2.0's at SS (bound 10), 329 hold buffers on scan hops (limit 319), 589 spares at 3.04%; its sign-off run was stopped and its rules were not committed"
70_mend23_eco,2026-12-23,5e12dbd,signoff,47.5,0,8.54,0,0,3595.6,"release 2.3, an ECO of 46 cells on 2.2's final layout, signoff --record: SIGNOFF PASS, 29 passed, frozen against 2.2's final DEF (46 added, 0 moved, removed or resized, 105 nets rerouted), 19 figures for cmp_unit_mend23; 28.03 mW, latency 263.5 ps, skew 22.8 ps, IR 5.3 and 6.4 mV, idle 0.366 mW, leakage 0.0665 mW, 1,539 hold buffers (232 on scan hops), 568 spares; three-step equivalence EQUIVALENT, NOT-EQUIVALENT on 2.2's layout and on 2.3's without the flush mend; views checks 20 of 20 against 2.2's and 2.0's views"
71_mend23_release,2026-12-23,dda9504,signoff,47.5,0,8.54,0,0,3595.6,"signoff --release -j 4 on release 2.3's configuration from a clean clone of dda9504: SIGNOFF PASS, 29 passed, goals 14 of 14, record 21 of 21, frozen 6 of 6; lock not applicable in the clone (no specification lock beside it), passed from the working checkout; final DEF md5 694f8b3e; CI 75 of 75 in 16 min 15 s on the same commit"
72_mend23_clean_release,2026-12-23,dda9504,signoff,47.5,0,8.54,0,0,3595.6,"make signoff from a clean clone: SIGNOFF PASS for all eleven releases (1.0 to 2.3, 3.0 and 3.1), own checks, spare reports, mask list, views checks, hold censuses, floorplan checks and equivalence pass; every final DEF at its recorded MD5 sum (2.3 694f8b3e); 2 h 8 min 54 s; load peak 18.5 at the lanes' start"
