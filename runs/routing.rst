Routing at two carriers
=======================

The fishbone tree of record (``runs/clock_tree.rst``) was routed on met1 to
met4 with the flow's global and detailed router, eight threads for global
routing and twelve for detailed routing.

Global routing
--------------

The first global route, on the stock tree, left overflow in the middle of the
logic, around the configuration transfer and the LMS trainer
(950 to 1,050 um east, 600 to 790 um north), and needed two rounds of extra
iterations to clear it. The repair that follows global routing in the flow
then took about 3 minutes for every 1,000 of its 130,000 nets, because each
buffer reroutes incrementally, so it is skipped and left to an ECO after
extraction. A second attempt stopped in the antenna repair with GRT-0183 (a
heap underflow on a clock net with the tree's non-default rule), and a third
with GRT-0029 on a probe cell that the tree hook's repair had taken for a
buffer. Each cause was fixed in the hooks before the next run.

The run of record routes with no overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            711324        262148           36.85%             0 /  0 /  0
   met2            741214        276623           37.32%             0 /  0 /  0
   met3            789549        222630           28.20%             0 /  0 /  0
   met4            502352        116416           23.17%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 8162368 um
   [INFO GRT-0015] Inserted 3272 diodes.
   grt: setup WNS -1.407 ns, TNS -76.9 ns; hold WNS -0.729 ns

The antenna repair (ratio margin 30, five rounds) went from 1,704 violations
to 12, with 3,490 diodes in all. The stage took 32 minutes.

Timing moved by 1.6 ns of setup and 0.83 ns of hold from the tree stage.
The clock tree report on the global routes shows why:

.. code-block:: text

   clock_tree_report: core_clk all      8014 sinks, arrival min 2.884 mean 3.135 max 4.477 ns, skew 1.593 ns
   clock_tree_report: FAIL  core_clk insertion delay 4.477 ns, limit 3.500 ns
   clock_tree_report: FAIL  core_clk skew 1.593 ns, limit 0.600 ns

The latest sinks hang on rib 6 south, whose driver's stage grew from about
0.5 ns to 1.72 ns. The tree was built and balanced with clock wires
estimated on met3 and met4 (0.23 ohm/um), while the global router put parts
of the spine and the ribs on met1 and met2 (1.66 ohm/um), and the tree's
non-default rules had been taken off. The worst hold path (-0.729 ns, shift
path between two uplink filter history registers) and the worst setup paths
(-1.41 ns into the uplink multiply array) follow from that skew.

Detailed routing
----------------

Detailed routing started from the global route of record and ended with no
violation and no antenna fault after 2 hours 6 minutes on twelve threads
(9.5 GB at its peak). Its first pass left 69,743 violations, most of them
met1 shorts in the middle of the logic, and the count fell to 36,239, 34,151
and then fast to 0 by the ninth pass. Two rounds of antenna repair followed,
each with a full pin access and an incremental route.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 69743.
   [INFO DRT-0199]   Number of violations = 36239.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   Total wire length = 6139720 um.
   Total wire length on LAYER met1 = 1962058 um.
   Total wire length on LAYER met2 = 1980063 um.
   Total wire length on LAYER met3 = 1448350 um.
   Total wire length on LAYER met4 = 749246 um.
   Total number of vias = 937819.

The GDS is streamed with the kit's SRAM layouts (``ADDITIONAL_GDS``). The
picture below shows the routed block without its supply grid.

.. image:: images/route_carriers2.png

Clock nets on met3 and met4
---------------------------

A trial global route from the same tree database (variant ``grt_clock``,
not routed further) kept the clock nets on met3 and met4 with
``set_routing_layers -clock met3-met4``, which is what the tree's estimate
assumed:

.. list-table::
   :header-rows: 1

   * - Global route
     - Insertion delay, ns
     - Skew, ns
     - Setup WNS, ns
     - Setup TNS, ns
     - Hold WNS, ns
   * - clock nets on met1 to met4 (of record)
     - 4.477
     - 1.593
     - -1.407
     - -76.9
     - -0.729
   * - clock nets on met3 and met4
     - 3.990
     - 1.078
     - -1.019
     - -45.7
     - -0.036

Both routed without overflow. The latest sinks still hang on rib 6 south,
whose spine branch drives 0.43 pF, so the next tree also needs that branch
split and the balance repeated on global-route parasitics. Detailed routing
had already started from the run of record and was not restarted.
