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

Not done
--------

No later ECO round, sign-off verdict or project check after the layout is
recorded here for the mended RTL. The layout and sign-off figures of the
README stay those of release 1.1. Why the round-1 route held one violation
for 27 iterations was not looked into.
