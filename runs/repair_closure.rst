Repair closure: slew, capacitance and hold before routing
=========================================================

Run ``repair_588489a`` restarts the flow of this branch at the tree stage from
the placement of run ``clean_588489a`` (commit 588489a) and runs the tree and
global routing stages again, on 4 threads. The figures of ``clean_588489a``
below were read from its own tree and global-route databases and from
sign-off's three SPEF files on its final database, all with ``make
repair-report``. That report counts exactly sign-off's misses on the final
database (4,408, 536 and 98 slew pins and 5, 4 and 2 capacitance pins at ss, tt
and ff), so its figures at earlier stages can be set against sign-off's.

Slew after routing
------------------

Sign-off found 4,408 pins over the 0.5 ns slew limit at ss although the tree's
repair had left only 100 on its own placement estimate. For the 60 worst pins
the extraction was 2.6 to 5.7 times the placement estimate (apart from one
constant net, described below), but 0.86 to 1.07 times the global-route
estimate:

.. list-table::
   :header-rows: 1

   * - Pin
     - Placement (ns)
     - Global route (ns)
     - Sign-off (ns)
   * - ``wire11765/A``
     - 0.326
     - 1.920
     - 1.658
   * - ``u_config_sync/_6497_/D``
     - 0.406
     - 1.721
     - 1.610
   * - ``u_ul_filter/_2166_/B2``
     - 0.257
     - 1.519
     - 1.467
   * - ``u_dl_filter/wire13173/A``
     - 0.365
     - 1.398
     - 1.338

Most of these nets span 400 to 540 um across an SRAM, whose obstructions
cover met1 to met4, the top routing layer here, so the router goes round the macro where the placement estimate runs
straight over it. The net from ``u_config_sync/_6496_`` (an ``xor2_4``) to the
D input of ``_6497_`` (a ``nor4_4``) 93 um along the same row was routed
nearly 200 um away and back through a congested region, which loaded the gate with
150.9 fF against its 140.1 fF limit. Over all of sign-off's misses the
extraction was a median 1.20 times the placement estimate and 0.96 times the
global-route estimate, and 99% of them were within 1.115 of the latter. No
margin at the tree can cover an error of 5, so slew must also be repaired on
the global routes.

The tree stage now repairs slew and capacitance with a 10% margin, and again
after setup repair and the removal of buffer chains (which had left the 100
misses), then repairs hold once more. The global-route hook
(``grt_post.tcl``) repairs slew and capacitance with a 10% margin and hold on
the global-route parasitics before antenna repair, inside
``global_route -start_incremental`` and ``-end_incremental``, so only the
changed nets are routed again.

What the ECO's repair left
--------------------------

The ECO's ``repair_design`` on the final database with the ss SPEF was run
again in an OpenROAD session of its own. It reported 990 nets repaired, took
23 s and left 773 pins on 250 nets. It ran with ``EST-0027`` (no estimated
parasitics, so wire load models): after ``read_spef`` the resizer has no wire
model, and it sizes and buffers each net as if it had no wire, while the timer
still reads the extracted wire. The pins it left were these:

.. list-table::
   :header-rows: 1

   * - Class
     - Pins
   * - Driver resized, wire still too long (186 of them antenna diodes)
     - 393
   * - Net not changed, sized right on the wire-free model
     - 224
   * - Behind a buffer that repair inserted (15 diodes, 2 SRAM pins)
     - 72
   * - Clock nets, which repair skips
     - 59
   * - Antenna diodes on nets not changed
     - 20
   * - SRAM address inputs
     - 5

The cause is therefore a repair without a wire model after routing. Repairing
on the global routes, where the estimate sees the detours, removes that step's
work from the ECO. Sign-off's own 4,408 pins in ``clean_588489a`` were 3,338 on
938 ordinary nets, 939 antenna diodes on 195 nets, 59 on 12 clock nets, 44 on
4 nets held constant by case propagation and 28 SRAM inputs. The constant nets
(for example ``u_nco_ul/_1534_``, a ``buf_1`` with ten loads at 1.29 ns) are
passed over by ``repair_design`` at every stage.

SRAM read data
--------------

Every used read-data pin of the eight SRAMs (384 pins) now drives a ``buf_4``
placed 12 um outside the macro, on a dont_touch stub net, before the tree's
repair. The read data leaves after the falling edge and has half a cycle of
wire (the specification, Memories).

Hold
----

The hold margins were derived from the loss of hold slack at each endpoint
between a stage and sign-off in ``clean_588489a``, over endpoints within 0.3 ns
at the stage, leaving out the scan paths into ``u_ul_filter`` history_now, whose
late clock leaf is fixed in the tree.

.. list-table::
   :header-rows: 1

   * - Corner
     - Tree to sign-off, worst (ns)
     - Tree, 1st percentile (ns)
     - Global route to sign-off, worst (ns)
     - Global route, 1st percentile (ns)
   * - ss
     - +0.054
     - +0.054
     - -0.029
     - -0.029
   * - tt
     - -0.173
     - -0.143
     - -0.090
     - -0.078
   * - ff
     - -0.184
     - -0.044
     - -0.064
     - -0.041

At ss every endpoint within 0.3 ns at the tree gained. From the tree only 8 endpoints at ff and 6 at tt lost more than 0.1 ns, and
every one of them also lost at global route, where they are repaired again. The
tree keeps ``HOLD_SLACK_MARGIN`` at 0.1 ns, and the global-route repair
(``HOLD_SLACK_MARGIN_GRT``) takes 0.1 ns, above the worst loss of 0.090 ns.

Sign-off times hold at tt, which the flow did not carry. The kit has a typical
Liberty and the SRAMs' only view is typical, so the technology set-up now writes
a third corner ``typical`` (``tt_025C_1v80`` with the nominal rules), and
``CORNERS`` is ``slow fast typical``.

Results
-------

Run ``repair_588489a`` ran the flow of commit 7ee71b1 with the global-route
hook of commit 80b6fd0 before its stub change (``make stage-cts FLOW_CORES=4``
and ``make stage-grt LATE_CORES=4``). Its tree stage ended at setup WNS
-0.214 ns (TNS -0.6 ns), as in ``clean_588489a``. Its tree stage took
16.6 min against 11.9 for ``clean_588489a``, with the third corner in every
timing step. The SRAM buffers took under a second, the first slew repair 50 s
(3,237 nets found, 3,060 cells resized, 182 buffers) and the second 37 s.

.. list-table::
   :header-rows: 1

   * - Stage, parasitics
     - Run
     - Slew pins ss / tt / ff
     - Capacitance pins ss / tt / ff
     - Hold WNS ss / tt / ff (ns)
   * - Tree, placement
     - clean_588489a
     - 100 / 22 / 11
     - 0 / 0 / 0
     - +0.211 / +0.127 / +0.099
   * - Tree, placement
     - repair_588489a
     - 62 / 22 / 11
     - 0 / 0 / 0
     - +0.211 / +0.127 / +0.099
   * - Global route
     - clean_588489a
     - 11,133 / 619 / 122
     - 19 / 15 / 13
     - -0.174 / -0.166 / -0.086
   * - Sign-off extraction, final
     - clean_588489a
     - 4,408 / 536 / 98
     - 5 / 4 / 2
     - +0.042 / -0.089 / -0.055

The global-route stage of ``repair_588489a`` did not finish, so there is no
database to report by corner. Its hook counted pins over a limit at any
corner:

::

   grt: before repair: 4555 slew and 4 capacitance misses, hold WNS -0.108 ns
   Took 1271 seconds: repair_design -verbose -cap_margin 10 -slew_margin 10
   [INFO RSZ-0032] Inserted 1 hold buffers.
   grt: after repair: 726 slew and 7 capacitance misses, hold WNS -0.223 ns; 1630 seconds
   [ERROR ODB-0373] Attempt to connect iterm to dont_touch net u_dl_hist0/net14206

The tree's changes alone took the global-route misses from at least 11,133
(ss alone) to 4,555 at all corners, and the SRAM read pins left the
capacitance list. The repair on the global routes found 6,340 nets, resized
5,932 cells and added 792 buffers, and its hold repair ended at +0.070 ns.
After legalization and the incremental route, hold read -0.223 ns. Antenna
repair then stopped on ODB-0373, because it put a diode on a dont_touch SRAM
stub. The hook now frees the stubs for antenna repair and holds them again
after it.

At the tree's placement estimate the SRAM read paths kept between 1.125 ns
(``u_dl_coef``) and 3.908 ns of setup slack at ss, against 1.302 and 4.133 ns in
``clean_588489a``.

Not checked
-----------

- The global-route stage has not been run with the freed stubs, so the
  repair after global routing is not verified, and the tree and global-route
  figures of ``repair_588489a`` by corner after that repair are missing.
- Hold fell from +0.070 ns at the end of the hold repair to -0.223 ns once
  the changed nets were routed again. The endpoint was not read, since no
  database was written. A second hold repair after the incremental route, or
  the late ``u_ul_filter`` clock leaf, are the first things to look at.
- The repair on the global routes took 21 min at 4 threads, most of it in
  evaluating all 131,438 drivers rather than in the 1,803 nets it changed.
  The stock flow calls ``repair_design`` before ``global_route
  -start_incremental``, and that order has not been timed here.
- The step that sizes up drivers of constant nets was checked only on the
  tree database of ``repair_588489a`` in a session of its own (62 slew misses
  to 18, all on clock nets and one SRAM address pin), not in a flow run.
- Setup was not looked at after global routing. Clock nets (59 pins at
  sign-off) are left to the tree.
