Seventh pass: the ECO's second round, runs clean_61173d2 and clean_246d5f9, and a third round
===========================================================================================

Run ``eco_d18c2e1`` is the ECO of commit d18c2e1 on the final database of
run clean_dd7dc92. It ran in a clean clone, with clean_dd7dc92's base results
linked in, as ``make stage-eco`` (whose three extractions of the final
database were made at commit 3b412ad; ``eco_extract.tcl`` is the same in both
commits) and then ``make eco-finish FLOW_VARIANT=eco``. Only slack, clocks
and electrical of the sign-off command ran on it (``signoff run
--only slack,clocks,electrical``, output in the run's
``build/signoff/partial``), so it is no sign-off.

Run ``clean_61173d2`` is ``make signoff`` in a clean clone of commit 61173d2
with an empty build folder. Its checkout was moved on twice while it ran, each
time to commits that change only the ECO's scripts, ``signoff/pending`` and
the documents: to d18c2e1 before its ECO began, and to 6e74ff9 (with
d9b473f) before the ECO's second round. It is therefore not one ``make
signoff`` of a single commit. Its flow to GDS is that of 61173d2, which does
not differ from dd7dc92's up to GDS.

The ECO's changes
-----------------

The fixes read the three misses that the sign-off of run eco_cffd478 left
open, and the causes found in its database:

- The ECO read the constraints before the extraction. The port budgets count
  from the register nearest the mean clock arrival, which the constraints pick
  as they are read, so the ECO timed the ports from another register than
  sign-off. It now reads them after the three SPEF files (design review F17).
  On clean_dd7dc92's final database its first timing now reads a hold WNS of
  -0.008 ns, where it read -0.180 ns before.
- A backbone net of the tree over the 0.5 ns electrical limit at ss, whose
  loads sit together far from its driver, gets a clkbuf_16 halfway (design
  review K1). On clean_dd7dc92's database that took
  ``clk_fishbone_spine_west_rib0`` (0.826 ns, rib 0's heads 1,195 um away)
  and ``clk_fishbone_spine_west_rib2`` (0.531 ns, 522 um). The balance and the
  split hold the sinks to 140 ps, inside the 150 ps limit.
- A dont_touch read net from a macro whose guide spans over 100 um more than
  its pins gets one guide over its pins' gcells before the route of the whole
  block (design review F18). That took ``u_egress`` ``dout1[8]`` (guide over
  269 um for pins 16 um apart).
- A second round repairs on the extraction of the first round's route and
  routes only the nets that it changes; should that route leave violations,
  it routes the whole block (design review F19).

eco_d18c2e1
-----------

The first round, from 04:53 to 06:06 beside the flow of clean_61173d2, read
on the extraction of clean_dd7dc92::

   eco: round 1: extracted: setup WNS 0.258 ns, TNS 0.0 ns, hold WNS -0.008 ns, TNS -0.0 ns, 624 slew and 1 capacitance misses

``repair_design`` took the slew misses from 624 to 171. The two repeaters
moved the latest sink from 3.503 to 3.365 ns at ss, and the balance made 70
swaps (205 on eco_cffd478, whose guard was 150 ps), predicting a skew of
0.732 ns. Nine ``u_config_sync`` runs were cut in two. The extracted slew
repair resized 258 cells and added 63 buffers. 95 cells were new, 350
resized, 973 others moved. The route of the whole block reached 0 violations
and one antenna round put 36 diodes on 21 nets.

The second round read on the extraction of that route::

   eco: round 2: extracted: setup WNS 0.348 ns, TNS 0.0 ns, hold WNS 0.037 ns, TNS 0.0 ns, 220 slew and 0 capacitance misses
   eco: round 2: 220 slew and capacitance misses, 0 register clock pins over the clock slew limit at typical

The read net of ``dout1[8]`` had routed straight, and no clock pin was over
150 ps at tt (141 ps at most). ``repair_design`` then took the slew misses to
13, a third repeater went on ``clk_fishbone_rib2_north_5`` (0.502 ns), the
extracted slew repair resized 84 cells and added 10 buffers, and hold repair
ended at +0.056 ns. 25 cells were new and 664 nets lost their wires. Their
route took 3,099 violations to 0 in eight iterations, and one antenna round
took 3 nets. The round took 39 minutes. The check round read::

   eco: round 3: extracted: setup WNS 0.347 ns, TNS 0.0 ns, hold WNS 0.057 ns, TNS 0.0 ns, 238 slew and 0 capacitance misses

Sign-off of slack, clocks and electrical gave::

   SIGNOFF FAIL senlis_ifmux (not signed off): 0 passed; failed: slack, clocks, electrical; not run: ...

Every timing item passed: setup +0.347 ns at ss, hold +0.224, +0.097 and
+0.057 ns at ss, tt and ff, clock slew 141.4 ps at tt with no pin over, port
skew 0.404 ns at ss, and no capacitance miss. Slack, clocks and the
capacitance item failed only on their pending rows, under which nothing
failed any more; the rows were removed (commit 6e74ff9). The one open miss is
slew at ss: 238 pins, worst ``u_dl_hist1/macro`` ``addr1[3]`` at 0.746 ns.
221 of them lie on four SRAM read address nets of ``u_dl_hist0`` and
``u_dl_hist1``. The second round's ``repair_design`` put a repeater at each
net's driver end, 490 um from the macro; the estimate of the net after it
(577 to 652 um of half-perimeter) passed, and routed, each carried 208 to
222 fF through 45 to 61 antenna diodes that the flow's antenna repair had
placed by the macro pin (design review F20). From commit d9b473f a later round repairs slew on
the extraction alone, without ``repair_design``.

``make clock-tree`` on the run's extraction at ss: insertion delay 3.404 ns
(met) and skew 0.766 ns (0.665 ns on eco_cffd478). The skew grew: the
balance made fewer swaps under the 140 ps aim, and the repeaters moved rib 0
and rib 2.

clean_61173d2
-------------

The flow to GDS ran from 04:20 to 06:17 and gave the same netlist (the same
checksum of ``6_final.v``) and the same database and GDS sizes as
clean_dd7dc92. The ECO's first round matched eco_d18c2e1's line for line. The
second round, of commit d9b473f, left ``repair_design`` out: the extracted
slew repair resized 87 cells and added 28 buffers, hold repair ended at
+0.056 ns, 32 cells were new, 87 resized and 356 moved, the route of the 680
changed nets reached 0 violations, and one antenna round took 4 nets. The
check round read::

   eco: round 3: extracted: setup WNS 0.350 ns, TNS 0.0 ns, hold WNS 0.057 ns, TNS 0.0 ns, 8 slew and 0 capacitance misses

The eight pins lie on five nets. Three are nets from an ``o21ai_4`` or
``o22ai_4`` driver, already at the family's largest size, to the buffers
``slew_buffer_81``, ``slew_buffer_86`` and ``slew_buffer_87`` (0.506 to
0.520 ns). One is ``net70649`` from the repeater ``wire70650``
(``clkbuf_16``) to ``slew_buffer_80``, 999 um of wire and 246 fF
(0.606 ns). One is the ``u_dl_hist1`` read address net of ``addr1[1]``
behind the ``buf_16`` repeater ``wire67308``, with 40 antenna diodes by the
macro pin (0.657 ns). The second round's extracted repair had placed these
buffers by its estimate, with a margin of 10% under the limit, and the
route read them over it.

The sign-off command reported, before the machine was shut down at about
08:55 while it ran: lock, design, size, structure, bench, equiv, coverage,
placement, antenna, grid, crossings, power, lvs, parasitics, slack (45 of 45),
corners, macros, clocks (16 of 16), constrained, exceptions, sdc, ir,
gatesim, drc and routing passed, and electrical was open (17 of 19; slew in
func and shift at ss, 8 pins, worst ``u_dl_hist1/macro`` ``addr1[1]`` at
0.6569 ns). Mutants, rtl, goals and record had not reported, no verdict line
was printed, and the project's own checks after it (clock-tree and
correlation) had not run. The build folder was lost with the machine. The
layout picture ``images/route_clean_61173d2.png`` was made from the ECO's
final database before that.

clean_246d5f9
-------------

Run ``clean_246d5f9`` is ``make signoff`` in a clean clone of commit 246d5f9
with an empty build folder, from 08:59 to 12:44 on a new machine, beside the
CI run for its first 22 minutes. Nothing in its checkout changed while it
ran. The flow reached GDS at 10:33. The ECO's extraction read the same first
line as on clean_dd7dc92, and both rounds read line for line what
clean_61173d2's rounds read: 220 slew misses after the first round's route,
87 cells resized and 28 buffers added by the second round, whose route of 680
nets reached 0 violations, and the check::

   eco: round 3: extracted: setup WNS 0.350 ns, TNS 0.0 ns, hold WNS 0.057 ns, TNS 0.0 ns, 8 slew and 0 capacitance misses

The ECO's GDS was written at 12:02. The sign-off command gave::

   SIGNOFF OPEN senlis_ifmux (not signed off): 28 passed; open: electrical; not applicable: frozen, rebuilt, levels, faults, record

Electrical passed 17 of 19 items; slew in func and shift at ss failed on 8
pins, worst ``u_dl_hist1/macro`` ``addr1[1]`` at 0.6569 ns and
``slew_buffer_80/A`` at 0.6057 ns, under the pending row. The figures of its
report:

======================================  ==========================
Figure                                  clean_246d5f9
======================================  ==========================
Setup WNS at ss, tt, ff (func)          +0.350, +2.824, +3.823 ns
Hold WNS at ss, tt, ff (func)           +0.224, +0.097, +0.057 ns
Clock slew at tt                        141.4 ps
Port register skew at ss                0.450 ns
Power                                   148.1 mW
Static IR drop                          0.27% (4.9 mV)
Wire length                             4,920,701 um
Mutants caught, all and control         96.7%, 95%
Coverage, lines and branches            99.9%, 99.8%
======================================  ==========================

The project's checks beside it passed: early-strobe, strobe-burst, scan-sim
(17 chains, 8,562 flip-flops, longest 513), xcheck on the RTL and on the
synthesized netlist, and check-final (with no drive-1 or delay cell on a
clock net). The two after it failed:

- ``make clock-tree``: core_clk insertion delay 3.402 ns (met), skew
  0.764 ns over 8,065 sinks (0.740 ns over the flops alone, 0.631 ns over
  the 16 macro pins).
- ``make correlation``: the 200 worst paths read -12.28% in mean against
  extraction (-19.27% to -7.88%); launch clock latency accounts for -6.55%
  and the cells after the launch for -4.80% of the extracted arrival. R and
  C on met1 to met4 (0.968 to 1.010) and the three stage margins passed.
  c2d9875 gave the antenna diodes guides, and the figure did not come
  closer (-11.70% on eco_cffd478).

``runs/signoff.csv`` holds the run's record, and
``images/route_clean_246d5f9.png`` its ECO's layout.

A third round
-------------

``make eco-round ECO_ROUND=3 ECO_ROUNDS=3`` runs one more round by itself on
the second round's routed database and extraction, and ``ECO_ROUND=4`` its
check. Both runs below started from a copy of clean_246d5f9's second-round
files, in a separate build folder.

Run ``round3_246d5f9`` used the ECO scripts of 246d5f9. On the 8 pins it
resized one cell and added 9 buffers, which passed its estimate; 56 cells
moved, 69 nets were routed again to 0 violations, and one antenna round took
one net. The check read::

   eco: round 4: extracted: setup WNS 0.354 ns, TNS 0.0 ns, hold WNS 0.057 ns, TNS 0.0 ns, 6 slew and 0 capacitance misses

The six pins lie on three nets, read on that database at ss:

====================  ========================  ======  ========  ========
Net                   Driver                    HPWL    Net cap   Slew
====================  ========================  ======  ========  ========
``net70649``          ``wire70650``, clkbuf_16  997 um  245.1 fF  0.609 ns
``u_mul_ul/_10169_``  ``_43018_``, o21ai_4      146 um  43.8 fF   0.533 ns
``u_nco_dl/_3590_``   ``_4230_``, o22ai_4       118 um  37.6 fF   0.522 ns
====================  ========================  ======  ========  ========

The net capacitance includes the pins. Each net read 1.21 to 1.31 times the
wire capacitance that the estimate gives for its half-perimeter (0.197 fF and
0.96 ohm a micron at ss). Over the 14,596 routed nets of 2 to 6 pins and 50
to 400 um of half-perimeter, that ratio is 1.03 in the median, 1.26 to 1.28
at the 90th percentile and 1.37 to 1.39 at the 95th; over 400 um it is 0.77
in the median and 1.27 at the 95th. ``net70649`` kept its long wire in
front of the new buffer, which the repair placed at its load because the
estimate of the driver's side passed; the two gate drivers, at their
family's largest size, drive buffers whose nets the estimate had also passed.

From commit 2943646 the estimate takes each new net at 1.4 times its
half-perimeter, in resistance and capacitance (design review F21). A wire
that then misses moves its buffer toward the driver, as the repair already
did where the estimate missed.

Run ``round3_2943646`` is the same third round with that estimate. It
resized one cell and added 9 buffers, 49 cells moved, and the route of the 52
changed nets reached 0 violations after 16 iterations; three antenna rounds
took one net each, and none was left over. The check read::

   eco: round 4: extracted: setup WNS 0.350 ns, TNS 0.0 ns, hold WNS 0.057 ns, TNS 0.0 ns, 0 slew and 0 capacitance misses

``make eco-round-finish ECO_ROUND=3`` then wrote its final database and GDS.
The sign-off command has not run on it, and no clean run has three rounds
yet: ``ECO_ROUNDS`` stays 2 in the flow until one does.

Still open
----------

- Slew at ss on the SRAM read address nets that carry the flow's antenna
  diodes (about 60 on each net, by the macro pin). A buffer by each SRAM
  input pin with a long net would take the long wire off the macro pin, and
  with it the cause of the diodes; it was not tried.
- Clock-tree skew (0.766 ns on eco_d18c2e1 against 0.6 ns).
- The correlation of the 200 worst paths on an ECO database.
