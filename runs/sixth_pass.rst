Sixth pass: closing run clean_dd7dc92 and the ECO of commit cffd478
=================================================================

Run ``clean_dd7dc92`` is ``make signoff`` in a clean clone of commit dd7dc92,
on a new machine with an empty build folder (the machine of
runs/fifth_pass.rst was replaced, and its build folder with it). Its flow to
GDS is that of clean_f7e89e4, and the threads are pinned as before: four
through the tree, eight for global routing, twelve for detailed routing. The
ECO of ``make signoff`` ran on it to the end for the first time, with the
clock trace fix of commit 1a35961.

Run ``eco_cffd478`` is the ECO of commit cffd478 on the final database of
clean_dd7dc92. The flow's stages up to GDS do not change between dd7dc92 and
cffd478 (only ``eco.tcl``, ``eco_slew.tcl`` and the new
``eco_clock_split.tcl`` do), so the run started from a copy of
clean_dd7dc92's base results, logs and reports in a clean clone of cffd478,
and ran ``make stage-eco`` and then ``make signoff -o eco``: the ECO, the
sign-off command on its variant and every own check, as ``make signoff`` runs
them after the flow. It is not a ``make signoff`` from an empty build folder.

Flow to GDS
-----------

The flow repeated run clean_f7e89e4 to the last digit at every stage that was
read: placement WNS +0.551 ns (hold +0.163 ns before the tree), a balance
window of 2.979 to 3.261 ns with 162 delay buffers, tree stage +0.364 and
+0.101 ns, 631 slew and 1 capacitance miss at global route before its repair
and 203 after, global route setup +0.265 ns and hold +0.008 ns with no
overflow, and detailed route to 0 violations. The three ECO extractions of the
final database have the byte sizes of clean_f7e89e4's hand-off SPEF files.
The machine is faster: synthesis from 21:00 to GDS at 22:47 by the log
files' times, 1 h 47 min against 3 h 33 min (placement 23 min, tree 18 min,
global route 17 min, detailed route 29 min at a peak of 8.5 GB).

ECO of make signoff (clean_dd7dc92)
-----------------------------------

The clock balance traced 1,455 tree cells and 8,065 sinks and made 205
swaps in 12 batches. By its own prediction on the extraction it moved the
earliest sink from 2.608 to 2.634 ns and left the latest at 3.503 ns, skew
0.869 ns, and the 126 clock pins over 150 ps at tt where they were.
``repair_design`` then took the slew misses at ss from 624 to 187 (50
resized, 21 buffers), the extracted slew repair to 16, and hold repair ended
at +0.050 ns by the ECO's estimate. 104 cells were new, 486 resized, and the
detailed route of the whole block took 28 minutes to 0 violations, with one
antenna round on 16 nets. The ECO took 56 minutes from its first extraction
to its GDS.

Its check round on its own extraction then read::

   eco: round 2: extracted: setup WNS -1.857 ns, TNS -93.4 ns, hold WNS -0.006 ns, TNS -0.0 ns, 287 slew and 6 capacitance misses

and sign-off (output in the run's ``build/signoff/senlis_ifmux``) printed::

   SIGNOFF FAIL senlis_ifmux (not signed off): 26 passed; failed: slack; open: clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

The worst path, ``u_ul_filter`` ``ul_coef_rdata[20]`` to ``u_mul_ul``
``product_sum[0][139]``, runs through ``wire70650``, a clkbuf_1 that
``repair_design`` inserted as a repeater on a long wire: once routed it
drives 251 fF with a slew of 4.6 ns and a delay of 3.3 ns. The six
capacitance misses are that cell, four more such repeaters
(``wire70655``, ``u_ul_ingress/wire70658`` to ``wire70660``) and the SRAM
read-data pin ``u_egress/macro`` ``dout1[8]``. The ECO's session reads the
extraction, so the resizer has no estimate for the nets that it makes
(``EST-0027``, wire load models): it saw no wire on the new nets and chose
the smallest repeater. The extracted slew repair after it did not see them
either, because those nets had no parasitics at all.

.. list-table:: Sign-off figures of clean_dd7dc92 (ECO of make signoff)
   :header-rows: 1

   * - Figure
     - Target
     - clean_f7e89e4, no ECO
     - clean_dd7dc92, ECO
   * - Setup WNS at ss, func
     - met
     - +0.258 ns
     - -1.857 ns, 121 of 18,115 endpoints, TNS -93.4 ns
   * - Hold WNS at ss, tt
     - met
     - +0.019, -0.007 ns
     - -0.002, -0.026 ns (``ifc_dl_data[10]`` to ``u_dl_front``
       ``dl_data[10]``, 7 endpoints at tt)
   * - Slew, pins over 0.5 ns at ss, tt, ff
     - none
     - 624, 162, not read
     - 287, 26, 10
   * - Capacitance, pins over at ss
     - none
     - 1
     - 6
   * - Clock slew at tt
     - 150 ps
     - 186.84 ps on 126 pins
     - 186.42 ps on 146 pins
   * - Clock insertion delay, skew (``make clock-tree``)
     - 3.5 ns, 0.6 ns
     - 3.503, 0.894 ns
     - 3.297 ns (passes), 0.669 ns
   * - DRC, LVS, antenna, routing, IR, gate-level runs, power, goals
     - clean
     - clean
     - clean

The own checks of ``make signoff`` on the ECO's database: early-strobe,
strobe-burst, scan-sim (17 chains, 8,562 flip-flops, longest 513), xcheck,
xcheck-gate and check-final passed; clock-tree failed on skew (above), and
correlation failed on the paths (-14.83% in mean, since the 200 worst
extracted paths run through the clkbuf_1 repeaters that no estimate saw) and
on every stage margin against the extracted -1.857 ns. Its layer figures
passed: R 0.968 to 1.001 and C 0.994 to 1.010 on met1 to met4 over 13,496
nets.

The tree after the ECO is 0.206 ns shorter at its latest sink and 0.225 ns
narrower than the flow's, where the balance step had predicted 0.869 ns of
skew. The ECO's detailed route is a route of the whole block, so every clock
net was routed again; how much of the change comes from the swaps and how
much from the new route was not separated.

Fixes for the next ECO
----------------------

Two changes went into the ECO after the findings above (commits 022da43,
8d7a3f8 and cffd478):

- Every net whose pins changed since the SPEF was read (the repeaters'
  nets, the nets that they split, and the clock runs below) gets the pi
  model that the extracted slew repair already gives its own buffers, from
  its pins' half-perimeter, before that repair runs. The repair then sees
  the repeaters and sizes or buffers them.
- Each clock run with a flop clock pin over 150 ps at tt on the extraction
  is cut in two along the longer side of its sinks' box, and the far half
  gets a second clkbuf_16 fed from the run driver's input net; both drivers
  move to the centres of their halves. The 126 pins over the limit are all
  on nine ``u_config_sync`` runs of rib 2 (12 to 16 sinks over 257 to
  302 um of half-perimeter, 110 to 135 fF at tt, each driven by a clkbuf_16
  already). The tree stage cuts runs by count and span, not by slew, and no
  size is left above clkbuf_16.

ECO of commit cffd478 (eco_cffd478)
-----------------------------------

The ECO ran from 00:10 to its GDS at 01:24 (its route of the whole block
converged more slowly than clean_dd7dc92's, and one antenna round on 38 nets
followed). The clock balance made the same 205 swaps, the split cut the nine
``u_config_sync`` runs, and the estimate of the 69 changed nets showed what
``repair_design`` had left: setup -0.666 ns, 403 slew and 6 capacitance
misses by the estimate, against +0.383 ns and 187 misses without it. The
extracted slew repair then resized 259 cells and added 63 buffers, to 16
slew misses and setup +0.364 ns. 113 cells were new and 484 resized. Its
check round on its own extraction read::

   eco: round 2: extracted: setup WNS 0.382 ns, TNS 0.0 ns, hold WNS 0.005 ns, TNS 0.0 ns, 150 slew and 1 capacitance misses

Sign-off on the ECO's variant (``make signoff -o eco``, output
``build/signoff/senlis_ifmux``, ``--record``) printed::

   SIGNOFF OPEN senlis_ifmux (not signed off): 26 passed; open: slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

Every miss that is left has a row in ``signoff/pending``, so the verdict is
OPEN, not FAIL. The layout is ``images/route_eco_cffd478.png``.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - Target
     - clean_f7e89e4, no ECO
     - clean_dd7dc92, ECO
     - eco_cffd478
   * - Setup WNS at ss, func
     - met
     - +0.258 ns
     - -1.857 ns
     - +0.382 ns
   * - Hold WNS at ss, tt
     - met
     - +0.019, -0.007 ns
     - -0.002, -0.026 ns
     - -0.009, -0.029 ns (``ifc_dl_data[10]`` to ``u_dl_front``
       ``dl_data[10]``, 7 of 17,883 endpoints at tt); ff met
   * - Slew, pins over 0.5 ns at ss, tt
     - none
     - 624, 162
     - 287, 26
     - 150, 5 (worst 0.885 ns on the rib 0 backbone net)
   * - Capacitance, pins over at ss
     - none
     - 1
     - 6
     - 1 (``u_egress/macro`` ``dout1[8]``, 41.1 fF)
   * - Clock slew at tt
     - 150 ps
     - 186.84 ps on 126 pins
     - 186.42 ps on 146 pins
     - 155.67 ps on 20 pins (``u_mul_dl`` ``acc``)
   * - Port register skew
     - 0.5 ns
     - passes
     - passes
     - passes
   * - Clock insertion delay, skew (``make clock-tree``)
     - 3.5 ns, 0.6 ns
     - 3.503, 0.894 ns
     - 3.297, 0.669 ns
     - 3.302 ns (passes), 0.665 ns
   * - Power, wire length
     -
     - 148.3 mW, 4.93 m
     -
     - 147.6 mW, 4.92 m
   * - DRC, LVS, antenna, routing, IR, gate-level runs, goals
     - clean
     - clean
     - clean
     - clean

Of the 151 pins over the slew limit at the ECO's own check, 115 are antenna
diodes at the far ends of long routed nets, and the worst are the two rib 0
loads of ``clk_fishbone_spine_west_rib0`` (0.885 ns), a backbone net that no
single stage drives within the limit (design review K1). The ECO repairs
slew once, before its route of the whole block, and that route makes new
misses. The capacitance miss is the SRAM read-data net of
``u_egress/macro`` ``dout1[8]``: its buffer stands 16 um from the pin, but
both routes took about 350 um of met1 and met3, and the net is dont_touch.

Own checks: early-strobe, strobe-burst, scan-sim (17 chains, 8,562
flip-flops, longest 513), xcheck, xcheck-gate and check-final passed.
``make clock-tree`` passed insertion delay (3.302 ns) and failed skew
(0.665 ns; earliest sink 2.637 ns). ``make correlation`` passed the layer
figures (R 0.968 to 1.001, C 0.992 to 1.011 on met1 to met4 over 13,512
nets) and every stage margin against the extracted +0.382 ns, and failed the
paths: -11.70% in mean (-19.35% to -4.45%). Its estimate is made from the
guides that the ECO's database keeps, and they miss routes to 182 pins of
moved and new cells (EST-0026), so on an ECO'd database it no longer times
the flow's global route. On the flow's own final database (clean_f7e89e4)
the same check read +1.29%.

``make views VIEWS_RUN=eco_cffd478 FINAL_VARIANT=eco`` wrote the hand-off
folder from the ECO's database, and its check passed.

Release run
-----------

``signoff run signoff/senlis_ifmux.toml -D variant=eco -j 4 --release``
(output ``build/signoff/release``), after the ``--record`` run above,
printed::

   SIGNOFF FAIL senlis_ifmux (not signed off): 27 passed; failed: slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults

A release run fails the items that the other runs leave open under
``signoff/pending``. Its ``record`` item compared the figures with the
record that the run above wrote and passed (23 of 23).

Open
----

- Skew 0.665 ns against 0.6 ns; clock slew 155.67 ps on 20 pins at tt.
- Hold at tt on seven port paths, which the ECO's own timing does not see.
- Slew: 150 pins at ss, most of them antenna diodes on long routed nets and
  the rib 0 backbone net.
- The SRAM read-data net ``u_egress`` ``dout1[8]``.
- The ECO is still a route of the whole block, and it repairs only once,
  before that route.
- The correlation's path figure is not meaningful on an ECO'd database.
