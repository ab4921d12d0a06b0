Incremental ECO on the clean run
================================

The timing ECO (``make stage-eco``, variant ``eco``) was rewritten to change
as little of the routed block as it can, and run ``eco_incremental`` took it
over the final database of ``clean_588489a`` (RTL 4244f9b, flow 588489a),
with the ECO scripts of commit 3a5f3bc on 4 threads. Its source extraction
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
is fixed in commit b0a43df.

Routing
-------

The ECO clears the wires of each net whose pins changed or whose cells were
new, resized or moved (2,662 nets), ends the incremental global route and
runs ``detailed_route``. The router nevertheless worked on the whole block.
Its first iteration took 18 min 45 s on 4 threads and ended with 75,870
violations, against 75,008 in the trial, which had cleared every signal
wire. In this OpenROAD (26Q2) a detailed route on a routed block therefore
costs about a full route however few nets are cleared, and each round of
antenna repair costs another.

In the third iteration, 48 minutes into the route, the router stopped on
the same pin as the trial's first attempt:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 41489.
   [INFO DRT-0195] Start 2nd optimization iteration.
   [ERROR DRT-1231] Pin u_config_sync/dl_nco_word\[23\]$_DFF_PN0_/RESET_B does not have access point

The pin belongs to an ``sdfrtp_1`` at 1356.08, 777.92 um. Its reset net
(``net8569``, 24 pins) was not cleared. The eight cells (taps included)
within 5 um of the flop, in its row and the rows either side, have the same
masters and places in clean_588489a and in the trial's routed database, and
this run moved no unchanged cell at all. Pin access found every pin, and the
database of clean_588489a holds three preferred access points for this one,
as it holds one or more for each of its 400,318 signal pins. A moved,
resized or new neighbour, a tie cell's padding and a missing access point in
the database are thus ruled out. The pin fails only while the other nets
keep their wires (the trial's route with every wire cleared passed it), so
the cause lies in how the router treats a kept wire at that pin, and was not
found. The error carries no pin name. The ECO now keeps the router's
messages (``tee -variable``), clears the nets of the pins that DRT-1231
names and routes again, at most five times. That repeat had not been reached
when this record was written.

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
     - eco_incremental
   * - Setup WNS before routing (ns)
     -
     - -0.196
     - -0.151
   * - Hold WNS before routing (ns)
     -
     - +0.057
     - +0.057
   * - Slew misses before routing (pins)
     -
     - 772
     - 772
   * - Buffers added
     -
     - 115
     - 115
   * - Cells resized
     -
     - 862
     - 858
   * - Cells new, resized or moved
     -
     - 978
     - 973
   * - Unchanged cells moved
     -
     - 1 tie cell
     - 0
   * - Nets whose wires were cleared
     -
     - 127,442
     - 2,662
   * - First detailed-route iteration
     -
     - 8 min 44 s on 8 threads, 75,008 violations
     - 18 min 45 s on 4 threads, 75,870 violations
   * - Detailed route
     -
     - 14 iterations, clean
     - stopped on DRT-1231 in iteration 3
   * - Setup WNS at sign-off, ss (ns)
     - -0.255
     - -0.222
     - not reached
   * - Antenna nets over
     - 0
     - 4
     - not reached

Open items
----------

A second attempt of ``eco_incremental`` with the repeat on DRT-1231
(commit 5bae6b3) repeated round 1's repair, legalization and cleared nets
exactly, and its detailed route was in the first iteration when this record
was written. The
antenna rounds, the second round, the final stages and the partial sign-off
have therefore not run, and none of their figures are given.

A route that keeps
the untouched nets needs them held as special nets in a session of their
own, with the changed nets' wiring spliced back, as the tool notes for
sky130hd describe. That was not tried.
