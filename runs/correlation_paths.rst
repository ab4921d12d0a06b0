Path correlation at global route
================================

On run ``clean_588489a`` (flow of commit 588489a), the global-route estimate
put the data arrival at the 200 worst setup endpoints 5.21% over sign-off's
extraction in mean (+0.72% to +12.24%), against the 3% limit, while each
layer's R and C over 100 um agreed within 3%. Every figure below was measured
on that run's databases and on sign-off's ``ss_100C_1v60.spef`` of the same
run, at the slow corner. No flow stage was run again.

Cause
-----

The netlist is not the cause. The estimate was made again on
``6_final.odb`` from the guides that global routing stored in it, so that
both sides time the same cells, and it gave the same +5.21% (+0.72% to
+12.24%) and the same WNS (-0.931 ns) as on ``5_1_grt.odb``. ``make correlation`` now estimates on the
final database in this way.

Split path by path, the 756 ps mean excess was 191 ps of launch clock
latency, 17 ps of clock to output and 555 ps of cell delay after the launch.
The wires themselves were within 1 ps a stage. The cells were slower because
their loads were heavier. Along the 113 paths that run through the same pins
on both sides, each driver saw 1.7 fF more in the estimate whatever its load,
and the slews were 8% higher.

Every net's total C in the estimate was then compared with the extraction.
The excess is about 2 fF a net at every size, so it doubles the smallest
nets and adds about 6% over 50 fF:

.. list-table::
   :header-rows: 1

   * - Extracted C
     - Nets
     - Estimate over extraction
     - Difference a net (fF)
   * - 0 to 5 fF
     - 89,730
     - 2.117
     - +1.70
   * - 5 to 10 fF
     - 11,992
     - 1.258
     - +1.84
   * - 10 to 20 fF
     - 10,772
     - 1.135
     - +1.93
   * - 20 to 50 fF
     - 11,268
     - 1.075
     - +2.31
   * - over 50 fF
     - 6,247
     - 1.061
     - +5.13

The excess is in the pin connections of the estimate. OpenROAD joins each
pin to the centre of its gcell (6.9 um here) with a met1 stub and an mcon. In
the estimate's SPEF the 417,194 stubs average 3.58 um (90% under 5.56 um) and
carry 2.16 fF a net, and detailed routing builds none of them. Without these
stubs, the estimate's total C is 0.978 of the extraction. The per-layer table
could not see them, because it estimates each net from its routed wires and
leaves out nets under 100 um. Via resistance is not the cause. The net
delays agree, and the estimate's higher R (1.35 times the extraction's,
mostly from the same stubs and their vias) costs no measurable delay.

The estimate's SPEF was rewritten with the stubs cut to 12% of their length
and timed again, which confirmed the cause:

.. code-block:: text

   SPEF as written:              +5.16% in mean (+1.29% to +12.17%)
   stubs at 12% on every net:    +0.22% in mean (-1.57% to +3.87%)
   stubs at 12% on signal nets:  +1.17% in mean (-0.71% to +4.36%)
   stubs removed:                -0.44% in mean (-2.33% to +2.74%)

Fix
---

The estimate gives no way to shorten the pin stubs alone, and met1 also
carries routed wires at global route, so the fix is a pin-access factor on
met1's R and C in the estimate. It is the routed met1 length over the met1
length of the estimate, on ``6_final.odb`` of this run:

.. list-table::
   :header-rows: 1

   * - met1 length
     - um
   * - Routed (``6_final.def``)
     - 1,966,309
   * - Global-route guides
     - 1,821,830
   * - Pin stubs of the estimate
     - 1,494,000
   * - Factor, routed over guides and stubs
     - 0.593

``make_technology.py`` writes the estimate's values to ``layer_rc.tcl`` and
the routed-wire values, without the factor, to ``layer_rc_wires.tcl``, which
the per-layer table reads. ``layer_rc.txt`` lists, for each layer and rules
corner, the rules' values, the calibration factors of run ``base``, the
pin-access factor and the results. The placement and tree estimates use the
``set_wire_rc`` layers (met2 to met4) and do not change.

The factor fixes the average and not each net. Small nets are still
estimated high and mid-size nets are now low:

.. code-block:: text

   correlation: nets 0 to 5 fF: 89730, estimated C over extracted 1.451, +0.68 fF a net
   correlation: nets 5 to 10 fF: 11992, estimated C over extracted 0.934, -0.47 fF a net
   correlation: nets 10 to 20 fF: 10772, estimated C over extracted 0.914, -1.24 fF a net
   correlation: nets 20 to 50 fF: 11268, estimated C over extracted 0.930, -2.18 fF a net
   correlation: nets over 50 fF: 6247, estimated C over extracted 0.964, -3.01 fF a net

Results
-------

``make correlation`` was run on copies of the run's ``5_1_grt.odb`` and
``6_final.odb`` with ``SIGNOFF_RUN`` pointing at its sign-off outputs, and
takes 3 min 20 s for its two sessions and the comparison. Run
``corr_before`` is the estimated side with the old ``layer_rc.tcl`` of run
``clean_588489a``, and run ``corr_pin_access`` the same with the factor
(commit 5c6675e). Both used the correlation scripts of commit 5c6675e. The
row on ``5_1_grt.odb`` is the estimated step alone, compared with the same
extracted table.

.. list-table::
   :header-rows: 1

   * - Run
     - Database
     - Mean
     - Range
     - Launch clock
     - Cells after the launch
     - Estimated WNS (ns)
   * - ``clean_588489a``, flow's own
     - ``5_1_grt.odb``
     - +5.21%
     - +0.72% to +12.24%
     -
     -
     - -0.931 (flow log)
   * - ``corr_before``
     - ``6_final.odb``
     - +5.21%
     - +0.72% to +12.24%
     - +1.27%
     - +3.83%
     - -0.931
   * - ``corr_pin_access``
     - ``6_final.odb``
     - +0.73%
     - -1.55% to +5.77%
     - +0.87%
     - +0.01%
     - -0.312
   * - ``corr_pin_access``
     - ``5_1_grt.odb``
     - +0.73%
     - -1.55% to +5.77%
     -
     -
     - -0.312

The launch clock and cell columns are each part's difference over the
extracted arrival. The extraction gives a WNS of -0.258 ns in the same
session and -0.255 ns in sign-off's report.

Stage margins
-------------

The margins keep their rule: a stage's WNS less its margin must be no better
than the extracted WNS. Before the fix, the global-route estimate was 0.68 ns
more pessimistic than the extraction, so its 0.10 ns margin was never tested.
With the factor, the estimate on ``5_1_grt.odb`` reads -0.312 ns, and less
the margin -0.412 ns against -0.255 ns, so the margin now carries the real
gap. The correlation's stage check still reads the flow's logs, which hold
the global-route WNS of the old factors (-0.931 ns) until the flow runs
again.

Open
----

The launch clock latency is still 0.87% high. Routed wire by wire, the 104
fishbone nets come to 1.140 times their extracted C (``clk_fishbone_rib1_north_out``
272 fF against 188 fF), against 1.016 for the other 710 clock nets over
100 um. Their wires have fewer neighbours than the half-filled tracks that
the layer C assumes. The estimate offers no clock-only layer C at global
route, and this was left alone.

The first try of the new path tables crashed OpenROAD (signal 11), because
a ``report_checks`` call deletes the path ends found before it. The tables
are now written after the path ends have been used.

The flow was not run with the new factor, so its effect on the repair after
global routing and on the final timing is not known. The factor changes the
estimate wherever met1 RC is used on global routes, which includes the clock
tree report.

Estimate on the ECO's database
------------------------------

From the sixth pass on, ``make signoff`` runs the correlation on the ECO's
final database, and the path figure failed there: -14.83% on run
``eco_cffd478`` and -12.28% on run ``clean_246d5f9``, the estimate faster
than the extraction, with -6.55% of it in the launch clock latency. Every
figure below was measured on the databases and sign-off extraction of run
``clean_246d5f9``, at the slow corner.

Cause
~~~~~

The estimate was made from the guides that the database keeps, and after
the ECO's rounds these no longer reach the pins. OpenSTA's parasitic
annotation report, on the estimate as the correlation made it, found 21,402
drivers partially unannotated (0 on the flow's own ``5_1_grt.odb`` and
``6_final.odb`` of the same run). The clock trunk net
``clk_fishbone_trunk_out`` kept 29 guides but got no wire at all in the
estimate (0 fF, against 247 fF extracted), so the trunk buffer saw 47 fF
instead of 275 fF, and the path to the worst endpoint reached the launch
flip-flop at 2.054 ns instead of 3.195 ns. The estimate's WNS read
+0.888 ns against +0.350 ns extracted. Reading the ECO's last guides file
(``round2.guide``) in place of the database's guides left 21,495 drivers
partially unannotated. A ``global_route`` on the database as it is routes
nothing, since every net already has its detailed wires.

Fix
~~~

The estimated step now takes the fillers and every signal wire out of its
own copy of the final database, which it never writes, and routes it
globally again as the flow's global-route stage does: the constraints, pin
access, the layers and adjustments of ``grt_layers.tcl``, and
``global_route`` with the flow's arguments. Both steps read OpenSTA's
parasitic annotation report: a partly annotated driver fails the step, and
the estimated step fails on any unannotated driver that the extraction did
annotate. The extraction itself leaves 224 drivers unannotated, the same
224 as the new estimate.

Results
~~~~~~~

Run ``corr_reroute``: ``make correlation`` with the scripts of this change,
on run ``clean_246d5f9``'s ECO database and sign-off extraction, 17 min at
4 threads (the target now runs it at 8):

.. code-block:: text

   correlation: estimated: 224 drivers unannotated, as in the extraction
   correlation: estimated: slow WNS -0.135 ns

.. list-table::
   :header-rows: 1

   * - Run
     - Mean
     - Range
     - Launch clock
     - Launch arc
     - Cells after the launch
     - Nets after the launch
   * - ``clean_246d5f9`` (guides of the database)
     - -12.28%
     - -19.27% to -7.88%
     - -6.55%
     - -0.46%
     - -4.80%
     - -0.48%
   * - ``corr_reroute`` (new global route)
     - +2.22%
     - -0.86% to +6.18%
     - +2.52%
     - -0.76%
     - +0.45%
     - +0.02%

The path figure passes the 3% limit, and the layer R and C and the stage
margins pass as before. 105 of the 200 paths run through the same pins on
both sides. The new estimate's WNS, -0.135 ns against +0.350 ns extracted,
is 0.485 ns pessimistic, mostly in the launch clock latency, where the
fishbone nets' wires have fewer neighbours than the layer C assumes (see
Open above).

The annotation check was seen to fail on a bad input: the estimated step
run with the new global route left out (a copy of the script under /tmp,
not committed) stopped with ``correlation: estimated: 21402 drivers have
loads without estimated wires``.
