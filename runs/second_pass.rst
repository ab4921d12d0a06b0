Second pass to closure
======================

The first sign-off run (``runs/signoff.rst``) left setup, hold, slew,
capacitance and clock misses on run ``base``. This pass changed the
technology set-up, the tree stage and the flow's last steps, ran the flow
once from a clean checkout, and tried an ECO stage on run ``base``. No run of
this pass reached sign-off at the flow's end.

Changes
-------

Layer RC is now calibrated to the extraction. The cut resistance is the
kit's typical value that the sign-off extraction applies (9.3 ohm for mcon,
4.5 for via, 3.41 for via2 and via3), against the technology LEF's slow values
of two to three times that. Each layer's R and C are then divided by a factor
read from ``make correlation`` on run ``base``. A net's estimated resistance
is a/f + b for a layer factor f, because its vias do not scale, so two
readings give the factor for a ratio of 1:

.. list-table::
   :header-rows: 1

   * - Layer
     - R ratio, cuts of the LEF
     - R ratio at factor 1/1.5 to 1/1.7
     - R ratio at factor 1/1.1 to 1/1.4
     - R factor
     - C factor
   * - met1
     - 1.515
     - 0.748
     - 0.903
     - 0.978
     - 1.034
   * - met2
     - 1.519
     - 0.748
     - 0.901
     - 0.977
     - 0.984
   * - met3
     - 1.678
     - 0.776
     - 0.892
     - 1.077
     - 0.891
   * - met4
     - 1.734
     - 0.785
     - 0.888
     - 1.103
     - 0.870

Most of the excess resistance had been in the cuts, and the rules' layer
resistance is within 10% of the extraction's. With these factors:

.. code-block:: text

   correlation: PASS met1: 3753 nets, estimate over extraction R 1.001, C 1.008
   correlation: PASS met2: 4765 nets, estimate over extraction R 1.000, C 1.000
   correlation: PASS met3: 5649 nets, estimate over extraction R 0.978, C 0.994
   correlation: PASS met4: 2734 nets, estimate over extraction R 0.971, C 0.993
   correlation: FAIL paths: 200 endpoints, estimated arrival +5.53% in mean

The factors were solved on run ``base`` itself, so this shows the
calibration's arithmetic, and only the next routed run can confirm it. The
200 worst paths' estimated arrival moved from +4.20% over the extraction to
+4.82%, +5.27% and +5.53% as R fell, so that error has another cause, not
yet found.

The tree stage buffers clock ports that run far to their root. The tree
builder put ``ring_clk``'s root 1 mm from its pin, so the port saw 379 fF and
2.9 ns of slew at sign-off. Three ``clkbuf_16`` now run from the pin
towards the root. On run ``base``'s tree database the slew misses fell from
the ring clock's 2.76 ns to 0.59 ns at worst, because the ring clock's slew
had carried into the ring registers' outputs and the clock gates' enables.

The tree stage also runs ``repair_design`` after the port buffers, and
removes the chains of single-load buffers that its setup repair strings on
side paths (see below).

Clean checkout, commit e9ac90e
------------------------------

``make signoff`` ran in a fresh clone of commit e9ac90e with an empty build
folder. It stopped in global routing after 102 minutes:

.. code-block:: text

   place: slow corner WNS -0.174 ns (1.3% of the period), TNS -0.6 ns
   cts_fishbone_balance: core_clk arrivals 2.907 to 3.399 ns, skew 0.492 ns, 51 delay buffers
   cts: setup WNS -2.468 ns, TNS -55.7 ns; hold WNS 0.095 ns
   met3            789549        247717           31.37%             1 /  1 / 40
   met4            502352        132136           26.30%             1 /  1 / 28
   [ERROR GRT-0116] Global routing finished with congestion.

That commit also kept slew and capacitance repair 20% below the limits at
placement. The repair then inserted 18,643 buffers and resized 27,327 cells
(13.5% more area), against 12,358 buffers in run ``base``, and global
routing kept an overflow of one track in two gcells (2,042 um east, 883 um
north, and 1,007 um east, 586 um north). The margin is dropped again, and
the ECO repairs slew on extracted parasitics instead.

The tree's setup repair ended at -0.495 ns, but the stage reported -2.468 ns
after legalization. The worst path ran through 20 ``buf_1`` cells in series
that the repair had inserted in front of ``u_mul_ul`` ``product_sum``. The
stage now removes every chain of four or more such buffers and repairs again.
On the tree database of that run (variant ``trial_cts``) this removed 104
buffers and took setup from -2.56 to -0.52 ns with hold at +0.10 ns.

Current flow through global routing
-----------------------------------

Run ``trial3`` took the netlist of record through the flow of commit 26792e2
(no placement margin, the first RC calibration, port buffers and chain
removal in the tree stage) up to global routing:

.. code-block:: text

   place: slow corner WNS 0.442 ns (-3.4% of the period), TNS 0.0 ns
   place: fast corner hold WNS 0.163 ns, before the tree and hold repair
   cts_fishbone_balance: round 6: 159 branches, arrivals 2.907 to 3.397 ns
   clock_port_buffers: ring_clk runs 1001 um to 2 loads; 3 buffers: clkport_ring_clk_0 clkport_ring_clk_1 clkport_ring_clk_2
   cts: setup WNS 0.274 ns after legalization
   buffer_chains: 18 buffers in chains of four or more
   cts: setup WNS 0.300 ns, TNS 0.0 ns; hold WNS 0.100 ns

Placement repair inserted 13,283 buffers (8.9% more area), close to run
``base``'s 12,358.

Global routing cleared its overflow after 24 extra iterations and took 28
minutes. The layer RC changed to the final calibration while the run was at
the tree, so the global-route figures below use it:

.. code-block:: text

   met3            789549        223368           28.29%             0 /  0 /  0
   met4            502352        118141           23.52%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 8150507 um
   grt: setup WNS -1.074 ns, TNS -35.0 ns; hold WNS -1.673 ns
   clock_tree_report: core_clk all      8014 sinks, arrival min 3.049 mean 3.301 max 5.586 ns, skew 2.537 ns
   clock_tree_report: core_clk free      522 sinks, arrival min 3.049 mean 3.253 max 3.460 ns, skew 0.412 ns

One gated branch sets the insertion delay and the worst hold miss. The clone
of a ``u_ul_mixer`` clock gate on rib 3 south (``_14285__rib3_south_0``, an
``sdlclkp_2``) drives 0.32 pF to its branch's root buffer, with 2.48 ns of
slew and 2.19 ns of delay, so its registers are clocked 2.6 ns after their
neighbours (hold -1.67 ns from ``frame_word[26]`` to ``nco_word[26]``). The gate
and that root buffer stand only 118 um apart (105 um east-west, 14 um
north-south) in both the tree and the global-route databases, so the 0.32 pF
comes from the global route of that net, which keeps clock nets on met3 and
met4, and not from the placement. Its 106 route guides span 1,104 to
1,566 um east and 876 to 1,166 um north, a detour of over a millimetre. The next step is to find why the router
lengthened it, before a full run is worth routing.

The rtl check
-------------

The rtl check pairs registers by name. In synthesis, ``opt_mem`` drops the
always-zero bit 0 of each ``product_carry`` word of the multiply arrays and
renumbers the bits above it, so netlist bit j holds the RTL's bit
j + j/31 + 1, and the 1,912 failing registers are those bits and the
accumulators that they feed. With ``product_carry`` mapped to flip-flops
ahead of the memory passes the check passed on the floorplan database (runs
``rtlfix`` and ``rtlfix2``), but placement of that netlist started setup
repair at -8.57 ns and stopped at -5.40 ns with 1,481 failing endpoints in the
``product_sum`` paths (run ``trial2``), so synthesis stays as it was and the
check stays on the pending list with its cause.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Placement repair
     - Setup before repair (ns)
     - Setup after repair (ns)
   * - base
     - of record
     - no margin, old layer RC
     - -2.50
     - +0.31
   * - clean_e9ac90e
     - of record
     - 20% margin, first calibration
     - -3.06
     - -0.17
   * - trial
     - every array mapped first
     - no margin, first calibration
     - -7.98
     - stopped at -5.40
   * - trial2
     - product_carry mapped first
     - no margin, first calibration
     - -8.57
     - stopped at -5.40
   * - trial3
     - of record
     - no margin, first calibration
     - -2.54
     - +0.44

ECO on run base
---------------

``make eco`` extracts the final database at both corners with the kit's
rules, repairs slew, capacitance, setup and hold on those parasitics,
legalizes the new and resized cells around the locked rest, clears the
changed nets' wires and routes again. On run ``base``:

.. code-block:: text

   eco: extracted: setup WNS -0.779 ns, TNS -11.9 ns, hold WNS -0.350 ns, TNS -2.7 ns, 6867 slew and 16 capacitance misses
   eco: after slew repair: setup WNS -0.498 ns, TNS -6.0 ns, hold WNS -0.350 ns, TNS -2.7 ns, 1095 slew and 10 capacitance misses
   eco: after setup repair: setup WNS 0.050 ns, TNS 0.0 ns, hold WNS -0.350 ns, TNS -2.7 ns, 1088 slew and 10 capacitance misses
   eco: after hold repair: setup WNS 0.050 ns, TNS 0.0 ns, hold WNS 0.055 ns, TNS 0.0 ns, 1088 slew and 10 capacitance misses
   eco: 1640 cells new, resized or moved; wires cleared on 4237 of 4472 nets

The extracted figures equal those of the first sign-off run. The repair
took about ten minutes. From a saved database, though, the incremental
global route rerouted every net (25 minutes, with no message), and the
detailed router then started over on eight threads and did not converge:

.. code-block:: text

   iteration        0        1       2       3       4       5       6
   ECO          103,756   59,025  51,451  30,140  20,393  15,559  12,637
   flow (base)   60,410   36,233  34,143   6,893     936     206      48

It was stopped after seven iterations and about three hours, so the ECO has
no routed database and no sign-off run. The detailed router reroutes only the
changed nets when it is called again in the session that routed the block
(the flow's two antenna rounds took 12 and 8 minutes after a first pass of
72), so the repair belongs in the routing stage itself, after the first
detailed route. That version has not been run.

Not run
-------

No sign-off run was made in this pass, and no full ``make signoff`` of the
current flow. Run ``trial3`` was not detail-routed. The ECO inside the
routing stage was written but not run, and is not in the repository. The
calibrated layer RC was read only against the run that it was solved on.
