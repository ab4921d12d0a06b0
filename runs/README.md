# Runs

Each row is one run of the flow. WNS and TNS are setup at ss_100C_1v60 with
the functional SDC (0.4 ns uncertainty, 5% derates, 10% on the SRAMs), read
after the stage named, and hold is at ff_n40C_1v95. Through placement, hold is
read before the clock tree. Area is the synthesized cell area without the
macros. Records of the runs that
decided something are in this folder, one file each.

| Run | RTL | Stage reached | WNS (ns) | TNS (ns) | Hold (ns) | Overflow | DRC | Cells | Cell area (mm2) | Record |
|---|---|---|---|---|---|---|---|---|---|---|
| count_c4_initial | 5100e98 | synthesis | | | | | | 165,631 | 1.35 | [first synthesis](first_synthesis.rst) |
| count_c3_initial | 5100e98 | synthesis | | | | | | 138,331 | 1.13 | [first synthesis](first_synthesis.rst) |
| count_c2_initial | 5100e98 | synthesis | | | | | | 110,385 | 0.89 | [first synthesis](first_synthesis.rst) |
| count_c4 | 6a3fb5a | synthesis | | | | | | 179,353 | 1.17 | [first synthesis](first_synthesis.rst) |
| count_c3 | 6a3fb5a | synthesis | | | | | | 147,332 | 0.96 | [first synthesis](first_synthesis.rst) |
| count_c2 | 6a3fb5a | synthesis | | | | | | 113,944 | 0.74 | [first synthesis](first_synthesis.rst) |
| carriers2_adders | work tree before the area cuts | detailed placement | -7.05 | -5574 | 0.165 | | | 85,101 | | [placement trials](placement_trials.rst) |
| carriers2_nontd | work tree during the area cuts | detailed placement | -0.050 | -0.1 | 0.165 | | | 116,030 | 0.75 | [placement trials](placement_trials.rst) |
| head_c2 | 45f23b6 | detailed placement | +0.314 | 0.0 | 0.162 | | | 113,944 | 0.74 | [placement trials](placement_trials.rst) |
| stock_tree | 1099570 | clock tree | +0.246 | 0.0 | 0.100 | | | 113,944 | 0.74 | [clock tree](clock_tree.rst) |
| base (fishbone) | 65d5da9 | clock tree | +0.225 | 0.0 | 0.100 | | | 113,944 | 0.74 | [clock tree](clock_tree.rst) |
| base | 65d5da9 | global route | -1.407 | -76.9 | -0.729 | 0 | | 113,944 | 0.74 | [routing](routing.rst) |
| grt_clock | 65d5da9, clock nets on met3 and met4 | global route | -1.019 | -45.7 | -0.036 | 0 | | 113,944 | 0.74 | [routing](routing.rst) |
| base | 65d5da9 | detailed route | | | | | 0 | 113,944 | 0.74 | [routing](routing.rst) |
| clean_e9ac90e | 4244f9b, flow e9ac90e from a clean clone | placement | -0.174 | -0.6 | 0.162 | | | 113,944 | 0.74 | [second pass](second_pass.rst) |
| clean_e9ac90e | 4244f9b, flow e9ac90e from a clean clone | clock tree | -2.468 | -55.7 | 0.095 | | | 113,944 | 0.74 | [second pass](second_pass.rst) |
| clean_e9ac90e | 4244f9b, flow e9ac90e from a clean clone | global route, stopped | | | | 69 | | 113,944 | 0.74 | [second pass](second_pass.rst) |
| trial_cts | clean_e9ac90e's tree database, chains removed | clock tree | -0.52 | | 0.10 | | | 113,944 | 0.74 | [second pass](second_pass.rst) |
| trial | every written array mapped first | placement, stopped | -5.40 | | | | | 113,097 | | [second pass](second_pass.rst) |
| trial2 | product_carry mapped first | placement, stopped | -5.40 | -743 | | | | 114,100 | | [second pass](second_pass.rst) |
| trial3 | 4244f9b, flow 26792e2 | placement | +0.442 | 0.0 | 0.163 | | | 113,944 | 0.74 | [second pass](second_pass.rst) |
| trial3 | 4244f9b, flow 26792e2 | clock tree | +0.300 | 0.0 | 0.100 | | | 113,944 | 0.74 | [second pass](second_pass.rst) |
| eco | ECO on base's final database | repair on extracted parasitics, route stopped | +0.050 | 0.0 | +0.055 | | | 113,944 | 0.74 | [second pass](second_pass.rst) |
| trial3 | 4244f9b, flow 26792e2 | global route | -1.074 | -35.0 | -1.673 | 0 | | 113,944 | 0.74 | [second pass](second_pass.rst) |
| clean_bf90b00 | 4244f9b, flow bf90b00 from a clean clone | placement | +0.388 | 0.0 | 0.163 | | | 113,944 | 0.74 | [third pass](third_pass.rst) |
| clean_bf90b00 | 4244f9b, flow bf90b00 from a clean clone | clock tree | +0.286 | 0.0 | 0.101 | | | 113,944 | 0.74 | [third pass](third_pass.rst) |
| clean_bf90b00 | 4244f9b, flow bf90b00 from a clean clone | global route | -1.136 | -39.8 | -0.017 | 0 | | 113,944 | 0.74 | [third pass](third_pass.rst) |
| clean_bf90b00 | 4244f9b, flow bf90b00 from a clean clone | final, sign-off stopped by a machine restart | -0.09 | -0.1 | | | 0 | 113,944 | 0.74 | [third pass](third_pass.rst) |
| ribfix | clean_bf90b00's placement, ribs moved off the macros | global route | -1.022 | -47.7 | -0.004 | 0 | | 113,944 | 0.74 | [third pass](third_pass.rst) |
| rtlfix3 | 4244f9b, synthesis of d10a32e | floorplan, rtl check | | | | | | 113,944 | 0.74 | [third pass](third_pass.rst) |
| clean_588489a | 4244f9b, flow 588489a from a clean clone | placement | +0.042 | 0.0 | 0.163 | | | 113,944 | 0.74 | [third pass](third_pass.rst) |
| clean_588489a | 4244f9b, flow 588489a from a clean clone | clock tree | -0.211 | -0.6 | 0.101 | | | 113,944 | 0.74 | [third pass](third_pass.rst) |
| clean_588489a | 4244f9b, flow 588489a from a clean clone | global route | -0.931 | -31.4 | -0.174 | 0 | | 113,944 | 0.74 | [third pass](third_pass.rst) |
| clean_588489a | 4244f9b, flow 588489a from a clean clone | final, flow's extraction | -0.10 | -0.2 | | | 0 | 113,944 | 0.74 | [third pass](third_pass.rst) |
| clean_588489a | 4244f9b, flow 588489a from a clean clone | sign-off | -0.255 | -1.0 | -0.055 | | 0 | 113,944 | 0.74 | [third pass](third_pass.rst) |
| tree_bands | clean_588489a's placement, a gate or tap for each run of sinks between macros | global route | -1.047 | -29.9 | -0.154 | | | 113,944 | 0.74 | [third pass](third_pass.rst) |
| tree_spine | tree_bands with the east outer spine buffer 270 um up the trunk | global route | -1.056 | -28.4 | +0.035 | | | 113,944 | 0.74 | [third pass](third_pass.rst) |
| tree_routed | tree_spine balanced on a trial global route | global route | -0.838 | -29.7 | +0.038 | | | 113,944 | 0.74 | [third pass](third_pass.rst) |
| tree_direct | gates and taps drive their flip-flops | global route | -0.809 | -24.6 | +0.061 | | | 113,944 | 0.74 | [third pass](third_pass.rst) |
| tree_buffered | tree_direct with a clkbuf_16 after each gate | global route | -0.910 | -27.5 | +0.011 | | | 113,944 | 0.74 | [third pass](third_pass.rst) |
| eco | ECO on clean_588489a's final database, flow 0387085 | sign-off, partial | -0.222 | -1.2 | +0.063 | | 0 | 113,944 | 0.74 | [third pass](third_pass.rst) |
| rtl_fixes | 177117a | synthesis | | | | | | 114,919 | 0.74 | [RTL fixes](rtl_fixes.rst) |
| corr_pin_access | clean_588489a's final database, met1 pin access 0.593 in the estimate (5c6675e) | global-route estimate, 200 worst paths +0.73% over extraction (was +5.21%) | -0.312 | | | | | 113,944 | 0.74 | [correlation paths](correlation_paths.rst) |
| grid_met5 | clean_588489a's tree database with the grid of 122e1dc (met4 pairs at 138.5 um, met5 3.2 um) | global route | -0.888 | -30.2 | -0.148 | 0 | | 113,944 | 0.74 | [power grid](power_grid.rst) |
| repair_588489a | 4244f9b, flow 7ee71b1 on clean_588489a's placement | clock tree | -0.214 | -0.6 | +0.099 | | | | | [repair closure](repair_closure.rst) |
| repair_588489a | 4244f9b, flow 7ee71b1 and the repair of 80b6fd0 | global route, stopped in antenna repair | | | -0.223 (any corner) | | | | | [repair closure](repair_closure.rst) |
| tree_rebuild1 | clean_588489a's placement, flow eec5cf6 | global route | -0.983 | -25.2 | -0.003 | 0 | | 113,944 | 0.74 | [clock tree rebuild](clock_tree_rebuild.rst) |
| tree_rebuild3 | clean_588489a's placement, flow e6e0d75 | global route | -1.138 | -31.5 | +0.062 | 0 | | 113,944 | 0.74 | [clock tree rebuild](clock_tree_rebuild.rst) |
| tree_rebuild4 | tree_rebuild3 with ribs moved off the macros, flow 2272612 | global route | -1.035 | -49.3 | +0.016 | 0 | | 113,944 | 0.74 | [clock tree rebuild](clock_tree_rebuild.rst) |
| regions_seed | 4244f9b, an earlier seed on flow a3fb583 | placement, stopped in repair | -3.137 | | | | | 113,944 | 0.74 | [floorplan regions](floorplan_regions.rst) |
| regions_held | 4244f9b, seed of flow 313546c with the pin units held | placement | -3.213 | -33.5 | 0.163 | | | 113,944 | 0.74 | [floorplan regions](floorplan_regions.rst) |
| regions_ports | 4244f9b, flow 313546c | placement | -0.150 | -0.2 | 0.163 | | | 113,944 | 0.74 | [floorplan regions](floorplan_regions.rst) |
| eco_incremental | ECO on clean_588489a's final database, flow bf4631e | repair on extracted parasitics, route stopped (DRT-1231) | -0.151 | -0.4 | +0.057 | | | 113,944 | 0.74 | [incremental ECO](eco_incremental.rst) |
| eco_held | ECO on clean_588489a's final database, flow b35468f, other wires held | repair on extracted parasitics, route stopped in its third iteration, 41,708 violations after the second | -0.151 | -0.4 | +0.057 | | | 113,944 | 0.74 | [incremental ECO](eco_incremental.rst) |
| clean_c99f0a7 | 2be1462, flow c99f0a7 from a clean clone | placement | +0.537 | 0.0 | 0.163 | | | 115,464 | 0.74 | [fourth pass](fourth_pass.rst) |
| clean_c99f0a7 | 2be1462, flow c99f0a7 from a clean clone | clock tree | +0.315 | 0.0 | 0.100 | | | 115,464 | 0.74 | [fourth pass](fourth_pass.rst) |
| clean_c99f0a7 | 2be1462, flow c99f0a7 from a clean clone | global route | -0.115 | -0.1 | 0.079 | 0 | | 115,464 | 0.74 | [fourth pass](fourth_pass.rst) |
| clean_c99f0a7 | 2be1462, flow c99f0a7 from a clean clone | sign-off | +0.121 | 0.0 | +0.078 | | 0 | 115,464 | 0.74 | [fourth pass](fourth_pass.rst) |
| slew_36c7da2 | clean_c99f0a7's final database, flow 36c7da2 | ECO slew repair on extracted parasitics, stopped before routing | +0.121 | 0.0 | +0.061 | | | | | [slew repair](eco_slew.rst) |
| eco3 | ECO on clean_c99f0a7's final database, trial ECO script with guides on the changed nets only | repair on extracted parasitics, route stopped with 9,715 violations | +0.121 | 0.0 | +0.056 | | 9,715 | 115,464 | 0.74 | [ECO with guides on the changed nets](eco_guides.rst) |
| clean_caa88c7 | 2be1462, flow caa88c7 from a clean clone, on the machine before | detailed route, 0 violations; build lost with the machine | +0.265 | 0.0 | +0.008 | 0 | 0 | 115,464 | 0.74 | [fifth pass](fifth_pass.rst) |
| clean_f7e89e4 | 2be1462, flow f7e89e4 (flow of caa88c7) from a clean clone | placement | +0.551 | 0.0 | 0.163 | | | 115,464 | 0.74 | [fifth pass](fifth_pass.rst) |
| clean_f7e89e4 | 2be1462, flow f7e89e4 (flow of caa88c7) from a clean clone | clock tree | +0.364 | 0.0 | 0.101 | | | 115,464 | 0.74 | [fifth pass](fifth_pass.rst) |
| clean_f7e89e4 | 2be1462, flow f7e89e4 (flow of caa88c7) from a clean clone | global route | +0.265 | 0.0 | +0.008 | 0 | | 115,464 | 0.74 | [fifth pass](fifth_pass.rst) |
| clean_f7e89e4 | 2be1462, flow f7e89e4 (flow of caa88c7) from a clean clone | final, flow's extraction | +0.39 | 0.0 | | | 0 | 115,464 | 0.74 | [fifth pass](fifth_pass.rst) |
| clean_f7e89e4 | 2be1462, flow f7e89e4 (flow of caa88c7) from a clean clone | sign-off on the final database without the ECO (SIGNOFF FAIL, 26 passed) | +0.258 | 0.0 | +0.019 (ss), -0.007 (tt), +0.026 (ff) | | 0 | 115,464 | 0.74 | [fifth pass](fifth_pass.rst) |
| clean_f7e89e4 | 2be1462, flow f7e89e4 | ECO of make signoff, stopped at the clock balance trace | +0.258 | 0.0 | -0.180 (ECO estimate) | | | 115,464 | 0.74 | [fifth pass](fifth_pass.rst) |
| clean_dd7dc92 | 2be1462, flow dd7dc92 (flow of caa88c7) from a clean clone | final, the same figures as clean_f7e89e4 at every stage read | +0.265 (global route) | 0.0 | +0.008 (global route) | 0 | 0 | 115,464 | 0.74 | [sixth pass](sixth_pass.rst) |
| clean_dd7dc92 | 2be1462, flow dd7dc92 | ECO and sign-off of make signoff (SIGNOFF FAIL, 26 passed; failed: slack) | -1.857 | -93.4 | -0.002 (ss), -0.026 (tt) | | 0 | 115,464 | 0.74 | [sixth pass](sixth_pass.rst) |
| eco_cffd478 | 2be1462, ECO of cffd478 on clean_dd7dc92's final database | ECO, sign-off (SIGNOFF OPEN, 26 passed; open: slack, clocks, electrical) | +0.382 | 0.0 | -0.009 (ss), -0.029 (tt), met at ff | | 0 | 115,464 | 0.74 | [sixth pass](sixth_pass.rst) |
| eco_cffd478 | 2be1462, ECO of cffd478 | release run of the sign-off command (SIGNOFF FAIL, 27 passed; failed: slack, clocks, electrical) | +0.382 | 0.0 | -0.029 (tt) | | 0 | 115,464 | 0.74 | [sixth pass](sixth_pass.rst) |
| eco_d18c2e1 | 2be1462, ECO of d18c2e1 (two rounds) on clean_dd7dc92's final database | ECO, sign-off of slack, clocks and electrical only (238 slew pins at ss; every timing and clock item met) | +0.347 | 0.0 | +0.224 (ss), +0.097 (tt), +0.057 (ff) | | | 115,464 | 0.74 | [seventh pass](seventh_pass.rst) |
| clean_61173d2 | 2be1462, flow 61173d2 from a clean clone, checkout moved on to the ECO's commits d18c2e1 and 6e74ff9 while it ran | ECO (two rounds, 8 slew pins at its check); sign-off cut off by the machine's shutdown, no verdict | +0.350 | 0.0 | +0.057 | | 0 | 115,464 | 0.74 | [seventh pass](seventh_pass.rst) |
| clean_246d5f9 | 2be1462, flow 246d5f9 from a clean clone | make signoff: ECO (two rounds), sign-off (SIGNOFF OPEN, 28 passed; open: electrical, 8 slew pins), clock-tree skew 0.764 ns, correlation -12.28% | +0.350 | 0.0 | +0.224 (ss), +0.097 (tt), +0.057 (ff) | | 0 | 115,464 | 0.74 | [seventh pass](seventh_pass.rst) |
| round3_246d5f9 | 2be1462, a third ECO round (the ECO scripts of 246d5f9, run by make eco-round of 8559fbd) on clean_246d5f9's second round | ECO round and its check (6 slew pins), no sign-off | +0.354 | 0.0 | +0.057 | | | 115,464 | 0.74 | [seventh pass](seventh_pass.rst) |
| round3_2943646 | 2be1462, a third ECO round of commit 2943646 (new nets estimated at 1.4 times their half-perimeter) on clean_246d5f9's second round | ECO round, its check (0 slew, 0 capacitance misses) and GDS, no sign-off | +0.350 | 0.0 | +0.057 | | | 115,464 | 0.74 | [seventh pass](seventh_pass.rst) |
| corr_reroute | 2be1462, make correlation of the commit that adds this row, on clean_246d5f9's ECO database and sign-off extraction | correlation with a new global route of the final database: 200 worst paths +2.22% (was -12.28%), layer R and C and stage margins pass | -0.135 (estimate) | | | | | 115,464 | 0.74 | [correlation paths](correlation_paths.rst) |
| clean_00a4557 | 2be1462, flow 00a4557 (three ECO rounds) from a clean clone | make signoff: flow to GDS, ECO rounds 1 and 2, round 3 in its second route of the whole block when recorded; its build was lost with the machine, no sign-off verdict | +0.187 (round 3 extraction) | 0.0 | +0.057 | | | | 0.74 | [eighth pass](eighth_pass.rst) |
| pad_trial | 2be1462, make eco-clock-trial with the scripts of commit 2bfad0f before it was made (3 pad rounds, now ECO_CLOCK_PAD_ROUNDS=3), on clean_246d5f9's flow database and the ECO's first extraction | clock balance alone, predicted: skew 0.853 ns, 0.580 ns after 15 delay cells, 0.859 ns after the balance | | | | | | | 0.74 | [eighth pass](eighth_pass.rst) |
| resume_probe | 0cc395d, make eco-resume-probe on clean_7d1395d's base 5_2_route.odb at 3 threads | ECO route stopped by hand on one pin, resumed in a new session: 14 violations to 0, round database written (passed); failed on a pin that does not exist | | | | | 0 | | 0.74 | [ninth pass](ninth_pass.rst) |
| clean_7d1395d | 2be1462, flow 4500f90 to GDS from a clean clone, then make signoff at 6f148ac to 7d1395d (ECO scripts of 6f148ac) | sign-off of the ECO's database: SIGNOFF PASS, 29 passed; round 2's route stopped on DRT-1231 and its new session routed to 0; make clock-tree (3.515 ns, 0.882 ns) and the correlation's global-route margin (0.024 ns) failed | +0.141 | 0.0 | +0.342 (ss), +0.151 (tt), +0.062 (ff) | | 0 | 115,464 | 0.74 | [ninth pass](ninth_pass.rst) |
| trial_pad | 2be1462, make eco-round ECO_ROUND=3 of commit 398a2e6 at 6 threads on copies of clean_7d1395d's second-round database and extractions | a later ECO round that padded (11 clkbuf_2) and balanced again (25 swaps), routed and extracted, no sign-off: core_clk 2.989 to 3.459 ns at ss, skew 0.470 ns (predicted 2.992 to 3.391 ns) | +0.235 (extraction) | 0.0 | +0.039 (any corner) | | 0 | 115,464 | 0.74 | [tenth pass](tenth_pass.rst) |
| unpad_trial | 2be1462, make eco-clock-trial of commit 382fb78 at 4 threads on the first-round database and extractions of eco_382fb78 | clock pads, 7 pads taken out and balance, predicted only: core_clk 3.014 to 3.390 ns, skew 0.376 ns (3.098 to 3.506 ns without taking pads out) | | | | | | | 0.74 | [tenth pass](tenth_pass.rst) |
| eco_382fb78_r4 | 2be1462, flow 4500f90 (clean clone of clean_7d1395d); make signoff from 70bb178 with three ECO rounds (scripts to 382fb78), a fourth round by make eco-round at fcd89dd, then make signoff -o eco | sign-off: SIGNOFF FAIL, 28 passed; failed: electrical (3 slew pins, 0.5145 to 0.5255 ns at ss); make clock-tree passed (3.404 ns, skew 0.367 ns), make correlation passed (+2.57%), every other project check passed | +0.386 | 0.0 | +0.238 (ss), +0.097 (tt), +0.057 (ff) | | 0 | 115,464 | 0.74 | [tenth pass](tenth_pass.rst) |
| eco_382fb78_r6 | 2be1462, flow 4500f90 (clean clone of clean_7d1395d); make signoff from 70bb178 with three ECO rounds, rounds 4 to 6 by make eco-round at fcd89dd, 4764dbd and 63333af, then make signoff -o eco at 804a2ad | sign-off: SIGNOFF PASS, 29 passed; make clock-tree passed (3.404 ns, skew 0.367 ns), make correlation passed (+2.48%), every other project check passed; not one make signoff | +0.364 | 0.0 | +0.238 (ss), +0.097 (tt), +0.057 (ff) | | 0 | 115,464 | 0.74 | [tenth pass](tenth_pass.rst) |
| clean_6039362 | 2be1462, make signoff of commit 6039362 from a clean clone with an empty build folder (flow to GDS, ECO of four rounds, sign-off, project checks), 5 h 5 min | sign-off: SIGNOFF PASS, 29 passed; make clock-tree passed (3.405 ns, skew 0.443 ns), make correlation passed (+1.99%), every other project check passed; the closing run | +0.200 | 0.0 | +0.157 (ss), +0.088 (tt), +0.055 (ff) | | 0 | 115,464 | 0.74 | [eleventh pass](eleventh_pass.rst) |
| preview_6039362 | 2be1462, make stage-eco and make signoff -o eco of commit 6039362 on a copy of clean_7d1395d's base results (the same base database as clean_6039362) | the same ECO rounds and verdict as clean_6039362, an hour earlier; a preview only | +0.200 | 0.0 | +0.055 (any corner) | | 0 | 115,464 | 0.74 | [eleventh pass](eleventh_pass.rst) |
| run12 | a005c4e, make eco of commit 7e93265 from a clean clone with an empty build folder | detailed placement | +0.609 | 0.0 | +0.162 | | | 116,116 | | [twelfth pass](twelfth_pass.rst) |
| run12 | a005c4e, as above | clock tree | +0.331 | 0.0 | +0.100 | | | 116,116 | | [twelfth pass](twelfth_pass.rst) |
| run12 | a005c4e, as above | global route, stopped (GRT-0116 after 30 rounds) | | | | 42 | | 116,116 | | [twelfth pass](twelfth_pass.rst) |
| run12 | a005c4e, continued at 4d4e9a4 (60 rounds) from the tree's result | global route | -0.062 | -0.1 | +0.074 | 0 | | 116,116 | | [twelfth pass](twelfth_pass.rst) |
| run12 | a005c4e, as above | detailed route, GDS | | | | | 0 | 116,116 | | [twelfth pass](twelfth_pass.rst) |
| run12 | a005c4e, make signoff of commit d5366a0 in run12's checkout on its flow results | ECO round 1 (full route 113 min) and its extraction; round 2's balance missed 3.5 ns by prediction (3.522 ns); stopped in round 2's resumed route, no sign-off | +0.152 (round 1 extraction) | 0.0 | +0.065 | | | 116,116 | | [twelfth pass](twelfth_pass.rst) |
| trial_r1_unpad | a005c4e, make eco-clock-trial of commit 60675e9 on copies of run12's round-1 database and extraction | clock balance alone, predicted: 16 pads out, core_clk 2.990 to 3.381 ns, skew 0.392 ns, window met | | | +0.036 (any corner) | | | 116,116 | | [twelfth pass](twelfth_pass.rst) |
| trial_base_unpad | a005c4e, make eco-clock-trial of commit 60675e9 on copies of run12's flow database and extraction | clock balance alone, predicted: core_clk 2.953 to 3.395 ns, skew 0.442 ns; 101 typical clock slew misses left to the round's split | | | | | | 116,116 | | [twelfth pass](twelfth_pass.rst) |
| run12 | a005c4e, make signoff of commit 22c0428 in run12's checkout on its flow results | ECO round 1: balance 2.953 to 3.395 ns, skew 0.442 ns by prediction; repair left +0.237 ns; its full route ended at iteration 30 with 5 violations, the clearing route after it was cut off by the session's end, no round listed | +0.237 (estimate) | 0.0 | +0.068 (estimate) | | | 116,116 | | [twelfth pass](twelfth_pass.rst) |
| run12 | a005c4e, make signoff of commit 4bf48d2 in run12's checkout on its flow results | ECO round 1: full route ended at its 30-iteration cap with 5 violations; the route after clearing their 10 nets held 6 after 23 iterations; stopped, no round listed | +0.237 (estimate) | 0.0 | +0.068 (estimate) | | | 116,116 | | [thirteenth pass](thirteenth_pass.rst) |
| run27 at 23cbc49 | 23cbc49, make signoff in a clean clone | placement, stopped in its setup repair (-1.709 ns at its start with the 0.5 ns margin, at u_dl_egress wait_m_next) | | | | | | | | [thirteenth pass](thirteenth_pass.rst) |
| run27 | 81e1a0e, make signoff in a clean clone with an empty home folder | placement | +0.682 | 0.0 | +0.162 | | | 118,112 | | [thirteenth pass](thirteenth_pass.rst) |
| run27 | 81e1a0e, as above | clock tree | +0.376 | 0.0 | +0.101 | | | 118,112 | | [thirteenth pass](thirteenth_pass.rst) |
| run27 | 81e1a0e, as above | global route | -0.061 | -0.2 | +0.064 | 0 | | 118,112 | | [thirteenth pass](thirteenth_pass.rst) |
| run27 | 81e1a0e, as above | detailed route (0 violations at iteration 8, 24 min), GDS | +0.291 (flow's parasitics) | | +0.055 | | 0 | 118,112 | | [thirteenth pass](thirteenth_pass.rst) |
| run27 | 81e1a0e, as above | ECO rounds 1 to 4 (every route 0 violations, the first round's full route at iteration 8), round 5 nothing to repair | +0.231 (round 5 extraction) | 0.0 | +0.062 | | 0 | 118,112 | | [thirteenth pass](thirteenth_pass.rst) |
| run28 | 81e1a0e, make signoff of commit 958b10b on run27's flow results (up to date by their dates, same input content) | ECO rounds 1 to 4 (every route 0 violations, the first round's full route at iteration 8), round 5 nothing to repair | +0.231 (round 5 extraction) | 0.0 | +0.062 | | 0 | 118,112 | | [fourteenth pass](fourteenth_pass.rst) |
| run28 | 81e1a0e, as above | sign-off: SIGNOFF PASS, 29 passed | +0.231 | 0.0 | +0.063 | | 0 | 118,112 | | [fourteenth pass](fourteenth_pass.rst) |
