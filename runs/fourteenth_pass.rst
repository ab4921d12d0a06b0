Fourteenth pass: the closing run of the mended RTL
==================================================

Run ``run28`` is ``make signoff`` of commit 958b10b on 15 cores at the
pinned thread counts, with an empty ``HOME``. It signs off the RTL of
81e1a0e, the mends of the twelfth and thirteenth passes, and its ECO's
database is release 1.2.

The checkout
------------

Run27's checkout was gone with the last session, and its build folder was
kept. A new checkout of the head took that folder as ``build``, with its
tracked files dated 2026-12-20, before every result, so make took the
flow's stages to GDS (synthesis to ``6_final``) as up to date. Their inputs
have the same content at 958b10b as at 81e1a0e: the commits between them
changed documents, checks, tests, the ECO's scripts (b5a8fbe, which run27's
ECO had already read), the ECO's stamp and the sign-off configuration's
reasons. Make remade only the flow's GDS merge of ``base``, which the ECO
does not read.

The ECO's stamp (``inputs.md5``) and round list (``done_rounds.txt``) of
run27 named their inputs by absolute path, so a checkout in another folder
could not match them. A dry run, ``make -n eco``, in the new checkout then
ran the recipe lines that call make, as make does under ``-n``: the stamp
was removed, and ``eco-finish`` found the round list's digest changed,
removed the round databases and wrote the new digest before the pipe that
read its output closed. The rest of run27's ECO results stood, but without
a stamp. Commit 958b10b names the inputs relative to the checkout, and
run28 ran the ECO again from run27's routed database.

The ECO
-------

The ECO ran from 19:32 to 21:25 (1 h 53 min with its GDS). Its setup aim
was +0.212 ns, the placement's +0.682 ns less its 0.50 ns margin plus
0.03 ns. The first round's balance added 7 pads, took out none and predicted
``core_clk`` at 2.819 to 3.369 ns. Every route ended with 0 violations, the
first round's route of the whole block among them. Each round's figures
equal run27's, as the pinned thread counts lead one to expect:

.. list-table::
   :header-rows: 1

   * - Round
     - Extracted setup, hold
     - Slew misses
     - ``core_clk`` at ss
     - Cells new, resized
   * - 1
     - +0.025, +0.081 ns
     - 285
     - 2.819 to 3.369 ns, skew 0.550 ns (predicted, after the pads)
     - 75, 324
   * - 2
     - +0.250, +0.056 ns
     - 25
     - 2.818 to 3.357 ns, skew 0.539 ns
     - 29, 101
   * - 3
     - +0.225, +0.056 ns
     - 33
     - 2.842 to 3.357 ns, skew 0.515 ns
     - 5, 9
   * - 4
     - +0.203, +0.062 ns
     - 0
     - 2.842 to 3.365 ns, skew 0.523 ns
     - 1, 1
   * - 5
     - +0.231, +0.062 ns
     - 0
     - 2.842 to 3.365 ns, skew 0.523 ns
     - nothing to repair

Sign-off
--------

The sign-off command ran on the ECO's database from 21:25 to 22:18, and the
checks beside it in the same time:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1982 s
   PASS  gatesim      24 of 24 items passed, 2192 s
   PASS  mutants      2 of 2 items passed, 2577 s
   PASS  electrical   19 of 19 items passed, 2607 s
   PASS  slack        45 of 45 items passed, 2608 s
   PASS  clocks       16 of 16 items passed, 2938 s
   PASS  ir           2 of 2 items passed, 3155 s
   SIGNOFF PASS senlis_ifmux: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its 105 figures equal those of run27's sign-off, apart from the RTL
simulation time (21.4 s against 20.7 s).

.. list-table::
   :header-rows: 1

   * - Figure
     - run28
   * - Setup WNS at ss, ``func`` and ``shift``
     - +0.231 ns, +0.240 ns
   * - Hold WNS at ss, tt and ff
     - +0.202, +0.083, +0.063 ns
   * - Clock skew, port-register skew, clock slew at tt
     - 0.507 ns, 0.268 ns, 140.9 ps
   * - Static drop
     - 0.27% (4.79 mV)
   * - Power
     - 149.0 mW
   * - Synthesized cells, logic cells
     - 118,112, 112,971

The project's checks
--------------------

.. code-block:: text

   early_strobe: uplink across the relocks: composite samples 0 to 1599 match   BENCH PASS
   strobe_burst: uplink across the relocks: composite samples 0 to 1599 match   BENCH PASS
   make four-carriers: due_order, overflow_drain, early_sweep, reset_answer, due_reenable   BENCH PASS each
   scan_sim: PASS: 17 chains, 9684 flip-flops, longest 574, 1818 shift cycles
   xcheck: PASS: no control output unknown from reset through the run   (RTL and netlist)
   check_floorplan: floorplan utilization 44.72% (cells, taps and macros over the core), 44% of the frozen netlist
   clock_tree_report: core_clk all      9185 sinks, arrival min 2.842 mean 3.073 max 3.365 ns, skew 0.523 ns
   clock_tree_report: PASS  core_clk insertion delay and skew within 3.500 ns and 0.600 ns
   correlation: PASS met1: 3485 nets, estimate over extraction R 1.001, C 0.997
   correlation: PASS met4: 1950 nets, estimate over extraction R 0.968, C 1.008
   correlation: PASS paths: 200 endpoints, estimated arrival +2.56% in mean, 2.57% in mean magnitude, -0.64% to +5.74%
   correlation: PASS grt: WNS -0.061 ns less margin 0.10 ns is -0.161 ns, extracted 0.231 ns
   correlation: PASS: all correlation checks

``make reset-crossings`` and ``make check-final`` passed as well.
``make burst-sweep`` at 958b10b, outside the run, passed 232 of 232 bursts.

A test for the discard at a gap
-------------------------------

The thirteenth pass left one path of the slot list without a run: a read
issued in the cycle in which an overflow discards a carrier's last waiting
output before a gap, where the pick must take that carrier's next output
number from the slot after the gap. A copy of ``dl_egress`` whose
``wait_m_next`` took the head's number plus one at the end of a slot passed
every run. Test ``gap_drain`` (5f5ce5e, bbadce7, b9b1005) disables downlink
carrier 0 and the other carriers by turns during a stall and then drains the
overflowing buffer with short rises of ``tready``, swept against the block
writes. On the RTL of 81e1a0e it passes at two and four carriers. On that copy
it fails:

.. code-block:: text

   CARRIERS = 2: BENCH FAIL: output 391 of carrier 1 left in cycle 16310 after output 404 of carrier 0, which fell due later (cycle 46836)
   CARRIERS = 4: BENCH FAIL: output 921 of carrier 1 left in cycle 27611 after output 940 of carrier 0, which fell due later (cycle 47104)

A counter in a copy of the block found 4 such cycles in the run at two
carriers and 2 at four, and the trials' offsets were set where the copy
fails, so a shift of the writes by a few cycles could take the run off them.
The test came after run28's commit, so run28's bench did not run it.

Views and release
-----------------

``make views VIEWS_RUN=run28 FINAL_VARIANT=eco`` wrote the hand-off views in
6 minutes after the sign-off command, and their check passed
(``check_views: all checks passed``, 28 files in the manifest, verdict PASS,
``signed_off yes``). No port reaches an SRAM, so no Liberty arc is marked
``senlis_estimate``. ``make pin-map RUN_NAME=run28`` wrote the integration
notes' tables. The pins and the grid are those of release 1.1. The clock
latency table at ss now reads 2.470 to 3.253 ns for ``core_clk`` over every
clock pin.

The ``--release`` run of the sign-off command on the same database, after
the ``--record`` run, took 22:22 to 23:03:

.. code-block:: text

   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS senlis_ifmux: 30 passed; not applicable: frozen, rebuilt, levels, faults

Not done
--------

- The stamp and round list of ``make eco`` are removed by ``make -n eco``,
  because make runs every recipe line that calls make under ``-n``. A dry
  run of ``eco``, ``stage-eco`` or ``eco-finish`` is therefore not safe.
- ``gap_drain`` reaches the discard at a gap only at a few offsets, which
  were set where the copy without the slot list fails. No run overflows the
  buffer with a carrier disabled, and no target runs ``CARRIERS`` = 3.
- ``overflow_drain`` allows at most 128 waiting outputs at each rise. It
  leaves out the up to three beats already read for the port and the
  discards after a rise, so it is stricter than the interface specification,
  and it passes because its run holds no gaps.
- The slot list relies on the filter handing off all four outputs of a
  block for every enabled carrier. No assertion checks this inside the
  block.
- The short-reset probe of the thirteenth pass is not in the tree.
- The ECO's port-register list at slow named ``u_dl_egress`` slot-list and
  head flip-flops. This was not looked into.
