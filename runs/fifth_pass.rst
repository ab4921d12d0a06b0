Fifth pass: closing run clean_f7e89e4
=====================================

Run ``clean_f7e89e4`` is ``make signoff`` in a clean clone of commit f7e89e4,
on a new machine with an empty build folder. Its flow is that of commit
caa88c7: the layer C factors solved again on run clean_c99f0a7 (met1 1.090,
met2 1.025, met3 0.970, met4 0.914) and one spine buffer for each fishbone
rib. The commits after caa88c7 change only the ECO (``eco.tcl``,
``eco_clock.tcl``, ``eco_slew.tcl`` and their make targets) and the
documents, so the flow's stages up to GDS are those of caa88c7. The threads
are pinned as in ``flow/flow.mk``: four through the tree, eight for global
routing, twelve for detailed routing.

Run ``clean_caa88c7``, ``make final`` in a clean clone of caa88c7 on the
machine before this one, read the same figures as this run at placement, at
the tree and at global route, to the last digit, and its detailed route ended
with no violation. Its build folder was lost with that machine, so its
figures after detailed routing were not read, and its ECO and sign-off step
never ran.

Status of this record
---------------------

The stages below were read from the run's logs while it went on. The flow
reached GDS in 3 h 33 min by its log files' times (synthesis from 13:37,
GDS at 17:10): synthesis 6 min, floorplan 3 min, placement 53 min, tree
32 min, global route 34 min, detailed route 69 min. The layout
is ``images/route_clean_f7e89e4.png`` (placement:
``images/place_clean_f7e89e4.png``). The ECO of ``make signoff`` had then
started, and no figure of it is in this record. So that the new tree is read
at sign-off, the sign-off command ran on the flow's final database without the
ECO (``-D variant=base``, ``--record``, output ``build/signoff/base``), and
again with ``--release`` (output ``build/signoff/release``), beside the ECO.
Until those end, the figures of the last signed run, clean_c99f0a7
(runs/fourth_pass.rst), stand in the README and in ``signoff/pending``.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - clean_c99f0a7
     - clean_f7e89e4
   * - Placement WNS (ss, placement parasitics)
     - +0.537 ns
     - +0.551 ns, hold +0.163 ns before the tree
   * - Tree balance window (``core_clk``)
     - 3.073 to 3.357 ns on the trial route, 166 delay buffers
     - 2.979 to 3.261 ns on the trial route, 162 delay buffers; 2.776 to
       3.229 ns with placement parasitics
   * - Tree stage setup, hold
     - +0.315, +0.100 ns
     - +0.364, +0.101 ns
   * - Global route before its repair
     - 810 slew, 1 capacitance miss (any corner)
     - 631 slew, 1 capacitance miss, hold -0.031 ns
   * - Global route after its repair
     - 307 slew misses, setup -0.115 ns, hold +0.079 ns, no overflow
     - 203 slew and 1 capacitance miss, hold +0.079 ns; after the antenna
       repair setup +0.265 ns, hold +0.008 ns, no overflow
   * - Antenna repair at global route
     - 
     - 1,031 nets at the first check, 12 left after its rounds
   * - Clock tree at global route (``make clock-tree`` on 5_1_grt.odb)
     - 3.812 ns, skew 0.709 ns
     - 3.606 ns, skew 0.687 ns (2.919 to 3.606 ns over 8,065 sinks)
   * - Detailed route
     - 50 min, clean
     - 52 min to 0 violations (51,264 at the first iteration), then one
       antenna round on 62 nets, 7 min, 0 violations and 0 antenna nets
   * - Final, flow's own extraction
     - 
     - setup worst slack +0.39 ns, TNS 0

The trial tree of the design review's "Clock balance by sizing" section,
built from clean_c99f0a7's placement with the same flow, had predicted a
balance window of 3.023 to 3.307 ns with 150 delay buffers. This run's own
placement gave 2.979 to 3.261 ns with 162. The window is 0.282 ns on the
trial route, against a skew limit of 0.6 ns, but clean_c99f0a7 drifted by up
to 0.4 ns from that window to the extraction (3.073 to 3.357 ns on the
trial route, 2.609 to 3.615 ns at sign-off).

At global route the tree is 0.206 ns shorter than clean_c99f0a7's and still
misses both limits (3.5 and 0.6 ns). The earliest sinks are the
``u_mul_dl`` product registers at 2.919 ns, the latest ``u_lms_trainer``
``pilot_rd_rdata[13]`` and ``u_dl_equalizer`` ``partial_carry`` at 3.606 ns,
all at depth 7. The report is ``clock_tree_5_1_grt.rpt`` in the run's
reports folder.

Open
----

- The ECO (with the clock balance and the slew repair of commits 9fbddc6 and
  f7e89e4), the sign-off command with ``--record``, ``make clock-tree``,
  ``make correlation``, ``make scan-sim`` and the views had not run on this
  run when this record was written.
- The ECO's detailed route is a full route of the block
  (runs/eco_guides.rst), about as long as the flow's own detailed route.
