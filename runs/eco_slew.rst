Slew repair on the extracted parasitics
=======================================

Sign-off of run ``clean_c99f0a7`` (final database of a clean ``make final`` at
commit c99f0a7) found 725 pins over the 0.5 ns slew limit at ss_100C_1v60,
256 at tt_025C_1v80 and 30 at ff_n40C_1v95, leaving out the SRAM pins with the
40 ps limit. 224 of the 725 are antenna diodes. ``repair_design`` in the ECO
does not clear them, because it judges each net by its own Steiner estimate
from the pin positions, while the routed wire of these nets is far longer than
their box. Net ``dl_page[0]`` (an ``sdfrtp_4`` with three loads and a diode)
spans 281 um but has 1,369 um of routed wire and 296 fF in the extraction.

Repair
------

The ECO now sources ``eco_slew.tcl`` right after ``repair_design`` in its
first round. The step asks STA, on the loaded SPEF of the slow corner, for
every pin over the limit less a margin, and works on the nets of those pins in
up to four passes, since a larger driver loads the net before it.

#. The driver is sized up within its family (``buf_4`` to ``buf_6``,
   ``buf_8`` and on, ``sdfrtp_1`` to ``sdfrtp_2`` and ``sdfrtp_4``) until
   the net passes. The net keeps its pins, so its SPEF stays valid and STA
   gives the result directly.
#. Where the largest size still misses, the loads over the threshold (every
   load, if the driver pin itself misses) are moved to ``buf_8`` buffers,
   one for each group of at most 16 loads, placed at the group's centre and
   sized to ``buf_16`` where needed. Buffers are moved toward the driver
   when the driver's own net still misses.

Drive-1 sizes and ``DONT_USE_CELLS`` are never chosen. Clock nets, dont_touch
nets (the SRAM pins) and nets driven by a macro or a port are skipped and
listed in the log.

The nets that a buffer changes lose their SPEF. The placement estimator drops
the SPEF of such a net but its own estimate does not reach STA in the ECO's
session, so you would see only the pin capacitance on them. Each changed net
is therefore given a pi model and Elmore delays from the half-perimeter of
its pins, with the signal layers' resistance and capacitance of each corner.
The estimate source is left at ``detailed_routing`` afterwards, because it
cannot be set back to none.

.. list-table:: Settings
   :header-rows: 1

   * - Variable
     - Default
     - Meaning
   * - ``ECO_SLEW_MARGIN``
     - 10
     - Margin below the slew limit, in percent
   * - ``ECO_SLEW_PASSES``
     - 4
     - Passes over the remaining nets
   * - ``ECO_SLEW_BUFFERS``
     - ``sky130_fd_sc_hd__buf_8 sky130_fd_sc_hd__buf_16``
     - Buffer sizes, smallest first
   * - ``ECO_SLEW_GROUP``
     - 16
     - Most loads for one buffer

The margin is the one that the flow's own repair uses after global routing.
The group size was not tuned.

Check
-----

``make eco-slew-check`` loads a database as the ECO does, runs
``repair_design`` and the step, and stops before setup repair. You choose the
inputs with ``ECO_SLEW_ODB``, ``ECO_SLEW_GUIDES``, ``ECO_SLEW_SPEF`` (the path
of the two SPEFs without ``_slow.spef`` or ``_fast.spef``) and, for a check at
the typical corner, ``ECO_SLEW_SPEF_TYPICAL``. Run ``slew_36c7da2`` took it
over ``clean_c99f0a7``'s ``6_final.odb`` and the ECO's own source extraction
(``source_slow.spef`` and ``source_fast.spef``), with the scripts of commit
36c7da2 on 4 threads.

.. code-block:: text

   eco: round 1: extracted: setup WNS 0.121 ns, TNS 0.0 ns, hold WNS 0.056 ns, TNS 0.0 ns, 727 slew and 0 capacitance misses
   [INFO RSZ-0038] Inserted 13 buffers in 114 nets.
   eco: after slew repair: setup WNS 0.121 ns, TNS 0.0 ns, hold WNS 0.056 ns, TNS 0.0 ns, 368 slew and 0 capacitance misses
   eco_slew: pass 1: 980 pins on 189 nets over 90% of the limit
   eco_slew: pass 2: 61 pins on 10 nets over 90% of the limit
   eco_slew: pass 3: 45 pins on 5 nets over 90% of the limit
   eco_slew: 140 cells resized, 61 buffers added
   eco_slew: after: 45 pins over the slew limit at slow, 45 over 90% of it, setup WNS 0.121 ns (slow) 3.765 ns (fast), hold WNS 0.116 ns (slow) 0.061 ns (fast)

.. list-table:: Run slew_36c7da2 on clean_c99f0a7, ECO source SPEFs
   :header-rows: 1

   * - Figure
     - After repair_design
     - After the step
   * - Pins over 0.5 ns, slow corner
     - 368
     - 45
   * - Pins over 0.45 ns, slow corner
     - 980
     - 45
   * - Pins over 0.5 ns, typical corner (sign-off tt SPEF)
     - 169
     - 0
   * - Setup WNS, slow / fast (ns)
     - 0.121 / 3.765
     - 0.121 / 3.765
   * - Hold WNS, slow / fast (ns)
     - 0.116 / 0.061
     - 0.116 / 0.061
   * - Cells resized / added by the step
     -
     - 140 / 61

Each of the 45 pins left is on one of the five clock nets that the step skips
and lists, among them ``clk_fishbone_spine_west_outer_out`` with two diodes at
0.683 ns. Clock slew is repaired elsewhere. The typical
figures come from a second session with the sign-off tt SPEF read for the
typical corner as well, which made the same changes.

In the ECO's session ``repair_design`` left 368 pins, not the 414 that it left
on ``clean_c99f0a7`` with the sign-off ss SPEF and without the global routes.
The ECO loads the global routes before ``repair_design``, and there it also
added 13 buffers.

Open items
----------

- The changed cells were not legalized, routed or extracted again, so the
  45-pin figure is STA's prediction. It holds for the 140 resized drivers,
  whose nets keep their SPEF, but the 61 buffered nets rest on the
  half-perimeter estimate, which is what missed the detours in the first
  place. A full ``make stage-eco`` and sign-off are needed to confirm it.
- The effect of the ``detailed_routing`` estimate source on the setup and
  hold repair that follow was not checked.
- Nets ``u_nco_ul/_2980_`` and ``u_nco_ul/_2686_`` were reported once as
  missing at their drivers' largest size with no load over the threshold.
  Neither has a pin among the 45 left, and why they passed was not looked
  into.
- With ``ECO_SLEW_BUFFERS`` naming an unknown master the check stops, as it
  should:

  .. code-block:: text

     Error: eco.tcl, 106 eco_slew: unknown buffer master sky130_fd_sc_hd__buf_32
     make: *** [flow/flow.mk:188: eco-slew-check] Error 2
