Ninth pass: the ECO's later rounds routed in a new session, and the first SIGNOFF PASS
=====================================================================================

The ECO's later rounds
----------------------

On run clean_00a4557 (runs/eighth_pass.rst) the second and third ECO rounds
each stopped first on DRT-1231, a pin without access point. The route that
was run again in the same session began from the stopped one's violations
and never lowered them, and each round then routed the whole block again
(design review F24). The router keeps its copy of the block from one
``detailed_route`` to the next within a session. Three changes followed:

- 23bc468: a later round whose route leaves violations clears the wires of
  the nets that the violations name, and of the nets on the cells they name.
  It then routes again, twice at most, before it falls back to a route of
  the whole block. The log gives the violations' types and the kinds of
  their sources. The three corners' extractions of each round now run side
  by side; ``make eco-extract`` was seen to fail, all three sessions failing,
  on a database that does not exist.
- 6f148ac: a route that stops on DRT-1231 clears the named pin's net and
  writes the round's database, guides and list of changed cells. It then ends
  the session, and ``make eco-resume`` routes the round in a new session
  (``eco_resume.tcl``), four sessions at most. The route and what follows it
  moved into ``eco_route.tcl``, which both sessions source.
- 0cc395d: ``make eco-resume-probe`` tests the resume on a routed database.
  The first route of a round is stopped by hand on one pin, since the
  router's own stop cannot be had on demand. On the base ``5_2_route.odb`` of
  the run below, at 3 threads, the stopped route wrote the resume, and the
  new session routed the cleared net from 14 violations to 0 and wrote the
  round's database (passed). With a pin that does not exist
  (``u_nowhere/RESET_B``) the probe failed.

Run clean_7d1395d
-----------------

This run was made on a new machine whose build folders were empty. Run
clean_00a4557's build was lost with the old machine, so it has no verdict.

How it ran:

- 21:29: ``make final`` started in a clean clone of commit 4500f90 (build
  folder /var/cache/senlis-clean10).
- 23:27: the clone was fast-forwarded to 6f148ac once the flow had written
  its GDS, and ``make signoff`` started in it. Its flow stages were up to
  date, because the commits between changed only the ECO's scripts and
  targets and the README. It ran the ECO from its first extraction.
- During the ECO the clone took three more commits:
  - 0cc395d (the probe target) and a5b46af (README)
  - 7d1395d, at 01:19, after the ECO's last extraction had read 0 slew and
    0 capacitance misses. It takes the slew row out of ``signoff/pending``
    and was pulled before the sign-off command started.

None of these commits changes a file that the flow or the ECO had already
read, and the run's record (``runs/signoff.csv``, written by ``--record``) is
that of commit 7d1395d. The checks below ran as ``make signoff`` runs them.

The ECO:

.. code-block:: text

   eco: round 1: extracted: setup WNS 0.258 ns, TNS 0.0 ns, hold WNS -0.008 ns, TNS -0.0 ns, 624 slew and 1 capacitance misses
   eco: round 1: cells new 132, resized 443 (99 of them moved), other cells moved 1052, removed 0
   eco: round 1: 2 antenna repair rounds, 0 nets over after them
   eco: round 2: extracted: setup WNS 0.147 ns, TNS 0.0 ns, hold WNS 0.044 ns, TNS 0.0 ns, 242 slew and 0 capacitance misses
   eco: round 2: cells new 31, resized 79 (20 of them moved), other cells moved 315, removed 0
   [ERROR DRT-1231] Pin u_nco_ul/cos_fraction\[7\]$_DFFE_PN0P_/RESET_B does not have access point
   eco: round 2: wrote .../round2.resume.odb to route in a new session
   eco: round 2: the route of the changed nets left 0 violations
   eco: round 2: 1 antenna repair rounds, 0 nets over after them
   eco: round 3: extracted: setup WNS 0.141 ns, TNS 0.0 ns, hold WNS 0.062 ns, TNS 0.0 ns, 0 slew and 0 capacitance misses
   eco: round 3: nothing left to repair (the repair left 0.14948132044157122 0.0500963729123782)

Through round 2's repair the rounds read what clean_00a4557's read. Round 2's
route stopped on an unchanged pin as soon as detailed routing began, before
its first iteration. All of the pin's row neighbours were unchanged (a tap
cell and two buf_4 placement buffers).

The new session's route of the 622 changed nets went 3,839, 1,018, 819,
249, 68, 34, 34, 0 and ended at 01:16. Clean_00a4557 was stuck at 2,534
violations at this point. So this round needed neither the retry on the
violations' nets nor a route of the whole block.

The third round found nothing to repair and wrote no database, so the ECO's
result is the second round's. The ECO ran from about 23:29, its first
extraction, to its GDS at 01:27 (about 2 h). The route of the whole block in
round 1, with its two antenna rounds, was most of it. The sign-off command
then ran from 01:28 to 02:14, and the checks after it ended at 02:24.
``make final`` had taken 2 h to GDS (21:29 to 23:30).

The sign-off command gave::

   SIGNOFF PASS senlis_ifmux: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every item passed: electrical 19 of 19 (no slew or capacitance miss at any
corner), slack 45 of 45, clocks 16 of 16, DRC, LVS, antenna, routing, IR,
gatesim 24 of 24, coverage, mutants and equivalence. Its figures:

======================================  ==========================
Figure                                  clean_7d1395d
======================================  ==========================
Setup WNS at ss, tt, ff (func)          +0.141, +2.749, +3.782 ns
Setup WNS at ss (shift)                 +1.238 ns
Hold WNS at ss, tt, ff                  +0.342, +0.151, +0.062 ns
Clock slew at tt                        143.6 ps
Port register skew at ss                0.453 ns
Power                                   147.8 mW
Static IR drop                          0.27% (4.9 mV)
Wire length                             4,925,932 um, 911,140 vias
Placed cells, cell area                 144,493, 1,100,825 um2
Mutants caught, all and control         93.3%, 95%
Coverage, lines and branches            99.9%, 99.8%
======================================  ==========================

Checks beside the sign-off command: all passed.

- early-strobe and strobe-burst
- scan-sim: 17 chains, 8,562 flip-flops, longest 513
- xcheck on the RTL and on the synthesized netlist
- check-final, which also finds no drive-1 or delay cell on a clock net

Two of the checks after it failed, so ``make signoff`` ended with an error:

- ``make clock-tree``: core_clk insertion delay 3.515 ns against 3.5 ns and
  skew 0.882 ns against 0.6 ns. On clean_246d5f9 these were 3.402 ns and
  0.764 ns. The causes are those of design review F23 and K1 to K4. The
  first round with the 1.4-times estimate and the second round's repair
  changed the tree's loads; the sinks were not listed on this run.
- ``make correlation``:
  - These parts passed: R and C on met1 to met4 (0.968 to 1.011), the 200
    worst paths at +2.53% in mean (-0.78% to +7.67%), and the placement and
    tree stage margins.
  - The global-route margin failed. The global-route WNS less its 0.10 ns
    margin is +0.165 ns, 0.024 ns better than the extracted +0.141 ns.
  - The flow's own extraction read +0.258 ns, and the ECO's first round
    spent the difference: its slew repair left +0.149 ns, and its setup
    repair aims at a 0.05 ns margin (design review F25).
  - On clean_246d5f9 the extracted WNS was +0.350 ns, and this check passed.

``runs/signoff.csv`` holds the run's record, and
``images/route_clean_7d1395d.png`` its ECO's layout.

.. image:: images/route_clean_7d1395d.png

Still open
----------

- Clock tree: insertion delay 3.515 ns and skew 0.882 ns (``signoff/pending``
  row ``clock_tree``, with the attempts it lists).
- Correlation's global-route stage margin: 0.024 ns (row
  ``correlation_stage_margin``, design review F25). The next step is to
  have the ECO's setup repair aim at the global-route WNS less its margin.
  That ECO has not been run.
- ``make views`` was not run on this run's database, so the hand-off views
  of Release 1.0 are still those of clean_246d5f9.
