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

Sign-off without the ECO
------------------------

``signoff run signoff/senlis_ifmux.toml -D variant=base -j 4 --record`` on
the flow's final database (output ``build/signoff/base``) printed::

   SIGNOFF FAIL senlis_ifmux (not signed off): 26 passed; failed: slack, clocks, electrical, record; not applicable: frozen, rebuilt, levels, faults

The ``record`` item failed only on the stale pending row for the record,
which has since been removed; the run wrote ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - clean_c99f0a7
     - clean_f7e89e4, no ECO
   * - Setup WNS at ss, func and shift
     - met
     - +0.121, +0.689 ns
     - +0.258, +1.155 ns
   * - Hold WNS at ss, tt, ff
     - met
     - +0.291, +0.148, +0.078 ns
     - +0.019, -0.007, +0.026 ns (tt: ``ifc_dl_data[11]`` to
       ``u_dl_front`` ``dl_data[11]``, 2 of 17,883 endpoints)
   * - Slew, pins over 0.5 ns at ss, tt
     - none
     - 727, 256
     - 624, 162 (worst 1.203 ns at ss on antenna diodes)
   * - Capacitance, pins over
     - none
     - 0
     - 1, ``u_egress/macro`` ``dout1[8]`` 41.1 fF at ss
   * - Clock slew at tt
     - 150 ps
     - 186 ps on 99 of 8,562 pins
     - 186.84 ps on 126 of 8,562 pins (``u_config_sync`` ``eq_shadow``)
   * - Port register skew
     - 0.5 ns
     - 0.502 ns
     - passes
   * - Clock insertion delay, skew (``make clock-tree``)
     - 3.5 ns, 0.6 ns
     - 3.615, 1.006 ns
     - 3.503, 0.894 ns
   * - Power, wire length
     -
     - 149.5 mW, 4.98 m
     - 148.3 mW, 4.93 m
   * - DRC, LVS, antenna, routing, IR, gate-level runs
     - clean
     - clean
     - clean (the same checks of the ``--release`` run below, except
       routing)

The earliest sinks are still unpadded depth-5 runs (``u_ul_hist0``
``clk1`` at 2.608 ns, ``u_dl_egress`` ``skid_count`` at 2.623 ns), and the
latest ``u_config_sync`` ``eq_shadow`` at 3.503 ns. From clean_c99f0a7 to
this run, with the per-rib spine and the new C factors, insertion delay and
skew at sign-off each fell by 0.112 ns.

Own checks on this database: ``make scan-sim`` passed (17 chains, 8,562
flip-flops, longest 513), ``make check-final`` and ``make xcheck-gate``
passed. ``make views VIEWS_RUN=clean_f7e89e4`` wrote the hand-off folder and
its check passed (28 files).

Correlation
-----------

``make correlation SIGNOFF_RUN=build/signoff/base`` on this run's final
database and sign-off's ss extraction printed ``correlation: PASS: all
correlation checks``:

.. list-table::
   :header-rows: 1

   * - Check
     - Target
     - clean_c99f0a7
     - clean_f7e89e4
   * - Mean R, C of nets over 100 um, met1
     - within 5%
     - 1.001, 1.054
     - 1.001, 1.005 (3,207 nets)
   * - met2
     - within 5%
     - 0.999, 1.042
     - 1.000, 0.993 (4,204 nets)
   * - met3
     - within 5%
     - 0.975, 1.089
     - 0.975, 1.008 (4,182 nets)
   * - met4
     - within 5%
     - 0.968, 1.051
     - 0.968, 0.999 (1,904 nets)
   * - 200 worst paths, estimate over extraction
     - within 3%
     - +2.53%
     - +1.29% in mean (-0.84% to +4.97%)
   * - Stage WNS less margin
     - no better than extracted
     - passes
     - +0.051 (placement), +0.064 (tree), +0.165 ns (global route)
       against +0.258 ns

The C factors solved on clean_c99f0a7 (commit 6861910) took each layer's C
within 1% on this run. Of the path figure, the launch clock latency gives
+1.53% of the extracted arrival and the cells and nets after the launch
+0.19% and -0.07%.

Release run
-----------

``signoff run signoff/senlis_ifmux.toml -D variant=base -j 4 --release``
(output ``build/signoff/release``), beside the run above and the ECO,
printed::

   SIGNOFF FAIL senlis_ifmux (not signed off): 25 passed; failed: routing, slack, clocks, electrical, record; not applicable: frozen, rebuilt, levels, faults

Its ``routing`` item ended in an error: the router of its rule check was
killed (exit -9) while three large jobs shared the machine's memory, and
the same item passed in the run above. Its ``record`` item compared the
figures with the record of clean_588489a, since the record of this run was
written after it started. Slack, clocks and electrical failed as above.

ECO
---

The ECO of ``make signoff`` stopped at its first step::

   eco: round 1: extracted: setup WNS 0.258 ns, TNS 0.0 ns, hold WNS -0.180 ns, TNS -3.4 ns, 624 slew and 1 capacitance misses
   Error: eco.tcl, 113 eco_clock: unexpected load clk_fishbone_spine_east_rib7/A (sky130_fd_sc_hd__clkbuf_16) on clock net clk_fishbone_trunk_out

The clock balance step traces the tree by the names of its cells, and its
pattern for spine buffers knew only the inner and outer spines of the tree
before commit caa88c7. The step had been tried only on clean_c99f0a7. The
pattern now takes the per-rib spine buffers as well; a trial of the step
alone (``make eco-clock-trial`` on this run's sign-off extraction) was
started with the fix. The ECO's own extraction read hold at -0.180 ns
where sign-off read -0.007 ns at tt; the cause of the gap was not read.

Open
----

- The ECO stopped (above), so ``make signoff`` did not give a verdict for
  this run, and no ECO'd database was signed off.
- The ECO's detailed route is a full route of the block
  (runs/eco_guides.rst), about as long as the flow's own detailed route.
