Power grid
==========

The grid of run ``clean_588489a`` was the platform's stock pattern: met1
rails, met4 and met5 straps 1.6 um wide at 27.14 and 27.2 um, and a via
stack at every crossing of a met4 strap with a rail of its net. It is
replaced by the grid derived in the specification, Power grid: met4 straps in
VPWR and VGND pairs at 138.5 um, and met5 straps 3.2 um wide at 27.2 um. The
rails, the SRAM connections and the supply pins on the west and east edges
stay.

Cause
-----

The stock grid blocked met4 with a strap every 13.6 um and met2 and met3
with 28,521 via stacks for each net, on the layers where the clock spine
detours round crowded met3 (900 to 1,290 um north) and the long nets run.

The drop of 0.05% on ``clean_588489a`` did not measure the grid. pdngen's
``-pins met5`` makes every met5 strap a pin over its whole length, and
sign-off feeds a net at its pins, so met5 carried no current in the
analysis. The flow keeps those pins, because the hand-off abstract drops its
met5 obstruction and relies on the straps being pins. The supply enters at
the strap ends, as the specification's Floorplan gives it, so the drop is
judged on copies of the database pinned only there
(``pdn_end_pins.tcl``).

How the runs were made
----------------------

``flow/scripts/pdn_regrid.tcl`` rips up the grid of a placed database with
``pdngen -ripup`` and builds the project's in its place, pinned only at the
strap ends when ``REGRID_END_PINS`` is 1. It ran on ``clean_588489a``'s
``4_cts.odb`` and ``6_final.odb``, each variant in its own results folder:

.. code-block:: text

   REGRID_END_PINS=1 REGRID_IN=.../base/6_final.odb REGRID_OUT=.../grid_met5/6_final.odb \
     FLOW_SCRIPTS=flow/scripts openroad -exit flow/scripts/pdn_regrid.tcl
   signoff run signoff/senlis_ifmux.toml --only ir -D variant=grid_met5 -D final=6_final \
     -j 4 --out build/signoff/ir_grid_met5
   make stage-grt FLOW_VARIANT=grid_met5 LATE_CORES=4

The drop comes from sign-off's ``ir`` check on the regridded final database,
whose signal wiring is that of ``clean_588489a`` (154.9 mW in every run).
Congestion comes from the flow's own global-route stage, hooks and antenna
repair included, at four threads on the regridded tree database, and is
compared with ``clean_588489a``'s ``5_1_grt.log`` (eight threads).

.. list-table::
   :header-rows: 1

   * - Run
     - Grid
     - Commit
   * - ``clean_588489a``
     - stock, whole met5 straps as pins
     - 588489a
   * - ``stock_ends``
     - stock, pins at the ends
     - 588489a's pdn.tcl without ``-pins``, efec2c7's end pins
   * - ``grid``
     - met4 pairs at 138.5 um, met5 1.6 um, pins at the ends
     - efec2c7
   * - ``grid_met5``
     - met4 pairs at 138.5 um, met5 3.2 um, pins at the ends
     - 2191d71, 122e1dc with ``REGRID_END_PINS=1``
   * - ``grid_met5_pins``
     - as ``grid_met5``, whole met5 straps as pins (the flow's)
     - 122e1dc

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Drop VPWR
     - Drop VGND
     - Worst via4
     - Via stacks a net
   * - ``clean_588489a``
     - 0.05% (0.92 mV)
     - 0.04% (0.80 mV)
     -
     - 28,521
   * - ``stock_ends``
     - 0.34% (6.12 mV)
     - 0.33% (5.98 mV)
     - 2.50 mA, one cut
     - 28,521
   * - ``grid``
     - 0.47% (8.39 mV)
     - 0.46% (8.21 mV)
     - 2.06 mA, one cut
     - 5,841
   * - ``grid_met5``
     - 0.29% (5.17 mV)
     - 0.28% (5.00 mV)
     - 2.51 mA, two cuts
     - 5,841
   * - ``grid_met5_pins``
     - 0.06% (1.06 mV)
     - 0.05% (0.96 mV)
     - 2.01 mA, two cuts
     - 5,841

With the ends as pins, the worst drop in each run is at
``clk_fishbone_spine_east_outer`` (1431.06, 1134.24), at the die's middle:

.. code-block:: text

   drop/VPWR  0.28722 % (at most 2.5), 5.17 mV at clk_fishbone_spine_east_outer (1431.06, 1134.24)
   drop/VGND  0.27789 % (at most 2.5), 5 mV at clk_fishbone_spine_east_outer (1431.06, 1136.96)

That leaves 2.21 points (39.8 mV) of the 2.5% limit. The specification's
estimate, 8.8 mV at 232 mW, is 5.9 mV at the measured power. With the
flow's own pins (``grid_met5_pins``), which is what a sign-off of the flow's
database will show, the worst drop is 1.06 mV at
``clkbuf_1_0__f_clk_fishbone_rib2_north_macro0_out`` (760.38, 1340.96), on
the rows just east of the west macros' halo. Those rows reach their first
met4 pair about 100 um east, since the pair before it falls on the macro.

The worst via4 in every end-fed run sits where the VGND strap at 1928.48 um
first meets the west ring of ``u_pilot`` (64.42 um east), next to the feed.
The stock grid already put 2.50 mA through that single cut, just over the
limit of 2.49 mA. The sparse met4 of ``grid`` lowered it to 2.06 mA but raised the
drop, and the 3.2 um met5 of ``grid_met5`` shares 2.51 mA between two cuts.

Global routing, from the final congestion report of each run. ``grid`` and
``grid_met5`` gave the same report to the last figure, since met5 carries no
signals and the shapes on met1 to met4 are the same:

.. list-table::
   :header-rows: 1

   * - Layer
     - ``clean_588489a`` resources
     - Usage
     - ``grid_met5`` resources
     - Usage
   * - met1
     - 710,735
     - 36.81%
     - 710,735
     - 35.99%
   * - met2
     - 741,214
     - 36.94%
     - 813,876
     - 33.89%
   * - met3
     - 789,549
     - 28.34%
     - 831,835
     - 26.24%
   * - met4
     - 502,352
     - 23.13%
     - 583,286
     - 18.52%

.. code-block:: text

   met2            813876        275799           33.89%             0 /  0 /  0
   met3            831835        218249           26.24%             0 /  0 /  0
   met4            583286        108017           18.52%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 7976041 um
   grt: setup WNS -0.888 ns, TNS -30.2 ns; hold WNS -0.148 ns

Wire length fell from 8,153,302 um to 7,976,041 um, and no layer
overflowed in any run. In the band from 900 to 1,290 um north, the global
routes' guides cover 4.5% fewer met3 cells and 8.1% fewer met4 cells than on
``clean_588489a``. Timing after global routing moved a little, from setup
WNS -0.931 ns, TNS -31.4 ns and hold -0.174 ns on ``clean_588489a`` to the
figures above.

Not checked
-----------

The regridded databases keep the placement and, for the drop, the routing
that ``clean_588489a`` made under the stock grid. No run placed or routed in
detail with the new grid, so the router's checks, DRC and LVS of the 3.2 um
straps and the sparser stacks are still to come. ``make floorplan
FLOW_CORES=4`` passed at 122e1dc, and check_power_grid finds both nets whole
on that floorplan. Sign-off's ``grid`` and ``macros`` checks passed on
``grid_met5``'s final database. Sign-off does not judge current density, so
the via4 currents above are read from ``ir/VGND.current.csv``, which gives
one figure for each via array, and no check of current density was written.
