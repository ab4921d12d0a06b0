Eighth pass: three ECO rounds in a clean run, the correlation's estimate, and where the skew lies
=================================================================================================

Run clean_00a4557
-----------------

Commit 00a4557 sets ``ECO_ROUNDS`` to 3, after the third round of run
``round3_2943646`` read 0 slew and 0 capacitance misses at its check
(runs/seventh_pass.rst). Run ``clean_00a4557`` is ``make signoff`` in a
clean clone of that commit with an empty build folder, started at 15:13 on
2026-12-23. Nothing in its checkout changed while it ran. The flow reached
GDS at 17:02 (1 h 49 min, beside CI runs and the probes below), and the
ECO's first extraction wrote a slow-corner SPEF of the same size in bytes
as clean_246d5f9's and read the same first line::

   eco: round 1: extracted: setup WNS 0.258 ns, TNS 0.0 ns, hold WNS -0.008 ns, TNS -0.0 ns, 624 slew and 1 capacitance misses

The estimate of 1.4 times the half-perimeter (commit 2943646) applies in the
first round as well, and the rounds went otherwise than clean_246d5f9's:

.. code-block:: text

   eco: round 1: cells new 132, resized 443 (99 of them moved), other cells moved 1052, removed 0
   eco: round 2: extracted: setup WNS 0.147 ns, TNS 0.0 ns, hold WNS 0.044 ns, TNS 0.0 ns, 242 slew and 0 capacitance misses
   eco: round 2: cells new 31, resized 79 (20 of them moved), other cells moved 315, removed 0
   eco: round 2: the route of the changed nets left 2534 violations
   eco: round 2: wires of 141252 nets cleared for a full detailed route

On clean_246d5f9 the first round made 95 cells and resized 350, and the
second round read +0.348 ns of setup and 220 slew misses. Here the route of
the second round's 622 changed nets stopped at 2,534 violations (1,148 met1
and 715 met2 shorts, 190 met1 spacing), the same count through more than 20
iterations that each took under a second, so the ECO fell back to a route of
the whole block (design review F19), which costs about 50 minutes. A likely
cause, not traced: the route clears only the nets whose pins changed, and
the wires of other nets over the 315 moved cells stay.

The second round's route of the whole block reached 0 violations, and one
antenna round put diodes on 10 nets. The third round read::

   eco: round 3: extracted: setup WNS 0.187 ns, TNS 0.0 ns, hold WNS 0.057 ns, TNS 0.0 ns, 17 slew and 1 capacitance misses

It made 14 cells and resized 45 (31 of them moved), and moved no other cell.
The route of its 186 changed nets stopped once on DRT-1231 (no access point
at ``u_dl_equalizer/history[51]$_DFFE_PN0P_/RESET_B``, an unchanged pin),
which the ECO handles, and then left 1,070 violations (513 met1 and 309 met2
shorts), so the ECO fell back to a route of the whole block a second time,
at about 20:00. With no other cell moved, the moved cells alone do not
explain these violations.

The run was still in that route when this record was written, at 20:10, with
the fourth round's check, the ECO's GDS, the sign-off command (about 37 min)
and the checks after it still to come, at least an hour and a half past the
time this pass had. It has no verdict here. Its checkout and build folder
stay on the machine (``/work/clean9``, build folder
``/var/cache/senlis-clean9``), and its record can be taken from them if they
survive. ``ECO_ROUNDS`` stays 3 in the flow. What made the run long is that
the incremental route of the changed nets left violations in both later
rounds, which is open.

The sign-off run of clean_00a4557, once it ends, will run the correlation of
commit 00a4557, which estimates from the database's guides; the figure to
read is a ``make correlation`` of commit a52380e or later on its databases.

Correlation on the ECO's database
---------------------------------

The correlation's estimate was made from the guides that the final database
keeps. After the ECO's rounds these no longer reach the pins: on
clean_246d5f9's ECO database OpenSTA found 21,402 drivers partially
unannotated, against 0 on the flow's own ``5_1_grt.odb`` and
``6_final.odb``, and the clock trunk net got no wire in the estimate. From
commit a52380e the estimated step routes its own copy of the final database
globally again, without its wires, and fails on any driver that the estimate
leaves partly unannotated or that the extraction annotated. On
clean_246d5f9's databases (run ``corr_reroute``) the 200 worst paths read
+2.22% against -12.28% before; runs/correlation_paths.rst holds the figures
and the failing probe (design review F22).

Where the skew lies
-------------------

The sinks of clean_246d5f9 were listed from its ECO database and sign-off's
ss extraction, with the arrivals that ``make clock-tree`` reads (a copy of
its script under /tmp that writes every sink, not committed). 7,998 of the
8,065 sinks lie between 2.802 and 3.402 ns, a 0.6 ns window that ends at the
latest sink. Of the 67 before it, 35 are ungated port-register flip-flops of
``u_ul_ingress`` and 30 of ``u_dl_egress``, five cells from the port, and
two are SRAM clock pins (``u_egress`` and ``u_ul_hist0``). At the ECO's first
balance on the same run, after the backbone repeaters, the earliest port
register read 2.498 ns against a register mean of 2.883 ns, and the balance's
63 swaps took the earliest sink from 2.608 to only 2.634 ns (design review
F23).

A pad of the early branches
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Commit 2bfad0f adds to the ECO's balance a pad, as the tree stage makes on
its trial route: a clkbuf_2 in front of the highest rib, tap or clock gate
whose sinks all lie early, in up to ``ECO_CLOCK_PAD_ROUNDS`` rounds. It is
off by default. ``make eco-clock-trial`` on clean_246d5f9's flow database
and the ECO's first extraction, run with those scripts before the commit
while 3 rounds were the default (the same as ``ECO_CLOCK_PAD_ROUNDS=3`` now;
run ``pad_trial``), read:

.. code-block:: text

   eco_clock: before: 8065 sinks at slow, arrival 2.608 to 3.461 ns, mean 3.064, skew 0.853 ns
   eco_clock: pad 1: 12 delay cells, arrival 2.882 to 3.490 ns, skew 0.608 ns
   eco_clock: pad 2: 3 delay cells, arrival 2.909 to 3.490 ns, skew 0.580 ns
   eco_clock: after 15 delay cells: slew at slow 0.689 ns at most (clk_fishbone_delay_29/A), 2 of 9560 clock pins over 0.500 ns
   eco_clock: after 96 swaps: 8065 sinks at slow, arrival 2.461 to 3.321 ns, mean 3.051, skew 0.859 ns

The pads brought the prediction within the limit, but each pad reconnects
the backbone net that it joins, and that net loses its extraction for the
estimate of its half-perimeter, 1.4 times over, on the signal layers. On
``clk_fishbone_spine_east_rib7_out`` (about 1.2 mm) that put 0.689 ns of
slew on its loads, over the 0.5 ns limit, and the balance that followed
spent its swaps on it and ended at 0.859 ns. The pad needs the joined net to
keep its extracted wires before it can run in the ECO. A pad in the flow's
tree stage, before the route, is the other place for it. Neither was run.

CI
--

From commit 237e00f ``make ci`` runs the sign-off command's function checks
(4 jobs) beside the flow to placement and the checks on its result (4
threads). A first version let the outer make's two jobs reach the flow's own
make, whose floorplan stage then stopped on a missing
``2_1_floorplan.sdc`` (a clean-clone CI of 6103333 failed so); the flow now
runs with one job. A clean clone of 237e00f with an empty home folder passed
in 24.2 min, beside the detailed routes of clean_00a4557 on 12 threads and
the probes above, so the time of CI alone is not known.

Still open
----------

- Slew: no clean run with three rounds has reached sign-off.
- The incremental route of a later ECO round leaves violations, which makes
  the ECO route the whole block again (twice in clean_00a4557). In both
  rounds the route had first stopped on DRT-1231, and the route run again
  after it started from the stopped one's violations (2,534 and 270) and
  could not lower them; clean_246d5f9's second round, which reached 0, had
  no such stop. The ECO's second round was run again on clean_00a4557's
  first-round files (build folder of its own) with the wires of the changed
  nets cleared after a stop: it cleared none, since the stopped route had
  written no wires to them, and the next route again started from 2,534
  violations. The router seems to keep the stopped route's state within the
  session; the change was not kept.
- Clock-tree skew: the early port-register branches (design review F23).
