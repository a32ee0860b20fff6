run,commit,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
clock_tree_first,92c7b1c,wmv_ihp,cts,0.4406,0,0.0501,,,611995,first tree: clock pin slew 0.188 ns at slow; leaves inv_4 on 0.10 pF
clock_tree_inv8,92c7b1c,wmv_ihp,cts,0.4341,0,0.0504,,,621102,inv_8 leaves and 120 um cluster span: clock pin slew 0.143 ns
global_route_first,92c7b1c,wmv_asap7,global_route,0.0427,0,0.0042,3304 over reduced capacity; 0 edges short,,4171,reductions M2 0.35 M3 0.3 up to 0.2; 2.5% of die over what detailed routing fills
global_route_first,92c7b1c,wmv_ihp,global_route,0.3915,0,0.0633,1859 over reduced capacity; 0 edges short,,630063,reductions Metal2 0.65 Metal3 0.5 above 0.15
route_first,92c7b1c,wmv_asap7,route,0.0440,0,0.0048,0 edges short,0,4171,sign-off: setup 0.0509 hold 0.0043; fails port_buffers (5 ports) and the workload (bench compared scan_out)
route_first,92c7b1c,wmv_ihp,route,0.2561,0,0.0328,0 edges short,0,630063,no sign-off run
eco_forced,92c7b1c,wmv_asap7,eco,0.0439,0,0.0088,,0,,scratch copy with the round forced: 354 hold buffers rerouted with no violation
route_port_buffers,87a4dea,wmv_ihp,route,0.1103,0,0.0669,0 edges short,0,,every port buffered (before the margins of 87a4dea); sign-off setup 0.0054 and 7 pins over 300 fF
route_margins,87a4dea,wmv_ihp,eco,0.1034,0,0.0499,0 edges short,0,643560,sign-off setup -0.0377 at 6 endpoints (TNS -0.1152); loads pass
route_margins,87a4dea,wmv_asap7,eco,0.0341,0,0.0045,0 edges short,0,4195,sign-off setup 0.0458 hold 0.0046; static drop VSS 4.53% (limit 3)
eco_margin,e0c3831,wmv_ihp,eco,0.2174,0,0.0499,0 edges short,0,643599,sign-off timing and layout pass: setup 0.0444 hold 0.0380
grid_symmetric,f4bea22,wmv_asap7,eco,0.0249,0,0.0046,0 edges short,0,4209,sign-off timing and layout pass: setup 0.0355 hold 0.0042 drop 2.74%; DRC M7.W.2 at the stacks (619)
grid_stack_columns,0c5530f,wmv_asap7,eco,0.0466,0,0.0053,0 edges short,0,4191,4-column stacks under 20 um symmetric pairs: DRC and LVS pass; sign-off drop VDD 3.13% (limit 3)
grid_pitch16,0c5530f,wmv_asap7,eco,0.0407,0,0.0038,0 edges short,0,4174,16 um symmetric pairs (pitch change not committed): sign-off drop VDD 3.48% VSS 3.82%
grid_paired_5col,e4f0c12,wmv_asap7,eco,0.0470,0,0.0038,0 edges short,0,,8 pairs 2 um apart: drop 1.84%/1.20%; DRC M5.W.3 (0.48 um pad)
grid_paired_4col,772e78c,wmv_asap7,eco,0.0527,0,0.0034,0 edges short,0,4168,sign-off timing and layout pass: setup 0.0592 hold 0.0030 drop 2.29%; DRC and LVS pass
signoff_whole,0c5530f,wmv_ihp,signoff,0.0444,0,0.0380,0 edges short,0,643599,whole sign-off --record: SIGNOFF PASS (28 checks); drop 0.39%; project scripts pass
signoff_whole,7927fb2,wmv_asap7,signoff,0.0592,0,0.0030,0 edges short,0,4168,whole sign-off --record: SIGNOFF PASS (27 checks); drop 2.29%; SLVT 5.4%; project scripts pass
clean_rebuild,4fb06d4,both,gds,,,,,,,clean checkout make layout: DEF and netlists byte-identical to the signed-off ones; GDS equal by strmcmp
correlation_old_flow,7927fb2,wmv_asap7,signoff,0.0592,0,0.0030,,,,flow slack beside sign-off at the 20 worst endpoints: worst gap -1.9 ps hold at both corners
correlation_old_flow,0c5530f,wmv_ihp,signoff,0.0444,0,0.0380,,,,flow slack beside sign-off: slow setup gap -0.198 ns (unscaled capacitance); fast hold gap -0.080 ns (Via3 without resistance)
timing_9884ebc,9884ebc,wmv_ihp,eco,0.0612,0,0.0614,0 edges short,0,,scaled extraction and cut resistances; cloning through inverters (138 registers); sign-off --only slack setup 0.1332 hold 0.0538
timing_943bdc7,943bdc7,wmv_asap7,eco,0.0353,0,0.0081,0 edges short,0,,ECO hold margin 8 ps; cloning through inverters (111 registers); sign-off --only slack setup 0.0430 hold 0.0072
timing_005e890,005e890,wmv_asap7,eco,0.0412,0,0.0081,0 edges short,0,,lane clock cells kept in the lane regions (130); sign-off --only slack setup 0.0507 hold 0.0071
timing_005e890,005e890,wmv_ihp,eco,0.1256,0,0.0589,0 edges short,0,,lane clock cells kept in the lane regions (556); sign-off --only slack setup 0.2026 hold 0.0529
clone_margin_17,005e890,wmv_ihp,eco,0.0767,0,0.0587,0 edges short,0,,cloning margin 17% (223 registers; not committed): sign-off --only slack setup 0.1645 hold 0.0477
signoff_clean_first,60387a3,wmv_asap7,signoff,0.0507,0,0.0071,0 edges short,0,4230,make signoff on a clean checkout: SIGNOFF PASS (27 checks; lock N/A outside the project folder); project scripts pass
signoff_clean_first,60387a3,wmv_ihp,signoff,0.2026,0,0.0529,0 edges short,0,650012,make signoff on a clean checkout: SIGNOFF PASS (28 checks); final-netlist equivalence failed on the other level's base netlist (fixed in ffeb93b)
density_first,60387a3,wmv_ihp,signoff,,,,,,,--only drc with the density rules: M1.j to M5.j and TM1.c TM2.c fail (densities 8 to 31%)
density_filled,68f84ee,wmv_ihp,signoff,,,,,0,,--only drc with the density rules on the filled GDS: 862 rules pass (Metal1 to Metal5 37 to 48%; TopMetal 43 and 51%); --only lvs passes
signoff_clean,809f85b,wmv_asap7,signoff,0.0507,0,0.0071,0 edges short,0,4230,make signoff on a clean checkout (44 min): SIGNOFF PASS (28 checks); views checks and project scripts pass
signoff_clean,809f85b,wmv_ihp,signoff,0.2026,0,0.0529,0 edges short,0,650012,make signoff on a clean checkout: SIGNOFF PASS (29 checks; density included); views checks and project scripts pass
release_809f85b,809f85b,wmv_asap7,signoff,0.0507,0,0.0071,,0,4230,signoff run --release on the signoff_clean build: SIGNOFF PASS (29 checks)
release_809f85b,809f85b,wmv_ihp,signoff,0.2026,0,0.0529,,0,650012,signoff run --release on the signoff_clean build: SIGNOFF PASS (30 checks; extra rules left out at a release)
release_1_0,377b781,wmv_asap7,signoff,0.0507,0,0.0071,0 edges short,0,4230,make signoff on a clean checkout (54 min): SIGNOFF PASS (28 checks); then signoff run --release: SIGNOFF PASS (29 checks)
release_1_0,377b781,wmv_ihp,signoff,0.2026,0,0.0529,0 edges short,0,650012,make signoff on a clean checkout: SIGNOFF PASS (29 checks); then signoff run --release: SIGNOFF PASS (30 checks)
fill_timing_release_1_0,377b781,wmv_ihp,signoff,0.0176,0,0.0231,,,650012,release 1.0 with its GDS fill read in as a grounded net: sign-off --only slack 0.2026 / 0.0529 without fill; make fill-timing gives the flow's cost as setup -0.220 and hold -0.037
fill_margin_trial,377b781,wmv_ihp,eco,0.0861,0,0.0787,,0,657355,ECO margins setup 0.25 and hold 0.10 (not committed): sign-off --only slack 0.3104 / 0.0969 without fill and 0.0861 / 0.0787 with it; 1834 cells changed
fill_timing_eco,a707c2b,wmv_ihp_eco,signoff,0.0862,0,0.0659,,,654906,ECO with the fill in its repair margins (setup 0.25 and hold 0.10): sign-off --only slack 0.3177 / 0.0956 without fill and 0.0862 / 0.0659 with it; at release 1.0's margins (040f6cd) 0.1938 / 0.0530 and 0.0113 / 0.0231
release_1_1,1e92f7d,wmv_asap7,signoff,0.0507,0,0.0071,0 edges short,0,4230,make signoff on a clean checkout with both ECOs (123 min): SIGNOFF PASS (27 checks; lock n/a outside the folder of the locked limits); figures equal release_1_0
release_1_1,1e92f7d,wmv_asap7_eco,signoff,0.0362,0,0.0071,,0,4236,make signoff on a clean checkout: ECO SIGNOFF PASS (28 checks); 251 cells added 204 removed 0 moved 0 resized 1255 nets rerouted
release_1_1,1e92f7d,wmv_ihp,signoff,0.2026,0,0.0529,0 edges short,0,650012,make signoff on a clean checkout: SIGNOFF PASS (28 checks); figures equal release_1_0
release_1_1,1e92f7d,wmv_ihp_eco,signoff,0.3177,0,0.0956,,0,654906,make signoff on a clean checkout: ECO SIGNOFF PASS (29 checks); 910 cells added (365 patch 545 repair) 299 removed 0 moved 0 resized 2565 nets rerouted
release_1_1_release,1e92f7d,wmv_asap7_eco,signoff,0.0362,0,0.0071,,0,4236,signoff run --release in the work tree (ECO netlists and DEFs equal to the clean run's by checksum): SIGNOFF PASS (30 checks)
release_1_1_release,1e92f7d,wmv_ihp_eco,signoff,0.3177,0,0.0956,,0,654906,signoff run --release in the work tree: SIGNOFF PASS (31 checks; extra rules left out at a release)
grade_1200_synth,68dc941,wmv_asap7_1200,synth,0.002,,,,,3294,synthesis estimate at 833 ps; LVT registers; 21669 cells; SLVT 12.8%; die 6677 um2 at 57.8%
grade_1200_first_pass,7ba73e3,wmv_asap7_1200,global_place,-0.0069,-0.0161,,,,,first global placement; SLVT 5.9%; six lane endpoints within 7 ps
grade_1200_first_pass,7ba73e3,wmv_asap7_1200,place,0.0238,0,,,,3905,first placed run met; SLVT 7.5%; 77 registers cloned
grade_1200_first_pass,7ba73e3,wmv_asap7_1200,cts,0.0441,0,0.0078,,,4147,LVT tree: clk latency 168 ps at SS; skew 29 ps; SLVT 11.7%
grade_1200_first_pass,7ba73e3,wmv_asap7_1200,global_route,0.0372,0,0.0084,1273 over reduced capacity; 0 edges short,,4179,SLVT 10.9%
grade_1200_first_pass,7ba73e3,wmv_asap7_1200,eco,0.0375,0,0.0080,0 edges short,0,4205,SLVT 10.7%
grade_1200_first_pass,68dc941,wmv_asap7_1200,signoff,0.0413,0,0.0040,0 edges short,0,4180,whole sign-off --record: SIGNOFF PASS (27 checks); drop 2.23%; power 15.9 mW; port skew 14.7 ps; project scripts pass
release_check_1_2,8576256,wmv_asap7,signoff,0.0507,0,0.0071,,0,,make signoff on a clean checkout with the grade added: SIGNOFF PASS (28 checks with lock); final DEF and netlist equal to release_1_1's; check-final and correlation pass
release_check_1_2,8576256,wmv_asap7_eco,signoff,0.0362,0,0.0071,,0,,SIGNOFF PASS (29 checks with lock); ECO placed-design check and timing correlation on the final layout pass
release_check_1_2,8576256,wmv_ihp,signoff,0.2026,0,0.0529,,0,,SIGNOFF PASS (29 checks with lock); final DEF and netlist equal to release_1_1's
release_check_1_2,8576256,wmv_ihp_eco,signoff,0.3177,0,0.0956,,0,,SIGNOFF PASS (30 checks with lock); ECO placed-design check and timing correlation on the final layout pass
release_check_1_2,8576256,wmv_asap7_1200,signoff,0.0413,0,0.0040,,0,4180,make signoff-grade in the same checkout: SIGNOFF PASS (27 checks); final DEF and netlist equal to grade_1200_first_pass's
grade_1200_closure,f0d9a36,wmv_asap7_1200,cts,0.0417,0,0.0078,,,4141,port budgets against each corner's reference register picked with wires
grade_1200_closure,f0d9a36,wmv_asap7_1200,global_route,0.0378,0,0.0080,1262 over reduced capacity; 0 edges short,,4216,
grade_1200_closure,f0d9a36,wmv_asap7_1200,route,0.0388,0,0.0060,,0,4216,fast hold under the 8 ps margin before the ECO stage
grade_1200_closure,f0d9a36,wmv_asap7_1200,eco,0.0388,0,0.0080,,0,4243,ECO repair: 447 cells changed; tap paths +9.1 ps
grade_1200_closure,f0d9a36,wmv_asap7_1200,recover,0.0100,0,0.0080,,0,4243,Vt recovery: SLVT 2900 to 276; leakage TT 40.1 to 24.1 uW; SS 320 to 230 uW
grade_1200_closure,f0d9a36,wmv_asap7_1200,signoff,0.0136,0,0.0074,,0,4219,whole sign-off without --record: 27 passed; record failed on the first pass's figures; hold gap to the flow -0.9..0 ps; drop 2.25%; 16.1 mW
release_1_2,5d1a13d,wmv_asap7,signoff,0.0507,0,0.0071,,0,,make signoff on a clean checkout (138 min): SIGNOFF PASS (28 checks with lock); final DEF and netlist equal to release_1_1's
release_1_2,5d1a13d,wmv_asap7_eco,signoff,0.0362,0,0.0071,,0,,SIGNOFF PASS (29 checks with lock); final DEF and netlist equal to release_1_1's
release_1_2,5d1a13d,wmv_ihp,signoff,0.2026,0,0.0529,,0,,SIGNOFF PASS (29 checks with lock); final DEF and netlist equal to release_1_1's
release_1_2,5d1a13d,wmv_ihp_eco,signoff,0.3177,0,0.0956,,0,,SIGNOFF PASS (30 checks with lock); final DEF and netlist equal to release_1_1's
release_1_2,5d1a13d,wmv_asap7_1200,signoff,0.0136,0,0.0074,,0,4219,SIGNOFF PASS (28 checks with lock and rebuilt views); final DEF and netlist equal to grade_1200_closure's; views checks; project scripts pass
spares_first_placement,5def6b8,wmv_ihp_spares,place,0.376,0,,0,,620995,first placement with 702 spares in 50 groups (11387 um2; 1.18% of the core); function at 58.19% of the core at the floorplan; trial route 31.85% of tracks; worst distance to a group 143.6 um
spares_placement_without,e853875,wmv_ihp_spares,place,0.392,0,,0,,608129,scratch: the same placement with the spare settings left out; trial route 31.52% of tracks; not committed
spares_tree_without,e853875,wmv_ihp_spares,cts,,,,,,,scratch: the tree without spares: clk mean latency 1.39 ns against 1.82 ns with them (slow corner); 1314 clock buffers against 1527
spares_first_pass,8f29c47,wmv_ihp_spares,signoff,0.2717,0,0.0860,,0,680860,first layout and whole sign-off: every check passed but rebuilt (views not yet committed) and record (no figures recorded); 74.08 mW
fill_spares,8f29c47,wmv_ihp_spares,signoff,0.0646,0,0.0473,,,680860,signoff run --only slack on the scratch DEF with the GDS fill as a grounded net; flow: setup 0.2296 to 0.0109 and fast hold 0.0758 to 0.0518 with fill
spares_signoff,b03fc58,wmv_ihp_spares,signoff,0.2717,0,0.0860,,0,680860,whole sign-off with committed views: every check passed but record; the same figures as spares_first_pass; project scripts pass at 6e40964
release_1_3,6e40964,wmv_asap7,signoff,0.0507,0,0.0071,,0,,make signoff on a clean checkout (172 min): SIGNOFF PASS (28 checks with lock); final DEF and netlist equal to release_1_2's
release_1_3,6e40964,wmv_asap7_eco,signoff,0.0362,0,0.0071,,0,,SIGNOFF PASS (29 checks with lock); final DEF and netlist equal to release_1_2's
release_1_3,6e40964,wmv_ihp,signoff,0.2026,0,0.0529,,0,,SIGNOFF PASS (29 checks with lock); final DEF and netlist equal to release_1_2's
release_1_3,6e40964,wmv_ihp_eco,signoff,0.3177,0,0.0956,,0,,SIGNOFF PASS (30 checks with lock); final DEF and netlist equal to release_1_2's
release_1_3,6e40964,wmv_asap7_1200,signoff,0.0136,0,0.0074,,0,4219,SIGNOFF PASS (28 checks with lock and rebuilt views); final DEF and netlist equal to release_1_2's
release_1_3,6e40964,wmv_ihp_spares,signoff,0.2717,0,0.0860,,0,680863,SIGNOFF PASS (29 checks with lock and rebuilt views); final DEF and netlist equal to spares_rebuilt's; views checks; every project script passes (spares after 8 stages; drop-in; fill timing; scan flush; reset)
release_1_3_release,6e40964,wmv_ihp_spares,signoff,0.2717,0,0.0860,,0,680863,signoff run --release in the release_1_3 checkout: SIGNOFF PASS (30 checks; record 18 of 18; extra rules left out at a release)
spares_clock_gate_trial,c6bec1b,wmv_ihp_spares,cts,0.158,0,0.050,,,669367,scratch: each spare flop behind a spare clock gate of its own group (trial scripts committed in 724921a); clk mean latency 2.09 ns against 1.82 ns; skew 0.30 against 0.67 ns; port registers 55 against 171 ps from their mean; 1669 clock buffers against 1527; production layout unchanged
lock_stage,fcf979d,wmv_ihp_spares_eco,eco,0.1828,0,0.0901,,0,680860,make lock-stage and lock-layout: the lock on 15 spares in groups 05 06 15 (spare_15_mux2 left out: no access to its output without Metal1); 32 nets routed on Metal2 to Metal4 with 41892 held as special wiring; 3956 um of wire; 0 router and 0 antenna violations; Via1 at pins 122 kept 19 restored 17 new inside pins; check-spares-eco 8 passed
lock_held_layers,fcf979d,wmv_ihp_spares_eco,gds,,,,,,,make lock-held-layers: Metal1 Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2 masks unchanged (GDS XOR empty); self-test fails on Metal2 as it should (305 polygons); Via1 to Metal4 all changed (19 305 179 161 95 177 polygons)
lock_frozen,fcf979d,wmv_ihp_spares_eco,signoff,,,,,,,signoff run --only frozen on the final layout: 0 cells added removed resized or moved; 33 nets rerouted; layer/Metal1 fails on 18 new Via1 inside the cells' pins (tool item in signoff/pending); every other item passes
lock_endpoints,fcf979d,wmv_ihp_spares_eco,eco,0.2571,0,0.2390,,,,make lock-endpoints on 30 touched endpoints with fill: freeze_state 0.256 to 0.257; read_data[4] 1.380 to 0.294; LFSR bits 0.925-1.220 to 0.608-1.013; write-enable endpoints lose 0.13-0.33 ns against a 0.95 ns budget
lock_signoff_try,b45edba,wmv_ihp_spares_eco,signoff,0.2717,0,0.0860,,0,680860,whole sign-off in the work tree on an earlier route (before the access vias were restored): 28 passed; failed: frozen (24 Metal1 changes); rebuilt (views not yet committed); record (no --record); 74.09 mW; 31378 synthesized cells
lock_signoff_jog,961c42f,wmv_ihp_spares_eco,signoff,0.2717,0,0.0860,,0,680860,make lock-signoff-level in the work tree with restored vias joined by Metal2 jogs: routing fails (15 Metal2 spacing; 1 minimum width) and drc fails (M2.b 7; M2.a 1); frozen open (tool item); every other check passes; stopped before its scripts
lock_phys_patch,961c42f,wmv_ihp_spares_eco,signoff,,,,,,,signoff run --only routing drc frozen lvs antenna with one Metal2 rectangle over the two landings (uncommitted splice): routing fails on 9 Metal2 spacing violations beside the router's first segment; lvs and antenna pass
lock_phys_final,479dc45,wmv_ihp_spares_eco,signoff,,,,,,,signoff run --only routing drc frozen on the final route: routing 6 of 6 and drc 3 of 3 pass; frozen open on Metal1 (tool item); make lock-held-layers: 7 of 7 held masks unchanged
release_1_4_partial_first,8c4dfd8,wmv_ihp_spares_eco,signoff,,,,,,,clean checkout: make signoff-spares (SIGNOFF PASS 29 checks; every script passes; final DEF and netlist equal to release 1.3's) then lock-signoff-level; stopped in sign-off after parasitics failed on u_register_port.access_data[0] (restored via joined by a rectangle only)
lock_phys_topology,98d999d,wmv_ihp_spares_eco,signoff,,,,,,,signoff run --only parasitics routing drc lvs frozen antenna on the final route: parasitics 3 of 3; routing 6 of 6; drc 3 of 3; lvs 8 of 8; antenna pass; frozen open on Metal1 (tool item); held masks 7 of 7 unchanged
release_1_4_partial,6697407,wmv_ihp_spares_eco,signoff,0.2717,0,0.0860,,0,680863,clean checkout: make signoff-spares at 8c4dfd8 (SIGNOFF PASS 29; final DEF and netlist equal to release 1.3's; every script passes) then make lock-signoff-level at 6697407: SIGNOFF OPEN (29 passed; frozen open on the Metal1 tool item); shift setup 0.448 ns; 0 cells added removed resized moved; 33 nets rerouted; every lock script and the spare check and inventory pass
lock_frozen_except,3186eb0,wmv_ihp_spares_eco,signoff,,,,,,,signoff run --only frozen on run release_1_4_partial's final layout with frozen.except: the 17 nets of new Via1 alone leave one change (spare_05_low Via1 gone); with that tie net added PASS 14 of 14 items (18 changes allowed); 0 cells added removed resized moved; 33 nets rerouted
release_1_4,3186eb0,wmv_asap7,signoff,0.0507,0,0.0071,,0,,make signoff on a clean checkout (222 min; seven configurations; make status 0): SIGNOFF PASS (28 checks with lock); recorded figures unchanged
release_1_4,3186eb0,wmv_asap7_eco,signoff,0.0362,0,0.0071,,0,,SIGNOFF PASS (29 checks with lock); recorded figures unchanged
release_1_4,3186eb0,wmv_ihp,signoff,0.2026,0,0.0529,,0,,SIGNOFF PASS (29 checks with lock); recorded figures unchanged
release_1_4,3186eb0,wmv_ihp_eco,signoff,0.3177,0,0.0956,,0,,SIGNOFF PASS (30 checks with lock); recorded figures unchanged
release_1_4,3186eb0,wmv_asap7_1200,signoff,0.0136,0,0.0074,,0,4219,SIGNOFF PASS (28 checks with lock and rebuilt views); recorded figures unchanged
release_1_4,3186eb0,wmv_ihp_spares,signoff,0.2717,0,0.0860,,0,680863,SIGNOFF PASS (29 checks with lock and rebuilt views); final DEF and netlist equal to release_1_4_partial's (release 1.3's); every project script passes
release_1_4,3186eb0,wmv_ihp_spares_eco,signoff,0.2717,0,0.0860,,0,680863,SIGNOFF PASS (30 checks with lock; frozen 14 of 14 with 18 Via1 changes under frozen.except; 0 cells added removed resized moved; 33 nets rerouted); shift setup 0.448 ns; fill timing +0.011/+0.052 ns; every lock script and the spare check and inventory pass
release_1_4_release,3186eb0,wmv_ihp_spares_eco,signoff,0.2717,0,0.0860,,0,680863,signoff run --release in the release_1_4 checkout: SIGNOFF PASS (31 checks; record 18 of 18; 9 min)
release_1_4_selftests,fb0dc17,all,selftests,,,,,,,make selftests (rule of fb0dc17 read into the release_1_4 checkout at 3186eb0): 17 of 17 self-tests pass in 19 min (placed design x4; scan flush x2; reset x2; ECO checks x2; views; Vt recovery; spares on wmv_ihp_spares and wmv_ihp_spares_eco; drop-in; held masks; model test)
clone_table_spares,2736649,wmv_ihp_spares,signoff,0.2717,0,0.0860,,0,680863,make signoff-spares in the work tree with an empty build folder: the production layout rebuilt from the RTL; SIGNOFF PASS (29 checks with lock and rebuilt views); recorded figures unchanged; final LEF and Liberty views byte-equal to release 1.3's; spare inventory byte-equal; clone table 127 registers 133 copies (-0.147 ns before; +0.383 ns after)
ci_1ae951f,1ae951f,all,ci,,,,,,,.ci/run on a clean clone with an empty HOME and the system PATH: 33 passed 0 failed in 15 min; placement gate passes on wmv_asap7 wmv_ihp wmv_asap7_1200 wmv_ihp_spares; wmv_ihp_spares_eco early 50 s and equivalence 12 s (level 776 s; wmv_asap7 939 s)
