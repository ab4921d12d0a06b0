Incremental ECO on the clean run
================================

The timing ECO (``make stage-eco``, variant ``eco``) was rewritten to change
as little of the routed block as it can, and run ``eco_incremental`` took it
over the final database of ``clean_588489a`` (RTL 4244f9b, flow 588489a),
with the ECO scripts of commit bf4631e on 4 threads. Its source extraction
(``make eco-extract``, OpenRCX with the kit's max and min rules) read the same
slack as the earlier trial, run ``eco`` of flow 0387085.

Repair and legalization
-----------------------

Setup is now repaired by sizing and pin swaps first (``repair_timing
-sequence sizeup,swap``), and buffers are tried only where sizing left a
miss. ``repair_design`` has no sizing-only mode, but it resizes each driver
before it buffers a net, and it made the same choices as in the trial. Every
unchanged cell is locked during legalization, the tie cells too. In the trial
the tie cells were left free so that their padding could keep them away
from new neighbours. One of them (``u_dl_filter/_8591__44``) already abuts an
antenna diode that the flow's antenna repair placed, and the trial's
legalizer moved it two rows down, though the repair had not touched it.
Locked, the same cell stopped the legalizer's own check (DPL-0011,
DPL-0033). The ECO now pads only the 44 tie cells that have a free site on
both sides.

.. code-block:: text

   eco: round 1: extracted: setup WNS -0.207 ns, TNS -0.8 ns, hold WNS -0.055 ns, TNS -0.2 ns, 4408 slew and 5 capacitance misses
   eco: after slew repair: setup WNS -0.207 ns, TNS -0.7 ns, hold WNS -0.055 ns, TNS -0.2 ns, 773 slew and 5 capacitance misses
   eco: after setup sizing: setup WNS -0.151 ns, TNS -0.4 ns, hold WNS -0.055 ns, TNS -0.2 ns, 772 slew and 5 capacitance misses
   eco: after hold repair: setup WNS -0.151 ns, TNS -0.4 ns, hold WNS 0.057 ns, TNS 0.0 ns, 772 slew and 5 capacitance misses
   eco: round 1: cells new 115, resized 858 (593 of them moved), other cells moved 0
   eco: round 1: wires cleared on 2662 nets

The buffering pass after sizing found nothing to gain on the
``ul_s_axis_tdest`` port path (RSZ-0075 on its wire buffers), so sizing alone
took setup from -0.207 to -0.151 ns, 45 ps better than the trial's repair.
The removed-cell count of this round also counted the removed fillers. That
is fixed in commit 2935fdb.

Routing
-------

The ECO clears the wires of each net whose pins changed or whose cells were
new, resized or moved (2,662 nets), ends the incremental global route and
runs ``detailed_route``. In ``eco_incremental`` the router nevertheless worked
on the whole block. Its first iteration took 18 min 45 s on 4 threads and
ended with 75,870 violations, against 75,008 in the trial, which had cleared
every signal wire. In the third iteration, 48 minutes into the route, it
stopped on a net that the ECO had not cleared:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 41489.
   [INFO DRT-0195] Start 2nd optimization iteration.
   [ERROR DRT-1231] Pin u_config_sync/dl_nco_word\[23\]$_DFF_PN0_/RESET_B does not have access point

The pin belongs to an ``sdfrtp_1`` at 1356.08, 777.92 um, on ``net8569``
(24 pins). Its neighbours within 5 um were unchanged in that run, and the
database held three preferred access points for it.

What the router routes
----------------------

The tests below ran OpenROAD 26Q2 on 4 threads on the final database of
``clean_588489a``, either whole or cropped to a 120 um square around that
pin (1,715 cells and 380 nets that lie wholly inside it). Each compares a
CRC-32 of every net's ``dbWire`` data and opcodes before and after the route.

.. list-table::
   :header-rows: 1

   * - Test
     - Wires cleared
     - Guides of the other nets
     - Violations, iterations 0, 1, 2
     - Other wires changed
   * - crop
     - 76 nets
     - kept
     - 47, 3, 0
     - 0 of 304
   * - crop
     - 76 nets
     - cleared
     - 48, 0
     - 0 of 304
   * - crop, other nets made special
     - 76 nets
     - cleared
     - stopped (DRT-0300)
     -
   * - crop, 8 cells resized
     - 13 nets
     - cleared
     - 23, 0
     - 0 of 367
   * - crop, 40 cells resized
     - 55 nets
     - cleared
     - 67, 9, stopped (DRT-1231)
     -
   * - crop, 40 cells resized, retried
     - 56 nets
     - cleared
     - 94, 32, 47, then 24 after 64 iterations
     - 42 of 324
   * - whole block
     - 15 nets
     - kept
     - 20, 4, 0
     - 0 of 130,126

A net that keeps its wire is not routed again in the first iteration, with or
without guides, and a small change routes clean without touching any other
wire. On the whole block that route took 13 min 16 s, of which pin access
took 7 min 52 s and each iteration about 2 min 20 s. Pin access is computed
again for every cell at each ``detailed_route``, also the second one in a
session. ``-no_pin_access`` reuses the database's access points, but it left
the pins of resized cells without any (DRT-0206, an open net), so it cannot
be used after sizing. Made special, the held nets stop the router with
DRT-0218 while they have guides and with DRT-0300 without them. Where
violations stay, the later iterations take up wires of nets that have no
guides too, as in the last crop test.

Why the ECO routes so much
--------------------------

The count of nets without a wire was followed through a copy of round 1 of
the ECO:

.. list-table::
   :header-rows: 1

   * - Step
     - Nets without a wire
   * - database read, guides loaded, fillers removed
     - 132
   * - slew, setup and hold repair, legalization
     - 248
   * - wires cleared on 2,664 nets, ``global_route -end_incremental``
     - 7,987

Besides the 132 nets that had no wire from the start, the incremental
global route drops the wires of 5,191 nets that the ECO did not clear, and the detailed route then has 7,855 nets to route into the
held wires of the rest. A fresh session on that database, with every guide
kept, reached 16,050 violations at 30% of its first iteration, as
``eco_incremental`` did, and run ``eco_held`` below, whose held nets had no
guides, reached 17,368 there. So the size of the first iteration comes from
these nets, and not from the held wires being routed again.

The ECO now routes every net that has no wire after the global route and
holds every other one. It writes the guides out (``write_guides``), clears
the guides of each net with a wire, routes, and reads them back
(``read_guides``), so that later rounds see all of them (on the crop, 2,450
guides before and after). It then compares the
CRC of every held wire with its value before the route and stops if any
changed. The check was seen failing in the last crop test above. Each antenna
round clears only the nets that ``repair_antennas`` gave a diode and routes
them the same way.

The access-point stop
---------------------

Pin access gave the same result on the whole block with and without every
signal wire: 4 pins of unique cells without an access point, and 976 pins
without a preferred one, all of them SRAM pins. The flop's ``RESET_B`` has
access points in both, and in the ECO ``net8569`` kept its wire up to the
detailed route. So the stop arises inside the router, when it takes up a
held net at that pin. On the crop it came back at the same pin once the
flop's left neighbour ``u_config_sync/_6067_`` (at 1352.86 um) had been
resized from ``nand2_1`` to ``nand2_2``, and not with 8 resized cells that
left it alone. In ``eco_incremental`` that neighbour was unchanged, so the
trigger there is still not known. The ECO keeps its retry, which clears the
named pin's net and routes again, but on the crop the retry left 24
violations and changed 42 held wires.

Rounds after the route
----------------------

After its route the ECO repairs antennas in up to three rounds (check,
repair, detailed route), as ``MAX_REPAIR_ANTENNAS_ITER_DRT`` does in the
flow, fills and writes ``round1.odb``. ``make eco-finish`` then extracts that
database at both corners and starts round 2, which reports setup, hold, slew
and capacitance on the routed parasitics. Round 2 sizes again only if setup
or hold is worse than round 1 left it before routing, and a last session
checks its result. ``ECO_ROUNDS`` (2) bounds the rounds.

Comparison
----------

.. list-table::
   :header-rows: 1

   * - Figure
     - clean_588489a, sign-off
     - eco (flow 0387085)
     - eco_incremental (flow bf4631e)
     - eco_held (flow b35468f)
   * - Setup WNS before routing (ns)
     -
     - -0.196
     - -0.151
     - -0.151
   * - Hold WNS before routing (ns)
     -
     - +0.057
     - +0.057
     - +0.057
   * - Buffers added
     -
     - 115
     - 115
     - 116
   * - Cells resized
     -
     - 862
     - 858
     - 858
   * - Unchanged cells moved
     -
     - 1 tie cell
     - 0
     - 0
   * - Nets whose wires were cleared by the ECO
     -
     - 127,442
     - 2,662
     - 2,664
   * - Nets routed in detail
     -
     - all
     - all, with every guide kept
     - 7,855, with 122,270 wires held
   * - Guides given to the router
     -
     -
     - 1,101,367
     - 115,234
   * - Pin access
     -
     -
     - 8 min 27 s
     - 8 min 15 s
   * - First detailed-route iteration
     -
     - 8 min 44 s on 8 threads, 75,008 violations
     - 18 min 45 s on 4 threads, 75,870 violations
     - 19 min 20 s on 4 threads, 77,998 violations
   * - Detailed route
     -
     - 14 iterations, clean
     - stopped on DRT-1231 in iteration 3
     - 41,708 violations after the second iteration, stopped in the third
   * - Setup WNS at sign-off, ss (ns)
     - -0.255
     - -0.222
     - not reached
     - not reached

Open items
----------

Run ``eco_held`` (``make stage-eco LATE_CORES=4`` on flow b35468f) repeated
round 1's repair and legalization, routed 7,855 nets with 122,270 wires held
and was stopped in its third iteration, since the route could not end
before this record was due. Its first iteration took 19 min 20 s on 4
threads and ended with 77,998 violations:

.. code-block:: text

   eco: round 1: wires cleared on 2664 nets
   eco: round 1: routing 7855 nets, holding 122270 wires
   [INFO DRT-0157] Number of guides:     115234
   [INFO DRT-0199]   Number of violations = 77998.

The second iteration took 14 min 57 s and ended with 41,708 violations,
against 41,489 in ``eco_incremental``, and the run was stopped in the third.
Its antenna rounds, the check of the held wires, the second round, the final
stages and the partial sign-off have therefore not run, and the router's DRC
report was not written. The antenna rounds were not tried on the crop
either.

Holding every other wire does not make the whole-block route small, because
the incremental global route takes up 5,191 more nets and the first iteration
still ends with tens of thousands of violations. Where those come from (the
pins of the 974 new and resized cells under held wires, or the nets that the
global route moved) was not found. Two ways out are open: clear also the held
wires that cross a changed cell, or keep the global route from taking up
nets that the ECO did not clear. Neither was tried.

What makes the router lose the access point of ``RESET_B`` in
``eco_incremental``, where the flop's neighbours were unchanged, is still
open.
