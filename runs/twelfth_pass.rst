Twelfth pass: layout of the mended RTL
======================================

Commit a005c4e changes the RTL in five places, each for a rule of the
interface specification that release 1.1 broke:

- ``dl_egress`` sends waiting beats in due order instead of in carrier round
  robin (design review F28, run ``due_order``).
- ``dl_egress`` reads in a cycle in which a block output overflows, so the
  drain after an overflow has no idle cycle (F29, ``overflow_drain``).
- ``dl_mixer`` carries the sample number and enable with the products, so at
  four carriers an early strobe no longer sends the last carrier's beat to
  the next sample's history word (F30, ``early_sweep``).
- ``config_sync`` writes a train's eight taps into the shadow set in one
  cycle, so an apply takes one set (F31, ``train_apply``).
- The transfer's reset in the ring domain changes only on ``ring_clk``
  edges, and ``request`` rises one edge after its data are held (F6,
  ``make reset-crossings``).

Each test failed on the RTL of e31112e and passes on a005c4e:

.. list-table::
   :header-rows: 1

   * - Test
     - On e31112e
   * - ``due_order``
     - ``due order: beat in cycle 12216 is carrier 0 data 0x00000001,
       expected output 103 of carrier 1 data 0xeda8f7b2 due in cycle 11475``
   * - ``overflow_drain``
     - ``output 18 of carrier 1 left in cycle 12251, expected 12250 (tready
       rose in cycle 12247)``
   * - ``early_sweep`` (``make four-carriers``)
     - ``16 defined outputs differ from the model, first output 31 of
       carrier 3 (samples 81 to 127) in cycle 6594 is 0x0d15eeff, model
       0x248406e4``
   * - ``train_apply``
     - ``EQ_ACTIVE holds taps of both sets (TOOOOOOO, T trained, O old)``
   * - ``make reset-crossings``
     - ``FAIL 11 of 43 crossings not allowed, 3 stale entries``, among them
       ``u_ring_node.state (ring_sync_rst_n) <- u_config_sync.xfer_done
       (xfer_rst_n)`` and ``u_config_sync.request (xfer_rst_n) <-
       u_ring_node.xfer_start (ring_sync_rst_n)``

``make function`` on commit 820a378 passed: 2080 of 2082 lines, 962 of 964
branches, 28 of 30 mutants and 19 of 20 in control. The survivors are 30,
33 and 102, argued in the testbench README.

Run run12
---------

``make eco`` of commit 7e93265 started at 23:44 in a clean clone with an
empty build folder and an empty ``HOME``, on 15 cores at the pinned thread
counts. The flow went through placement and the tree:

.. code-block:: text

   place: slow corner WNS 0.609 ns (-4.7% of the period), TNS 0.0 ns
   cts: setup WNS 0.331 ns, TNS 0.0 ns; hold WNS 0.100 ns

At placement the worst path ended at ``u_dl_egress`` ``waiting[7]``, through
the new due-order pick, with 0.510 ns against the repair's margin of 0.5 ns.
By global routing the worst paths were in ``u_dl_filter`` and ``u_mul_dl``
again, as before the change.

Global routing then stopped with GRT-0116. Its 30 rounds had cut the
overflow steadily (121, 40, 30, 24, 17 and 11 gcells reported at rounds 5
to 30), and 42 gcell edges stayed over, 28 of them on met3:

.. code-block:: text

   met2            813876        246196           30.25%             0 /  1 /  2
   met3            831835        174618           20.99%             2 /  1 / 28
   met4            583286         82953           14.22%             0 /  2 / 12

The overflow lay at the east edge of the ring units' cluster, about 1,000 um
east and 920 to 1,160 um north, on nets of ``u_config_sync``, and by the read
buffers at the top edge of ``u_ul_hist0``. ``config_sync`` grew by the 256
registers that gather the trained taps (47,200 um2 of cells). Commit 4d4e9a4
gives global routing 60 rounds. The stage reads only the tree's database, so
the run went on from the tree's result with the same placement and tree. The
route cleared its overflow after 32 rounds:

.. code-block:: text

   met3            831835        167963           20.19%             0 /  0 /  0
   met4            583286         77367           13.26%             0 /  0 /  0
   Total          2937451        736828           25.08%             0 /  0 /  0
   grt: setup WNS -0.062 ns, TNS -0.1 ns; hold WNS 0.074 ns

Detailed routing took 37 min and left 0 violations and 0 antenna
violations. The flow wrote its GDS at 02:10.

ECO
---

The ECO's first round read the extracted base at setup -0.027 ns, hold
+0.085 ns, 669 slew and 1 capacitance misses. Its aim was +0.139 ns (the
placement's WNS less its margin, +0.109 ns, plus 0.03 ns). Slew repair, the
clock balance and setup sizing left an estimate of +0.193 ns with 0 slew
misses: 116 new cells, 352 resized, 23 removed. Its full detailed route
fell to 1 violation by iteration 37, stayed at 1 up to iteration 64 and
ended at 0 after 2 h 16 min, against about 40 minutes for the same route on
clean_6039362. Antenna repair on 26 nets followed.

Round 2 read the extraction of round 1:

.. code-block:: text

   eco: round 2: extracted: setup WNS 0.152 ns, TNS 0.0 ns, hold WNS 0.065 ns, TNS 0.0 ns, 69 slew and 0 capacitance misses
   eco: round 2: core_clk at slow on 8393 sinks: 2.870 to 3.529 ns, skew 0.659 ns, within the guard of its limits or over them: balance again

It added 21 cells, resized 76 and removed 16, and cleared the wires of 654
nets. Its route stopped on DRT-1231 at ``u_mul_ul`` ``acc[407]``
``RESET_B``, and the resume session was at its twelfth iteration with 129
violations at 05:48.

make signoff of d5366a0
-----------------------

Commit d5366a0 changes only documents after 4d4e9a4. ``make signoff`` in the
same checkout, with an empty ``HOME``, found the flow's stages up to date at
06:11 and ran the ECO again from round 1. Round 1 read and repaired as
before, and its full route took 113 minutes:

.. code-block:: text

   iteration 28: 2 violations (65 min)
   iteration 37: 1 violation (68 min)
   iteration 52: 0 violations (113 min), its last iteration 24 min on one thread

The first round's clock balance had missed its limits by prediction:

.. code-block:: text

   eco_clock: before: 8393 sinks at slow, arrival 2.649 to 3.695 ns, mean 3.189, skew 1.045 ns
   eco_clock: unpad 1: 23 pads taken out, arrival 2.979 to 3.498 ns, skew 0.519 ns
   eco_clock: after 5 swaps: 8393 sinks at slow, arrival 2.761 to 3.461 ns, mean 3.257, skew 0.700 ns
   eco_clock: FAIL core_clk misses its limits after 5 swaps, by prediction: skew 0.700 ns over 0.600, 101 sinks over 0.150 ns slew at typical

Round 1's routed tree read 2.870 to 3.529 ns at ss. Round 2's balance ended
over the specification's 3.5 ns by prediction:

.. code-block:: text

   eco_clock: after 2 delay cells added and 16 taken out: 8393 sinks at slow, arrival 3.058 to 3.529 ns, mean 3.286, skew 0.471 ns
   eco_clock: FAIL core_clk misses its limits after 1 swaps, by prediction: latest sink 3.522 ns over 3.500

A scratch OpenSTA session (not in the tree) on round 1's database and
extraction traced the latest sink, ``u_mul_ul`` ``acc[276]`` at 3.529 ns:
the trunk at 0.575 ns, ``clk_fishbone_spine_east_rib4`` at 1.077 ns, five
clkbuf_2 pads of the tree stage (``clk_fishbone_delay_40``, ``_73``,
``_106``, ``_173`` and ``_213``) to 2.191 ns, ``clk_fishbone_rib4_south_1``
at 2.614 ns, the gate ``u_gate_ul_filter/icg_rib4_south_15`` at 3.159 ns and
its run buffer at 3.523 ns. Other sinks of that rib lay before the latest
aim, so the unpad rule, which took out only a pad whose every sink lay after
the aim, left these pads, and sizing gained 0.007 ns.

Round 2's route stopped on DRT-1231 as before. Its new session held 2
violations from about 09:34. The run was stopped at 09:50 in that
route, since by this rule ``make clock-tree`` would have failed.

Changes for the next run
------------------------

- Commit 60675e9 takes out a pad where the latest sink below it lies after
  the latest aim and its earliest sink, less the pad's delay, stays in the
  window, unless a port register would go further from the mean than its
  aim. ``make eco-clock-trial`` on copies of run12's databases and
  extractions:

  .. code-block:: text

     trial_r1_unpad (round 1's database):
     eco_clock: unpad 1: 16 pads taken out, arrival 2.990 to 3.381 ns, skew 0.392 ns
     eco_clock: core_clk within its limits after 0 swaps, by prediction
     eco_clock_trial: after: hold WNS at fast 0.036 ns
     trial_base_unpad (the flow's database, as round 1):
     eco_clock: unpad 2: 1 pads taken out, arrival 2.953 to 3.395 ns, skew 0.442 ns
     eco_clock_trial: FAIL eco_clock: core_clk misses its limits after 0 swaps, by prediction: 101 sinks over 0.150 ns slew at typical

  The round's split of clock runs, which the trial does not run, follows
  the balance and cut 8 runs for these 101 sinks on run12's first round.
- Commit 98b0f6e ends each ECO route after 30 iterations and clears and
  routes again the nets of the violations that it leaves, in every round.
  It has not yet run on a full round.
- Commit 22c0428 lists each round that ended under a digest of the ECO's
  inputs, so that a ``make signoff`` in a later session goes on from the
  next round. A stub of the ORFS calls exercised it; no real run has yet
  gone on from a listed round.

make signoff of 22c0428
-----------------------

``make signoff`` of commit 22c0428 in the same checkout, with an empty
``HOME``, found the flow's stages up to date and started the ECO from round 1
at 09:51, since its scripts had changed. The first round's balance took out
13 pads, as trial_base_unpad predicted, and the split cut 8 clock runs:

.. code-block:: text

   eco: round 1: extracted: setup WNS -0.027 ns, TNS -0.0 ns, hold WNS 0.085 ns, TNS 0.0 ns, 669 slew and 1 capacitance misses
   eco_clock: after 0 swaps: 8393 sinks at slow, arrival 2.953 to 3.395 ns, mean 3.203, skew 0.442 ns
   eco_clock: after 0 swaps: 179 port registers at slow, at most 0.213 ns from the register mean 3.050 (u_ul_ingress/beat_data[18]$_DFF_PN0_/CLK at 2.837)
   eco_clock_split: 8 runs cut in two
   eco: after hold repair: setup WNS 0.237 ns, TNS 0.0 ns, hold WNS 0.068 ns, TNS 0.0 ns, 0 slew and 0 capacitance misses
   eco: round 1: cells new 116, resized 345 (86 of them moved), other cells moved 1112, removed 13

Its full route (140,872 nets) fell more slowly than the run before: 214
violations at iteration 17 after 72 minutes, against 246 at iteration 18
after 53 minutes. It ended at its cap, iteration 30, with 5 violations (3
metal spacing, 2 shorts) at 11:50, about 97 minutes in. The round cleared
the 10 nets that they name and routed again; that route stood at 52
violations in its fourth iteration at 11:56, when the session was closed.
The run stopped in round 1, and no round is listed for the next session.

Not done
--------

No ECO round of the current scripts has ended, so no sign-off verdict or
project check after the layout is recorded here for the mended RTL, and the
layout and sign-off figures of the README stay those of release 1.1. The
unpad rule of F32 has run only as far as the first round's prediction, the
route's iteration cap of F33 only to the first clearing route of round 1,
and the round list only on a stub.
Why the first round's route held one violation for 15 iterations on the run
before, and why it fell more slowly on this one, was not looked into.
