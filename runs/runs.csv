run,date,commit,stage reached,WNS ps,TNS ps,worst hold ps,overflow,DRC count,cell area um2,cells
place_first,2026-12-25,f8836f4,placement,-63.4,-1060.8,29.4,0.0996,,17070,68101
synth_margin_180,2026-12-25,352dbab (working tree),synthesis,-249 (estimate),,,,,15352,67714
synth_margin_60,2026-12-25,352dbab (working tree),synthesis,-187 (estimate),,,,,15368,68435
place_margin_30,2026-12-25,352dbab (working tree),placement,10.3,0.0,24.1,0.0992,,17076,67804
place_close,2026-12-25,352dbab (working tree),placement,2.3,0.0,23.9,0.0995,,16953,66873
synth_lanes_5,2026-12-25,352dbab (working tree),synthesis,27 (estimate),,,,,16293,73904
route_place_first,2026-12-25,07e059f (working tree),final GDS,41.6,0.0,8.8,0,0,17235,76912
route_place_close,2026-12-25,07e059f (working tree),final GDS,33.6,0.0,7.7,0,0,17062,74659
signoff_first,2026-12-25,9d5661d,sign-off,42.1,0.0,10.0,0,664,17013,74834
signoff_pass,2026-12-25,0738503,sign-off,52.2,0.0,5.5,0,0,17005,74735
make_signoff_clean,2026-12-25,a361f84,sign-off,52.2,0.0,5.5,0,0,17005,74735
trial_ctr_wait,2026-12-26,437bdd0,sign-off (layout and timing groups only),39.3,0.0,8.4,0,0,17051,75220
route_overflow,2026-12-26,fd4632a,global route (stopped),,,,1 edge over the reserve,,,
signoff_electrical,2026-12-26,10bd6f8,sign-off (stopped after electrical failed),63.7,0.0,8.0,0,,16932,
release,2026-12-26,926828a,sign-off and hand-off views,63.7,0.0,11.3,0,0,16939,73956
release_repeat,2026-12-26,fa90160,sign-off (--release) and hand-off views,63.7,0.0,11.3,0,0,16939,73956
notch_edge_first,2026-12-26,1c56dae (working tree),detailed route,35.0 (global route),0.0,9.1 (global route),"1 edge over the reserve on M6, none with M6 at full capacity",276,,
notch_cut_48,2026-12-26,1c56dae (working tree),detailed route,22.8 (global route),0.0,11.3 (global route),0,414,,
notch_cut_72,2026-12-26,7696752,final GDS,33.4,0.0,10.8,0,0,17093,76086
signoff_spares_first,2026-12-26,7696752,sign-off (failed: structure and constrained),44.9,0.0,10.1,0,0,17093,76086
spares_check,2026-12-26,347f7d1,sign-off (structure and constrained only),,,,,,,
release_1_1,2026-12-26,409ea69,sign-off (--release) and hand-off views,65.4,0.0,9.9,0,0,17122,76267
eco1_top_layer,2026-12-26,13da20f (working tree),ECO detailed route (failed: 237456 violations),,,,,237456,17122,76267
eco1,2026-12-26,13da20f,ECO routed and finished,57.5,0.0,10.4,0,0,17122,76267
eco1_signoff_trial,2026-12-26,c49668e,sign-off of the ECO (failed: record only),65.4,0.0,9.9,0,0,17122,76267
eco1_record,2026-12-26,aa967e9 (working tree: record),sign-off of the ECO (--record) and own checks,65.4,0.0,9.9,0,0,17122,76267
release_1_2,2026-12-26,3179e8f,sign-off (--release) of 1.1 and the ECO and hand-off views,65.4,0.0,9.9,0,0,17122,76267
trial_p1000_retarget,2026-12-26,d4bef48,"1.0 ns plain retarget, placement",-99.6,-4078.6,23.5,,,17046,75285
trial_p1000_vt,2026-12-26,d4bef48,"1.0 ns Vt plan on the placement (2.5% SLVT)",0.5,0.0,,,,17046,75285
trial_p950_retarget,2026-12-26,d4bef48,"0.95 ns plain retarget, placement",-158.5,-13639.1,23.0,,,17069,74768
trial_p950_vt,2026-12-26,d4bef48,"0.95 ns Vt plan on the placement (3.7% SLVT)",0.7,0.0,,,,17069,74768
trial_p925_vt,2026-12-26,d4bef48,"0.925 ns Vt plan on the placement (12.3% SLVT; synthesis relaxed)",-54.6,-354.0,,,,17042,75530
trial_p900_vt,2026-12-26,d4bef48,"0.9 ns Vt plan on the placement (16.6% SLVT; synthesis relaxed)",-94.4,-3059.4,,,,16970,75130
trial_p900s_vt,2026-12-26,d4bef48,"0.9 ns SLVT in synthesis and Vt plan (22.6% SLVT; synthesis relaxed)",-99.2,-6669.3,,,,17000,76086
bench_hold_signoff,2026-12-26,f5c49de,"sign-off of 1.1 and the ECO from an empty build folder, held testbench",65.4,0.0,9.9,0,0,17122,76267
grade_pins_anew,2026-12-26,9a50493 (working tree before it),"1 GHz grade to sign-off, pins placed anew (frozen FAIL: 348 pins moved; 18.0% SLVT)",82.9,0.0,7.4,0,0,11047,76074
grade_pins_placed,2026-12-26,9a50493 (working tree before it),"1 GHz grade, pins copied from 1.1 as PLACED: 5 M5 spacing markers at notch pins after detailed routing",24.3 (global route),0.0,8.6 (global route),0,5,,75982
grade_layout,2026-12-26,9a50493,"1 GHz grade to GDS, pins copied with the notch pins FIXED (5.5% SLVT)",30.2 (flow),0.0,8.2 (flow),0,0,,76096
grade_signoff_try,2026-12-26,9a50493,"sign-off of the 1 GHz grade: every check passed but record",30.9,0.0,8.0,0,0,10987,76096
grade_record,2026-12-26,0d22e5c,"sign-off of the 1 GHz grade with --record: SIGNOFF PASS, 29 passed",30.9,0.0,8.0,0,0,10987,76096
release_1_3,2026-12-26,58616c2,"make signoff from an empty build folder under --release: SIGNOFF PASS for emory_ide, emory_ide-eco1 and emory_ide_1ghz, every own check passed (1 GHz figures)",30.9,0.0,8.0,0,0,10987,76096
lp_gating,2026-12-26,3df2c8b (working tree before it),"low-power grade to GDS: 266 gates from register enables, 39 spare groups",25.4 (flow),0.0,9.4 (flow),0,0,,68762
lp_power_trial,2026-12-26,3df2c8b (working tree before it),"sign-off --only power on lp_gating: 49.593 mW",,,,,,,
lp_recover,2026-12-26,4d19207 (script copy),"tree stage with repair_timing -recover_power 100 after the repair: no cell changed",28.4 (flow),0.0,5.7 (flow),,,,
lp_gates_at_tree,2026-12-26,4d19207 (script copy),"gates moved to their registers' centre at the tree stage: estimated skew 42.7 ps against 56.4",7.7 (flow),0.0,6.6 (flow),,,,
lp_gates_at_registers,2026-12-26,4d19207 (script copy),"gates moved to their registers' centre at placement: power estimate 34.5 mW against 34.2",5.5 (flow),0.0,5.1 (flow),,,,
lp_nowb,2026-12-26,4d19207 (settings copy),"write-back count kept with its multiplexers: 828 SLVT after the Vt plan, 49.32 mW; one global-route overflow at the notch corner",28.1 (flow),0.0,7.6 (flow),1,0,,
lp_signoff_try,2026-12-26,3df2c8b (working tree before it),"sign-off of the low-power grade: every check passed but record",34.4,0.0,8.5,0,0,10440,68762
lp_record,2026-12-26,4d19207,"sign-off of the low-power grade with --record: SIGNOFF PASS, 29 passed, power 49.593 mW",34.4,0.0,8.5,0,0,10440,68762
lp_handoff,2026-12-26,5ffc8f4 then a49433c,"make handoff handoff-check RELEASE=1.4: SDC check failed (SS hold 8.8 ps off), passed after the reference fix",,,,,,,
lp_pull_late,2026-12-26,a49433c (script copy),"tree stage, late gated branch pulled one level up: 2,277 hold buffers",25.2 (flow),0.0,6.4 (flow),,,,
lp_pull_rx,2026-12-26,a49433c (script copy),"tree stage, rx_valid gates pulled one level up: 22 gates moved, 2,724 hold buffers",32.2 (flow),0.0,5.4 (flow),,,,
release_1_4,2026-12-27,a49433c,"make signoff from an empty build folder under --release: SIGNOFF PASS for emory_ide, emory_ide-eco1, emory_ide_1ghz and emory_ide_1ghz-lp, every own check passed, three earlier layouts byte for byte (low-power grade figures)",34.4,0.0,8.5,0,0,10440,68762
release_1_4_handoff,2026-12-27,a49433c,"make handoff handoff-check (1.2) and RELEASE=1.4: both passed; lib-bad copy failed as it should",,,,,,,
ci_dry_run_1_4,2026-12-27,aab9a1b,".ci/run in a bare environment with an empty home: passed in 801 s (d8f60d7 stopped on an unset FLOW_HOME)",,,,,,,
lp15_a,2026-12-27,0ae99ae (working tree),"tree stage: gate stage (266 gates, 137 clones), leaf gates; SRAM copies from free leaves 14 to 115 ps late; power estimate 34.377 mW (1.4 tree stage 34.240)",,,,,,,
lp15_b,2026-12-27,0ae99ae (working tree),"tree stage: 1.4's gates, skew bound 15 ps: skew 33.5 ps estimated (1.4 56.4), power estimate +0.56 mW",,,,,,,
lp15_a4,2026-12-27,0ae99ae (working tree),"tree stage: second tree with register latencies built as skew: branches up to 23.7 ps off, power estimate +2.4 mW; not kept",,,,,,,
lp15_a9,2026-12-27,0ae99ae (working tree),"routed: port registers led by 8 ps: 4,740 hold buffers, 211 on rx_data trunks, 3,261 on scan inputs; not kept",23.3 (flow),0.0,7.9 (flow),0,0,,
lp15_a12,2026-12-27,0ae99ae (working tree),"tree stage: two more trees with leaf-gate pin latencies: 51 of 403 gates within 5 ps (116 after the first tree); not kept",,,,,,,
lp15_t1,2026-12-27,0ae99ae (working tree),"sign-off without --record: leaf gates in LVT, no balancing; skew 34.8 ps SS, power 49.118 mW; FAIL only on record (1.4's figures); own checks passed",34.9,0.0,8.0,0,0,10198,
lp15_lead6,2026-12-27,0ae99ae (working tree),"route stage: balancing with port gates aimed 6 ps ahead: global routing overflow at one place beside the rx_ pins; stopped",,,,1,,,
lp15_b_signoff,2026-12-27,0ae99ae (working tree),"sign-off without --record: + balancing at the tree stage (141 delay buffers): skew 29.6 ps SS, SRAMs 22.6 ps, power 49.732 mW; FAIL only on record",40.1,0.0,7.4,0,0,10239,
lp15_sram,2026-12-27,0ae99ae (working tree),"tree stage: SRAM nets within 40 um, 3 candidates: the stage's SRAM check stopped it at 12.8 ps of spread",,,,,,,
lp15_c_signoff,2026-12-27,0ae99ae (working tree),"sign-off without --record: + SRAM nets within 45 um, + balancing again in the timing ECO: skew 29.7 ps, SRAMs 10.7 ps, power 49.773 mW; FAIL only on record",,,,0,0,,
lp15_record,2026-12-27,cd4d1cf,"make GRADE=1ghz_lp signoff-grade with --record: SIGNOFF PASS (29 passed), every own check passed; skew 29.6 ps SS, 22.9 FF; SRAMs 10.7 ps; power 49.675 mW",35.6,0.0,9.3,0,0,10178,
ci_dry_run_1_5,2026-12-27,f7490e3,".ci/run in a fresh clone, in a bare environment with an empty home, beside the release run: passed in 938 s",,,,,,,
release_1_5,2026-12-27,f7490e3,"make signoff from an empty build folder under --release: SIGNOFF PASS for emory_ide, emory_ide-eco1, emory_ide_1ghz and emory_ide_1ghz-lp, every own check passed, three earlier layouts byte for byte, low-power grade as its record run (its figures)",35.6,0.0,9.3,0,0,10178,66468
release_1_5_handoff,2026-12-27,f7490e3,"make handoff handoff-check (1.2) and RELEASE=1.5: both passed, 1.5 SDC slacks within 0.8 ps of sign-off; lib-bad copy failed as it should",,,,,,,
h16_dev,2026-12-27,7f40265 (working tree),"hand-off views, development: shift views, chain view, scan_en session; context check on the views as released failed step 2 (159/159/46/416 port figures outside +1/-3 ps; router timer's joint-input evaluation), then 11 rx_data inputs of 1.5 with hold up to 8.0 ps optimistic (lumped pin wire); step 1 on the hand-off SDC's register left 1.3 hold 2.6/2.8 ps off",,,,,,,
h16,2026-12-27,6c8c0f1 (scripts),"make handoff and make handoff-check for 1.1, 1.2, 1.3 and 1.5 in the release 1.5 build folder: every check passed; step 1 equal to sign-off to 0.0 ps, step 2 within +0.9/-1.4 ps but the reset inputs (cause shown); every bad input failed; hand-off LEF, GDS, netlist and SPEF digests as written before the new scripts (for 1.5 by the release 1.5 run)",,,,,,,
ci_dry_run_1_6,2026-12-27,6c8c0f1,".ci/run in a fresh clone, in a bare environment with an empty home, beside the release run: passed in 940 s",,,,,,,
release_1_6,2026-12-27,6c8c0f1,"make signoff from an empty build folder under --release: SIGNOFF PASS for emory_ide, emory_ide-eco1, emory_ide_1ghz and emory_ide_1ghz-lp, every own check passed, all four layouts byte for byte as in release 1.5",35.6,0.0,9.3,0,0,10178,66468
release_1_6_handoff,2026-12-27,6c8c0f1,"make handoff handoff-check for 1.1, 1.2, 1.3 and 1.5: all passed (shift views, chain trace, scan_en, context check steps 1 and 2 and their broken inputs); hand-off LEF, GDS, netlist and SPEF digests as in run h16; lib-bad (1.5) and lef-bad (1.3) copies failed as they should",,,,,,,
r17_layouts,2026-12-28,bd391b2 (working tree: the build changes of 1ceeadd),"850 MHz and 1 GHz grades from the mended patched sources, pins copied from flow/pins.def, to GDS; low-power grade stopped at its first global route (one M2 gcell edge at the notch's inner corner 9 tracks against 8 of reduced capacity)",44.1 (flow),0.0,9.8 (flow),,0,,
lp_m2,2026-12-28,b240c93 (working tree before it),"low-power grade with 5% held back on M2: no overflow, 0 violations after detailed routing",26.7 (flow),0.0,9.0 (flow),0,0,,
r17_850,2026-12-28,bd391b2 (working tree: the build changes of 1ceeadd),"sign-off of the 850 MHz grade with --record: SIGNOFF PASS, 29 passed; own checks passed (final netlist proved equal to the patched RTL)",51.5,0.0,9.6,0,0,11041,66226
r17_1ghz,2026-12-28,dd06136,"sign-off of the 1 GHz grade with --record: SIGNOFF PASS, 29 passed; own checks passed",84.1,0.0,7.7,0,0,11135,65966
lp_clock_slew,2026-12-28,fa44f30,"sign-off of the low-power grade (lp_m2 layout) with --record: clocks failed, 33 register clock pins over 60 ps at TT (68.1 ps behind clockgate$_132); run stopped",,,,,,,
lp_eco_slew,2026-12-28,390d6b5 (working tree before it),"timing ECO with leaf gates upsized for a clock edge of at most 55 ps at TT on the lp_m2 route: 19 gates resized in three rounds, slowest edge 70.0 to 57.5 ps, 0 violations",26.2 (flow),0.0,8.3 (flow),0,0,,
r17_lp,2026-12-28,390d6b5,"sign-off of the low-power grade with --record: SIGNOFF PASS, 29 passed, goals 4 of 4 (power 49.361 mW); own checks passed",32.9,0.0,8.1,0,0,10209,56434
h17,2026-12-28,13003d6 to 390d6b5,"make handoff handoff-check for the three grades in the working folder on the record runs' layouts: every check passed (the 850 MHz constraints check failed once with the reference register chosen at SS alone, +2.9/+3.8 ps at TT/FF, then passed within 0.6 ps); step 1 equal to sign-off to 0.0 ps, step 2 within +0.5/-1.3 ps but the reset inputs; lef-bad (1 GHz) and lib-bad (low power) copies failed as they should",,,,,,,
ci_dry_run_1_7,2026-12-28,72f1411,".ci/run in a fresh clone, in a bare environment with an empty home, beside a release run: passed in 1174 s",,,,,,,
release_1_7,2026-12-28,72f1411,"make signoff from an empty build folder beside the lock under --release: SIGNOFF PASS for emory_ide, emory_ide_1ghz and emory_ide_1ghz-lp, every own check passed, all three layouts byte for byte as in their record runs",32.9,0.0,8.1,0,0,10209,56434
release_1_7_handoff,2026-12-28,72f1411,"make handoff handoff-check for the three grades in the release clone: all passed, figures as in run h17; abstract, netlist and SPEF digests as in h17, GDS differing by its die boundary (the L) alone",,,,,,,
l18_850_first,2026-12-28,940c93d,"850 MHz layout of the mended RTL before cnote was in the crossing constraints: cnote timed into u_note_sync as a core_clk path",-25.0 (flow),-25.0,-103.0 (flow),0,0,,
lp18_n1,2026-12-28,working tree of f324c04 (no trim),"low-power layout with the leaf gates upsized for 52 ps at TT before balancing; ECO resized none (51.9 ps); own extraction: skew 36.2 ps SS, 258 of 368 gates within 5 ps; rx_data trunks 346 hold buffers, other trunks 15",30.6 (flow),0.0,6.4 (flow),0,0,,
lp18_t1,2026-12-28,working tree,"lp18_n1 with gates moved a level up in every balancing round from the second: global routing overflowed at the notch corner; balancing worst 37.3 ps",,,,1,,,
lp18_t2,2026-12-28,working tree,"lp18_t1 with port gates aimed 8 ps early: skew 49.6 ps, rx_data trunks 342",,,,0,0,,
lp18_t5,2026-12-28,working tree,"lp18_n1 with port gates aimed 8 ps early: skew 42.5 ps, 258 of 368 within 5 ps, port registers latest +5.7 ps from the reference; rx_data trunks 350",34.3 (flow),0.0,8.8 (flow),0,0,,
lp18_t8,2026-12-28,working tree,"ECO on lp18_n1's route, port trunk hold buffers trimmed with a 5 ps guard: 121 taken out, rx_data trunks 230, worst rx_data hold at FF 9.1 ps (prediction 10), other trunks 10",30.6 (flow),0.0,9.0 (flow),0,0,,
lp18_t9,2026-12-28,working tree,"lp18_n1 with a second balancing (cells, delay buffers, leaf buffers up) after legalizing: 14 more delay buffers, skew 36.0 ps, 249 within 5 ps: not kept",26.2 (flow),0.0,9.6 (flow),0,0,,
lp18_t10,2026-12-28,working tree,"ECO with a 2 ps guard on lp18_t5's route (lead 8): rx_data trunks 197, other trunks 4 (rx_dw_en 2, rx_eop 1, rx_sop 1); skew as lp18_t5, 42.5 ps: not kept",34.3 (flow),0.0,5.4 (flow),0,0,,
lp18_t11,2026-12-28,f324c04,"ECO with a 2 ps guard on lp18_n1's route: 134 taken out, rx_data trunks 220, other trunks 7 (rx_dw_en 4, rx_eop 2, rx_sop 1); the grade's flow",30.6 (flow),0.0,6.2 (flow),0,0,,
lp18_t12,2026-12-28,working tree,"lead 8 with the second balancing: global routing overflowed on M2 at the notch corner (nine nets, eight tracks)",,,,1,,,
lp18_t13,2026-12-28,working tree,"lead 8, balancing slew bound 64 ps at SS, second balancing, trim: skew 39.2 ps (early side from -7.3 ps, latest gates +28.3 ps), 238 within 5 ps, rx_data trunks 229, other trunks 6: not kept",29.6 (flow),0.0,6.1 (flow),0,0,,
lp18_t14,2026-12-28,working tree,"lp18_t13 with the gates of an all-late leaf buffer moved up one at a time: skew 45.0 ps, new late gates at +33.7 ps: not kept",,,,0,0,,
lp18_t15,2026-12-28,working tree,"ECO with a 0 ps guard on lp18_n1's route: 148 taken out, rx_data trunks 206, other trunks still 7, worst hold at FF 4.0 ps: not kept",30.6 (flow),0.0,4.0 (flow),0,0,,
l18_850,2026-12-28,074009e,"sign-off of the 850 MHz grade with --record on the candidate's layout: SIGNOFF OPEN, 25 passed, open bench, gatesim, coverage, mutants (the locked preset race, tb/pending); own checks passed",40.3,0.0,5.3,0,0,,
l18_1ghz,2026-12-28,074009e,"sign-off of the 1 GHz grade with --record: SIGNOFF OPEN, 25 passed, the same four open; own checks passed",55.0,0.0,7.3,0,0,,
l18_lp,2026-12-28,074009e,"sign-off of the low-power grade with --record: SIGNOFF OPEN, 25 passed, the same four open, power 49.661 mW against 50.0; own checks passed; clock report skew 36.2 ps SS, 21.7 FF",36.2,0.0,5.3,0,0,,
r18_850,2026-12-28,76f3588,"release run in a fresh clone, sign-off of the 850 MHz grade with --release: SIGNOFF PASS, 30 passed, layout byte for byte as l18_850; own checks passed",40.3,0.0,5.3,0,0,11041,65847
r18_1ghz,2026-12-28,76f3588,"release run, sign-off of the 1 GHz grade with --release: SIGNOFF PASS, 30 passed, layout byte for byte as l18_1ghz; own checks passed (15.0% SLVT)",55.0,0.0,7.3,0,0,11076,66274
r18_lp,2026-12-28,76f3588,"release run, sign-off of the low-power grade with --release: SIGNOFF PASS, 30 passed, goals 4 of 4 (power 49.661 mW), layout byte for byte as l18_lp; own checks passed; clock report skew 36.2 ps SS, 21.7 FF",36.2,0.0,5.3,0,0,10311,56634
h18,2026-12-28,76f3588,"make handoff handoff-check for the three grades in the release clone: every check passed; step 1 equal to sign-off to 0.0 ps, step 2 within +0.8/-1.4 ps but the reset inputs",,,,,,,
c49,2026-12-29,f8dd953,"plain make signoff in a fresh clone, empty build folder: SIGNOFF PASS for the 850 MHz and 1 GHz grades, SIGNOFF FAIL for the low-power grade (its SPEF unreadable at line 58936, a delay buffer name with backslashes; tree built with the 30 ps bound, final.def 9bf738de); grade-abstract failed in both 1 GHz grades (no 850 MHz abstract); runs/clean_checkout_1_8.rst",,,,,,,
lp30,2026-12-29,6d70379,"trial: low-power grade with CTS_MAX_SKEW_PS=30 on the command line, delay buffer named plainly; sign-off parasitics and slack passed (48 of 48)",35.2,0.0,7.3,,,,
c50_850,2026-12-29,6d70379,"plain make signoff in a fresh clone, empty build folder, 850 MHz grade: SIGNOFF PASS, 30 passed, layout byte for byte as release 1.8; own checks passed",40.3,0.0,5.3,0,0,11041,65847
c50_1ghz,2026-12-29,6d70379,"same run, 1 GHz grade: SIGNOFF PASS, 30 passed, layout byte for byte as release 1.8; own checks passed (abstract: 502 of 502 pins as the 850 MHz abstract)",55.0,0.0,7.3,0,0,11076,66274
c50_lp,2026-12-29,6d70379,"same run, low-power grade: SIGNOFF PASS, 30 passed, goals 4 of 4 (power 49.661 mW), layout byte for byte as release 1.8 (tree bound 15 ps); own checks passed",36.2,0.0,5.3,0,0,10311,56634
