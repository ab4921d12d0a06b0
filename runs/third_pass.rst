Third pass: first full make signoff
===================================

``make signoff`` ran from a clean clone of commit 588489a (run
``clean_588489a``): the flow to GDS on 4 threads through the tree, 8 for
global routing and the last stages and 12 for detailed routing, then the
sign-off command and the project's own checks. It is the first run of the
whole target to reach a verdict. Before its sign-off step the clone was
moved to commit fa7db79, which only adds ``--record`` to that step. An earlier clean run of commit bf90b00 (run
``clean_bf90b00``) reached GDS, but a restart of the machine stopped it during
sign-off, and its files were lost. Its figures below were read from its logs
before that.

Flow
----

The flow took 2 h 5 min from synthesis to GDS. Placement differs from
``clean_bf90b00`` because synthesis now lists the renamed ``product_carry``
flip-flops in another order (see The rtl check below), and it came out
0.35 ns slower.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (min)
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - clean_bf90b00 setup, hold (ns)
   * - Placement
     - 22
     - +0.042
     - 0.0
     - 0.163 (before the tree)
     - +0.388, 0.163
   * - Clock tree
     - 12
     - -0.211
     - -0.6
     - 0.101
     - +0.286, 0.101
   * - Global route
     - 15
     - -0.931
     - -31.4
     - -0.174
     - -1.136, -0.017
   * - Detailed route and antenna repair
     - 64
     -
     -
     -
     -
   * - Final report (flow's extraction)
     - 7
     - -0.10
     - -0.18
     -
     - -0.09

The tree stage balanced ``core_clk`` to 2.985 to 3.465 ns with 83 delay
buffers. Global routing ended with no overflow at 31.90% usage and
8,153,302 um of wire. Detailed routing reached no violation in ten
iterations (71,048 at the first). Antenna repair then took two rounds, each
a detailed route again, for 102, 2 and 0 violations at its checks. The
flow's final report counted 2,986 slew violations, because no
``repair_design`` runs after global routing.

Sign-off
--------

The first sign-off run printed ``SIGNOFF FAIL`` (26 passed, open: slack,
electrical; failed: clocks). Port-register skew now passes, so its pending
row failed as stale, and the clock slew row held the 432.8 ps of run
``base`` against this run's 572 ps. The pending list took this run's figures
(commit 0569b88), and the sign-off step of ``make signoff`` ran again on the
same databases:

.. code-block:: text

   SIGNOFF OPEN senlis_ifmux (not signed off): 26 passed; open: slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

Port-register skew of ``core_clk`` is 0.215 ns at ss (0 of 178 port
registers over), and the static drop is 0.05% on VPWR. Mutants: 27 of 30
caught, 19 of 20 in control.

Every other check passed: lock, design, size, structure, bench, equiv,
coverage, antenna, placement, grid, crossings, gatesim, parasitics,
corners, macros, exceptions, constrained, sdc, power (154.9 mW), lvs, ir,
routing, rtl, mutants, drc and goals. The rtl check passed on the routed
netlist, with 52 of 26,222 compare points of ``u_dl_equalizer``
``accum_i`` and ``accum_q`` on random cycles rather than proved. The runs
wrote ``runs/signoff.csv``.

.. code-block:: text

   OPEN  slack    setup/func/ss_100C_1v60: -0.25456 ns, ul_s_axis_tdest[1] to u_ul_ingress/ul_tau[1]$_DFF_PN0_/D; 7 of 17585 endpoints miss, by 1.003 ns in all
                  hold/func/tt_025C_1v80: -0.088694 ns, u_ul_filter/history_previous[0][7]$_DFF_P_/Q to u_ul_filter/history_now[0][52]$_DFF_P_/SCD; 5 of 17355 endpoints miss
                  hold/func/ff_n40C_1v95: -0.055472 ns; 7 of 17355 endpoints miss
   OPEN  electrical  slew/func/ss_100C_1v60: 4408 pins over; worst wire11765/A 1.658 ns (at most 0.5)
                  capacitance/func/ss_100C_1v60: 5 pins over; worst u_ul_hist1/macro/dout1[11] 127.6 fF (at most 27.56)
   OPEN  clocks   slew/func/tt_025C_1v80: 572 ps (at most 150), u_ul_filter/history_now[0][57]$_DFF_P_/CLK; 64 of 8509 pins over

The project's own checks on the same databases:

.. code-block:: text

   clock_tree_report: core_clk all      8014 sinks, arrival min 2.870 mean 3.150 max 3.926 ns, skew 1.056 ns
   clock_tree_report: FAIL  core_clk insertion delay 3.926 ns, limit 3.500 ns
   clock_tree_report: FAIL  core_clk skew 1.056 ns, limit 0.600 ns
   correlation: PASS met1: 3941 nets, estimate over extraction R 1.001, C 1.014
   correlation: PASS met4: 2748 nets, estimate over extraction R 0.971, C 0.993
   correlation: FAIL paths: 200 endpoints, estimated arrival +5.21% in mean, 5.21% in mean magnitude, +0.72% to +12.24%
   correlation: PASS place: WNS 0.042 ns less margin 0.50 ns is -0.458 ns, extracted -0.255 ns
   correlation: PASS cts: WNS -0.211 ns less margin 0.30 ns is -0.511 ns, extracted -0.255 ns
   correlation: PASS grt: WNS -0.931 ns less margin 0.10 ns is -1.031 ns, extracted -0.255 ns
   scan_sim: PASS: 17 chains, 8509 flip-flops, longest 511, 1629 shift cycles
   xcheck: PASS: no control output unknown from reset through the run
   xcheck: PASS: no control output unknown from reset through the run
   check_floorplan: all checks passed
   own-checks: early-strobe FAILED
   own-checks: strobe-burst FAILED

The two ``xcheck`` lines are the RTL and the synthesized netlist. The layer
R and C factors, solved on run ``base``, now agree within 3% on a
second routed run, and every stage's WNS less its margin lies below the
extracted one, so those two pending rows are gone. The two relock runs fail
as listed.

Causes of the misses
--------------------

The setup miss is a port path. The ``ul_s_axis`` pins stand at the north end
of the east edge, and the placer put the ingress decode west of the core's
centre, 2.97 mm away, so ``ul_s_axis_tdest`` crosses the die through 17
buffers (about 5 ns) before two gates and ``ul_tau``. The path was among
the worst already at placement. The repair cannot shorten it, because the
wire itself takes the budget.

The hold misses, the clock slew misses and the latest sinks of the tree have
one cause. One leaf net of the rib 6 south branch of ``u_ul_filter``
(``clkbuf_2_2__f_clk_ul_filter_rib6_south_0``) carries 269 fF to seven
``history_now`` flip-flops, so their clock arrives 0.13 ns after the buffer
with 572 ps of slew at tt. These flip-flops are the latest sinks (3.926 ns,
against 3.803 ns for the next), and their scan inputs miss hold. Without
them the insertion delay would be 3.80 ns and the skew 0.93 ns, both still
over the targets.

ECO on the clean run
--------------------

``make eco`` ran on the final database of ``clean_588489a`` (variant
``eco``), with its own extraction at both corners:

.. code-block:: text

   eco: extracted: setup WNS -0.207 ns, TNS -0.8 ns, hold WNS -0.055 ns, TNS -0.2 ns, 4408 slew and 5 capacitance misses
   eco: after slew repair: setup WNS -0.207 ns, TNS -0.7 ns, hold WNS -0.055 ns, TNS -0.2 ns, 773 slew and 5 capacitance misses
   eco: after setup repair: setup WNS -0.196 ns, TNS -0.6 ns, hold WNS -0.055 ns, TNS -0.2 ns, 772 slew and 5 capacitance misses
   eco: after hold repair: setup WNS -0.196 ns, TNS -0.6 ns, hold WNS 0.057 ns, TNS 0.0 ns, 772 slew and 5 capacitance misses

The slew repair resized 851 cells and added 102 buffers, and the hold repair
added 13 buffers. With the cells that legalization moved, 978 cells were
new, resized or moved. The setup repair
could not buffer the ``ul_s_axis_tdest`` nets (RSZ-0075 on each of their
wire buffers), so the port path stays at -0.196 ns.

The first routing attempt cleared the wires of the 2,556 nets on those
cells. Detailed routing nevertheless worked on the whole block (75,187
violations at its first iteration) and stopped after about 40 minutes with
DRT-1231, a pin without an access point (``RESET_B`` of
``u_config_sync`` ``dl_nco_word[23]``), on a net that the ECO had not
touched. The ECO now clears every signal wire and routes again from the
guides.

With that change, the ECO's detailed route reached no violation in 14
iterations (75,008 at the first), and one round of antenna repair left 4
nets of 96. The stage took 1 h 6 min on 8 threads from reading the
database to writing it. The flow's final report then read setup WNS
-0.08 ns and 862 slew violations (2,986 before). The sign-off command ran on
the ECO's database (variant ``eco``) with only ``lock``, ``design``,
``equiv``, ``antenna``, ``placement``, ``routing``, ``parasitics``,
``slack``, ``electrical``, ``clocks``, ``lvs`` and ``drc``:

.. list-table::
   :header-rows: 1

   * - Figure
     - clean_588489a
     - eco
   * - Setup WNS at ss (ns)
     - -0.255, 7 endpoints
     - -0.222, 10 endpoints
   * - Hold WNS at ss, tt, ff (ns)
     - +0.042, -0.089, -0.055
     - +0.274, +0.124, +0.063
   * - Slew misses at ss, tt, ff (pins)
     - 4,408, 536, 98
     - 1,540, 123, 37
   * - Capacitance misses at ss (pins)
     - 5
     - 4
   * - Antenna
     - clean
     - 4 nets over (net5333 on met4 at a ``u_pilot_capture`` ``pilot_p0_wdata`` input, ratio 4,214 against 3,843)

Clock slew is 561.2 ps at tt on the same 64 clock pins (572 ps before),
because the ECO leaves the clock tree as it is. Placement, parasitics,
equivalence, routing, LVS and DRC pass. The partial run printed:

.. code-block:: text

   SIGNOFF FAIL senlis_ifmux (not signed off): 8 passed; failed: antenna, slack; open: clocks, electrical

The slack check fails because the hold row of the pending list no longer
has a miss and the setup miss has more endpoints than its row, both rows
being written for ``clean_588489a``.

The ECO clears hold and most slew misses, but the full reroute moved
other paths (``u_dl_filter`` ``mul_lane_acc[0]`` to ``u_mul_dl``
``product_sum`` now misses by 0.217 ns), and one round of antenna repair is
not enough. It is therefore not part of ``make signoff`` yet. It needs the
flow's rounds of antenna repair and a setup repair after its route.

Tree trials at global route
---------------------------

The tree of ``clean_588489a`` was taken apart at global route with a new
report, ``make clock-branches``, which gives each branch's arrival at
placement and at global-route parasitics and each clock net's routed length
from its guides. Its insertion delay at global route is 4.233 ns and its
skew 1.094 ns, against 2.985 to 3.465 ns after the tree stage. Most
branches gain 0.11 to 0.21 ns, ribs 6 and 7 about 0.42 ns and rib 6 south
0.92 ns:

.. code-block:: text

   Net                                 HPWL  Route  placement: out wire slew   global_routing: out wire slew
   clk_fishbone_spine_east_outer_out   1209   1911  1.379 0.053 0.502          1.467 0.242 0.844
   clk_fishbone_rib6_south_out          465   1028  1.958 0.007 0.184          2.463 0.063 0.373

The causes, largest first:

* The east outer spine climbs round the crowded met3 rows at y = 900 to
  1,290 um (7 to 8 of about 9 tracks in use), which puts about 0.5 ns on
  every rib 6 and rib 7 branch.
* Rib 6 south has one clock gate for flip-flops on both sides of
  ``u_ul_hist1`` (y = 575 to 1,095 um). Its leaf net runs 1,511 um round the
  macro for 814 um of HPWL, on met1 and met2.
* Leaf clock nets route on the signal layers (54 mm on met1 and 49 mm on met2
  against 19 mm on met3 and met4), while the tree stage estimates every
  clock net at met3 and met4 RC. The clock layer range binds only the nets
  above the leaves.
* Balancing sizes some branch heads down to ``sdlclkp_1`` and ``clkbuf_1``,
  which turn any later growth of their nets into more delay.

Each trial started from the placement of ``clean_588489a`` and ran the tree
stage and global routing on 4 threads. Insertion delay and skew are from
``make clock-tree`` on global-route estimates:

.. list-table::
   :header-rows: 1

   * - Trial
     - Delay buffers
     - Tree setup (ns)
     - Setup at global route (ns)
     - Hold at global route (ns)
     - Insertion delay (ns)
     - Skew (ns)
   * - clean_588489a
     - 83
     - -0.211
     - -0.931
     - -0.174
     - 4.233
     - 1.094
   * - bands: a gate or tap for each run of sinks between macros
     - 159
     - -0.287
     - -1.047
     - -0.154
     - 3.964
     - 0.834
   * - bands, east outer spine buffer 270 um up the trunk
     - 166
     - -0.164
     - -1.056
     - +0.035
     - 3.797
     - 0.663
   * - the same, balanced on a trial global route
     - 222
     - -0.230
     - -0.838
     - +0.038
     - 3.898
     - 0.648
   * - gates and taps driving their flip-flops, no tree builder below them
     - 820
     - -0.133
     - -0.809
     - +0.061
     - 3.524
     - 0.624
   * - the same, with a clkbuf_16 after each gate
     - 777
     - -0.203
     - -0.910
     - +0.011
     - 3.718
     - 0.759

The spine move and the bands cure the first two causes and clear hold at
global route, but no trial meets both targets. Setup at global route lies
between -0.809 and -1.056 ns, against -0.931 ns in the clean run. The direct
drive comes closest to the targets, but leaves a median sink slew of 0.5 ns
at ss, over the clock slew limit. A balance on
a trial route predicted 0.3 to 0.4 ns less than the final global route,
because the new rib drivers' long nets detoured again. None of these
changes is in the flow. The next step is to keep the long clock nets from
detouring and the leaf nets on met3 and met4.

Hand-off views
--------------

``make views`` writes the GDS, the abstract LEF, the netlist, the SDC and,
for ss_100C_1v60 and ff_n40C_1v95, the SPEF and a Liberty model, each
corner's model in an OpenROAD session that has loaded only that corner's
Liberty. On the final database of ``clean_588489a`` it took about 5 minutes
and its check passed. The model's clock-to-output of ``ifc_ul_valid`` is
4.714 ns at ss and 1.660 ns at ff (smallest load). With both corners loaded
in one session, the fast model read 4.781 ns, and the check failed on it, as
it did on a LEF with one pin removed. No tt_025C_1v80 model is written,
because the flow's technology set-up holds no typical Liberty.

The rtl check
-------------

The rtl check pairs registers by name, and ``opt_mem`` drops the always-zero
bit 0 of each ``product_carry`` word of the multiply arrays and renumbers the
lanes above it (runs/second_pass.rst, The rtl check). Synthesis now renames
those flip-flops after the RTL lane that they hold. Any extra Yosys command in
the synthesis process, even a ``select`` of the memories, changed the gates
that ABC chose for both NCOs, so a second Yosys process replays the passes up
to ``memory_map`` in the background, and the renaming reads the kept lanes
from opt_mem's messages in that log.

.. code-block:: text

   mul_array$senlis_ifmux.u_mul_dl/product_carry: 186 of 192 lanes kept in 2 of 2 words; 324 flip-flops renamed, 48 lanes with no flip-flop
   mul_array$senlis_ifmux.u_mul_ul/product_carry: 186 of 192 lanes kept in 2 of 2 words; 324 flip-flops renamed, 48 lanes with no flip-flop
   lms_trainer$senlis_ifmux.u_lms_trainer/ring: narrowed by opt_mem after memory passes reshaped it from 32 x 17 (mapped as 544 x 1): names left as they are

Only names change. Cell counts by type, ``synth_stat.txt`` and
``synth_check.txt`` equal those of the unchanged script (variant ``rtlref``),
and every module's statements are equal once the 648 renames are applied.
The netlist lists the renamed flip-flops in another order, so placement can
differ slightly from run ``base``. On the floorplan database of that netlist
(variant ``rtlfix3``) the rtl check proved 8,617 of the 8,670 registers and
passed the rest (53 bits of ``u_dl_equalizer`` ``accum_i`` and ``accum_q``,
undecided by the proof) on 64 random runs of 20,000 cycles, with no
difference. Its pending row is removed. No placed or routed run has used
this netlist yet.

Mutants and the strobe burst
----------------------------

Mutant 90 (``sweep_launch`` inverted in the downlink filter) is now caught
by the ``offgrid`` run. It pauses the downlink strobes while an apply waits,
then sends one late strobe and 15 strobes two cycles apart, so that block 91
starts while block 90 is still being filtered. The control draw catches 19
of 20, the draw over all modules 27 of 30 (sign-off command, ``bench``,
``coverage`` and ``mutants`` only). The other survivors are argued in the
testbench's README.

With that burst one cycle apart, every output of carrier 1 from block 94 on
differs from the model, against the specification's rule that outputs from
the third block after a relock match. ``make strobe-burst`` runs that case.
It fails and stands in ``signoff/pending`` as ``bench_strobe_burst``.

Ribs clear of the macros
------------------------

At global route of the clean run, the latest branch of ``core_clk`` is rib 6
south (``u_ul_filter`` ``history_now``, 3.99 ns against a mean of 3.31 ns).
Its rib net runs 842 um between pins 468 um apart, because rib 6 stands over
the east SRAM column and the router takes the net round ``u_ul_hist1``.
Rib 1 north and rib 7 cross macros the same way. A trial moved every rib whose
column crosses a macro between the spine and its farthest sink to the nearest
free column (ribs 0, 1 north, 6 south and 7, by 133 to 219 um), from the
clean run's placement (variant ``ribfix``):

.. list-table::
   :header-rows: 1

   * - Run
     - Tree arrivals after balancing (ns)
     - Delay buffers
     - Setup at global route (ns)
     - Hold at global route (ns)
     - Insertion delay at global route (ns)
     - Skew at global route (ns)
   * - clean_bf90b00
     - 2.932 to 3.420
     - 41
     - -1.136
     - -0.017
     - 3.991
     - 0.917
   * - ribfix
     - 3.251 to 3.750
     - 197
     - -1.022
     - -0.004
     - 4.725
     - 1.250

The rib 6 south branch stayed late (4.35 ns) and a ``u_config_sync`` branch
became the latest (4.73 ns), so the change was not kept. The worst setup
path of both runs is not a clock path but the ``u_dl_equalizer``
``issue_index`` select, which the repair has buffered into a chain of ten
buffers of fanout ten (13.2 ns of data path in ``ribfix``).

Incremental routing from a saved database
-----------------------------------------

The ECO of the second pass rerouted every net in its global route, which
left the detailed router nothing to keep. A saved database after detailed
routing holds no global routes, and the ECO session set neither the flow's
layer adjustments nor the clock layers. Probes on the clean run's databases:

.. code-block:: text

   4_cts.odb:    probe: 0 nets with guides, have_routes 0
                 probe: read_guides 15 s, 129877 nets with guides, have_routes 1
                 probe: end_incremental 0 s   (one cell moved)
   5_1_grt.odb:  probe: 130010 nets, 129877 with guides, have_routes 1
                 probe: start_incremental 9 s
                 probe: end_incremental 1 s   (one buffer resized)

The global-route stage now writes its guides again after antenna repair,
and the ECO reads them and sources the same layer settings
(``grt_layers.tcl``) before its incremental route.

Not run
-------

The ECO's result was not taken through the sign-off command in full, and
``make signoff`` does not run the ECO yet. No tt_025C_1v80 Liberty model is
written. The rib 6 south leaf net that sets the latest clock arrivals, the
clock slew misses and the hold misses was not repaired, and the
``ul_s_axis`` port path was not moved. The early-strobe and strobe-burst
runs fail as listed in the pending list.
