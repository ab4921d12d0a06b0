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
