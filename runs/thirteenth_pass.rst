Thirteenth pass: the transfer's answer and the egress gaps
=========================================================

Two rules of the interface specification still broke on the RTL of 4bf48d2,
both in code that the twelfth pass had changed.

A core reset that fell within about a ring cycle after the core's answer
made the frame return done with data 0. ``config_sync`` cleared
``resp_status`` and ``resp_data`` at once, while the ring half, which
``u_xfer_reset`` puts into the core reset two or three ring edges later,
took them on its synchronized acknowledge, still high.

A downlink carrier disabled and enabled again while its beats waited held a
gap in its queue. ``dl_egress`` counted on from the oldest beat, so the beats
after the gap competed with output numbers that were too low and left ahead
of older beats of the other carriers.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
   * - 3597a3b
     - ``resp_status`` and ``resp_data`` have no reset, so the ring half takes
       the answer that the core gave.
   * - 23cbc49
     - ``u_request_sync`` resets high. After a core reset shorter than a ring
       cycle the core waits in ``RELEASE`` until the ring half drops the cut
       request, so it never takes the request up again or rewrites the
       response under the ring half's take.
   * - c948d40, 23cbc49, 81e1a0e
     - ``dl_egress`` keeps the block of every queue slot, 32 per carrier,
       and the oldest beat takes its output number from its slot when the
       head enters a new one. 81e1a0e reads the list from registers alone.
   * - 2a7eb7c, 4c1a7e6
     - ``make reset-crossings`` also lists every register that takes data
       from the other clock on a different reset.

The short reset was found with a probe of ``config_sync`` and the three
reset synchronizers (a scratch Verilator bench, not in the tree). On 3597a3b,
core reset pulses of 1 to 14 ns, 60 to 160 ns after the acknowledge, let the
core refuse the cut request again and rewrite the response within 1 ns of
the ring edge that took it, in 1 to 9 of about 182 takes for each width. On
23cbc49 the same probe (widths 1 to 40 ns in 1 ns steps, offsets in 0.25 ns
steps) returned 7,279 frames done with the read data and 8,721 with no
answer, and the response never changed near a take. A zero-delay run of the
whole block cannot show a take that meets a change, so no bench run covers
this case.

The placement of 23cbc49 repaired setup from -1.709 ns, at
``u_dl_egress`` ``wait_m_next``, because the list's index came through the
pick. With the index from registers (81e1a0e) the same repair started at
+0.038 ns and ended at +0.476 ns on run run27.

The slot list raised the utilization of the fixed outline to 44.72% on
the floorplan of 81e1a0e (run run27). ``check_floorplan`` compared it with
44% to within 0.5 points, so ``make ci`` of 089a5e0 failed in ``ci-place``.
The specification's Floorplan section fixes the outline at RTL freeze, at
44% of the frozen netlist, and has the flow report what a later netlist
gives on it. The check now requires the frozen core and die and reports the
utilization. With the core's top at 2,252.16 um instead of 2,254.88 um it
fails (``FAIL  core 10.12 10.88 2815.2 2254.88 um, fixed at RTL freeze``).

The ECO's route cap
-------------------

``make signoff`` of 4bf48d2 ran again in run12's checkout on its flow
results, to see the first round's route under the 30-iteration cap of
98b0f6e. The round repeated the last session's figures (repair left
+0.237 ns, cells new 116, resized 345), and its full route again ended at
iteration 30 with 5 violations (3 metal spacing, 2 shorts). The route after
clearing the 10 nets that they name went as follows, and the run was then
stopped:

.. code-block:: text

   violations after each iteration: 120, 52, 52, 52, 12, 12, 8 (9 times), 7, 7, 6 (6 times)

Without the cap the same route had reached 0 at iteration 52 after 113
minutes, so each route runs the router's 64 iterations again (design review
F33). The first round of run27 is the first to run on that.

Run run27
---------

``make signoff`` of 81e1a0e started at 13:52 in a clean clone with an empty
build folder and an empty ``HOME``, on 15 cores at the pinned thread counts.
Commits after it changed only documents, checks and the ECO's scripts, and
its checkout took them before the ECO began. The flow's stages:

.. code-block:: text

   outline: 118112 cells of 843385 um2 with scan, 1901004 um2 of macros, taps 1.64% of the rows
   outline: frozen core 2805.08 x 2244.00 um, die 0 0 2825.32 2265.76, at 44.75% utilization
   place: slow corner WNS 0.682 ns (-5.2% of the period), TNS 0.0 ns
   cts: setup WNS 0.376 ns, TNS 0.0 ns; hold WNS 0.101 ns
   grt: setup WNS -0.061 ns, TNS -0.2 ns; hold WNS 0.064 ns      (0 overflow at the first attempt)
   detailed route: 1103, 233, 125, 4, 0, 29, 1, 1, 0 violations, 24 min
   finish: setup WNS +0.291 ns, hold WNS +0.055 ns (the flow's parasitics)

The ECO's first round read +0.025 ns setup and +0.081 ns hold on the
extraction of the flow's result, with 285 slew misses. Its clock balance
predicted ``core_clk`` at 2.872 to 3.369 ns with a skew of 0.497 ns, and
port registers at most 0.126 ns from their mean at ss.

Each round's figures, at ss from the extraction of the last route (setup
and hold WNS at their worst corner), are these. Every route ended with 0
violations, the first round's full route at iteration 8 after about 20
minutes, where run12's had needed 52 iterations and 113 minutes.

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
     - 2.872 to 3.369 ns, skew 0.497 ns (predicted)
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

Tests
-----

Each test fails on the RTL of 4bf48d2 and passes on 81e1a0e.

.. list-table::
   :header-rows: 1

   * - Test
     - On 4bf48d2
     - On 81e1a0e
   * - ``reset_answer`` (two and four carriers)
     - ``write of 0x500d7151 to 0x541 with core_rst_n low 47 core cycles
       after its last byte (5.31 ns after a rising ring edge) returned STATUS
       0 with data 0x00000000, expected STATUS 0 with data 0x500d7151 or
       STATUS 1``
     - write and read: 46 refused, 85 done each, in the bench entry
       ``core_reset,reset_answer``
   * - ``due_reenable`` (two carriers)
     - ``3 of 3 phases wrong, first phase (a): beat in cycle 7830 is carrier
       0 data 0x00010000, expected output 76 of carrier 1 data 0xece90f74
       due in cycle 7396``
     - phases (a) to (c), 924 beats, in due order with the model's data
   * - ``due_reenable`` (``make four-carriers``)
     - ``4 of 4 phases wrong, first phase (a): beat in cycle 8143 is carrier
       0 data 0x0002fffd, expected output 76 of carrier 1 data 0xfe1bfe5f
       due in cycle 7654``
     - phases (a) to (d), 1,868 beats, in due order with the model's data
   * - ``make reset-crossings``
     - ``FAIL 0 of 45 crossings on a common clock and 2 of 28 between clocks
       not allowed``, ``u_config_sync.xfer_rdata (xfer_rst_n, ring_clk) <-
       u_config_sync.resp_data (core_rst_n_sync, core_clk)`` and the same for
       ``xfer_status``
     - ``PASS 45 crossings on a common clock and 28 between clocks, all
       allowed by 17 entries``

``due_reenable`` also failed on 3597a3b, and ``reset_answer`` passed there.
``make function`` on 81e1a0e passed: lines 99.9% (2110 of 2112), branches
99.8% (982 of 984), mutants 28 of 30 and 19 of 20 in control. The
survivors are 30, 33 and 102, as before and argued in the testbench README.
The twelve bench entries, ``make four-carriers`` and ``make xcheck`` pass on
81e1a0e.

Not done
--------

- The last phase of ``due_reenable`` (7760442) lets the egress buffer
  overflow while carrier 0's queue holds a gap, and it passes at two and
  four carriers. It does not overflow during a drain, so no run discards and
  reads one carrier's queue in the same cycle at a gap. A copy of
  ``dl_egress`` whose ``wait_m_next`` ignored the slot list still passed.
- Phase (d) of ``due_reenable`` is generated for three carriers, but no
  target runs ``CARRIERS`` = 3.
- The slot list relies on the filter handing off all four outputs of a
  block for every enabled carrier, so that entry ``i`` of a queue holds
  output ``4 * block + i[1:0]``. No assertion checks this inside the block,
  because the bench drives the ports only.

Sign-off of run27
-----------------

The sign-off command on the ECO's database gave, at 18:28:

.. code-block:: text

   SIGNOFF PASS senlis_ifmux: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   setup_slack_func_ss_100C_1v60_ns 0.231026    hold_slack_func_ff_n40C_1v95_ns 0.062969
   clock_skew_ns 0.507 (both clocks and the gate pins)   port_skew_ns 0.268   clock_slew_ps 140.9
   ir_drop_pct 0.266 (4.79 mV)   power_mw 149.0   synth_cells 118112

``make clock-tree`` passed: ``core_clk`` 2.842 to 3.365 ns, skew 0.523 ns
at ss on sign-off's extraction. The checks beside the command passed. The
record was written before ``make correlation`` ended, and the views, the
pin map and the README's target table were not made again from this run.
