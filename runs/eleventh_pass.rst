Eleventh pass: the closing run, one make signoff from a clean checkout
======================================================================

Run clean_6039362
-----------------

``make signoff`` of commit 6039362 ran in a clean clone of the repository
with an empty build folder and an empty ``HOME``, on 15 cores, at the
pinned thread counts (4 in the flow, 8 late, 12 in routing). It ran the
flow to GDS, the ECO with every round from the first on the scripts of that
commit, the sign-off command with ``--record``, and the project's checks.
It ended with status 0, 5 h 5 min after it started:

- Flow to GDS: 2 h 0 min (09:17 to 11:17).
- ECO: 2 h 16 min (11:17 to 13:33), four rounds. The first ended at 12:35,
  the second at 13:10 and the third at 13:25. The fourth found nothing to
  repair and wrote no database.
- Sign-off command: 39 min (13:33 to 14:12). The checks beside it ran at
  the same time. Then ``make clock-tree`` and ``make correlation`` ran until
  14:22.

Up to GDS the run is the same as clean_7d1395d. Every stage log matches
that run's except for times, memory and paths. The base database
``6_final.odb`` has the same MD5 checksum in both clones. The global-route
database ``5_1_grt.odb`` differs in bytes from clean_7d1395d's, but its log
is the same, and the routed database that follows it is the same.

ECO rounds
----------

.. list-table::
   :header-rows: 1

   * - Round
     - Read at its start (extracted, ss)
     - What it did
   * - 1
     - setup +0.258 ns, hold -0.008 ns, 624 slew and 1 capacitance misses
     - Slew repair, 13 clock pads and 1 pad taken out, setup sizing, hold
       repair. Cells: 145 new, 378 resized. A full detailed route, then 2
       rounds of antenna repair, with 0 nets over after them.
   * - 2
     - setup +0.187 ns, hold +0.040 ns, 246 slew misses; core_clk 2.874 to
       3.467 ns, skew 0.594 ns (inside the guard, so it balanced again)
     - 1 pad added, 7 pads taken out. Cells: 33 new, 100 resized, 7
       removed. The route stopped on DRT-1231 at ``u_dl_filter``
       ``window[62]`` ``RESET_B``, a cell that the round did not change. A
       new session routed it to 0 violations.
   * - 3
     - setup +0.194 ns, hold +0.045 ns, 5 slew misses; core_clk 2.962 to
       3.405 ns, skew 0.443 ns
     - Slew repair. Cells: 2 new, 9 resized. It stopped on the same
       DRT-1231 pin, and a new session routed it to 0.
   * - 4
     - setup +0.200 ns, hold +0.055 ns, 0 slew and 0 capacitance misses
     - Nothing left to repair.

Rounds 4 to 6 of eco_382fb78 (runs/tenth_pass.rst) each left slew pins
behind. With every repair rule active from round 1, this ECO reached 0 slew
misses after its third round. Round 1 here differs from round 1 of
eco_382fb78: the net detour factor changes the estimates. After its
extracted slew repair the setup WNS read -0.090 ns, against +0.170 ns on
eco_382fb78. The buffering and sizing that followed raised it to +0.247 ns.

Sign-off and the project's checks
---------------------------------

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 1967 s
   PASS  slack        45 of 45 items passed, 1968 s
   PASS  clocks       16 of 16 items passed, 2286 s
   SIGNOFF PASS senlis_ifmux: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   scan_sim: PASS: 17 chains, 8562 flip-flops, longest 513, 1635 shift cycles
   xcheck: PASS: no control output unknown from reset through the run
   check_floorplan: pass  no drive-1 or delay cell on a clock net (0 found)
   check_floorplan: all checks passed
   clock_tree_report: PASS  core_clk insertion delay 3.405 ns, limit 3.500 ns
   clock_tree_report: PASS  core_clk skew 0.443 ns, limit 0.600 ns
   correlation: PASS paths: 200 endpoints, estimated arrival +1.99% in mean, 2.02% in mean magnitude, -0.81% to +5.83%
   correlation: PASS grt: WNS 0.265 ns less margin 0.10 ns is 0.165 ns, extracted 0.200 ns
   correlation: PASS: all correlation checks

Figures from the command's report and the project's checks:

- Setup: +0.200 ns at ss, +2.817 ns at tt and +3.842 ns at ff in func. In
  shift, +1.170 ns at ss.
- Hold: +0.157 ns at ss, +0.088 ns at tt and +0.055 ns at ff.
- Electrical: 19 of 19, with no slew or capacitance miss at any corner.
- Clock slew: 139.2 ps at tt. Port register skew: 0.456 ns.
- ``make clock-tree``: 8,065 core_clk sinks from 2.962 to 3.405 ns at ss on
  the sign-off extraction. Insertion delay 3.405 ns, skew 0.443 ns.
- ``make correlation``:
  - Layer R is 0.968 to 1.001 and C is 0.992 to 1.010 on met1 to met4,
    over 13,550 nets longer than 100 um.
  - The 200 worst paths are +1.99% in mean.
  - The stage WNS less margin is +0.051, +0.064 and +0.165 ns at placement,
    tree and global route. None is better than the extracted +0.200 ns.
- Power 148.2 mW. IR drop 0.28% (4.98 mV).
- Coverage 99.9% of lines and 99.8% of branches.
- Mutants: 96.7% of all and 95% of control. The survivors are 30 and 103.
  By the command's rule, 13, 16, 33, 94 and 106 were set aside.
- Wire 4,929,307 um. 144,497 placed cells. 0 router violations.
- The checks beside the command all passed: early-strobe and strobe-burst
  (BENCH PASS), scan-sim, xcheck on the RTL and on the netlist, and
  check-final.

The command's ``clock_skew_ns`` figure, 0.804 ns, is measured over every
clock pin of both clocks, clock-gate pins included. It is not the target's
measure, which ``make clock-tree`` makes over the flip-flop and macro clock
pins of core_clk. The command's ``clocks`` check passed.

The setup slack of +0.200 ns is lower than on eco_382fb78_r6 (+0.364 ns).
The ECO's setup repair aims at +0.195 ns (design review F25), and
``make correlation`` asks for no more than that.

Release run and views
---------------------

The run was followed by two steps in its checkout.

- ``signoff run signoff/senlis_ifmux.toml -D variant=eco -j 8 --release
  --out build/signoff/release`` (14:36 to 15:20) printed ``SIGNOFF PASS
  senlis_ifmux: 30 passed; not applicable: frozen, rebuilt, levels,
  faults``. Its ``record`` item passed, 23 of 23.
- ``make views VIEWS_RUN=clean_6039362 FINAL_VARIANT=eco`` and ``make
  pin-map RUN_NAME=clean_6039362`` wrote the views (their check passed, and
  the manifest reads ``signed_off yes``) and the integration notes' tables.

Preview on a copy (preview_6039362)
-----------------------------------

A second clone of commit 6039362 started at the same time. It held a copy
of clean_7d1395d's base results and ran ``make stage-eco`` and then
``make signoff -o eco``, at low priority. Its ECO logs match the closing
run's line for line. It printed the same verdict, the same
``make clock-tree`` (3.405 ns, 0.443 ns) and the same ``make correlation``
(+1.99%), about an hour before the closing run did. It was a preview only.
Every figure above comes from clean_6039362.

Left as it was
--------------

- The ECO meets the tree's targets on the routed database, by pads, by
  taking pads off and by sizing. The structure of the tree stage is
  unchanged (design review K1 to K4).
- ring_clk is not bound by the core tree's targets. It spans 2.604 to
  3.448 ns at ss, a skew of 0.845 ns (``make clock-tree``).
- The same unchanged pin, ``u_dl_filter`` ``window[62]`` ``RESET_B``, lost
  its access point in rounds 2 and 3. The resume session routed it each
  time. Why the pin loses its access has not been found.
