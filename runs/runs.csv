run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,utilization_pct,commit
table_group_01,table_group,global placement,-170.2,-9354.5,,,,3282,50.9,166a87e
table_group_02,table_group,detailed placement,-3.2,-8.8,10.7,0,,3277,51.4,166a87e
table_group_02b,table_group,detailed placement,-41.7,-1509.6,11.1,0,,3350,51.8,166a87e
table_group_02c,table_group,detailed placement,-4.6,-8.4,10.9,0,,2890,49.2,94eca31
table_group_03,table_group,detailed placement,-4.0,-7.2,10.7,0,,2749,51.2,f9cf0d4
table_group_03b,table_group,detailed placement,5.6,0.0,11.0,0,,2800,51.5,f9cf0d4
match_resolve_01,match_resolve,global placement,-313.2,-1095.3,,,,2169,79.9,f9cf0d4
match_resolve_02,match_resolve,detailed placement,16.2,0.0,11.9,0,,2035,80.0,f9cf0d4
table_group_04,table_group,detailed placement,12.7,0.0,11.0,0,,2800,51.5,cbbcb9b
match_resolve_03,match_resolve,detailed placement,13.5,0.0,11.8,0,,2031,80.0,cbbcb9b
table_group_05,table_group,detailed placement,12.0,0.0,10.7,0,,2788,51.4,a181471
match_resolve_04,match_resolve,detailed placement,0.9,0.0,11.6,0,,2027,80.0,a181471
table_group_06,table_group,detailed route (stopped),0.2,0.0,13.2,0,2,3126,53.5,6f00533
table_group_07,table_group,final,-17.2,-84.5,-1.7,0,0,3125,53.5,5f20529
table_group_08,table_group,routed repair (stopped),-17.2,-84.5,10.2,0,,3125,53.5,127691f
table_group_09,table_group,detailed route,-17.6,-63.5,4.8,0,0,3230,54.0,7057dec
table_group_09b,table_group,routed repair over kept wires (stopped),,,,0,463634,,,7057dec
table_group_10,table_group,routed repair and sign-off,9.1,0.0,4.2,0,0,3150,53.6,2f32fcd
match_resolve_05,match_resolve,clock tree,-61.0,-442.1,13.6,,,2495.5,80.6,7057dec
match_resolve_06,match_resolve,global route,-24.0,-24.0,15.0,0,,2517.7,80.6,7057dec
match_resolve_06b,match_resolve,detailed route (stopped),-24.0,-24.0,15.0,0,15938,2517.7,80.6,7057dec
match_resolve_07,match_resolve,clock tree,-30.8,-138.6,13.6,,,2505.1,80.6,a431e1e
match_resolve_07,match_resolve,global route,-3.6,-5.7,15.1,0,,2523.0,80.6,a431e1e
match_resolve_07b,match_resolve,detailed route (stopped),-3.6,-5.7,15.1,0,63,2523.0,80.6,a431e1e
match_resolve_09,match_resolve,clock tree,-22.0,-227.9,13.7,,,2514.5,80.6,9ad259f
match_resolve_09,match_resolve,global route,-22.5,-1038.2,14.0,0,,2550.0,80.6,9ad259f
match_resolve_10,match_resolve,detailed route,-49.8,-5392.2,9.4,0,0,2550.0,80.6,9ad259f
match_resolve_10,match_resolve,routed repair (stopped),-17.4,-85.0,,0,,,,9ad259f
table_group_11,table_group,rebuild from the grid with the 2.7 um M5 pitch (routed repair stopped on GRT-0232),-31.7,,-9.8,0,0,,,b3ceefc
table_group_11b,table_group,routed repair of the rebuild (stopped in its second detailed route for the budget change),,,,,,,,9b462c3
match_resolve_11,match_resolve,routed repair on the first route (crashed),,,,,,,,9f6d6aa
match_resolve_11b,match_resolve,routed repair and final on the first route (old group views),-66.4,-10163.9,5.6,0,0,69044,81,9b462c3
table_group_12,table_group,global route with tighter record and scan budgets (stopped: late leaf among the SRAMs),-146.4,-723.9,-6.0,0,,8883,54,f4b90b7
table_group_12b,table_group,global route with the deeper register tree (stopped: staircase route),-303.3,,-37.6,0,,,,b3b4777
table_group_12c,table_group,global route with resistance-aware layer assignment,14.0,0.0,13.2,0,,8848,54,028baf5
table_group_12c,table_group,detailed route (47 iterations),-22.4,,8.5,0,0,,,028baf5
table_group_12c,table_group,routed repair: 30 cells and 7 port registers (second route running at landing),,,,,,,,028baf5
match_resolve_12,match_resolve,clock tree (early views of table_group_12c),-13.3,,8.8,,,68976,81,ed3db63
match_resolve_12,match_resolve,global route (early views of table_group_12c),20.1,0.0,15.0,0,,68988,81,ed3db63
match_resolve_12,match_resolve,detailed route (early views of table_group_12c),-20.9,,3.9,0,0,68988,81,ed3db63
match_resolve_12,match_resolve,routed repair: 30 cells (second route running at landing),,,,,,,,ed3db63
table_group_13a,table_group,global route (buffer ahead of each SRAM gate; stopped),11.4,0.0,7.9,0,,8809,53,93ba84e
table_group_13b,table_group,clock tree,-1.3,,12.6,,,8740,53,5a9ac87
table_group_13b,table_group,global route,20.0,0.0,15.0,0,,8797,53,5a9ac87
table_group_13b,table_group,detailed route (stopped after two iterations for new port budgets),,,,,5115,,,5a9ac87
table_group_13c,table_group,clock tree,-1.3,,10.1,,,8754,53,f9278d2
table_group_13c,table_group,global route,-0.1,,11.9,0,,8811,53,f9278d2
views_early_derate,table_group,view check of the table_group_10 views (early clock-to-output at 0.891 of the view at SS),,,,,,,,c285401
table_group_13c,table_group,detailed route (stopped after 8 iterations at 964 violations),,,,,964,,,f9278d2
table_group_13d,table_group,clock tree,-0.5,,10.1,,,8702,53,75d621a
table_group_13d,table_group,global route,-0.9,,8.5,0,,8756,53,75d621a
eco_incremental_12c,table_group,routed repair over kept wires on the detailed route of table_group_12c (1191 nets routed; stopped at 14 violations after 42 iterations),7.4,0.0,9.4,,14,,,eae6b23
table_group_13d,table_group,detailed route (12 iterations; 47 min at 8 threads),,,,0,0,8756,53,75d621a
table_group_13d,table_group,routed repair over kept wires (extracted -28.9 ps before repair; stopped in its second route round at 1296 violations),10.4,,5.3,,1296,,,a11afe3
table_group_13d,table_group,routed repair routing every net again (route clean after 10 iterations but 7 nets without guides left open),,,,,0,,,48898ed
table_group_13d,table_group,routed repair routing every net again after a whole global route,-61.7,,-1.8,0,0,,,a68af20
table_group_13d,table_group,sign-off (FAIL: slack -61.7/-1.3 ps and 20 slew pins; IR 0.216%, port skew 21.3 ps and power 11.13 mW pass),-61.7,-200.7,-1.3,0,0,3056,53.0,a68af20
table_group_13e,table_group,routed repair in rounds (round 1 whole reroute -61.69/-1.82 and 25 slew misses; round 2 incremental over 20370 kept wires +7.57/-1.49 and 1 slew miss; round 3 crashed in repair_timing),7.6,,-1.5,,0,,,6e9da20
table_group_13f,table_group,global route,-0.9,,8.5,0,,,,013db58
table_group_13f,table_group,detailed route (12 iterations; 42 min at 8 threads on a shared machine),,,,,0,,,013db58
table_group_13f,table_group,routed repair round 1 routing only the changed nets over kept wires (stopped after 35 min: DRT-1231 then 1039 violations),,,,,1039,,,013db58
table_group_13f,table_group,routed repair in rounds (round 1 whole reroute -47.19/-3.13; round 2 448 nets rerouted +4.92/-2.83; round 3 crashed in repair_timing),4.9,0.0,-2.8,,0,,,013db58
match_resolve_14,match_resolve,global route (early views of table_group_13f; priority select in the merge),23.4,0.0,15.3,0,,68817,80,013db58
match_resolve_14,match_resolve,detailed route on its extraction (early views of table_group_13f),-31.6,-239.0,5.6,,0,68817,80,013db58
match_resolve_14b,match_resolve,global route (early views of table_group_13f; OR of fields in the merge; -23.5 before repair against +7.4),24.2,0.0,15.1,0,,68650,80,e75570e
match_resolve_14b,match_resolve,detailed route on its extraction (early views of table_group_13f; OR of fields),-9.1,-16.6,9.1,,0,68650,80,e75570e
table_group_13g,table_group,routed repair in rounds (round 1 -49.35/-3.91; round 2 579 nets +10.87/-3.88; round 3 changed nothing),10.9,0.0,-3.9,,0,,,e75570e
table_group_13g,table_group,sign-off on the repair alone (OPEN: hold -2.4 ps at one scan input and 4 slew pins; 26 checks pass),10.9,0.0,-2.4,,0,3059,53.1,e75570e
table_group_13g,table_group,routed patch (3 buffers; +10.90/+7.78) and sign-off (FAIL: routing/DRC/LVS after writing the db from an extracting session),10.9,,9.1,,,,,this commit
match_resolve_15,match_resolve,global route (views of the first patched table_group_13g; OR of fields; +7.4 before repair),23.6,0.0,15.2,0,,68644,80,81e5330
table_group_13g,table_group,sign-off with the patch extracted in a session of its own (SIGNOFF PASS; 29 checks; recorded),10.9,0.0,9.1,0,0,3060,53.1,this commit
table_group_13g,table_group,"stress IR (power,ir only; four macros read every cycle; 22.62 mW; drop 0.223% VDD, 0.313% VSS)",,,,,,,,e081d3b
match_resolve_16,match_resolve,global route (final views of table_group_13g with load ranges; 424 hold buffers),23.6,0.0,15.2,0,,68644,80,fa1cb8c
match_resolve_16,match_resolve,detailed route on its extraction (42 min at 8 threads; 13 slew misses),-4.4,-5.5,11.2,,0,68644,80,fa1cb8c
match_resolve_16,match_resolve,"routed repair in rounds (round 1 whole reroute -5.35/+11.65; round 2 56 nets +13.97/+11.42; round 3 changed nothing)",14.0,0.0,11.4,,0,,,fa1cb8c
match_resolve_16,match_resolve,"sign-off after the patch (FAIL: 6 pins of net5573 over the slew limit at SS, worst 326.2 ps; setup, hold, IR 1.37%, DRC, LVS and mutants pass)",14.0,0.0,11.4,,0,2173,80.2,fa1cb8c
table_group_13g,table_group,"clean checkout of commit fa1cb8c, make signoff at 8 threads (each database and view equal byte for byte to the earlier build's, the GDS in all but 870 bytes of record dates; sign-off --release SIGNOFF PASS, 28 checks)",10.9,0.0,9.1,0,0,,,fa1cb8c
match_resolve_16,match_resolve,"patch with the driver flavour swap (net5573 on BUFx6f_SL) and sign-off with --record (SIGNOFF PASS; 29 checks)",14.0,0.0,11.4,,0,2173,80.2,this commit
match_resolve_16,both levels,"flat timing of the final pair (setup and hold met in both modes at SS and FF; insertion 482.2 and 295.3 ps; 3 group port budget checks short at func SS)",5.2,0.0,11.2,,,,,this commit
match_resolve_16,match_resolve,"clean checkout (commits fa1cb8c to ca6319a), make signoff at 8 threads: final database equal byte for byte to the signed-off build; first --release sign-off read the old pending rows and no record (FAIL on those alone), rerun at 6edb014 SIGNOFF PASS, 29 checks",,,,,,,,ca6319a
match_resolve_17,match_resolve,"global route with port buffers and group input budget bounds (bounds met before the route's repair, worst +6.2 ps; flat estimate 4 func SS budget misses against 9)",22.6,0.0,15.1,0,,68644,80,3d631e6
match_resolve_17,match_resolve,"routed repair in three rounds and patch, sign-off (SIGNOFF PASS, 29 checks; drop 1.37%, port skew 35.8 ps)",13.4,0.0,10.9,,0,,,3d631e6
match_resolve_17,both levels,"flat timing on table_group_13g (setup and hold met in both modes; insertion 488.0 and 299.1 ps; every input budget met, scan_out[1] of u_group1 0.4 ps short of its output budget); top view check PASS at SS, TT and FF",4.9,0.0,10.9,,,,,3d631e6
release_1.0,both levels,"clean checkout of commit 323af13, make signoff with SIGNOFF_FLAGS=--release at 8 threads, 6 h 44 min (every database equal to table_group_13g and match_resolve_16; SIGNOFF PASS at the group, 28 checks, and the top, 29 checks; four-state, scan shift, check_targets 12 of 12, check_spares and planted faults pass; flat timing FAIL on 3 input budgets, top view check FAIL at scan_in[0..3])",14.0,0.0,11.4,,0,,,323af13
match_resolve_18,match_resolve,"global route with the group outputs held to their budgets by moving the views' clock-to-output arcs (outputs met before the route's repair, worst +23.3 ps; flat estimate func SS setup +2.0 ps against -12.5 ps and 1 budget miss against 4, on the group of the clean run of c95cb11)",23.3,0.0,15.1,,,68644,80,this commit
clean_c95cb11,both levels,"clean checkout of commit c95cb11, make signoff with SIGNOFF_FLAGS=--release at 8 threads: group final in 3 h 11 min and SIGNOFF PASS (28 checks, figures equal to table_group_13g), top final at 6 h 48 min (3 h 21 min from its synthesis, partly beside build match_resolve_18) and SIGNOFF PASS (29 checks; setup +13.4 ps, hold +10.9 ps, port skew 35.8 ps, 52.7 mW, equal to match_resolve_17); check-views PASS at SS, TT and FF and flat timing as match_resolve_17 (setup +4.9 ps, hold +10.9 ps, insertion 488.0 and 299.1 ps; scan_out[1] of u_group1 0.4 ps short of its output budget), both run first on a copy of its build with its scripts; its own make steps then gave the same, with four-state, scan shift, check_targets (12 of 12), check_spares and every planted-fault check passing, flat-timing the one failed step, ending at 7 h 35 min",13.4,0.0,10.9,,0,,,c95cb11
match_resolve_19,match_resolve,"final database with the group outputs held to their budgets, on the group of the clean run of c95cb11 (byte for byte that of the clean run of 9a550b0); SIGNOFF PASS with --record (28 checks; setup +11.5 ps, hold +13.3 ps, port skew 33.2 ps, IR 1.37%, 52.7 mW); check_targets 12 of 12; first --record run FAIL at levels on the group GDS's header dates",11.5,0.0,13.3,,0,,,9a550b0
match_resolve_19,both levels,"flat timing on table_group_13g: PASS in both modes at SS and FF (func SS setup +10.9 and hold +33.8 ps, func FF +146.5 and +11.2 ps; insertion 481.5 and 294.0 ps; every group port meets its budget, least output spare +1.3 ps at scan_out[0] of u_group0); top view check PASS at SS, TT and FF",10.9,0.0,11.2,,,,,9a550b0
clean_9a550b0,both levels,"clean checkout of commit 9a550b0, make signoff with SIGNOFF_FLAGS=--release at 8 threads, 6 h 15 min: group final in 3 h 16 min and SIGNOFF PASS (28 checks, figures equal to table_group_13g), top final at 5 h 48 min, byte for byte match_resolve_19, and SIGNOFF PASS (29 checks; setup +11.5 ps, hold +13.3 ps, 52.7 mW); four-state, scan shift, check_spares, check-views and the planted-fault checks pass; flat timing FAIL because it started before the top's final reports had written its parasitics (missing 6_final_ss.spef), so check_targets FAIL on the missing insertion; the same make steps run again on that build 14 min later: flat timing PASS (as match_resolve_19), check-faults-flat PASS, check_targets 12 of 12",11.5,0.0,13.3,,0,,,9a550b0
table_group_14,table_group,"routed repair with its first round over kept wires, on the detailed route of the clean run of 9a550b0 (6 threads, low priority): round 1 clean in 3 tries and 82 min, round 2 one flavour swap and no route, patch had nothing to do; signoff run FAIL on 4 open nets (the swapped cell's wires were removed by the swap) and one clock pin at 60.116 ps against 60 ps at TT; the round now routes nets that lose their wires; round 2 run again with that mend routed them (48 min) and signoff run then FAIL only on clocks (60.102 ps at the same pin; setup +9.6 ps, hold +6.7 ps)",9.6,0.0,6.7,,0,,,f26831c
match_resolve_20,match_resolve,"routed repair with its first round over kept wires, on the detailed route of the clean run of 9a550b0 (6 threads, low priority): round 1 clean in 2 tries and 60 min against 44 min for the whole reroute, setup -4.57 ps and hold +11.19 ps on its extraction; round 2 changed 3 cells and routed 4 nets in 45 min, round 3 swapped one cell and left one net without wires; repair stage 110 min against 73 min in the release run, ending at setup +12.42 ps and hold +11.25 ps",12.4,0.0,11.3,,0,,,44f9e44
clean_44f9e44,both levels,"release 1.1: clean checkout of commit 44f9e44, make signoff with SIGNOFF_FLAGS=--release at 8 threads, 6 h 16 min: group final in 2 h 50 min, byte for byte table_group_13g, and SIGNOFF PASS (28 checks); top final 2 h 52 min later, byte for byte match_resolve_19, and SIGNOFF PASS (29 checks; setup +11.5 ps, hold +13.3 ps, port skew 33.2 ps, IR 1.37%, 52.7 mW); flat timing PASS in both modes at SS and FF (func SS setup +10.9 ps and hold +33.8 ps, func FF hold +11.2 ps, insertion 481.5 and 294.0 ps, 0 budget failures, least spare +1.3 ps at scan_out[0] of u_group0); check-views, four-state, scan shift, metastability (52 runs), check-spares, every planted-fault check and check_targets (12 of 12) PASS; no step failed",11.5,0.0,13.3,,0,,,44f9e44
function_random_starts,both levels,"sign-off bench, coverage and mutants with --only (sign-off refuses --release with --only) on the testbench whose runs but the workload and stress start from random flip-flop states and first check records left from power-up, with field position read-backs at reset and in the offset sweep: bench PASS at both levels (12 and 11 runs, 54 s in all at a load of about 15), coverage 100% of lines and branches at both levels, group mutants 30 of 30 and 20 of 20 by the main bench alone, top 30 of 30 and 20 of 20 (default draw and --seed 2), 29 of 30 and 20 of 20 (--seed 3 and --seed 4, one survivor each: a record gate held open, the sensor copy gate held open); metastability 52 runs PASS; no gate-level run",,,,,,,,this commit
clean_6f8376b,table_group,"clean checkout of commit 6f8376b, make signoff with SIGNOFF_FLAGS=--release at 8 threads, on the machine of a later session: synthesis to global route in 18 min, detailed route 1 h 34 min (3,248 and 2,601 violations after its first two iterations, as in table_group_13), repair round 1 rerouted every net clean on the first try in 1 h 38 min and ended at -49.35 and -3.91 ps as in table_group_13g, round 2 changed 203 cells, rerouted 53 nets clean on its second try and ended at +10.87 and -3.88 ps, round 3 changed nothing (all as in table_group_13g), so no round was a swap alone and the mend of f26831c was not exercised; the repair took 3 h 33 min (1 h 33 min in the release run), and the group reached its final database 6 h 12 min after the start (2 h 50 min in the release run); group sign-off with --release SIGNOFF PASS (28 checks; setup +10.9 ps, hold +9.1 ps, 11.14 mW, IR 0.215%, as table_group_13g) 6 h 48 min after the start, on that commit's testbench; the top was still being built when this row was written",,,,,,,,6f8376b
gatesim_random_starts,table_group,"sign-off gatesim with --only on the testbench of function_random_starts (commit 32359ad), with the synthesized netlist and final database of run clean_6f8376b: 22 of 22 runs pass (11 runs on each netlist, from sign-off's random and all-ones starts), 8 min at 6 cores",,,,,,,,32359ad
sensor_reset_writes,match_resolve,"sign-off design, bench, coverage, mutants and faults with --only on the testbench whose sensor reset run ends with 40 SENS_CTRL writes a sweep of pclk edges after sensor resets, and the planted fault sensor_unarmed_acknowledge: bench PASS (12 runs, 30.2 s at a load of about 8), coverage 100% of lines and branches, mutants 30 of 30 and 20 of 20 at the default draw and --seed 2, 29 of 30 and 20 of 20 at --seed 3 and --seed 4 (the record gate reset term and the sensor copy gate survive, as before), the fault caught by the sensor reset run (SENS_CTRL write 3 pclk edges after sens_rst_n rose took 4 cycles); the same fault fails the sensor reset run at seeds 21 to 25 too (4 or 5 late writes of 40 each), which pass without it; make metastability 52 runs PASS in 115 s; the sweep lengthens the sensor reset run from about 15 to 31.7 us simulated; .ci/run passed at commit db0bf2c in a fresh clone with an empty HOME (ci: 5 passed, 0 failed) in 17 min 39 s beside the mutant runs; no gate-level run",,,,,,,,db0bf2c
