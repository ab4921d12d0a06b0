First sign-off run
==================

The sign-off command ran on the routed run ``base`` (flow of commit 65d5da9,
RTL of 4244f9b, GDS with the kit's SRAM layouts) with
``signoff run signoff/senlis_ifmux.toml -j 12 --record``, in both modes
(``func`` and ``shift``) at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95 with
parasitics extracted from the layout. It took 80 minutes, 79 of them
until the KLayout DRC deck had finished, and wrote ``runs/signoff.csv``.
The run printed ``SIGNOFF FAIL`` (25 passed; failed: rtl, slack, clocks,
electrical) because it read ``signoff/pending`` before the rows for its
misses were added; each failed item now has a row there, and the run was not
repeated. Every miss stands in ``signoff/pending`` with its figure.

Passed
------

lock, design, size, bench, coverage, mutants, gatesim (24 items on the
synthesized and the final netlist), structure, equiv, crossings, antenna,
grid, placement, power, macros, parasitics, corners, exceptions, constrained,
sdc, ir, routing (no marker of the router's checker, no open or short),
lvs (Magic's extraction of the GDS against the database, the SRAMs as black
boxes), drc (the kit's KLayout deck, density not checked) and goals. The workload gives 153 mW, and the static drop is 0.05% on VPWR
and 0.04% on VGND, fed at the met5 pins of the west and east edges.

Missed
------

.. code-block:: text

   FAIL  slack   setup/func/ss_100C_1v60: -0.77916 ns, u_dl_equalizer/issue_index[0] to operand_wide[5][15]; 43 of 17580 endpoints miss, by 11.9 ns in all
                 hold/func/ss_100C_1v60: -0.35013 ns, u_ul_filter/history_previous[0][17] to history_now[0][52]/SCD; 18 of 17350 endpoints miss
                 hold/func/ff_n40C_1v95: -0.18719 ns; 21 of 17350 endpoints miss
   FAIL  clocks  port_skew/func/ss_100C_1v60/core_clk: 0.57084 ns (at most 0.5); 33 of 176 port registers over
                 slew/func/tt_025C_1v80: 432.78 ps (at most 150), u_ul_filter/history_now[0][51]/CLK; 113 of 8509 pins over
   FAIL  electrical  slew/func/ss_100C_1v60: 6867 pins over; worst ANTENNA_226/DIODE 2.884 ns (at most 0.5)
                 capacitance/func/ss_100C_1v60: 16 pins over; worst ring_clk 379.3 fF (at most 198.7), u_ul_hist1/macro/dout1[14] 123.5 fF (at most 27.56)
   FAIL  rtl     registers: 1912 of 8670 registers' next states differ from the RTL: u_mul_dl.acc[100] ...

The project's own checks on the same database:

.. code-block:: text

   clock_tree_report: core_clk all      8014 sinks, arrival min 2.692 mean 3.058 max 4.036 ns, skew 1.344 ns
   clock_tree_report: FAIL  core_clk insertion delay 4.036 ns, limit 3.500 ns
   clock_tree_report: FAIL  core_clk skew 1.344 ns, limit 0.600 ns
   scan_sim: PASS: 17 chains, 8509 flip-flops, longest 511, 1629 shift cycles
   check_floorplan: all checks passed
   correlation: FAIL met1: 3753 nets, estimate over extraction R 1.515, C 1.015
   correlation: FAIL met4: 2734 nets, estimate over extraction R 1.734, C 0.890
   correlation: FAIL paths: 200 endpoints, estimated arrival +4.20% in mean
   correlation: FAIL place: WNS 0.314 ns less margin 0.50 ns is -0.186 ns, extracted -0.779 ns
   correlation: FAIL cts: WNS 0.225 ns less margin 0.30 ns is -0.075 ns, extracted -0.779 ns
   correlation: PASS grt: WNS -1.407 ns less margin 0.10 ns is -1.507 ns, extracted -0.779 ns

Causes and next steps
---------------------

Most timing and clock misses come from one cause. The tree was balanced with
clock wires estimated on met3 and met4, and global routing put parts of the
spine and ribs on met1 and met2, so the late rib 6 south branch holds the
latest sinks (4.04 ns), the hold misses and the clock slew. The trial route
with clock nets on met3 and met4 (runs/routing.rst) took the tree's spread
on the routes from 1.59 to 1.08 ns, and that setting is now in the flow;
the rib 6 branch still needs splitting and a balance on routed parasitics.

The slew misses sit on long signal nets, which no repair has seen since
placement, because the repair after global routing was skipped for its run
time. An ECO round on the extracted database (repair_design, then
repair_timing for setup and hold, incremental routing) is the next step. The
SRAM read data pins need a buffer beside each macro, and ``ring_clk`` a
buffer at its port.

The technology's layer resistance is about 1.5 times the extraction's on
every layer, so the pre-route estimate is pessimistic. Its derivation in
``flow/scripts/make_technology.py`` takes the first row of the rules'
resistance table and must be checked against the extraction's width.

The ``rtl`` check finds 1,912 registers whose next states differ from the
RTL, starting with the multiply arrays' carry-save accumulators, while the
gate-level bench passes every run from random starts and the final netlist is
equivalent to the synthesized one. Which of synthesis's steps breaks the
register correspondence is not yet known.
