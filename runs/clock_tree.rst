Clock tree at two carriers
==========================

Two trees were built on the placement of record (``head_c2``, RTL of
4244f9b) with the same repair after the tree: the SDC read again with the
tree built, setup repaired to a margin of 0.3 ns and hold to 0.1 ns, at
ss_100C_1v60 and ff_n40C_1v95. Insertion delay and skew come from
``make clock-tree`` (``scripts/clock_tree_report.tcl``) at the slow corner
with placement parasitics, over every flop and macro clock pin of
``core_clk``.

Stock tree
----------

The first run used the flow's own tree builder on the whole clock. It put the
44 register-level clock gates on the macro tree with the SRAMs, clustered them
over up to 2.7 mm of wire and then inserted 117 delay buffers to balance the
gated branches against it.

.. code-block:: text

   clock_tree_report: core_clk all      8014 sinks, arrival min 5.664 mean 6.570 max 8.639 ns, skew 2.975 ns
   clock_tree_report: FAIL  core_clk insertion delay 8.639 ns, limit 3.500 ns
   cts: setup WNS 0.246 ns, TNS 0.0 ns; hold WNS 0.100 ns

Setup closed only by leaning on that skew, so the tree was dropped.

Fishbone tree
-------------

``flow/scripts/cts_fishbone.tcl`` builds the plan's tree before the tree
builder runs: a clkbuf_16 trunk from the ``core_clk`` pin to the centre of the
core, four spine buffers, eight ribs 350 um apart with a north and a south
clkbuf_16 driver each, and clkbuf_8 taps on the ribs for at most 100 sinks
each. The clock gates are copied so that each copy drives at most 100 loads
near its rib, still one gate level. These cells are placed on free sites and
fixed, and the tree builder then builds only the leaf trees under the taps
and the gates. ``flow/scripts/cts_fishbone_balance.tcl`` delays the early
branches with a buffer or a smaller driver before the repair.

The first version handed whole ribs to the tree builder and came to 6.99 ns
and 3.9 ns of skew. The builder moved the rib drivers off the spine, gave
every net at least two buffer levels, and fed 2,196 flops of the downlink
filter through one gate and six levels. Placing and fixing the drivers,
tapping the ribs in the hook and copying the gates brought the insertion
delay to 3.24 ns. A run with that hook missed setup by 0.164 ns, because the
gates' shared enable net then drove 26 copies across the core with a 1.9 ns
slew, so the hook now runs ``repair_design`` after building the tree.

.. code-block:: text

   cts_fishbone: core_clk has 566 sinks, 44 of them clock gates
   cts_fishbone: 15 rib drivers, 19 taps, 95 clock gate clones
   cts_fishbone_balance: core_clk arrivals 2.749 to 3.235 ns, skew 0.485 ns, 21 delay buffers
   cts: setup WNS 0.225 ns, TNS 0.0 ns; hold WNS 0.100 ns
   clock_tree_report: core_clk all      8014 sinks, arrival min 2.783 mean 2.972 max 3.235 ns, skew 0.452 ns
   clock_tree_report: core_clk macros     16 sinks, arrival min 2.789 mean 2.871 max 2.961 ns, skew 0.172 ns

.. list-table::
   :header-rows: 1

   * - Tree
     - Insertion delay, ns
     - Skew, ns
     - Setup WNS, ns
     - Hold WNS, ns
     - Hold buffers
   * - stock
     - 8.639
     - 2.975
     - +0.246
     - +0.100
     - 315
   * - fishbone
     - 3.235
     - 0.452
     - +0.225
     - +0.100
     - 143

The fishbone tree meets the specification's 3.5 ns and 0.6 ns with
placement parasitics and went on to routing. The stage took 15 minutes on
four threads, against 9.6 minutes for the stock tree on eight. ``ring_clk``
keeps the tree builder's own tree, whose skew rose from 0.23 to 0.49 ns
because branches listed for the builder are not balanced against each other
(4.17 to 4.66 ns over 511 sinks). The specification sets no limit for it.
The figures after extraction are in the sign-off record.

The hook's ``repair_design`` also mended 460 slew and 16 capacitance misses
left from placement, with 428 cells resized and 169 buffers added. The clock
gates go from 44 to 139 and every coarse gated net is split by rib.
