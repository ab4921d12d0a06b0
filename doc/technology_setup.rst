Technology set-up
=================

Senlis-IFMUX is hardened with the stock sky130hd platform of
OpenROAD-flow-scripts and a set-up of its own, which
``flow/scripts/make_technology.py`` writes from the installed kit. You can
start the next block with the same set-up. ``make technology`` writes it into
``build/flow/technology/``, and ``flow/config.mk`` includes its
``technology.mk``. Files whose contents have not changed keep their time, so
that make rebuilds nothing. ``make views`` copies the folder, with the
script, into the hand-off views under ``technology/``. The block that it
served is not signed off (the README's Status): the figures below are those
of the runs named, not of a signed-off block.

The script reads everything from ``$PDK_ROOT`` and the platform. It never
loosens the platform. It adds cells to the platform's exclusion list and
stops if the platform excludes a cell that the list would keep. It stops also
when an exclusion rule matches no cell of the kit, so that a stale rule
cannot pass unnoticed. The one limit that it removes, the SRAMs' 40 ps pin
slew, is held instead at 0.5 ns by the constraints and by sign-off's list of
macro pins.

Files
-----

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Read by
   * - ``technology.mk``
     - Excluded cells, clock buffers, macro views, Liberty of each corner, stage margins
     - ``flow/config.mk``
   * - ``cell_lists.txt``
     - Every excluded cell under its reason, and the clock buffers
     - you
   * - ``layer_rc.tcl``
     - Estimate R and C of each layer and cut, slow and fast corners
     - the flow (``LAYER_PARASITICS_FILE``)
   * - ``layer_rc_wires.tcl``
     - The same without the met1 pin-access factor
     - ``make correlation`` (``WIRE_PARASITICS_FILE``)
   * - ``cut_resistance.tcl``
     - Resistance of each cut, set ahead of extraction
     - ECO and views extraction
   * - ``layer_rc.txt``
     - Each layer's rules values, factors and results at min, nom and max rules
     - you
   * - ``macros/``
     - SRAM LEF with antenna gate area, SRAM Liberty without the pin slew limit
     - the flow

The slow corner is ss_100C_1v60 with the max extraction rules, the fast
corner ff_n40C_1v95 with the min rules, and the typical corner tt_025C_1v80
with the nom rules, which the flow carries so that hold is repaired at the
corner where sign-off also times it. The SRAMs have only a typical
Liberty model (TT, 1.8 V, 25 C). The set-up writes it once for each corner
under a library name of its own, because a timer keeps only the first of two
libraries of the same name. Each LEF copy declares a gate area of
0.06 um2 on every input pin, so that antenna repair protects the nets into
the macros.

Excluded cells
--------------

The counts are those of the kit installed for run ``clean_588489a``, as
``make technology`` prints them.

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Reason
   * - ``probe_p``, ``probec_p``
     - 2
     - Probe cells, for test structures only
   * - ``lpflow_*``
     - 34
     - Low-power flow cells, isolation cells and level shifters. The block has one supply and no power domains.
   * - ``diode_2``
     - 1
     - Antenna diode. Only antenna repair inserts it.
   * - ``edfxbp_1``, ``edfxtp_1``
     - 2
     - Enable flip-flops with no scan equivalent in the flow
   * - ``macro_sparecell``
     - 1
     - Spare-cell macro
   * - ``clkdlybuf4s*``
     - 8
     - Clock delay buffers. They are kept off clock nets and, as the slowest buffers, off data ports.

Clock nets take only ``clkbuf_2``, ``clkbuf_4``, ``clkbuf_8`` and
``clkbuf_16`` (``CTS_BUF_LIST``). Drive-1 and delay cells are kept off clock
nets, because their slow edges leave no room in the specification's clock-pin
slew limit.

Layer R and C
-------------

The estimate of each routing layer starts from the kit's OpenRCX rules. R is
the rules' ``RESOVER`` value. C is twice the side capacitance with half of
the neighbouring tracks and half of the planes above and below taken as
filled. Each layer's R and C are then divided by a calibration factor, the
estimate over the extraction on nets over 100 um. met5 carries no signal
wires and keeps the rules' values. Signal nets are estimated on met2 and met3
and clock nets on met3 and met4 until they are routed.

A net's estimated R is ``a/f + b`` for a layer factor ``f``, because its vias
do not scale. ``make correlation`` was therefore read at two factors on run
``base`` (on met1, 0.748 at 1/1.515 and 0.903 at 1/1.133), and the R factor
is the one that solves for a ratio of 1. The C factor is the ratio read
directly. With the factors applied, run ``base`` read C at 1.008, 1.000,
0.994 and 0.993 on met1 to met4, and the next routed run, ``clean_588489a``,
read R at 0.971 to 1.001 and C at 0.993 to 1.014. Run ``clean_c99f0a7``,
with the derived power grid and 19% less wire, read R at 0.968 to 1.001 but C
at 1.054, 1.042, 1.089 and 1.051, outside 5% on met1, met3 and met4. Each C
factor was then multiplied by its reading on that run, since the lighter
routing leaves fewer neighbours beside a wire than the half-filled tracks of
the rules assume. With those factors, run ``clean_f7e89e4`` read R at 0.968
to 1.001 and C at 1.005, 0.993, 1.008 and 0.999 on met1 to met4, over 13,497
nets longer than 100 um.

The global-route estimate joins every pin to the centre of its gcell with a
met1 stub that detailed routing never builds. met1's R and C in the estimate
therefore carry a pin-access factor, the routed met1 length over the
estimate's met1 length on ``6_final.odb`` of run ``clean_588489a``:
1,966,309 um over 1,821,830 um of guides and 1,494,000 um of stubs, or
0.593. On that run's databases it took the 200 worst paths' estimated
arrival from +5.21% over the extraction to +0.73% in mean. The routed-wire
values, without it, serve the per-layer correlation.

Values at the max rules (slow corner), R in ohm/um and C in fF/um, from
``layer_rc.txt``. The min and nom rows are in the same file.

.. list-table::
   :header-rows: 1

   * - Layer
     - Rules R
     - Rules C
     - R factor (run base)
     - C factor (run clean_c99f0a7)
     - Pin access (run clean_588489a)
     - Estimate R
     - Estimate C
   * - met1
     - 1.6647
     - 0.19431
     - 0.978
     - 1.090
     - 0.593
     - 1.0094
     - 0.10571
   * - met2
     - 1.6647
     - 0.17488
     - 0.977
     - 1.025
     - 1
     - 1.7039
     - 0.17061
   * - met3
     - 0.2322
     - 0.21672
     - 1.077
     - 0.970
     - 1
     - 0.2156
     - 0.22342
   * - met4
     - 0.2322
     - 0.18665
     - 1.103
     - 0.914
     - 1
     - 0.2106
     - 0.20421
   * - met5
     - 0.0242
     - 0.23600
     - 1
     - 1
     - 1
     - 0.0242
     - 0.23600

Cut resistance is the kit's typical SPICE value at every corner, as
sign-off's extraction sets it: 9.3 ohm for mcon, 4.5 for via, 3.41 for via2
and via3, and 0.38 for via4. The technology LEF's values are two to three
times higher, and most of the first estimate's excess R was in them.

Stage margins
-------------

Setup is repaired at placement, after the tree and at global route to a
margin that covers the estimate's optimism against the extraction. The rule,
which ``make correlation`` checks, is that a stage's WNS less its margin is
no better than the extracted WNS. The margins are 0.50 ns at placement,
0.30 ns after the tree and 0.10 ns at global route (``SETUP_MARGIN_PLACE``,
``_CTS`` and ``_GRT``). Hold is repaired to 0.1 ns after the tree and again
on the global routes (``HOLD_SLACK_MARGIN`` and ``HOLD_SLACK_MARGIN_GRT`` in
``flow/config.mk``), and slew and capacitance with a 10% margin at both
stages.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - Stage WNS (ns)
     - Less margin (ns)
     - Extracted WNS (ns)
     - Result
   * - base
     - placement
     - +0.314
     - -0.186
     - -0.779
     - fails
   * - base
     - tree
     - +0.225
     - -0.075
     - -0.779
     - fails
   * - base
     - global route
     - -1.407
     - -1.507
     - -0.779
     - passes
   * - clean_588489a
     - placement
     - +0.042
     - -0.458
     - -0.255
     - passes
   * - clean_588489a
     - tree
     - -0.211
     - -0.511
     - -0.255
     - passes
   * - clean_588489a
     - global route
     - -0.931
     - -1.031
     - -0.255
     - passes
   * - clean_c99f0a7
     - placement
     - +0.537
     - +0.037
     - +0.121
     - passes
   * - clean_c99f0a7
     - tree
     - +0.315
     - +0.015
     - +0.121
     - passes
   * - clean_c99f0a7
     - global route
     - -0.115
     - -0.215
     - +0.121
     - passes
   * - clean_f7e89e4
     - placement
     - +0.551
     - +0.051
     - +0.258
     - passes
   * - clean_f7e89e4
     - tree
     - +0.364
     - +0.064
     - +0.258
     - passes
   * - clean_f7e89e4
     - global route
     - +0.265
     - +0.165
     - +0.258
     - passes

Run ``base`` had the first, uncalibrated layer RC, and its placement and
tree estimates were about 1 ns optimistic. With the calibration the
optimism of run ``clean_588489a`` was 0.30 ns at placement and 0.04 ns after
the tree, inside their margins. Its global-route estimate was 0.68 ns
pessimistic because of the pin stubs, so that margin was not tested. With
the pin-access factor, the estimate on the same database reads -0.312 ns,
and less its margin -0.412 ns against -0.255 ns, so the 0.10 ns margin now
carries a real gap. Run ``clean_c99f0a7`` is the first with the factor. Its
global-route estimate was 0.24 ns pessimistic, its tree estimate 0.19 ns
optimistic, and its 200 worst paths read +2.53% over the extraction. Run
``clean_f7e89e4``, the first with the C factors solved on ``clean_c99f0a7``,
read its 200 worst paths at +1.29% over the extraction (-0.84% to +4.97%).
Its estimates were 0.29 ns optimistic at placement, 0.11 ns at the tree and
0.01 ns at global route, each within its margin (sign-off on its final
database without the ECO).

Run ``eco_cffd478`` (the ECO of commit cffd478 on the final database of run
``clean_dd7dc92``, whose flow to GDS repeated ``clean_f7e89e4`` exactly)
extracted +0.382 ns, so every stage margin held there too, and its layer
figures read R 0.968 to 1.001 and C 0.992 to 1.011. Its 200 worst paths read
-11.70% in mean, which is not a figure of the set-up: the estimate is made
from the guides that the ECO's database keeps, and they miss routes to 182
pins of cells that the ECO moved or added (EST-0026). Judge the path figure
on the flow's own final database, as on ``clean_f7e89e4``.

A new block
-----------

You keep the script, the cell lists, the cut resistances, the corner pairs
and the margins' rule. A new block must bring its own:

* floorplan: ``FROZEN_DIE_AREA``, ``FROZEN_CORE_AREA`` and the macro places
  in ``flow/config.mk``, ``outline.tcl`` and ``floorplan.tcl``,
* power grid: strap layers, widths and pitches, and the macro grid's cell
  list in ``pdn.tcl``,
* clock hooks: the trunk and branches of ``cts_fishbone.tcl`` and the
  balancing of ``cts_fishbone_balance.tcl`` (``PRE_CTS_TCL`` and
  ``POST_CTS_TCL``),
* macro list (``MACROS`` in the script) if it uses other macros.

The calibration and pin-access factors were solved on this block's wiring.
Take them as a start, run ``make correlation`` on the new block's first
routed database, and solve them again if a layer's R or C or the path
arrival falls outside the specification's correlation limits. Check the
stage margins against the same run.
