Fourth pass: closure run clean_c99f0a7
=====================================

Run ``clean_c99f0a7`` is ``make final`` in a clean clone of commit c99f0a7,
the first layout of the mended RTL with every closure change of this pass:
unit regions and pins that face their units, timing-driven placement, the
derived power grid, runs of 16 sinks in the fishbone, repair of slew,
capacitance and hold after the tree and on the global routes, buffers at the
SRAM read-data pins and the met1 pin-access factor in the estimate. The flow
took 2 h 10 min at the pinned thread counts. The sign-off command then ran on
its final database (``-D variant=base``, output ``build/signoff/base``), and
``make clock-tree`` and ``make correlation`` on that run's extraction.

The clone was moved to commit 6c13b07 before the sign-off step. Between the
two commits the flow changed only where the run had already passed: the held
port registers are snapped onto rows before global placement (a CI power grid
check on the placed database had failed on them), and check-floorplan
expects the typical corner. A clean ``make final`` of a later commit will
therefore start global placement from positions under one site and one row
away from this run's, and its layout will differ slightly.

Verdict of that sign-off step: SIGNOFF FAIL. Setup, hold, capacitance and the
gate-level offgrid runs passed, so their pending rows, written for run
clean_588489a, were stale. The misses that remain are slew, clock slew and
the port registers' clock skew. ``runs/signoff.csv`` still holds run
clean_588489a, because this step ran without ``--record``.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - clean_588489a
     - clean_c99f0a7
   * - Placement WNS (ss, placement parasitics)
     - +0.042 ns
     - +0.537 ns
   * - Tree stage setup, hold
     - -0.211, +0.101 ns
     - +0.315, +0.100 ns
   * - Global route before its repair
     - 11,133 slew misses at ss
     - 810 slew, 1 capacitance miss (any corner)
   * - Global route after its repair
     - not repaired
     - 307 slew misses, setup -0.115 ns, hold +0.079 ns, no overflow
   * - Clock tree at global route
     - 4.233 ns, skew 1.094 ns
     - 3.812 ns, skew 0.709 ns
   * - Detailed route
     - 64 min, antenna 102, 2, 0
     - 50 min, clean
   * - Flow, clean clone to GDS
     - 2 h 5 min
     - 2 h 10 min

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - clean_588489a
     - clean_c99f0a7
   * - Setup WNS at ss, func and shift
     - met
     - -0.255 ns
     - +0.121 ns, +0.689 ns
   * - Hold WNS at ss, tt, ff
     - met
     - +0.042, -0.089, -0.055 ns
     - +0.291, +0.148, +0.078 ns
   * - Slew, pins over 0.5 ns at ss, tt, ff
     - none
     - 4,408, 536, 98
     - 727, 256, 30
   * - Capacitance, pins over
     - none
     - 5, 4, 2
     - 0
   * - Clock slew at tt
     - 150 ps
     - 572 ps on 64 pins
     - 186 ps on 99 of 8,562 pins
   * - Port register skew
     - 0.5 ns
     - 0.215 ns
     - 0.502 ns, 7 of 179 registers
   * - Clock insertion delay, skew (``make clock-tree``)
     - 3.5 ns, 0.6 ns
     - 3.926, 1.056 ns
     - 3.615, 1.006 ns
   * - Static IR drop
     - 2.5%
     - 0.05% (whole straps fed)
     - 0.28% (fed at the strap ends)
   * - Power
     -
     - 154.9 mW
     - 149.5 mW
   * - Wire length
     -
     - 6.15 m
     - 4.98 m
   * - DRC, LVS, antenna, routing
     - clean
     - clean
     - clean
   * - Coverage, mutants
     - 90%, 85% and 70%
     - 99.9%, 90% and 95%
     - 99.9% and 99.8%, 93% and 95%

The worst slew pins are the D input of ``u_dl_mixer`` ``beat_q[15]`` and an
antenna diode on the same net (1.473 ns at ss), and diodes ``ANTENNA_529``
and ``ANTENNA_531`` at tt and ff. The repair at global route left 307 pins
over by its estimate, and the nets of the other pins were not read in this
pass. The ECO, which repairs slew on the extracted parasitics, is part of
``make signoff`` and reduced them to 368 by its own estimate on this run
(below).

Clock tree
----------

.. code-block:: text

   clock_tree_report: core_clk all      8065 sinks, arrival min 2.609 mean 3.150 max 3.615 ns, skew 1.006 ns
       2.609  macro no        5  u_ul_hist0/macro/clk1
       2.622  flop  no        5  u_ul_ingress/beat_data[23]$_DFF_PN0_/CLK
       3.615  flop  yes       8  u_config_sync/eq_shadow[235]$_DFF_PN0_/CLK

Insertion delay fell from 3.926 to 3.615 ns. The skew did not fall at
sign-off: the earliest sinks are runs of depth 5 with no balancing cell, the
port registers of ``u_ul_ingress`` beside the east pins and one SRAM clock
pin. The balance step padded them on its trial route, which read them later
than the real route did. The same early runs give the port registers' skew of
0.502 ns. The review findings K1 to K5 in the design review table give the
tree's remaining structural faults.

ECO
---

``make signoff`` on the same clone runs the ECO (``make eco``) before the
sign-off command. On this run's final database the ECO read setup +0.121 ns,
hold +0.056 ns and 727 slew misses from its own extraction, and its repair
left 368 slew misses by its estimate with 13 new cells and 83 resized, 279
nets cleared. Its detailed route stopped on DRT-1231 at
``u_ring_node/frame_data[5]`` ``RESET_B``, a pin of an unchanged flop, and the
ECO cleared that net and routed again. That second route began from about
54,000 violations, so it is a full route again (runs/eco_incremental.rst).

Correlation
-----------

``make correlation`` on this run's final database and sign-off's ss
extraction:

.. list-table::
   :header-rows: 1

   * - Check
     - Target
     - clean_588489a
     - clean_c99f0a7
   * - Mean R, C of nets over 100 um, met1
     - within 5%
     - 0.971, 1.014
     - 1.001, 1.054
   * - met2
     - within 5%
     - 1.001, 0.993
     - 0.999, 1.042
   * - met3
     - within 5%
     - 0.990, 1.005
     - 0.975, 1.089
   * - met4
     - within 5%
     - 0.986, 1.007
     - 0.968, 1.051
   * - 200 worst paths, estimate over extraction
     - within 3%
     - +5.21%
     - +2.53% (+0.17% to +5.81%)
   * - Stage WNS less margin
     - no better than extracted
     - passes
     - passes (+0.037, +0.015, -0.215 ns against +0.121 ns)

The met1 pin-access factor took the path figure within its target, as
runs/correlation_paths.rst predicted. The layer C of long nets moved the other
way: the estimate now reads 4 to 9% above the extraction on met1, met3 and
met4. The C factors were solved on an earlier run under the stock grid, with a
met4 strap every 27 um and denser routing (6.15 m of wire on clean_588489a
against 4.98 m here), so fewer neighbours in this layout are a likely cause.
It was not confirmed, and the factors were not solved again.

What was not run
----------------

- ``make scan-sim``, ``make xcheck-gate`` and ``make check-final`` on this
  run's database ran only as part of ``make signoff`` on the ECO's variant.
- ``make views`` was not run on this run.
