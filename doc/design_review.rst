Design review
=============

The plan was reviewed before design work by reading it against the
requirements and working concrete cases through it. Each finding below came
with a failing case and was fixed in the plan or the specification. The last
column names the testbench run (``+test=NAME``) or the flow run that shows the
fix. Findings C1 to C5 come from a second reading of the plan and were
settled in the interface specification before the RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - The downlink block sweep needs about 70 cycles of lanes and at least
       52 cycles of history reads, but the first latency table gave it 14
       cycles, so downlink latency came to about 267.
     - The sweep reads the oldest words first and overlaps the block's
       arrivals. Downlink latency is fixed at 213.5 cycles.
     - ``workload`` (``dl_latency_cycles``), ``latency``
   * - R2
     - serious
     - A peak search on a downlink impulse reads a spread of 15 cycles between
       carriers, since carrier ``c`` sees only one tap phase.
     - Latency is defined through the group delay and measured with impulses
       that land on the two centre taps of the carrier's own phase.
     - ``latency`` (spread 0)
   * - R3
     - serious
     - After a core reset the ports reopened before the configuration was
       reloaded, and carriers ran at a default NCO word of 0 Hz.
     - A core reset returns the applied registers to their defaults with
       every carrier disabled. Nothing is reloaded until the host applies.
     - ``core_reset``
   * - R4
     - serious
     - A ring reset during a transfer cleared its address and data, and the
       core wrote 0 to the enables.
     - The transfer keeps request, address and data through a ring reset.
     - ``ring_reset``
   * - R5
     - serious
     - A coefficient load sent during a core reset lost words without notice.
     - A write bound for the core during its reset, its clear or a busy
       transfer is refused and sets ``REFUSED``.
     - ``apply_reset``
   * - R6
     - serious
     - A ring reset released in mid-frame made the parser take a data byte
       as a frame header.
     - After reset the node waits for ``ring_in_valid`` low before parsing.
       Short frames are discarded.
     - ``ring_reset``
   * - R7
     - serious
     - A ring reset followed by a core reset reloaded register defaults and
       stopped traffic with no apply sent.
     - The core reloads nothing. Reads of applied values return the core's
       copy.
     - ``apply_reset``
   * - R8
     - serious
     - An H-tree from the north pin needs about eight buffer levels, about
       4.2 ns at ss, against 3.5 ns.
     - Fishbone tree with one clock gate level on any path, estimated stage
       by stage from the Liberty.
     - ``make clock-tree`` on each routed run. Met on the closing run
       run28, 3.365 ns and 0.523 ns skew (runs/fourteenth_pass.rst), by the
       ECO's pads and balance on the routed database. The tree stage alone
       still misses (K1 and K2 below)
   * - R9
     - serious
     - 72 real multipliers need 0.56 to 0.75 mm2 of cells, not 0.45 mm2.
     - Three-multiplier complex products, ``CARRIERS`` set from the first
       synthesis.
     - First synthesis at each ``CARRIERS`` value, recorded in runs/
   * - R10
     - serious
     - In ``shift`` a 40 ns ring budget at 25 MHz left about -1.3 ns on
       ``ring_out_*``.
     - Port budgets bind in ``func`` only. The ring ports have their own
       ``shift`` budget, and ``ring_out_*`` is held while ``scan_en`` is 1.
     - Sign-off ``slack`` in ``shift`` at ss, tt and ff. On the closing run
       run28 every ``shift`` item passed: setup +0.240 ns at ss, hold
       +0.202, +0.083 and +0.063 ns at ss, tt and ff
       (runs/fourteenth_pass.rst)
   * - R11
     - minor
     - A page switch at a frame boundary fell inside a downlink block.
     - The downlink page switches at a block start.
     - ``pages``
   * - R12
     - minor
     - At ``CARRIERS`` = 2 one history macro of each direction held no
       carrier.
     - Carrier ``c`` goes to history macro ``c`` mod 2.
     - ``workload``
   * - R13
     - minor
     - A core reset lost the trained taps with no way to restore them.
     - Taps return to flat on a core reset, are readable and writable, and
       the reset sets a status bit.
     - ``lms``
   * - R14
     - minor
     - Taps raise utilization by about 1.6 points over a count without them.
     - Utilization counts cells, taps and macros.
     - Floorplan check in CI
   * - R15
     - minor
     - Port 1 address pins on a macro's outer side are too far from any row
       to meet their 40 ps slew limit.
     - Drive them from the nearest rows and list them as macro pins.
     - Sign-off electrical check
   * - C1
     - serious
     - Capture starts at an arbitrary point of the pilot, so LMS trains the
       equalizer to add delay. Six samples of offset move the main tap to
       index 7 and downlink latency to 243 cycles, and the host cannot see the
       record.
     - The capture record is readable over the ring, the capture response
       gives the first sample's number, and the host loads a reference aligned
       to the record for a main tap at index 1.
     - ``lms``
   * - C2
     - serious
     - With a free-running frame, uplink latency depends on when the source
       sends and differs by up to 12 cycles between carriers, and moves after
       each core reset.
     - The frame phase is taken from the first beat offered after a reset.
       ``ul_s_axis_tready`` is high only in the first cycle of each slot, the
       carrier order is fixed, and beats of disabled carriers are accepted and
       discarded.
     - ``ul_source``
   * - C3
     - serious
     - After a 40-cycle stall the egress backlog never drains, since beats
       leave at the rate they arrive, so latency stays 40 cycles higher until
       the next reset, and the plan has no overflow rule.
     - Waiting beats leave back to back until none waits, then the schedule
       resumes. On overflow the oldest sample of every carrier is dropped and
       a sticky bit is set.
     - ``backpressure``
   * - C4
     - serious
     - A ring reset while an apply waits for the frame boundary returned the
       staged registers to defaults, and the core then copied the defaults and
       disabled every carrier.
     - An apply copies the staged set into registers of the transfer, which
       a ring reset does not clear. The core copies from them.
     - ``ring_reset``
   * - C5
     - serious
     - A core reset alone returned the core side of the handshake to idle
       while the ring side still requested, so the old transfer was carried
       out again after the reset.
     - The core reset, synchronized into the ring domain, clears the
       transfer. The core accepts no request until it has seen the request
       low, and the cancelled frame returns refused.
     - ``core_reset``, ``apply_reset``

No requirement was eased by the review.

Closure findings
----------------

The findings below came from failing runs, from sign-off misses and from a
review of the clock tree section, after the first routed runs. Rows K1 to K7
come from that review, which was given only the requirements and the section.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - F1
     - serious
     - After a strobe 3 cycles early, the equalizer restarted its steps and
       dropped the last steps of the sample before it.
     - A sample that comes during the four issue cycles waits for the one
       before it.
     - ``offgrid`` (relocks at samples 327, 482, 649, 883, 1074 and 1283),
       ``make early-strobe``
   * - F2
     - serious
     - In a burst of strobes one cycle apart the downlink mixer's queue of
       runs saturated at 7 and the carrier's phase stayed a step behind.
     - The phases step once for every sample, skipped or not, and a waiting
       sample that a newer strobe replaces is skipped.
     - ``offgrid`` (46 strobes one cycle apart), ``make strobe-burst``
   * - F3
     - serious
     - After a burst with two block starts in it, the downlink filter ran a
       block behind the new grid for good.
     - A sweep that starts late skips to the block after the one that holds
       the newest sample.
     - ``make burst-sweep`` (232 burst ends and spacings)
   * - F4
     - serious
     - The rule "outputs match from the third block after a relock"
       contradicted the outputs' sample span: for a relock late in its block
       the third block's first outputs reach back into the burst.
     - Defined outputs follow from each output's samples ``4m + c - 46`` to
       ``4m + c``. They start by the fourth block after the relock's block.
     - ``offgrid`` (checked and left-out counts at each relock)
   * - F5
     - serious
     - The ring node read ``xfer_busy``, which the core reset clears
       asynchronously, so the bit could go metastable at a core reset.
     - ``xfer_busy`` reaches the ring node through its own two-stage
       synchronizer.
     - ``apply_reset`` (core reset pulses at eight phases of ``ring_clk``),
       sign-off ``crossings``
   * - F6
     - minor
     - ``xfer_done``, ``xfer_status`` and ``xfer_rdata`` cross from the core
       reset in the same way, read only while ``xfer_done`` is high, and
       ``xfer_start`` enters ``config_sync`` from the ring reset without a
       synchronizer.
     - The transfer's reset in the ring domain asserts and releases on
       ``ring_clk`` edges, so the node reads those registers on timed paths.
       The transfer holds the request's data at the start edge and raises
       ``request`` one edge later from ``start_seen``, which is on the ring
       reset. The ring half enters a core reset two or three ring edges after
       the core half, and ``resp_status`` and ``resp_data`` have no reset, so
       a ring edge in between takes the answer that the core gave. The
       core's request synchronizer resets high, so after a core reset
       shorter than a ring cycle the core waits until the ring half drops the
       cut request and never rewrites the response under it.
     - ``make reset-crossings`` (registers that take data from another
       reset, on one clock or from the other clock), ``reset_answer``
   * - F7
     - serious
     - The placer put the logic in one blob west of the centre. The
       ``ul_s_axis_tdest`` path to ``u_ul_ingress`` ran 2.97 mm through 17
       buffers and missed setup by 0.255 ns.
     - Unit regions from the data flow seed global placement, each bus faces
       its unit, and placement is timing-driven.
     - Placement report (port paths), sign-off ``slack``
   * - F8
     - serious
     - The balance step sized branch heads down to clkbuf_1 and sdlclkp_1,
       against the cell rule for clock nets.
     - Balancing adds clkbuf_2 cells only.
     - ``make check-final`` (clock net section)
   * - F9
     - minor
     - The grid was the stock pattern, and the drop analysis fed every met5
       strap along its length, so met5 carried no current.
     - Straps derived from the current and the drop budget. The analysis is
       fed at the strap ends.
     - Sign-off ``ir``
   * - F10
     - serious
     - The 200 worst paths read 5.21% slower at global route than extracted,
       while the layer R and C agreed within 3%.
     - The estimate's pin stubs, which detailed routing never builds, are
       taken out by a met1 factor of 0.593.
     - ``make correlation``
   * - F11
     - serious
     - 4,408 pins broke the slew limit after routing, with no repair after
       global routing. SRAM read data drove up to 127.6 fF.
     - Repair with margins after the tree and on the global routes, and a
       buffer beside each SRAM read-data pin.
     - Sign-off ``electrical``
   * - F12
     - serious
     - The ECO routed the whole block again, which moved an untouched path
       to -0.217 ns, and left 4 antenna nets after one round. Its
       incremental global route had taken up about 5,000 untouched nets
       through overflowed gcells, and routing only the changed nets then
       left 9,715 violations against the kept wires (run ``eco3``).
     - Sizing first, unchanged cells locked, three antenna rounds. The
       incremental global route accepts the overflow, so every untouched net
       keeps its guides, and the detailed route then routes the whole block
       from them in one round.
     - ``make eco``
   * - F13
     - serious
     - Sign-off found 725 pins over the 0.5 ns slew limit after repair at
       global route. Their nets run up to five times their half-perimeter
       (``dl_page[0]``: 1,369 um routed, 281 um of bounding box), all in one
       area of 72% cell utilization west of the centre, where
       ``u_config_sync`` has 57,700 um2 of its cells. The guides already hold
       the detours, but the resizer judges a net by its Steiner estimate and
       leaves them (run ``clean_c99f0a7``).
     - The ECO sizes or buffers every driver by the slew that STA reads on
       the extraction (``eco_slew.tcl``). The congestion itself is open:
       spreading ``u_config_sync`` or holding it in its ring region was not
       tried.
     - Sign-off ``electrical``
   * - F14
     - serious
     - The ECO of run clean_f7e89e4 stopped at its first step: the clock
       balance step traces the tree by its cells' names and did not know the
       per-rib spine buffers of commit caa88c7.
     - The trace takes the per-rib spine buffers (commit 1a35961).
     - ``make eco-clock-trial`` on run clean_f7e89e4's sign-off extraction
       (the trace then found 1,455 tree cells and 8,065 sinks); the ECO of
       ``make signoff`` on run clean_dd7dc92 traced the same tree and ran to
       its end
   * - F15
     - serious
     - The ECO of run clean_dd7dc92 ended at setup -1.857 ns, with 287 slew
       and 6 capacitance misses. ``repair_design`` had put clkbuf_1
       repeaters on long wires, because the ECO's session reads the
       extraction and the resizer has no estimate for the nets that it makes
       (EST-0027). Once routed, ``wire70650`` drove 251 fF at a slew of
       4.6 ns.
     - Every net whose pins changed since the SPEF was read gets a pi model
       from its pins before the extracted slew repair, which then sizes or
       buffers the repeaters (commits 8d7a3f8, cffd478).
     - Sign-off ``slack`` and ``electrical`` on run eco_cffd478
   * - F16
     - serious
     - All 126 clock pins over 150 ps at tt lie on nine ``u_config_sync``
       runs of rib 2, each of 12 to 16 sinks over 257 to 302 um, driven by a
       clkbuf_16 already. The tree stage cuts runs by count and span, not by
       the slew at their far end, so sizing cannot mend them.
     - The ECO cuts each such run in two and gives the far half its own
       clkbuf_16 (commit 022da43). The tree stage still cuts by count and
       span.
     - Sign-off ``clocks`` on run eco_cffd478
   * - F17
     - serious
     - The ECO read the constraints before the extraction. Their port
       budgets count from the register nearest the mean clock arrival, which
       the constraints pick as they are read, so with no wire parasitics the
       ECO timed the ports from another register than sign-off does. It
       read +0.005 ns of hold on run eco_cffd478 where sign-off found
       -0.029 ns at tt on the ``ifc_dl_data`` port paths, and -0.180 ns on
       clean_dd7dc92's final database where sign-off of clean_f7e89e4 found
       -0.007 ns.
     - The ECO reads the constraints after the three SPEF files (commit
       fc2248d). On the same final database it now reads -0.008 ns.
     - Sign-off ``slack`` (hold) on the ECO's variant
   * - F18
     - serious
     - The SRAM read net of ``u_egress/macro`` ``dout1[8]`` carried 41.1 fF
       against the pin's 27.56 fF on runs clean_dd7dc92 and eco_cffd478,
       although its read buffer stands 16 um from the pin. The global route
       sent it 248 um west along the channel above the macro, where long
       nets run on met1 and met3, and back; the detailed route follows the
       guide. The other 31 read nets of the macro go straight up.
     - Before the first round's route of the whole block, the ECO gives a
       dont_touch net from a macro output whose guide spans over 100 um more
       than its pins one guide over its pins' gcells on li1 to met4 (commit
       35f7706). The channel's through traffic itself is open.
     - Sign-off ``electrical`` (capacitance)
   * - F19
     - serious
     - The ECO repaired once, on the extraction of the flow's route, and then
       routed the whole block again. That route made new misses that no step
       read: 150 pins over the slew limit at ss and 20 clock pins over 150 ps
       at tt on run eco_cffd478, after 16 and 0 at the ECO's last estimate.
     - A second round repairs on the extraction of the first round's route:
       slew (from commit d9b473f by the extracted repair alone, without
       ``repair_design``), hold, setup if worse, backbone nets and clock runs
       over their limits. It routes the changed nets only and falls back to
       a route of the whole block should that leave violations (commit
       fc2248d, ``ECO_ROUNDS`` 2). The balance and the split hold the sinks
       to 140 ps in the first round, inside the 150 ps limit. On run
       eco_d18c2e1 the second round's route of 664 nets reached 0
       violations, and the clock and capacitance misses were gone; the slew
       misses of four SRAM read address nets remained (runs/seventh_pass.rst).
     - Sign-off ``electrical`` and ``clocks`` on the ECO's variant
   * - F20
     - serious
     - Four SRAM read address nets of ``u_dl_hist0`` and ``u_dl_hist1``
       (``addr1``) carry 45 to 61 antenna diodes each, all by the macro pin.
       The flow's antenna repair at global route put them there: it inserted
       3,486 diodes in five iterations on clean_dd7dc92, and warned once that
       it could not repair a net that had diodes already (GRT-0243). How many
       iterations added to these four nets was not read. About 550 um from
       their drivers, these nets carried
       208 to 222 fF and 0.70 to 0.75 ns of slew at ss on run eco_d18c2e1,
       221 of its 238 slew misses.
     - Open. A buffer by each SRAM input pin whose net is long would take
       the long wire, and the reason for the diodes, off the macro pin; it
       was not tried. From commit d9b473f the ECO's second round repairs
       these nets on their extraction.
     - Sign-off ``electrical`` (slew)
   * - F21
     - serious
     - The ECO's later round repairs slew on the extraction, but places its
       new buffers by an estimate from each new net's half-perimeter, with a
       10% margin under the limit. On run clean_246d5f9 the second round's
       buffers passed that estimate, and 8 pins on five nets routed over the
       limit; a third round (run round3_246d5f9) passed its estimate again and
       left 6 pins on three nets. Their routes read 1.21 to 1.31 times the
       estimated wire capacitance. Over 14,596 routed nets of 2 to 6 pins and
       50 to 400 um, the ratio is 1.03 in the median and 1.37 to 1.39 at the
       95th percentile.
     - The estimate takes a new net at 1.4 times its half-perimeter, in
       resistance and capacitance (commit 2943646). Its effect on a third
       round is in runs/seventh_pass.rst; no clean run has it yet.
     - Sign-off ``electrical`` (slew)
   * - F22
     - serious
     - The correlation's estimate on the ECO's database was made from the
       guides the database kept, which after the ECO's rounds reach no pin
       of the clock trunk and only some pins of 21,402 nets. The estimate
       left those wires out, and the 200 worst paths read -12.28% on run
       clean_246d5f9.
     - The estimated step routes its own copy of the final database globally
       again without its wires, and fails on a partly annotated driver or
       one that the extraction annotated. On clean_246d5f9's databases the
       paths read +2.22% (run corr_reroute, runs/correlation_paths.rst).
     - ``make correlation``
   * - F23
     - serious
     - After the ECO, 65 ungated port-register flip-flops of ``u_ul_ingress``
       and ``u_dl_egress`` and two SRAM clock pins arrive before the 0.6 ns
       window that ends at the latest sink, which holds the other 7,998 sinks
       on run clean_246d5f9. The balance, by swapping masters, does not
       delay them.
     - The ECO pads the early branches with clkbuf_2 cells before its
       balance, two rounds (``ECO_CLOCK_PAD_ROUNDS``, commit 70bb178). The
       parent net keeps its extraction and only the pad's own net is
       estimated. A later round whose routed tree lies within 0.03 ns of the
       limits pads and balances again, and takes out the tree stage's pads
       where a late branch carries them (commits 382fb78 and 60675e9, F32).
       On the closing run run28 ``make clock-tree`` passed on sign-off's
       extraction at 2.842 to 3.365 ns, a skew of 0.523 ns, and sign-off's
       port-register skew read 0.268 ns (runs/fourteenth_pass.rst).
     - ``make clock-tree``, sign-off ``clocks``, run28
   * - F24
     - serious
     - A later ECO round's detailed route that stopped on a pin without
       access point (DRT-1231) was run again in the same session, and that
       route began from the stopped one's violations and never lowered them
       (2,534 and 1,070 on run clean_00a4557), so each such round routed the
       whole block again, about 50 minutes. The router keeps its copy of the
       block within a session.
     - The round writes its database, guides and changed cells and goes on
       in a new session (``eco_resume.tcl``, ``make eco-resume``, commit
       6f148ac); a later route that leaves violations first clears the nets
       that they name (23bc468). On run clean_7d1395d the second round's
       route stopped so, and the new session routed its changed nets from
       3,839 violations to 0 in about six minutes.
     - ``make eco-resume-probe``, run clean_7d1395d
   * - F25
     - minor
     - The ECO spends setup slack that the correlation's stage margin at
       global route counts on: on run clean_7d1395d the flow's extraction
       read +0.258 ns, the first round's slew repair took it to +0.149 ns,
       and sign-off read +0.141 ns, 0.024 ns under the global-route WNS less
       its 0.10 ns margin (+0.165 ns). The ECO's setup repair aims at a
       margin of 0.05 ns only.
     - The ECO's setup repair aims at the best of the flow's stage WNS less
       their margins, plus 0.03 ns (0.195 ns on clean_7d1395d's flow), and a
       later round repairs when the extraction reads under that aim
       (commit 70bb178). On the closing run run28 the aim was +0.212 ns
       (placement's +0.682 ns less 0.50 ns, plus 0.03 ns), sign-off read
       +0.231 ns, and ``make correlation`` passed with every stage's WNS
       less its margin at or under that (runs/fourteenth_pass.rst).
     - ``make correlation``, run28
   * - F26
     - minor
     - The clock tree's cells are FIRM, and the ECO's legalization moves
       only PLACED cells. A tree cell that the balance sized up stayed
       where it was: in trial_pad's first attempt
       ``clk_fishbone_rib2_north_2``, taken from clkbuf_8 back to
       clkbuf_16, overlapped ``clk_fishbone_delay_9`` and the legalizer
       stopped (DPL-0033). The first rounds before had only sized tree cells
       down.
     - A changed FIRM cell is legalized as PLACED and made FIRM again after
       (commit 398a2e6); trial_pad then legalized 13 such cells.
     - trial_pad
   * - F27
     - serious
     - The ECO's slew repair in a later round works on estimates of the
       nets it changes, and its route can take them past the limit. On run
       eco_382fb78 the third, fourth and fifth rounds each left 2 or 3 pins
       over 0.5 ns at ss (0.506 to 0.534 ns) after their routes, where the
       estimate had put every pin under 0.45 ns: a buffer at the end of
       repeater ``wire70650``'s long net, moved each round to the next
       buffer's place, and ``u_nco_ul/_6214_`` (a2111oi_4 at its largest
       size, 0.392 ns at its input), which stayed at 0.513 ns with its
       buffer 13 um away. Sign-off of the fourth round failed
       ``electrical`` on these 3 pins.
     - Commits 4764dbd and 63333af estimate a split net with the detour
       that its extraction shows, try a buffer beside a weak driver and
       every distance on a repeater chain, and speed up the slowest input
       of a driver at its largest size. The fifth round, with the first
       two only, left 3 pins over again; the sixth, with all four, left
       none, and sign-off of run eco_382fb78_r6 passed ``electrical`` (19
       of 19). The closing run run28 used these rules from its first
       round. Its fourth round's route left 0 slew pins, its fifth round
       found nothing to repair, and sign-off passed ``electrical`` (19 of
       19; runs/fourteenth_pass.rst).
     - Sign-off ``electrical`` (slew), eco_382fb78_r6, run28
   * - F28
     - serious
     - The egress buffer picked the next carrier in round robin. After a
       stall during which an apply enabled a second carrier, the new
       carrier's beats left between beats of the first carrier that had
       fallen due long before them. A carrier disabled and enabled again
       during a stall holds a gap in its queue, and counting on from its
       oldest beat gave its newer beats output numbers that were too low.
     - ``dl_egress`` keeps the block of every queue slot and from it the
       output number of each carrier's oldest waiting beat, and reads from
       the carrier whose beat fell due first, by output number and then by
       carrier.
     - ``due_order``, ``due_reenable``, ``gap_drain``, ``make four-carriers``
   * - F29
     - serious
     - The egress buffer issued no read in a cycle in which a block output
       overflowed, and the drain after an overflow had one idle cycle with
       beats waiting.
     - A carrier whose oldest beat is discarded in that cycle is read from
       the entry after its head, so a read is issued in every such cycle.
     - ``overflow_drain``, ``make four-carriers``
   * - F30
     - serious
     - At four carriers, an ``eq_valid`` four cycles after the one before
       changed ``beat_k`` and ``beat_enable`` under the last carrier's partial
       stage, so its beat went to the next sample's history word.
     - The sample number and enable travel with the products into the
       partial stage.
     - ``early_sweep`` in ``make four-carriers``
   * - F31
     - serious
     - The trainer wrote its eight taps into the shadow set one every other
       cycle. An apply whose block began during the write-out made taps of
       both sets active.
     - ``config_sync`` gathers the trained taps and writes all eight into the
       shadow set in the cycle of ``train_done_evt``.
     - ``train_apply``
   * - F32
     - serious
     - The ECO's balance took out a tree-stage pad only where every sink
       below it lay after the latest aim. With the mended RTL the latest
       sinks (``u_mul_ul`` ``acc``, 3.529 ns at ss on run run12's first
       round) lay under rib 4 south 1 behind five pads while other sinks of
       that rib lay before the aim, and round 2's balance ended at 3.522 ns
       by prediction, over the specification's 3.5 ns.
     - A pad comes out where the latest sink below it lies after the aim and
       its earliest sink, less the pad's delay, stays in the window, unless a
       port register would go further from the mean than its aim (commit
       60675e9).
     - ``make eco-clock-trial`` trial_r1_unpad (2.990 to 3.381 ns, skew
       0.392 ns, predicted). On the closing run run28 no balance took a pad
       out: the first round added 7 pads, took out none and predicted 2.819
       to 3.369 ns, and no later round came within 0.03 ns of the limits,
       so no routed run has used the removal yet
   * - F33
     - minor
     - The ECO's first-round route of the whole block held 1 or 2
       violations from iteration 28 to iteration 52 on run run12, 48 of its
       113 minutes, its last iterations on one thread.
     - Not fixed. Each route runs the router's 64 iterations (a cap of 30
       left 5 violations on run12, and the route after clearing their 10
       nets held 6). The nets of violations that a route leaves are cleared
       and routed again in every round, the first included. On the closing
       run run28 the first round's route of the whole block reached 0
       violations at iteration 8, and every later route ended at 0.
     - run12 at 4bf48d2 (the cap and the clearing, stopped); run28's ECO
   * - K1
     - serious
     - No backbone net can be a single stage within the 150 ps slew limit:
       the trunk is about 181 fF and a full rib with 24 loads about 262 fF.
     - Open in the tree stage. The ECO repeats a backbone net over the
       0.5 ns electrical limit at ss whose loads sit together far from its
       driver, with a clkbuf_16 halfway (commit fc2248d): on clean_dd7dc92's
       final database ``clk_fishbone_spine_west_rib0`` (0.826 ns, its rib 0
       heads 1,195 um away) and ``clk_fishbone_spine_west_rib2`` (0.531 ns,
       522 um). Repeaters at a stated pitch in the tree stage are proposed.
     - ``make clock-tree``, sign-off ``clocks`` and ``electrical``
   * - K2
     - serious
     - Once repeated, the path to a south corner comes to 3.7 to 4.5 ns
       against 3.5 ns.
     - Open. Gates driving runs of 8 sinks directly and express backbone
       nets are proposed.
     - ``make clock-tree``
   * - K3
     - serious
     - One clock pin of each SRAM lies on the core-edge side of its column,
       450 to 654 um from the inner runs.
     - Open. A run of its own for each outer pin is proposed.
     - ``make clock-tree``
   * - K4
     - serious
     - The spine crosses the macro columns through 60 um channels that the
       macros' own pins fill, so it detours.
     - Open. A gap at the spine's height with reserved tracks is proposed.
     - ``make clock-branches``
   * - K5
     - serious
     - The clkbuf_8 taps ran 84 ps ahead of the sdlclkp_4 gates at ss, and
       each clkbuf_2 pad is a step of about 0.28 ns.
     - Taps are clkbuf_4, within 53 ps of the gate. The step is open.
     - ``make clock-tree``
   * - K6
     - minor
     - At ff a direct scan hop between runs can miss hold by about 0.15 ns.
     - Hold repair at every corner after the tree and after global routing.
     - Sign-off ``slack`` (hold)
   * - K7
     - minor
     - The backbone's non-default rule is taken off before global routing,
       so the backbone routes as signal nets.
     - Open.
     - ``make clock-branches``

Clock balance by sizing
-----------------------

The ECO's clock balance step swaps masters on the core_clk tree only, so it
can neither add nor remove a cell. Each swap is tried in STA on the loaded
extraction and kept only if it holds the measures that sign-off and
``make clock-tree`` apply:

.. list-table:: Guards of the clock balance step
   :header-rows: 1

   * - Measure
     - Pins
     - Guard
   * - Clock slew at tt
     - Register and macro clock pins
     - 150 ps, or no worse where a pin is over already
   * - Slew at ss
     - Every clock pin, antenna diodes included
     - 0.5 ns less a 5% margin, or no worse where a pin is over already
   * - Distance from the register mean at ss
     - The 179 port registers
     - 0.45 ns, or no further than at the start of the batch

The port registers are found as sign-off's func audit finds them, with
test_mode and scan_en held at 0, and the mean leaves the SRAM clock pins out.
Tree pins other than sinks are not held at tt, so a rib driver can be sized
down where only its own net is over 150 ps.

On run clean_c99f0a7 (the final database of commit c99f0a7 with its sign-off
extraction) the step still cannot bring the tree within its limits, for two
reasons that lie in the tree's structure.

The latest sinks sit on rib 2, behind two or three clkbuf_2 pads that the
balance step hung on ``clk_fishbone_spine_west_inner``. That spine driver is a
clkbuf_16 with 18 pad loads on 334 fF of wire, so its output slew is 0.56 ns
at ss, and each pad behind it takes 0.42 to 0.49 ns. The spine driver has no
larger master, and a larger pad is slower behind that slew (clkbuf_4 +0.065 ns,
clkbuf_16 +0.034 ns on ``clk_fishbone_delay_4``). The rib drivers, gates and run
drivers of rib 2 are at their largest masters already.

The earliest sinks hang on ``clk_fishbone_rib7_north`` (an SRAM clock pin at
2.609 ns and the u_ul_ingress beat_data registers from 2.622 ns). A clkbuf_8
there would delay the branch by 0.30 to 0.33 ns, but it raises the slew on its
net at ss from 0.447 to 0.731 ns, over the 0.5 ns electrical limit. Smaller
run drivers below it would delay the beat_data registers by 0.10 to 0.24 ns,
but they raise those registers' clock slew at tt to between 0.17 and 0.36 ns.
The swaps that stay within the guards move the branch by about 0.03 ns.

.. list-table:: Sizing alone on run clean_c99f0a7, predicted
   :header-rows: 1

   * - Figure
     - Limit
     - Before
     - After 248 swaps
   * - Latest core_clk sink at ss
     - 3.5 ns
     - 3.615 ns
     - 3.607 ns
   * - Skew at ss
     - 0.6 ns
     - 1.006 ns
     - 0.970 ns
   * - Port register distance from the mean at ss
     - 0.5 ns
     - 0.502 ns
     - 0.483 ns
   * - Register clock pins over 150 ps at tt
     - none
     - 99 of 8,049
     - 99 of 8,049
   * - Clock pins over 0.5 ns at ss
     - none
     - 24 of 9,568
     - 24 of 9,568
   * - Hold WNS at ff and tt
     - 0
     - 0.061 and 0.064 ns
     - 0.061 and 0.064 ns

The spine's load must come down before sizing can close the tree: the rib 2
pads should hang on the rib drivers' inputs in one chain for each rib, or the
spine should be split. This is a part of K1 that the ECO cannot reach. From
commit caa88c7 each rib has its own spine buffer.
