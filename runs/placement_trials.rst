Placement at two carriers
=========================

Three placements of the full design at ``CARRIERS`` = 2 decided the
placement settings. Each ran the flow from synthesis through detailed
placement on the designed floorplan (``make place``), with four threads.

Timing-driven global placement
------------------------------

The first placement (``carriers2_adders``) used timing-driven global
placement and the stock adder map. The placer's virtual repair stalled on the
nets of the coarse clock-gate and sweep-control signals, each with several
thousand loads, and the run ended at:

.. code-block:: text

   place: slow corner WNS -7.051 ns (54.2% of the period), TNS -5574.4 ns

The worst path ran through the downlink mixer's split 16 by 8 products and
their full adder chains (``u_dl_mixer/partial_high`` to ``mix_data``).

Fix
---

Three changes went into the next run. Adders are left to ABC, since the kit's
full-adder cells form slow carry chains at ss_100C_1v60. Global placement is
not timing-driven. Instead, a buffer tree is built on every net of more than
200 loads before repair (``flow/scripts/fanout_trees.tcl``), and timing is
repaired after placement (``flow/scripts/place_repair.tcl``). The multipliers
were later rebuilt to keep products in carry-save form.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - WNS at ss, ns
     - TNS, ns
     - Hold at ff, ns
   * - ``carriers2_adders``
     - work tree before the area cuts
     - -7.051
     - -5574.4
     - 0.165
   * - ``carriers2_nontd``
     - work tree during the area cuts
     - -0.050
     - -0.1
     - 0.165
   * - ``head_c2``
     - 45f23b6
     - +0.314
     - 0.0
     - 0.162

``head_c2`` is the placement of record. Its outline comes from the
synthesized area (113,944 cells, 796,119 um2 with scan, 1,901,004 um2 of
macros, taps at 1.64% of the rows): a core of 2,805.08 by 2,244.00 um at 44%
utilization in a die of 2,825.32 by 2,265.76 um. Its worst path runs from
the downlink filter's lane control into stage 1 of the downlink multiply
array (``u_dl_filter/mul_lane_acc`` to ``u_mul_dl/product_sum``). Stage times
were 3 min for synthesis, 1.5 min for the floorplan and grid, 7.5 min for
global placement, 15.4 min for repair and 6 min for detailed placement. Hold
is read before the clock tree and hold repair.

Open
----

The core is larger than the plan's 2,615 by 2,092 um because the cell area is.
The stage-by-stage estimate of the fishbone clock tree over this core
(``scripts/clock_tree_estimate.py --width 2805 --height 2244 --sinks 8751``)
comes to 4.04 ns, above the 3.5 ns limit, so the clock tree of the next stage
needs either a smaller core or stronger trunk and rib stages than the estimate
assumes. Hold and the clock tree were not run.
