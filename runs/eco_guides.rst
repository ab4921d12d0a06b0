ECO with guides on the changed nets only
=========================================

Run ``eco3`` is ``make stage-eco LATE_CORES=8`` on the final database of
``clean_c99f0a7`` (RTL 2be1462), with a trial ECO script that routed only the
changed nets. That script was not kept: commit e6ca5f2 takes the ECO to a
full detailed route instead, for the reason given under Open items. Trials
``e1`` to ``e3`` ran its steps one at a time on the same database at 8
threads.

Cause
-----

The detailed router routes every net that has a guide from the start, and it
leaves the wire of a net without guides as it is. The final database already
holds a guide for each of its 143,230 routed nets, and ``read_guides`` loads
them again, so each earlier ECO round was a full route of the block. The
incremental global route also took up every net through an overflowed gcell,
and ``read_guides`` leaves many of those. That is where the wires of about
5,000 untouched nets were lost.

In ``e1`` the wires of 292 random nets were cleared with no cell changed, and
the guides of the other nets were cleared. The router read 1,577 guides and
its iteration 0 had 51 violations at 50%. It then stopped on DRT-1231 at
``u_ring_node/frame_data[5]$_DFF_PN0_/RESET_B``, the pin on which the ECO of
``clean_c99f0a7`` had stopped. The pin's net (``net72138``, 36 pins) was not
among those cleared, and the database holds three preferred access points for
the pin. The stop therefore comes from routing around a kept wire, and not
from the ECO's cells, the fillers or the tie padding.

Changes
-------

``global_route -end_incremental`` runs with ``-allow_congestion``, and the
guides of every net that keeps its wire are set aside before the detailed
route. A net cleared after DRT-1231 gets its guides back, and the retry reuses
the pin access of the first attempt (``-no_pin_access``). The route then runs
in passes. After each short pass (iterations 0 and 1) the kept nets that its
violations name are cleared and routed with the changed ones, up to three
times, and a last pass of up to 64 iterations ends the route.

Round 1 of ``eco3``
-------------------

Repair and legalization were the same as in the ECO of ``clean_c99f0a7``:

.. code-block:: text

   eco: round 1: extracted: setup WNS 0.121 ns, TNS 0.0 ns, hold WNS 0.056 ns, TNS 0.0 ns, 727 slew and 0 capacitance misses
   eco: after hold repair: setup WNS 0.121 ns, TNS 0.0 ns, hold WNS 0.056 ns, TNS 0.0 ns, 368 slew and 0 capacitance misses
   eco: round 1: cells new 13, resized 83 (62 of them moved), other cells moved 0, removed 0
   eco: round 1: wires cleared on 279 nets
   eco: round 1: 411 nets to route, guides set aside on 142964 routed nets

The 411 nets are the 279 cleared and 132 that never had a wire. The route
passes were these:

.. list-table::
   :header-rows: 1

   * - Pass
     - Nets with guides
     - Guides
     - Wall time (s)
     - Violations by iteration
   * - 1, with pin access, stopped on DRT-1231
     - 279
     - 17,370
     - 426
     - 4,328 at 80% of iteration 0
   * - 1, retried
     - 280
     - 17,474
     - 216
     - 10,564, 5,396
   * - 2, 1,811 kept nets released
     - 2,091
     - 60,187
     - 243
     - 17,159, 7,528
   * - 3, 530 more
     - 2,621
     - 69,404
     - 187
     - 11,805, 9,715
   * - 4, 138 more, up to 64 iterations
     - 2,759
     - 71,507
     - 432
     - 12,497, 11,999, 11,900, 10,535, 9,944, 9,779, 9,717, then 9,715 from iteration 30 to 64

The round stopped with ``eco: detailed route ended with 9715 violations``, 31
minutes after it started. No round-1 database was written, so round 2, the
check round, the antenna rounds and the final stages did not run. The last
report had 7,860 shorts and 1,344 spacing violations between two nets, 312
spacing violations within one net and 179 violations between a net and a
cell, on 2,764 nets. Most are on met1 (4,695) and met2
(2,986).

In trial ``e3`` (same round, 5 iterations), 3,702 of the 4,498 violations
left were shorts between a routed net and a kept one, on 1,681 kept nets. The
router does not keep the routed nets clear of the wires that it keeps, and
the released nets repeat this with the next kept ones.

Comparison
----------

.. list-table::
   :header-rows: 1

   * - Figure
     - Earlier ECO on ``clean_c99f0a7``
     - ``eco3`` (changed nets only)
   * - Nets with guides at the first route
     - all, 1,106,126 guides
     - 279, 17,370 guides
   * - Vertical wires in track assignment
     - 485,868
     - 5,431
   * - Iteration 0, first attempt
     - 22,567 violations at 80%, 5 min 29 s to 90%
     - 4,328 at 80%
   * - Retry after DRT-1231
     - full route with pin access, 29,692 violations after 8 iterations
     - no pin access, 280 nets
   * - End of the detailed route
     - not reached
     - 9,715 violations, stopped
   * - Setup and hold WNS after routing
     - not reached
     - not reached

Open items
----------

An ECO round on this database did not route clean this way. Cutting the guides
takes the route from the whole block down to the changed nets, but those nets
are routed through the kept wires, and the router never moves a kept wire
that is in the way. Releasing the kept nets that the violations name did not
converge in three passes. The nets made special in a scratch session from the
DEF, as ``signoff help closing`` describes under "ECOs (seen on sky130hd)",
were not tried here. The ECO now clears every signal wire after its repair
and routes the block again from the guides, as the flow does.

The incremental global route took 3.5 min with ``-allow_congestion``, and
pin access took 5 to 6 minutes. Pin access does not update the access points
in the database, so the unreachable pin cannot be found before the route.
