Clock tree rebuild
==================

The tree of run ``clean_588489a`` missed the specification's limits at
sign-off (3.926 ns of insertion delay and 1.056 ns of skew at ss, 572 ps of
clock slew at tt on 64 pins), and its balance step sized branch heads down to
``clkbuf_1`` and ``sdlclkp_1``. At global route it read 4.233 ns and
1.094 ns. The third pass (Tree trials at global route) found four causes: the
east outer spine detours round crowded met3, one rib 6 south leaf net serves
both sides of ``u_ul_hist1``, leaf nets route on met1 and met2 while the tree
stage estimates them on met3 and met4, and the balance makes branch heads
smaller.

Each run below started from the placement of ``clean_588489a`` (a copy of
its build) and ran ``make stage-cts FLOW_CORES=4`` and
``make stage-grt LATE_CORES=4``, each in a variant of its own. Figures at
global route are from ``make clock-tree CLOCK_SPEF=`` (global-route
parasitics) and ``make clock-branches`` on ``5_1_grt.odb``.

Changes
-------

Balance. The step no longer sizes any cell down. It routes a trial global
route (ten congestion iterations) and, round by round, puts a ``clkbuf_2``
ahead of every rib driver whose latest branch has room for it, and else ahead
of each early gate or tap of that rib. Rerouting the changed nets between
rounds (run ``tree_rebuild2``) moved the latest branches by 0.4 ns, because
the ribs lost their place in the congested channels, and the step then placed
1,708 buffers. The trial route is therefore kept as first routed.

Runs. Each tap or gate copy takes at most 32 sinks within 300 um along its
rib, on one side of the rib and of any macro in its column
(``FISHBONE_GROUP``, ``FISHBONE_SPAN``). A ``clkbuf_16`` at the centre of
each run drives its sinks, and free runs get a ``clkbuf_8`` tap on the rib
ahead of it, so that free and gated runs have the same stages. The tree builder
now builds only the ring clock: under every gate and tap it had put two
``clkbuf_16`` levels (``Path depth 2 - 2`` on 196 of the 197 nets of
``tree_rebuild1``).
A rib driver serves at most 24 taps and gates (``FISHBONE_RIB_LOADS``), so
crowded ribs get more drivers on the spine.

Ribs off the macros (``tree_rebuild4`` only). A rib whose column would cross
a macro between the spine and its farthest sink was moved to the nearer free
column beside the macros: ribs 0 (-143 um), 1 north (+229 um), 6 south
(-228 um) and 7 (+144 um) on this placement. The tree came out later and
wider than without the move (see below), as the ``ribfix`` trial of the third
pass had, so the move is not in the flow.

Drive-1 cells. Every clock gate is set to ``sdlclkp_4`` before it is copied,
and the tree builder is barred from ``clkinv_1``, ``inv_1`` and ``clkbuf_1``,
which it took as dummy loads (24 in ``tree_rebuild1``). ``make check-final``
now walks both trees and fails on any drive-1 or delay cell. On the final
database of ``clean_588489a`` it failed as it should:

.. code-block:: text

   check_floorplan: FAIL  no drive-1 or delay cell on a clock net (110 found, e.g. clk_fishbone_delay_1 (sky130_fd_sc_hd__clkbuf_1), ...)

Those are 43 ``clkbuf_1``, 45 ``sdlclkp_1``, 20 ``clkinv_1`` and 2
``inv_1``. The same check passed on ``4_cts.odb`` of ``tree_rebuild3`` and
``tree_rebuild4``.

Leaf estimate. The tree builder's wires are estimated on met1 and met2, where
leaf clock nets route, and the repair after the tree goes back to met3 and
met4 for the backbone.

Backbone rule. The trunk, spine and ribs get a rule of twice the width and
spacing on met3 and met4 (``clock_backbone``). With the rule kept through
global routing, antenna repair stopped with GRT-0183 (heap underflow) on
``clk_fishbone_rib2_south_2_out`` in ``tree_rebuild3``, as it had on the tree
builder's rules before. In ``tree_rebuild1``, which kept it without that
failure, the east outer spine still routed 2,022 um for 1,209 um of HPWL. The
global route stage again takes every rule off, so the rule now binds only on
the trial route.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run (variant, commit)
     - Tree cells on core_clk
     - Delay buffers
     - Trial route (ns)
     - Tree stage setup, hold (ns)
     - Global route setup, hold (ns)
     - Insertion, skew at global route (ns)
     - Sink slew at ss, global route, median and max (ns)
   * - clean_588489a
     - 1,848 (final database)
     - 83, and heads sized down 173 times
     -
     - -0.211, +0.101
     - -0.931, -0.174
     - 4.233, 1.094
     - 0.132, 0.824
   * - tree_rebuild1 (base, eec5cf6)
     - 2,178
     - 221
     - 3.235 to 3.682
     - -0.281, +0.101
     - -0.983, -0.003
     - 3.986, 0.762
     - 0.122, 0.274
   * - tree_rebuild2 (tree2, ae2ded1), stopped in the balance
     -
     - 1,708
     - 3.657 to 3.941
     -
     -
     -
     -
   * - tree_rebuild3 (tree3, e6e0d75)
     - 1,032
     - 205
     - 3.159 to 3.443
     - -0.325, +0.100
     - -1.138, +0.062
     - 3.693, 0.756
     - 0.223, 0.349
   * - tree_rebuild4 (tree4, 2272612)
     - 1,021
     - 200
     - 3.181 to 3.466
     - -0.306, +0.100
     - -1.035, +0.016
     - 3.817, 0.835
     - 0.222, 0.323

Setup is the flow's WNS at ss, hold its worst at either corner. The global
route of ``tree_rebuild3`` ran again after its first attempt stopped with
GRT-0183, with the rule taken off (commit 1afc9fc), and that of
``tree_rebuild4`` likewise. The flow now equals ``tree_rebuild3``:

.. code-block:: text

   cts_fishbone: 15 ribs, 50 taps, 304 clock gate clones, 398 runs
   cts_fishbone: 26 rib drivers for at most 24 taps and gates each
   cts_fishbone_balance: core_clk arrivals 3.159 to 3.443 ns on the trial route, skew 0.284 ns, 205 delay buffers
   cts: setup WNS -0.325 ns, TNS -1.1 ns; hold WNS 0.100 ns
   grt: setup WNS -1.138 ns, TNS -31.5 ns; hold WNS 0.062 ns
   clock_tree_report: core_clk all      8014 sinks, arrival min 2.937 mean 3.256 max 3.693 ns, skew 0.756 ns

Against ``clean_588489a`` at global route, the insertion delay fell by
0.54 ns and the skew by 0.34 ns, and hold is met. The tree has half the cells
of ``tree_rebuild1`` (1,032 against 2,178). Both limits are still missed. The trial route does not predict the
final one well: arrivals spread from 2.937 to 3.693 ns at global route
against 3.159 to 3.443 ns on the trial. The east outer spine still routes
1,911 um for 1,209 um of HPWL, ribs 1 north and 6 south run round macros
(1,214 um for 550, 1,173 um for 557), and the latest branches are on ribs 6
and 7. The rib 6 north driver, delayed by the balance on the trial route,
became the latest (3.693 ns).

Sink slew rose: runs drive up to 32 sinks from one ``clkbuf_16`` over leaf
nets of up to about 590 um on met1 and met2, and 7,265 sinks exceed 0.150 ns
at ss on global-route estimates. The limit is 150 ps at tt, which was not
measured. Setup at global route is 0.2 ns worse than in ``clean_588489a``,
and its paths were not examined.

Not run
-------

No tree went through detailed routing, extraction or the sign-off command, so
clock slew at tt was not measured. At sign-off, ``clean_588489a`` read
0.31 ns less insertion delay and 0.04 ns less skew than at global route. That
margin is not counted on here. The east outer spine still detours in every
run, and the backbone rule cannot be kept through antenna repair until
GRT-0183 is avoided there, for example by taking the rule off after global
routing and before ``repair_antennas``.
