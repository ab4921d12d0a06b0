Unit regions and pin order
==========================

On ``clean_588489a`` the only setup miss at sign-off was the port path from
``ul_s_axis_tdest`` to ``u_ul_ingress/ul_tau``, -0.255 ns at ss over 2.97 mm
and 17 buffers. Nothing in the floorplan said where a unit goes, so global
placement put the logic in one blob west of the centre, and the ingress
registers sat among their consumers about 1.7 mm from the carrier pins on the
north end of the east edge.

Cause
-----

The pins were ordered by direction only (both carrier streams on the east
edge, ``ul_s_axis`` to the north and ``dl_m_axis`` to the south, both IF
buses on the west), so several buses faced the wrong end of their macro
column. With no region, every small unit at the pins was pulled inward by the
wide units it feeds. At placement on ``clean_588489a``, 79 port pins had the
register at the far end of their worst path more than 1 mm away.

Fix
---

Each bus now sits in the gap between the core edge and the macro next to its
unit, and each unit has a region derived from the macro columns (the
specification, Floorplan). The regions are a seed, not a fence. A first
wirelength placement gives each unit its inner order, then each unit is moved
into its region's seed box and timing-driven global placement starts from
there. The small units at the pins (``u_dl_front``, ``u_dl_egress``,
``u_ul_ingress``) and the register on each data and ring port are held in
place through global placement and freed before repair. The uplink's
``ul_interp`` and the downlink's ``blk_*`` registers, where each direction
crosses the core, belong to no region.

An INCLUSIVE ``dbRegion`` was tried first on the placement of
``clean_588489a``, with ``u_ul_ingress`` as its group over a 300 by 300 um box.
The legalizer moved 4,907 of the 6,139 other cells out of the box, with 16%
more wirelength, so it acts as a fence for every other cell and was dropped.

Global placement is timing-driven again. The high-fanout trees are built on
the seed before it (``scan_en``, ``core_rst_n_sync``, ``ring_sync_rst_n`` and
``xfer_rst_n``, 78 buffers), and their branch nets are held against the
buffer removal of the timing-driven mode and freed before repair.

Runs
----

Every run starts from the synthesized netlist and floorplan technology of
``clean_588489a`` and runs ``make floorplan place`` with four threads. The
figures below are from ``make place-report`` (placement parasitics, ss for
setup, ff for hold before the tree), and those of ``clean_588489a`` come from
the same report script on that run's ``3_place.odb``. The far register is the
one at the other end of a port's worst path, and its distance is measured
from the pin in x plus y.

``regions_seed`` (an earlier, uncommitted seed on a3fb583, nothing held) was
stopped in the repair after placement. Its units came out of global
placement packed at the placer's density in the middle of the core, in the
seeded arrangement but mostly outside their regions, and ``u_lms_trainer``
was drawn into a band from x = 91 to 1,989 um. Repair stalled on a chain in
that unit:

.. code-block:: text

   0* | ... | -4.297 | -63.6 | -57.5 | 68 | u_lms_trainer/error_q\[9\]$_DFFE_PP_/D
 790* | ... | -3.137 | -37.4 | -12.4 | 68 | u_lms_trainer/error_q\[9\]$_DFFE_PP_/D

``regions_held`` (uncommitted, the seed of 313546c with units held) also held
``u_dl_front``, ``u_dl_egress`` and ``u_ul_ingress`` in their seed boxes
through global placement. Every data port then had its far register within 330
um of the pin, but the held units' own wiring was never placed, legalization
moved their cells by up to 225 um, and the 20 worst endpoints at placement are
all in ``u_dl_egress``:

.. code-block:: text

   place: slow corner WNS -3.213 ns (24.7% of the period), TNS -33.5 ns
   -3.213 u_dl_egress/oldest_ahead[13]$_DFF_PN0_/D

``regions_ports`` (flow 313546c) holds only the port registers.

.. list-table::
   :header-rows: 1

   * - Run
     - Flow
     - WNS at ss, ns
     - TNS, ns
     - Hold at ff, ns
     - Port pins with the far register beyond 1 mm
     - ``ul_s_axis_tdest`` far register, slack
     - Global placement, resize, detailed placement (min)
   * - ``clean_588489a``
     - 588489a
     - +0.042
     - 0.0
     - 0.163
     - 79
     - 2,987 um, +0.097 ns
     - 5.0, 12.1, 4.7
   * - ``regions_seed``
     - earlier seed on a3fb583
     - repair stopped at -3.137
     -
     -
     - 66, after global placement
     - 2,085 um after global placement
     - 12.5, stopped
   * - ``regions_held``
     - seed of 313546c, units held
     - -3.213
     - -33.5
     - 0.163
     - 29
     - 330 um, +3.823 ns
     - 12.6, 6.6, 4.5
   * - ``regions_ports``
     - 313546c
     - -0.150
     - -0.2
     - 0.163
     - 30
     - 2,108 um, +2.278 ns
     - 13.2, 9.0, 4.3

``regions_ports`` is the placement of this change. Every ``ifc_*`` and
carrier stream data bus has its far register within 137 um of its pins, and
the three setup misses are in ``u_lms_trainer``:

.. code-block:: text

   place: slow corner WNS -0.150 ns (1.2% of the period), TNS -0.2 ns
   -0.150 u_lms_trainer/partial_sum[13]$_DFF_P_/D

Of the 30 pins still beyond 1 mm, 25 are ring, scan and reset pins on the
north edge, whose budgets are loose (ring 40 ns). The others are
``ifc_dl_valid`` and ``ul_s_axis_tdest``, whose worst paths end on registers
that are not port registers. The ``tdest`` path that missed at sign-off now
ends on ``ul_tau`` 2,108 um from the pin with +2.278 ns, against 2,987 um
and +0.097 ns on ``clean_588489a``. The memory read paths stay positive, the
worst being ``u_dl_coef/dout1`` at +0.975 ns (+1.306 ns on
``clean_588489a``). The placed picture with the regions drawn is
``images/place_regions_ports.png``.

Timing-driven global placement no longer stalls once the trees exist. Its two
timing iterations repaired the design in about 4 minutes each and kept
their buffers (14,898 in ``regions_held``), so global placement takes 12.6
minutes instead of 5.0, and repair_design in the resize step 67 s instead of
409 s. The whole placement takes about 24 minutes against 22.

Open
----

The remaining misses are in ``u_lms_trainer``, which spreads over 1.5 mm
whenever the pin units are free (x = 17 to 1,557 um in ``regions_ports``) and
not when they are held (``regions_held``). Holding ``ul_tau`` and the other
registers that a port reaches through logic, as the port registers are held,
is the next step for ``ul_s_axis_tdest`` and was not tried.

Why ``u_lms_trainer`` spreads when the pin units are free and not when they
are held was not found. Its first wirelength placement, the pull of
``u_pilot``'s port 1 on the top edge of the macro and the configuration
registers in ``u_config_sync`` are the places to look. ``u_config_sync``
spreads over most of the core in every run, since its registers feed every
unit, and ``u_mul_dl`` settles north of its region, between the equalizer and
the uplink filter.

``make check-floorplan CHECK_STAGE=3_place`` passes on ``regions_ports``.
Not run: the clock tree and global routing on any of these placements, and
sign-off.
