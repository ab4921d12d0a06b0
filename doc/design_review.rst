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
     - Clock tree estimate and the clock tree run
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
     - Sign-off timing in ``shift`` at both corners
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
