RTL fixes: early strobe, strobe burst and the busy flag
======================================================

Three changes were made to the frozen RTL at commits 8aa64cb and 177117a, each
for a named reason. Two are failing runs of the project's own checks, and one
is a reset-domain crossing found in review. They were made together so that
the physical flow restarts once.

Early strobe
------------

``make early-strobe`` failed on commit 4244f9b. After a strobe 3 cycles early
at sample 649, output 162 of carrier 0, whose inputs all come before the
relock, read 0xf4cdf2f5 for 0xf4c3f2ea, and output 172, in the third block
after it, read 0xfce8036f for 0xfce6036f. The equalizer restarted its four
issue steps at every strobe, so an early strobe cut off the last steps of
the sample before it. Its delay line shifted only in the last step, so the
cut sample also never entered the line.

The equalizer now shifts its delay line (eight words, one more than before)
when it takes a sample, and reads every product operand from the line. A
strobe that comes during the four issue cycles of the previous sample waits,
and its sample is taken in the last issue cycle. The sample on ``dl_data`` is
always the newest one, so the waiting sample needs no register of its own.
A single early strobe of 1 to 4 cycles therefore delays the next few samples
by up to 3 cycles and loses none of them.

The downlink mixer started its runs four cycles after each strobe, so once
the equalizer lags, the mixer must follow it. The equalizer now drives
``eq_launch`` in the cycle it takes a sample, and the mixer starts its run four
cycles after that and takes the sample number (``launch_k``) from ``dl_k`` in
the same cycle. On the 5-cycle grid the launch falls in the strobe cycle, so
every latency and due time is unchanged.

.. code-block:: text

   [12424] early_strobe: strobe of sample 649 (sample 9 of block 40) came 3 cycles after the previous one
   [17337] early_strobe: before the strobe of sample 649: 325 outputs compared
   [17337] early_strobe: from block 43 to the strobe of sample 883: 98 outputs compared
   [17337] early_strobe: from block 58: 336 outputs compared
   BENCH PASS

Strobe burst
------------

``make strobe-burst`` failed on commit 4244f9b. In the ``offgrid`` run with the
15 strobes after the pause one cycle apart, every output of carrier 1 from
block 94 on differed from the model (output 376 read 0xf9d4f3f3 for
0x0270f2af). The mixer queued the runs of early strobes in ``runs_waiting``,
which saturated at 7 and dropped one, so carrier 1's phase stayed one step
behind for good.

The interface specification bounds neither the length of a burst nor the
spacing of its strobes, so no queue size covers every burst. The recovery is
bounded instead, and is given in the interface specification, Downlink
composite port. A strobe that comes while a sample already waits replaces
it, and the replaced sample is skipped. The equalizer counts the samples that
each taken sample closes (``eq_steps``, 1 to 4, because at most one strobe
comes in each of the four issue cycles). The mixer scales each carrier's word
by that count, so the phases step once per sample whatever the length of the
burst. A restart belongs to the first sample of a block, so it is taken only
by the run whose samples include one with ``k`` a multiple of 16, and that run
steps only the samples from the block start on. The runs of the mixer are now
at least four cycles apart and never wait, so ``runs_waiting`` is gone.

Outputs that use a skipped sample, or the equalized value of one of the seven
samples after it, are not defined. Neither are the outputs that use sample
``16b - 1`` when an apply takes effect at block ``b`` and the strobe of sample
``16b`` comes 1 to 3 cycles after the previous one, because that sample's
issue and mixer run then see the new settings. The interface specification
now states both cases.

.. code-block:: text

   [16892] offgrid: strobes paused after sample 1440, then sample 1441 late and samples 1442 to 1456 1 cycles apart; the apply took effect at block 91
   [17660] offgrid: after the strobes 1 cycles apart: outputs 376 to 399 match, carrier 0 disabled
   BENCH PASS

Busy flag across the resets
---------------------------

``ring_node`` is on the ring reset and read ``xfer_busy`` directly. That flag
is a register of ``config_sync`` that the core reset, synchronized into the
ring domain, clears asynchronously, so it can fall at any moment of
``ring_clk`` and take the node's state register metastable. The node now takes
the flag through a two-stage ``sync_cell`` (``u_ring_node.u_idle_sync``) on its
own reset. The chain holds the inverse of the flag, so after a ring reset the
node reads busy until the chain has refilled and still waits out a transfer
left running. ``CORE_START`` now lasts three cycles, counted in ``out_count``
(free outside ``SEND``), so that the started transfer shows through the chain
before ``CORE_RUN`` looks for a refusal. The transfer registers, the apply
snapshot among them, are still cleared only by the core reset, and a core
reset still cancels the transfer, holds the core until the request falls and
returns the frame refused. The specification's Clocks and Resets and modes
sections and the interface specification's Transfer into the core describe
the chain, and the ``core_rst_n`` entry under ``[[crossing]]`` names it.

The crossings check needs a database, so it ran on the synthesized one
(``-D final=1_synth``), which has no scan chains. In ``func`` every item
passes with the same counts as the synthesized database of run
``clean_588489a``. The ``shift`` mode is searched only because that database
has no chains, and fails there on both netlists (4,985 crossings before,
5,038 after), with the reset synchronizers bypassed by ``test_mode``. On a
routed database the check skips ``shift``, as in run ``clean_588489a``.

Results
-------

Every run below is on commit 177117a unless another is named.

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Before (4244f9b)
     - After
   * - Early strobe
     - ``make early-strobe``
     - fails, 3 outputs differ
     - passes
   * - Strobe burst
     - ``make strobe-burst``
     - fails, 24 of 24 outputs of carrier 1 differ
     - passes
   * - Signed-off bench
     - ``make bench``
     - 16 of 16
     - 16 of 16, latency 141.5 and 213.5 cycles
   * - Reset check
     - ``make xcheck``
     - passes
     - passes
   * - Crossings, ``func``
     - ``signoff run ... --only lock,design,crossings -D final=1_synth``
     - 0 unlisted, request 2, ``ring_rst_n`` 2, ``core_rst_n`` 4, snapshot 1,004, response 34
     - the same
   * - Coverage
     - ``make function``
     - 99.90% of lines, 99.89% of branches
     - 99.80% of lines, 99.79% of branches
   * - Mutants
     - ``make function``
     - 27 of 30, 19 of 20 in control
     - 26 of 30, 18 of 20 in control

The before figures of coverage and mutants are those of run ``clean_588489a``,
and those of the crossings come from its synthesized database. The
``offgrid`` run with ``+burst_gap=3`` and ``+burst_gap=4`` on the binary that
``make early-strobe`` builds also ends with BENCH PASS.

Cell count
----------

``make synth FLOW_CORES=4`` on commit 177117a, counted by
``flow/scripts/count_cells.py``, against the synthesized netlist of run
``clean_588489a``. The sign-off ``size`` bar is 1.5 times the planned 76,000
cells, 114,000, on logic cells.

.. list-table::
   :header-rows: 1

   * - Count
     - clean_588489a (4244f9b)
     - 177117a
   * - All cells
     - 113,944
     - 114,919
   * - Logic cells (buffers and ties aside)
     - 108,914
     - 109,853
   * - Flip-flops
     - 8,518
     - 8,571
   * - Clock gates
     - 58
     - 59

The 53 flip-flops are the eighth word of the delay line (32), ``launch_k``
(16), ``eq_steps``, ``waiting`` and ``skipped`` (6) and the busy chain (2),
less ``runs_waiting`` (3). Most of the 939 logic cells are the word scaling in
the mixer, a three-input 32-bit sum for each carrier.

Open
----

``make function`` passes on commit 177117a, but with one mutant fewer
caught in each draw. The draws are taken from the sign-off command's default
seed, and the numbers below are those of this run.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Seen by
   * - 10
     - ``eq_launch`` inverted where the mixer latches ``launch_k``
     - New. It changes the sample number only when the equalizer lags, which
       no signed-off run provokes. ``make early-strobe``'s run fails on it.
   * - 26 (24 before)
     - ``partial_last`` stuck at 1 in the equalizer's ``eq_valid``
     - Still survives. It now corrupts carrier 1's beat of a sample whose
       issue is followed at once by the next one, which is the case for the
       sample before an early strobe. At samples 649 and 883, as in
       ``early_strobe``, no defined output uses that beat. With the two
       early strobes at samples 650 and 886 (a run-time copy of the
       testbench under the build folder, not committed), the unmutated RTL
       passes for gaps of 1 to 4 cycles and the mutant fails: output 172 of
       carrier 1 reads 0x0c420654 for 0x0c440654. An early strobe at a sample
       ``4m + 2`` therefore catches it.
   * - 90
     - ``sweep_launch`` inverted in the downlink filter
     - Survives now. The signed-off ``offgrid`` run, with its burst two
       cycles apart, no longer catches it, since the equalizer now skips
       samples in that burst and the downlink timing there has changed. The
       cause was not traced further. The same run with
       ``+burst_gap=1`` (``make strobe-burst``) fails on it: output 360 of
       carrier 0 never leaves.

Mutants 30, 33 and 103 survive as before (28, 31 and 103 in run
``clean_588489a``). Coverage misses one new branch, the replacement of a
waiting sample by a strobe while another strobe already waits
(``dl_equalizer.sv`` line 94). Only strobes one cycle apart reach it, which
``make strobe-burst`` sends and the signed-off runs do not.

Not run: gate-level simulation, equivalence, the ``rtl`` check and any stage
after synthesis. The outline is unchanged. The synthesized cell area grew by
1,230 um2 (``synth_stat.txt``), which is 0.02% of the core.

Burst recovery in the downlink filter
-------------------------------------

The signed-off ``offgrid`` run failed in its burst phase on commit d507b19,
and ``make strobe-burst`` runs that phase alone. After the 46 strobes in
consecutive cycles (samples 1442 to 1487), carrier 1 left a block late for the
rest of the run.

.. code-block:: text

   [17542] strobe_burst: grid of sample 1487 after the burst, carrier 0 disabled: output 386 of carrier 1 (newest input 1545) in cycle 17204 is 0x02b70c6f, model 0xfd6ff3a0

The data were not a block behind, the beats were. Output ``m`` of carrier 1
left close to the due cycle of output ``m + 4``, and the testbench, which takes
the beats in order from the due cycle of output 380, paired each with the
output four later. A sweep of the downlink filter takes 73 cycles once a
block's samples have all come, 7 cycles less than a block on the grid. The
samples of blocks 91 and 92 came within 46 cycles, and the new grid counts
the due cycles from the last of them, about 180 cycles sooner than a regular
grid would. The sweeps then ran back to back (blocks 91 to 97 started 73
cycles apart), and each block's outputs reached the egress 60 to 75 cycles
after their due events, so the egress released them with a later event. At 7
cycles a block the filter would have needed about ten more blocks to catch
up, and the lag grows with the length of the burst. The equalizer, the mixer's restart
handling and the block numbers were correct throughout.

The filter now skips blocks when it lags (``block_lag`` in ``dl_filter``).
When a sweep starts and the strobe of sample 8 of its block or of a later
sample has already come, the sweep takes the number of the block after the
one that holds the newest sample. The read pointers move on by as many
blocks, and the coefficient stream already opened is used for that block.
On the 5-cycle grid a sweep starts 4 cycles after its block's first strobe
in the testbench's runs, so the test never fires there. The skipped blocks send no outputs.
The interface specification, Downlink composite port, now gives this rule.

.. code-block:: text

   [17542] strobe_burst: grid of sample 1487 after the burst, carrier 0 disabled: output 380 of carrier 1 (newest input 1521) in cycle 17122 is 0x1db4134e, model 0x1d851340
   [17542] strobe_burst: grid of sample 1487 after the burst, carrier 0 disabled: output 381 of carrier 1 (newest input 1525) in cycle 17142 is 0x0d1d116d, model 0x0d25116f
   [17542] strobe_burst: grid of sample 1487 after the burst, carrier 0 disabled: 20 outputs compared

Every output of carrier 1 now leaves at its due cycle, and from output 382 on
each matches the model. Outputs 380 and 381 still differ, and the interface
specification leaves them undefined. The equalizer skipped samples 1482 to
1484 and 1486, and output 380 of carrier 1 reads samples 1482 to 1521 and
output 381 reads samples 1486 to 1525. Output 382 (samples 1490 to 1529) uses
the equalized values of samples 1490 to 1493, so it is undefined too, but it
happens to match. The testbench compares every output from block 95, the third
after the burst, so the ``offgrid`` run still fails on these two outputs.

A burst that ends at sample 16B + 11 or later leaves samples skipped within
the inputs of block B + 3. Those outputs cannot match the model while the
equalizer skips samples, and the skip is what bounds the recovery for bursts
of any length. The testbench would have to leave them out, or the rule of the
third block would have to count from a later block.

Runs on the burst
-----------------

``make burst-sweep`` (``scripts/burst_sweep.py``) runs the burst phase on the
binary that ``make early-strobe`` builds, for every last strobe from sample
1443 to 1500 and for strobe spacings of 1 to 4 cycles (232 runs,
``+test=strobe_burst +burst_gap=N +burst_last=K``). It finds the skipped
samples by stepping the equalizer's take and replace rule over the strobe
times, and it fails on any reported output that the interface specification
defines, and on any failed run that reports no output. On the RTL of
commit 8c383ae, the intermediate form named below, run with a spacing of 1 and last strobes 1486 to 1493, it fails for the
last strobes 1491 and 1492 on five late outputs.

.. list-table::
   :header-rows: 1

   * - Last strobe
     - d507b19
     - 2be1462
   * - 1464
     - passes
     - passes
   * - 1471
     - fails, outputs 376 and 377 of carrier 1 differ, 380 and 381 late
     - outputs 376 and 377 differ (undefined), none late
   * - 1472
     - fails, outputs 380, 381, 384 and 385 of carrier 1 late
     - passes
   * - 1480
     - fails, every output of carrier 1 from 380 on paired with the one before
     - passes
   * - 1487
     - fails, every output of carrier 1 from 380 on paired with the one four
       before
     - outputs 380 and 381 differ (undefined), none late
   * - 1443 to 1500, spacings 1 to 4 (``make burst-sweep``)
     - not run
     - 189 of 232 pass, the other 43 fail only on undefined outputs, one or
       two each, none late

The failing runs on 2be1462 are those whose last strobe falls at sample 11 to
15 of its block, for spacings of 1 to 3 cycles. With a spacing of 4 cycles the
equalizer skips nothing and every run passes. An intermediate form of the
change, which skipped only once the next block had opened, still sent outputs
384, 385, 388 and 389 of carrier 1 late when the burst ended at sample 1492.

Checks after the change
-----------------------

Every run below is on commit 2be1462, whose RTL is that of 551cb8f.

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Result
   * - Relocks
     - ``make early-strobe``
     - passes
   * - Burst
     - ``make strobe-burst``
     - fails on outputs 380 and 381 of carrier 1, both undefined
   * - Signed-off bench
     - ``make bench``
     - 15 of 16, ``offgrid`` fails on the same two outputs, latency 141.5 and
       213.5 cycles
   * - Reset check
     - ``make xcheck``
     - passes
   * - Coverage and mutants
     - ``make function``
     - both open, since neither runs while ``offgrid`` fails

``make synth FLOW_CORES=4``, counted by ``flow/scripts/count_cells.py``,
against the count of commit 177117a above. The logic cells stay below the
sign-off ``size`` bar of 114,000.

.. list-table::
   :header-rows: 1

   * - Count
     - 177117a
     - 2be1462
   * - All cells
     - 114,919
     - 115,464
   * - Logic cells (buffers and ties aside)
     - 109,853
     - 110,379
   * - Flip-flops
     - 8,571
     - 8,571
   * - Clock gates
     - 59
     - 59

The RTL differs from that of 177117a in ``dl_filter`` alone, so the 526
added logic cells belong to the skip test and the adders that move the
coefficient block, the sweep block and the read pointers. No register was
added. The cells were not traced one by one.

Not checked: whether a skip can fall in a block whose outputs the
interface specification defines. It never did in the 232 burst runs or in
the relock runs, but it was not shown in general. When a skip comes while the
egress still holds outputs that are not yet due, the egress numbers the first
outputs after the skip as if no block had been skipped, and would send them
early. A run-time copy of the RTL under the build folder, with a message at
each skip and at each such write (not committed), showed 120 skips in the 232
burst runs and 2 in ``offgrid`` (to blocks 92 and 94), and not one such
write. The testbench has two carriers, and the case was not tried with
four. Coverage, mutants, gate-level simulation, equivalence and every stage
after synthesis were not run on the change.
