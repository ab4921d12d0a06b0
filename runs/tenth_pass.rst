Tenth pass: clock pads in the ECO, a later round that balances again, and the ECO's setup aim
==============================================================================================

Where run clean_7d1395d left the tree
-------------------------------------

Run clean_7d1395d (runs/ninth_pass.rst) gave SIGNOFF PASS, and
``make clock-tree`` failed on its ECO's database: 8,065 sinks from 2.633 to
3.515 ns at ss, a skew of 0.882 ns. A dump of every sink's arrival on that
database (sign-off's ss extraction, one session at 4 threads) showed:

- The earliest sinks were the ungated port registers of rib 7 north
  (``u_ul_ingress``, ``u_dl_egress``) and two SRAM clock pins, 2.633 to
  2.83 ns, as on clean_246d5f9 (design review F23). The first round's
  balance had sized their taps and runs down to clkbuf_2 already and ended
  with its earliest sink at 2.634 ns.
- The latest sinks were one run of ``u_config_sync`` eq_taps on rib 2 north
  (14 flip-flops at 3.510 to 3.515 ns). The first round predicted its
  latest sink at 3.321 ns; the routed first round read 3.511 ns, and the
  later rounds, which balanced nothing, left it there.
- Every early or late run's sinks lay within 10 ps of each other, so the
  tree can be balanced run by run, above the leaves.

The ECO's setup repair aimed at a margin of 0.05 ns, and sign-off read
+0.141 ns, 0.024 ns under what ``make correlation`` asks of the global-route
stage (design review F25).

Changes
-------

- 70bb178:

  - The pads of early branches (``eco_clock.tcl``) are on, two rounds. A
    clkbuf_2 goes in front of the highest rib, tap or gate whose sinks all
    lie early. Only the pad's own new net gets the estimate. The parent net
    keeps its extraction: OpenSTA makes the pin that leaves it a node of its
    wires, and the pad's input reads the driver's arrival without the wire
    to that point. In a probe on clean_7d1395d's second-round database, a
    pad in front of ``clk_fishbone_rib7_north_tap4_run`` moved its sinks
    from 2.666 to 2.820 ns, and its input read 0.018 ns before the pin it
    replaced. ``estimate_changed_nets`` leaves such parent nets as they are.
  - A later round measures the routed tree (every flop and macro clock pin
    of ``core_clk`` at ss, as ``make clock-tree`` does). If its latest sink
    or its skew lies within 0.03 ns of the specification's limits or over
    them, the round pads and balances again on the extraction.
  - The setup repair aims at the best of the flow's stage WNS less their
    margins (the place, tree and global-route lines that ``make
    correlation`` reads), plus a guard of 0.03 ns. On clean_7d1395d's flow
    that is 0.265 - 0.10 + 0.03 = 0.195 ns. Round 1 buffers when sizing
    leaves the WNS under the aim, and a later round repairs when the
    extraction reads under the aim or under what round 1 left.

- 398a2e6: a tree cell is FIRM, which the legalizer does not move. A FIRM
  cell that the balance resized is now legalized as PLACED and made FIRM
  again after. Without it the trial below stopped with DPL-0033:
  ``clk_fishbone_rib2_north_2``, taken from clkbuf_8 back to clkbuf_16,
  overlapped ``clk_fishbone_delay_9``.

Trial trial_pad: a later round on clean_7d1395d's second round
--------------------------------------------------------------

``make eco-round ECO_VARIANT=trial ECO_ROUND=3`` at 6 threads, on copies of
clean_7d1395d's ``round2.odb``, guides, extractions and target, with the
flow logs of that run. It ran with commit 398a2e6's scripts; the first
attempt, at 70bb178, stopped with the DPL-0033 above.

.. code-block:: text

   eco: round 3: setup aim 0.195 ns
   eco: round 3: extracted: setup WNS 0.141 ns, TNS 0.0 ns, hold WNS 0.062 ns, TNS 0.0 ns, 0 slew and 0 capacitance misses
   eco: round 3: core_clk at slow on 8065 sinks: 2.633 to 3.515 ns, skew 0.882 ns, within the guard of its limits or over them: balance again
   eco_clock: pad 1: 10 delay cells, arrival 2.798 to 3.515 ns, skew 0.717 ns
   eco_clock: pad 2: 1 delay cells, arrival 2.938 to 3.515 ns, skew 0.577 ns
   eco_clock: batch 1: 23 swaps, arrival 2.992 to 3.447 ns, skew 0.455 ns, port registers 0.270 ns from the mean (83 s)
   eco_clock: batch 2: 3 swaps, arrival 2.992 to 3.391 ns, skew 0.398 ns, port registers 0.152 ns from the mean (87 s)
   eco_clock: core_clk within its limits after 25 swaps, by prediction
   eco: round 3: 13 changed FIRM cells legalized as PLACED
   eco: round 3: cells new 20, resized 32 (19 of them moved), other cells moved 5, removed 0
   eco: round 3: wires cleared on 120 nets
   eco: round 3: the route of the changed nets left 0 violations
   eco: round 3: 2 antenna repair rounds, 0 nets over after them

Ten pads went in front of ribs, and the second pad round put one more in
front of rib 7 north. The round's own extraction, read by the sink dump at
ss and by a check round (``ECO_ROUND=4``):

============================  ======================  =====================
Figure                        Predicted by the round  Extracted after route
============================  ======================  =====================
Earliest sink                 2.992 ns                2.989 ns
Latest sink                   3.391 ns                3.459 ns
Skew                          0.398 ns                0.470 ns
Setup WNS (ss)                +0.240 ns               +0.235 ns
Hold WNS (any corner)         +0.051 ns               +0.039 ns
============================  ======================  =====================

The latest sink is the same run of ``u_config_sync`` eq_taps. The round
took its rib 2 north heads from clkbuf_8 back to clkbuf_16, and the route
gave 0.068 ns more than the prediction. Both clock targets are met on this
extraction (3.459 against 3.5 ns, 0.470 against 0.6 ns), but the trial is
no sign-off: it has no sign-off run, and its database is not a ``make
signoff`` result.

Run eco_382fb78: the ECO with pads, the later-round balance and the setup aim
------------------------------------------------------------------------------

``make signoff`` in the clone of run clean_7d1395d (/work/clean10), started
at commit 70bb178. Its flow stages were up to date: the commits since
4500f90, whose flow wrote the GDS, change only the ECO's scripts and the
records. The ECO ran from its first extraction. The clone took 398a2e6
after the first round had legalized (it had sized no FIRM cell up) and
382fb78 (the unpad below) while the second round routed, so the third round
ran the scripts of 382fb78.

Its first round padded 13 branches and balanced, predicting 2.771 to 3.321
ns. The routed first round read 2.877 to 3.521 ns at ss. The second round
found it within the guard and balanced again: it repeated
``clk_fishbone_rib2_north_5`` (0.504 ns of slew at ss), padded 12 more
ribs, and its swaps stopped at 3.098 to 3.506 ns, the latest sinks still
on rib 2 north.

Trial unpad_trial: taking the tree stage's pads off late branches
-----------------------------------------------------------------

The latest sink's clock path on the first round's extraction (a probe
``report_checks -format full_clock_expanded`` to
``u_config_sync/eq_taps[87]``) runs through two clkbuf_2 pads that the tree
stage put in on its trial route: ``clk_fishbone_delay_3`` (0.253 ns at ss)
ahead of the rib 2 north head, and ``clk_fishbone_delay_83`` (0.277 ns)
ahead of the run's clock gate. Sizing cannot take a pad out.

Commit 382fb78 takes out a delay cell with one load (antenna diodes aside)
whose sinks all lie after the latest aim (3.40 ns) and whose earliest sink,
less the cell's own delay, stays at or after 3.40 - 0.50 ns. Its load
joins its input net, which keeps its extraction. ``make eco-clock-trial``
(4 threads) on the first-round database and extractions of run eco_382fb78:

.. code-block:: text

   eco_clock: pad 1: 12 delay cells, arrival 3.014 to 3.584 ns, skew 0.571 ns
   eco_clock: unpad 1: clk_fishbone_delay_83 (sky130_fd_sc_hd__clkbuf_2, 0.307 ns) taken out, its sinks 3.516 to 3.521 ns
   eco_clock: unpad 1: 7 pads taken out, arrival 3.014 to 3.443 ns, skew 0.430 ns
   eco_clock: batch 1: 2 swaps, arrival 3.014 to 3.390 ns, skew 0.376 ns, port registers 0.168 ns from the mean (72 s)
   eco_clock: batch 2: window met
   eco_clock: core_clk within its limits after 2 swaps, by prediction

These are predictions on the extraction, with no route after them.

Run eco_382fb78, continued
--------------------------

The third round (scripts of 382fb78) read the second round's routed tree
at 3.098 to 3.516 ns and balanced again: it took 20 pads of the tree stage
off late branches and swapped one cell (``clk_fishbone_delay_163``, the
rib 2 repeater, clkbuf_8 to clkbuf_16), predicting 3.033 to 3.392 ns. Its
route stopped on DRT-1231 at ``u_config_sync/eq_shadow[227]`` RESET_B (an
unchanged pin), and the new session routed the round to 0 violations.

============================  ===================  ====================
Round                         Predicted at ss      Routed, at ss
============================  ===================  ====================
1 (13 pads, swaps)            2.771 to 3.321 ns    2.877 to 3.521 ns
2 (12 pads, 1 repeater)       3.098 to 3.506 ns    3.098 to 3.516 ns
3 (20 pads out, 1 swap)       3.033 to 3.392 ns    3.037 to 3.404 ns
============================  ===================  ====================

The routed figures are the next round's own measure on its extraction
(the third round's by the sink dump on ``round3_slow.spef``). Setup on the
ECO's extraction went from +0.258 ns (the flow's database) to +0.194 ns
after the first round, +0.386 ns after the second, and +0.387 ns after the
third.

The check round after the third (``eco_4``) read 2 pins over the slew limit
at ss: ``slew_buffer_107/A`` (0.525 ns) and ``wire69459/A`` (0.506 ns). The
third round's own slew repair had put them there or left them near the
limit: it repaired 36 pins over 90% of the limit by estimate, and the route
went past it. ``make signoff`` was stopped in the final report of the
variant, before the sign-off command, because a sign-off with slew misses
cannot pass. Commit fcd89dd raised the ECO's rounds to four, and ``make
eco-round ECO_ROUND=4`` then ``ECO_ROUND=5`` (check) ran in the clone at
that commit.

The fourth round repaired the 2 pins (3 buffers, 2 cells resized) and its
check read 3 pins over: ``slew_buffer_112/A`` (0.525 ns, a new buffer on the
same long net of repeater ``wire70650``), ``slew_buffer_113/A`` and
``u_nco_ul/_6214_/Y`` (0.514 ns, an a2111oi_4 at its largest size). The
tree stayed at 3.037 to 3.404 ns, setup +0.386 ns, hold +0.057 ns.

``make eco-round-finish ECO_ROUND=4`` and ``make signoff -o eco`` (the
sign-off command and the project's checks without running the ECO again)
ran on this fourth round, to read the sign-off figures of the tree and the
correlation; its result is below.

Slew repair changes (4764dbd)
-----------------------------

- The buffers that split a net are estimated with the detour that the
  extraction gives the net itself, between 1.4 and 3 times its
  half-perimeter, because they follow its route.
- Where the driver's own net still misses, the buffers are also tried
  beside the driver (fractions 0.1 and 0 of the way to their loads), which
  a weak driver needs.
- A driver at its largest size whose own pin stays over its threshold has
  the driver of its slowest input sized up until that input is under 60% of
  the threshold.
- ``ECO_ROUNDS`` is five by default. A round with nothing to repair ends
  the rounds.

On copies of the fourth round's database and extractions (``make eco-round
ECO_VARIANT=trial2 ECO_ROUND=5 ECO_STOP=slew``, 4 threads), the repair left
0 pins over 90% of the limit by estimate, with 4 buffers; without the
fractions 0.1 and 0 it left ``u_nco_ul/_6214_/Y`` at 0.467 ns by estimate.

Sign-off of eco_382fb78 after its fourth round (eco_382fb78_r4)
---------------------------------------------------------------

``make eco-round-finish ECO_ROUND=4``, then ``make signoff -o eco`` in the
clone (06:09 to 07:03), the clone at commit 4764dbd when the sign-off
command started (the commits after fcd89dd change the slew repair and the
records, which the command does not read):

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 1597 s
           fail slew/func/ss_100C_1v60: 3 pins over; worst slew_buffer_112/A 0.5255 ns (at most 0.5), slew_buffer_113/A 0.5145 ns (at most 0.5)
           fail slew/shift/ss_100C_1v60: 3 pins over; worst slew_buffer_112/A 0.5255 ns (at most 0.5), slew_buffer_113/A 0.5145 ns (at most 0.5)
   SIGNOFF FAIL senlis_ifmux (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record

Every other item passed. Figures from the command's report:

- Setup +0.386 / +2.928 / +3.901 ns (func at ss, tt, ff), +1.230 ns in shift
  at ss.
- Hold +0.238 / +0.097 / +0.057 ns.
- Clock slew 137.8 ps at tt, port register skew 0.458 ns, mean core_clk
  arrival 3.089 ns at ss.
- Power 148.2 mW, IR drop 0.28% (4.98 mV).
- Coverage 99.9% / 99.8%, mutants 96.7% / 95%.
- Wire 4,928,625 um, 0 router violations; DRC, LVS, antenna, routing and
  gatesim pass.

The project's checks:

- Beside the command, all passed: early-strobe and strobe-burst (BENCH
  PASS), scan-sim (17 chains, 8,562 flip-flops, longest 513), xcheck on the
  RTL and the netlist, and check-final.
- ``make clock-tree`` passed: core_clk 8,065 sinks from 3.037 to 3.404 ns at
  ss on sign-off's extraction, insertion delay 3.404 ns (limit 3.5 ns) and
  skew 0.367 ns (limit 0.6 ns).
- ``make correlation`` passed: layer R 0.968 to 1.001 and C 0.991 to 1.010 on
  met1 to met4; the 200 worst paths +2.57% in mean (-0.81% to +6.97%); the
  placement, tree and global-route WNS less their margins (+0.051, +0.064,
  +0.165 ns) no better than the extracted +0.386 ns.

The three slew pins are the ones that the fourth round's check had read:
the ECO's later slew repair puts them there, and the route takes them past
its estimate.

Sign-off of eco_382fb78 after its sixth round (eco_382fb78_r6)
--------------------------------------------------------------

The fifth round (``make eco-round ECO_ROUND=5`` at commit 4764dbd) repaired
the 3 pins, by estimate to under 90% of the limit, and its check read 3
pins over again (``slew_buffer_115/A`` 0.534 ns, ``slew_buffer_116/A`` and
``u_nco_ul/_6214_/Y`` 0.513 ns). Its sign-off was not run. The sixth round
(``make eco-round ECO_ROUND=6`` at commit 63333af, the repeater chain and
the slow-input sizing of F27) sized up 3 cells and added 3 cells, and its
check (``ECO_ROUND=7``) read setup +0.364 ns, hold +0.057 ns, 0 slew and 0
capacitance misses. ``make eco-round-finish ECO_ROUND=6`` wrote the
variant's final database and GDS, and ``make signoff -o eco`` ran the
sign-off command and the project's checks on it (07:18 to 08:15), the
clone at commit 804a2ad:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 2006 s
   PASS  slack        45 of 45 items passed, 2009 s
   PASS  clocks       16 of 16 items passed, 2351 s
   SIGNOFF PASS senlis_ifmux: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   clock_tree_report: PASS  core_clk insertion delay 3.404 ns, limit 3.500 ns
   clock_tree_report: PASS  core_clk skew 0.367 ns, limit 0.600 ns
   correlation: PASS paths: 200 endpoints, estimated arrival +2.48% in mean, 2.48% in mean magnitude, -0.46% to +6.25%
   correlation: PASS grt: WNS 0.265 ns less margin 0.10 ns is 0.165 ns, extracted 0.364 ns
   correlation: PASS: all correlation checks

Figures from the command's report and the project's checks:

- Setup +0.364 / +2.928 / +3.901 ns (func at ss, tt, ff), +1.258 ns in shift
  at ss.
- Hold +0.238 / +0.097 / +0.057 ns.
- Electrical 19 of 19: no slew or capacitance miss at any corner.
- Clock slew 137.8 ps at tt, port register skew 0.458 ns.
- ``make clock-tree``: 8,065 sinks from 3.037 to 3.404 ns at ss on
  sign-off's extraction, insertion delay 3.404 ns, skew 0.367 ns.
- ``make correlation``: layer R 0.968 to 1.001 and C 0.991 to 1.010 on
  met1 to met4, the 200 worst paths +2.48% in mean, and every stage margin
  met against +0.364 ns.
- Power 148.2 mW, IR drop 0.28% (4.98 mV), coverage 99.9% / 99.8%,
  mutants 96.7% / 95% (survivors 30 and 103, set aside 13, 16, 33, 94 and
  106 by rule).
- Wire 4,928,711 um, 144,508 placed cells, 0 router violations.
- Beside the command, all passed: early-strobe, strobe-burst, scan-sim (17
  chains, 8,562 flip-flops, longest 513), xcheck on the RTL and the netlist,
  and check-final.

This is not one ``make signoff`` from a clean checkout. The flow is ``make
final`` of commit 4500f90 in a clean clone; ``make signoff`` ran the ECO's
first three rounds (scripts of 70bb178 to 382fb78) and was stopped before
the sign-off command; rounds 4 to 6 ran one at a time with ``make
eco-round`` at fcd89dd, 4764dbd and 63333af, each round's scripts newer
than the last; and the sign-off command and the checks ran by ``make
signoff -o eco``. ``make signoff`` at commit 804a2ad, which runs up to six
rounds with the scripts of the last, has not been run from a clean
checkout, and its rounds may differ from these.

The database leaves the tree stage's structure as it was (design review
K1 to K4): the ECO meets the tree's targets by pads, by taking pads off and
by sizing, on the routed database.
