Senlis-IFMUX specification
==========================

Senlis-IFMUX carries up to four radio carriers over one digital IF composite
in each direction. In the uplink, carrier samples arrive on an AXI4-Stream
port, are interpolated by four in a polyphase filter, mixed to their
frequency-plan offsets by per-carrier NCOs, summed with saturation, and leave
as one complex composite at 15.36 Msps. In the downlink, the composite from
the IF converter passes a cable-tilt equalizer, is mixed down for each
carrier, decimated by four, and leaves on a second AXI4-Stream port. An LMS
engine trains the equalizer on captured head-end pilot tones. A register ring
on its own clock sets NCO words, enables, filter coefficients and equalizer
control.

The block is one flat hardened level, ``senlis_ifmux``, on sky130hd at a
76.8 MHz core clock. The RTL is hierarchical, one module per file, and is
synthesized with its hierarchy kept so that the floorplan scripts find units
by name. What is seen at the ports and registers is specified in the
interface specification, and the signals between units in the units page.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Target
   * - Core clock
     - 76.8 MHz (13.02 ns) at ss, 1.60 V, 100 C, setup uncertainty 0.4 ns
   * - Hold
     - 50 ps uncertainty, met at ss and ff
   * - Ring clock
     - 12.5 MHz (80 ns), asynchronous to the core
   * - Modes
     - ``func``, and ``shift`` with both clocks at 25 MHz
   * - Core clock tree
     - insertion delay at most 3.5 ns, skew at most 0.6 ns, macros included
   * - Port budgets in ``func``
     - ``ifc_*`` 5.2 ns, carrier streams 6.5 ns, ring 40 ns, input and output
   * - Outline
     - 1.25:1 rectangle at 44% utilization (cells, taps and macros over the
       core), fixed at RTL freeze
   * - Pin edges
     - ``ifc_*`` west, carrier streams east, clocks, resets, ring and test north
   * - Layers
     - signals on met1 to met4, grid on met4 and met5
   * - Static IR drop
     - at most 2.5% per rail, with 6 mW for each active SRAM
   * - Throughput
     - 3.84 Msps per carrier and direction, a composite sample every 5 cycles,
       no stalls
   * - Latency
     - equal for every carrier, at most 240 cycles in each direction, filter
       group delay included

Clocking and rates
------------------

The core clock is 20 times the carrier rate and 5 times the composite rate.
Every uplink unit runs from a frame of 20 cycles made of four composite slots
of 5 cycles, and every downlink unit from a slot timer that locks to
``ifc_dl_valid``. Carrier ``c`` owns slot ``c``. The downlink works in blocks
of 16 composite samples, which is 80 cycles and four outputs per carrier.

The ring clock is asynchronous to the core. Only ``config_sync`` crosses
between the two, with a four-phase handshake through two-stage synchronizers.
The transfer's request, address, data and apply snapshot are held stable
while the request is high, so they need no synchronizer of their own.

Both resets assert asynchronously and release through two-stage reset
synchronizers. The core reset is also synchronized into the ring domain,
where it clears the transfer, so that a core reset cancels a request instead
of leaving it to be carried out later. That copy asserts and releases on
``ring_clk`` edges only, so the ring node, which is on the ring reset, reads
the transfer's registers on timed paths. The transfer takes the request's
data at the edge where the node starts it and raises the request one edge
later from a register on the ring reset. A ring reset at any moment therefore
either stops the request or comes after its data are held. The node reads
the transfer's busy flag through a two-stage synchronizer.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Work
   * - Uplink ingress
     - ``ul_ingress``
     - Accepts one beat per carrier and frame in the carrier's slot, runs the
       frame counter
   * - Uplink filter
     - ``ul_filter``
     - Sweeps the 10 history words of every carrier in lockstep, each read
       used for the four phase coefficients of its tap
   * - Multiply array
     - ``mul_array``
     - Three complex-by-real lanes per carrier and four 40-bit accumulators,
       one instance per direction
   * - Uplink mixer
     - ``ul_mixer``
     - NCO up-mix with one complex multiplier, carrier sum, saturation,
       ``ifc_ul_*``
   * - NCO
     - ``nco``
     - One per direction, a 32-bit phase per carrier, quarter-wave table with
       linear interpolation
   * - Downlink front end
     - ``dl_front``
     - Registers ``ifc_dl_*`` and locks the slot timer
   * - Equalizer
     - ``dl_equalizer``
     - 8-tap complex FIR with two complex multipliers
   * - Pilot capture
     - ``pilot_capture``
     - Writes 256 composite samples into the capture buffer on command
   * - LMS trainer
     - ``lms_trainer``
     - Complex LMS over the captured record, one complex multiplier
   * - Downlink mixer
     - ``dl_mixer``
     - NCO down-mix with one complex multiplier
   * - Downlink filter
     - ``dl_filter``
     - Decimates by four in blocks of four outputs per carrier
   * - Downlink egress
     - ``dl_egress``
     - Egress buffer and ``dl_m_axis_*`` master
   * - Ring node and registers
     - ``ring_node``, ``ring_regs``
     - Byte frames addressed by position in the ring, staged registers
   * - Configuration transfer
     - ``config_sync``
     - Transfer into the core, applied registers, status, memory clear
   * - Wrappers
     - ``sram_256x32``, ``sram_512x32``, ``clock_gate``, ``sync_cell``,
       ``reset_sync``
     - Macros, clock gates, synchronizers

A 16 by 16 product with its carry-propagate adder takes about 12.6 ns at the
slow corner, so no product is completed in one cycle. Every multiplier forms
radix-4 Booth rows and reduces them to carry-save form, and the next stage adds
sum, carry and the accumulator. The equalizer uses the three-multiplier
complex product, which is exact in integers. Each mixer forms the real and the
imaginary part as one two-term Booth tree. The LMS trainer uses a single real
multiplier over 68 steps a sample, since training has no latency target.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Use
   * - ``u_ul_hist0``, ``u_ul_hist1``
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - Uplink history, carrier ``c`` in macro ``c`` mod 2, 128 words a carrier
   * - ``u_ul_coef``
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - Uplink prototype, 16 pages of 32 words, two coefficients a word
   * - ``u_dl_hist0``, ``u_dl_hist1``
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - Downlink history, as the uplink
   * - ``u_dl_coef``
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - Downlink prototype
   * - ``u_pilot``
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - 256 captured samples and the 256-sample reference
   * - ``u_egress``
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - Downlink egress, 128 samples a carrier

A macro's read data leaves after the falling edge and is registered at once
by the consumer, so each read path has half a cycle of wire. The uplink page
changes only at a frame boundary and the downlink page only at a block start,
so no output mixes two pages. Coefficients, the capture record and the
reference are not cleared by a reset.

Schedules and budgets
---------------------

Uplink
  All carriers are swept together once the last carrier's sample of the
  frame is in. Product ``n = 4j + p`` (tap ``j``, phase ``p``) goes to lane
  ``n`` mod 3 in sweep cycle ``n / 3``, so a sweep takes 14 cycles of the 20
  and uses the three lanes 67% of the time. Each history read serves four
  products. Since every carrier is computed at the same time, carrier ``c``'s
  outputs are held and handed to the mixer ``5c`` cycles after carrier 0's,
  which gives every carrier the same latency.

Downlink
  Decimation needs 40 history reads per output, which two ports per macro
  cannot supply. The filter therefore computes four consecutive outputs of a
  carrier together. Step ``s`` (0 to 51) of block ``b`` reads word
  ``16b + c - 39 + s`` of carrier ``c`` and uses it for taps
  ``39 - s + 4i`` of outputs ``4b + i``. These taps do not depend on the
  carrier, so all carriers step in lockstep and share one coefficient. Four
  shift registers, one per residue of the tap number, hold the last four
  coefficients of each class, so a sweep reads one new coefficient per step.
  A block needs 52 reads per carrier instead of 160. The sweep reads the
  oldest words first and never reads a word before it is written, so it runs
  ahead through the older words and then follows the arrivals. It ends a few
  cycles after the block's newest sample is written.

.. list-table::
   :header-rows: 1

   * - Resource, at four carriers
     - Demand
     - Capacity
     - Use
   * - Downlink history, each macro
     - 104 reads and 32 writes per 80 cycles
     - 160 port-cycles
     - 85%
   * - Downlink lanes
     - 832 products per 80 cycles
     - 12 lanes over 80 cycles
     - 87%
   * - Uplink lanes
     - 160 products per frame
     - 12 lanes over 20 cycles
     - 67%
   * - Mixers, each
     - 4 complex products per 5 cycles
     - 5
     - 80%
   * - Equalizer
     - 8 complex products per 5 cycles
     - 2 multipliers over 5 cycles
     - 80%

Latency
-------

The specification's limit is 240 cycles in each direction, equal for every
carrier. The design fixes both latencies exactly, since the head end aligns
remotes by them.

.. list-table::
   :header-rows: 1

   * - Cycles
     - Uplink
     - Downlink
   * - Slot wait and lockstep over the carriers
     - 15
     - 15
   * - Equalizer main tap
     -
     - 5
   * - Filter group delay (19.5 composite samples)
     - 97.5
     - 97.5
   * - Block collection, with the sweep overlapped
     -
     - 60
   * - Pipeline, mixer, egress and port registers
     - 29
     - 36
   * - Total
     - 141.5
     - 213.5

Latency is defined through the group delay. In the downlink, carrier ``c``
sees only every fourth tap, and its response peak moves with the input's
phase, so a peak search does not measure it. The testbench puts an impulse on
the composite sample that lands on centre tap 19 of one output of the
carrier, and another on the sample that lands on tap 20, and takes the
midpoint.

Resets and modes
----------------

The interface specification gives what each reset alone does. In short, a
core reset returns the core to its defaults and clears the histories, and
nothing is reloaded until you send apply again. A ring reset returns the ring
node and the staged registers to their defaults and leaves the core and its
traffic alone. The transfer between the two belongs to neither reset alone.
Its registers (the request, the held access and the apply snapshot) are
cleared only by the core reset, synchronized into the ring domain. The ring
node takes their busy flag through its own two-stage synchronizer, so a core
reset at any moment cancels the transfer, the core waits for the request to
fall, and the frame returns refused.

In ``shift``, both clocks run at 25 MHz, chains never cross domains, and
``test_mode`` opens every coarse clock gate and bypasses the reset
synchronizers. The register-level gates that synthesis adds open with
``scan_en``, so that their registers keep their enables in test mode.
The specification's port budgets bind only in ``func``. The ring ports have a
budget of their own in ``shift``, and ``ring_out_*`` is held at 0 while
``scan_en`` is 1.

Clock tree
----------

The core tree is rooted at the ``core_clk`` pin in the middle of the north
edge. An H-tree over the core needs about eight buffer levels and comes to
about 4.2 ns at the slow corner, above the 3.5 ns limit. The tree is a
fishbone instead: a trunk to the die centre, an east-west spine and
north-south ribs driven by large clock buffers. Each rib has its own spine
buffer beside the centre, so that no spine net drives more than one rib's
drivers. Coarse clock gates sit on each
filter half, the equalizer, the LMS trainer and each NCO, and synthesis adds
register-level gates only where no coarse gate drives, so no path crosses two
gates.

The sinks of each rib are cut into runs of at most 16 sinks within 200 um
along the rib. A run lies on one side of the rib and on one side of any macro
in its column, so that no leaf net is routed round a macro. Each run has its
own copy of its clock gate on the rib, or a clkbuf_4 tap where it has no gate, whose delay matches the gate's,
and a clkbuf_16 at its centre that drives its sinks. Before balancing, every
sink is therefore reached through the same five stages: trunk, spine, rib,
gate or tap, and run driver. A rib driver serves at most 24 gates and taps,
so a crowded rib gets more drivers beside it on the spine. Early branches are
delayed by clkbuf_2 cells ahead of their rib driver or their gate or tap,
chosen on a trial global route. No drive-1 cell and no delay cell is used on a
clock net.

Floorplan
---------

.. code-block:: text

              north: core_rst_n, test, scan | core_clk | ring
      +-----------------------------------------------------------+
  ifc_dl  dl_front ......                    | ...... dl_egress  dl_m_axis
      |  [u_pilot]     equalizer    ring,     dl_egress [u_egress]  |
      |                LMS, capture config                          |
      |  [u_dl_hist0]  DL mixer     UL filter         [u_ul_hist0] ingress  ul_s_axis
      |                DL NCO       mul_ul                          |
      |  [u_dl_hist1]  DL filter                       [u_ul_hist1]  |
      |                mul_dl                                       |
      |  [u_dl_coef]                                  [u_ul_coef]   |
  ifc_ul  UL mixer, UL NCO                                          |
      +-----------------------------------------------------------+

Downlink memories stand in a column near the west edge, where the composite
enters, and uplink memories in a column near the east edge, where the
carriers enter. Channels of at least 60 um separate the macros of a column,
because both ports are read and port 1's pins are on the side away from port
0. Each macro is mirrored so that its port 0 pins face the array.

The units are placed in regions that follow the data flow. The downlink
takes the west part of the span between the columns, north to south from the
``ifc_dl_*`` pins through the equalizer and mixer to the filter beside its
history and coefficient memories. The uplink takes the east part, from the
ingress beside ``u_ul_hist0`` through the filter to the mixer in the south
west, next to the ``ifc_ul_*`` pins. The boxes are derived from the macro
columns, so they follow the columns if a macro moves. The split between the
two directions lies 55% of the way from the west column to the east one,
since the downlink holds about 630,000 um2 of cells against the uplink's
360,000. Every region holds at least three times its cells' area, and the
floorplan stops if one holds less than twice.

.. list-table::
   :header-rows: 1

   * - Region
     - Units
     - Box (um)
   * - ``downlink_input``
     - ``u_dl_front``
     - 10 to 1006 by 2143 to 2255, above ``u_pilot``
   * - ``downlink_equalizer``
     - ``u_dl_equalizer``, ``u_pilot_capture``, ``u_lms_trainer``
     - 756 to 1479 by 1595 to 2255
   * - ``downlink_mixer``
     - ``u_dl_mixer``, ``u_nco_dl``
     - 756 to 1479 by 1198 to 1595
   * - ``downlink_filter``
     - ``u_dl_filter``, ``u_mul_dl``
     - 756 to 1479 by 294 to 1198
   * - ``downlink_output``
     - ``u_dl_egress``
     - 2071 to 2815 by 2143 to 2255 above ``u_egress``, and 1779 to 2071 by 1595 to 2255
   * - ``uplink_input``
     - ``u_ul_ingress``
     - 2571 to 2815 by 1198 to 1595, east of ``u_ul_hist0``
   * - ``uplink_filter``
     - ``u_ul_filter``, ``u_mul_ul``
     - 1479 to 2071 by 144 to 1595
   * - ``uplink_output``
     - ``u_ul_mixer``, ``u_nco_ul``
     - 756 to 1479 by 11 to 294, and 10 to 756 by 11 to 134 below ``u_dl_coef``
   * - ``ring``
     - ``u_ring_node``, ``u_ring_regs``, ``u_config_sync``
     - 1479 to 1779 by 1595 to 2255

The regions guide global placement and bind nothing. Each unit's cells are
moved from a first wirelength placement into the first box of their region,
in their own order, and the placer starts from there. The register on each
``ifc_*``, carrier stream and ring port is held 40 to 115 um inside its pin
until repair. A fence is not used, because the legalizer keeps every other
cell out of a region, even an inclusive one, and the clock and repair buffers
belong to no unit.

Each direction crosses the core once, at a registered bus. The uplink's
``ul_interp`` registers (32 bits) in ``u_ul_filter`` and the downlink's
``blk_*`` registers (51 bits) in ``u_dl_filter`` belong to no region and start
halfway between the regions they join.

Every bus is placed on the edge beside its unit, in the gap between the core
edge and the nearest macro.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins, in order
     - Span
   * - West
     - ``ifc_dl_valid``, ``ifc_dl_data[0:31]``, north to south
     - above ``u_pilot``
   * - West
     - ``ifc_ul_valid``, ``ifc_ul_data[0:31]``, north to south
     - below ``u_dl_coef``
   * - East
     - ``dl_m_axis_tvalid``, ``tready``, ``tdest``, ``tdata``, north to south
     - above ``u_egress``
   * - East
     - ``ul_s_axis_tvalid``, ``tready``, ``tdest``, ``tdata``, north to south
     - beside ``u_ul_hist0``
   * - North
     - ``core_rst_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``, west to east
     - from the west column to 20 um short of ``core_clk``
   * - North
     - ``core_clk``
     - the middle of the edge
   * - North
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``, ``ring_in_data``, ``ring_out_valid``, ``ring_out_data``, west to east
     - from 20 um past ``core_clk`` to the east side of the ring region

The SRAM address and control pins carry a 40 ps slew limit that no cell meets
over a channel's wire. They are driven from the nearest rows and listed as
macro pins in the sign-off configuration, with a run-time copy of the
Liberty view without that limit for the flow.

The outline was fixed at RTL freeze from the frozen netlist. Synthesis gives
113,944 cells of 796,119 um2 with every flip-flop counted at its scan
equivalent, and the eight macros take 1,901,004 um2. Taps take 1.64% of the
row area (a 0.46 um tap every 28 um of row). A core of area ``A`` then holds
the cells, the macros and the taps at 44% when
``A = (796,119 + 1,901,004 x (1 - 0.0164)) / (0.44 - 0.0164) = 6.29 mm2``.
At 1.25:1 and snapped to the 0.46 um site and the 2.72 um row, the core is
2,805.08 by 2,244.00 um (6,294,600 um2). A margin of 10.12 um at the sides
and 10.88 um at the top and bottom, whole sites and rows, gives a die of
2,825.32 by 2,265.76 um, or 6,401,497 um2. The flow takes these figures as
fixed from then on and reports the utilization that its netlist gives on
them.

Signals route on met1 to met4. The grid uses met4 vertical and met5
horizontal straps, with met5 straps over the macros to their met4 supply
pins. The supply enters at the met5 strap ends on the west and east edges.

Power grid
----------

Each supply has a met1 rail on every row edge, met4 straps in VPWR and VGND
pairs, and met5 straps that run from the west to the east die edge. The
supply enters at the met5 strap ends on those two edges and crosses up to
half the die on met5 before it turns down. The straps are pins over their
whole length, so that the block's abstract shows them to the top's router.
Each met4 strap connects to every met5 strap of its net, and through a
via stack to every met1 rail of its net that it crosses. The SRAMs' met4
supply pins connect to the met5 straps that cross them.

.. list-table::
   :header-rows: 1

   * - Strap
     - Width
     - Pitch
   * - met1 rail
     - 0.48 um
     - every row edge
   * - met4 pair
     - 1.6 um, 1.7 um apart
     - 138.5 um (21 pairs)
   * - met5
     - 3.2 um
     - 27.2 um, over the macros too

Current
~~~~~~~

The specification sets no power limit, so the grid is sized for 1.5 times
the power that sign-off measured on run ``clean_588489a`` (154.9 mW, with
6 mW for each SRAM), which leaves room for a busier workload and later
netlist changes. At 1.8 V, 232 mW gives 129 mA in each rail. Half of it is
drawn by the eight SRAMs, about 8 mA each. The logic takes 117 mW over the
4.39 mm2 of core outside the macros, which is 14.8 nA/um2 on average. In the
same run the densest 50 um tile drew 7.3 times the average, and the largest
single cell drew 250 uW (139 uA) after the same scaling.

Resistance and current limits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures are those of the kit's technology LEF for sky130_fd_sc_hd at the
nominal corner. Current limits are averages at 90 C.

.. list-table::
   :header-rows: 1

   * - Layer
     - Resistance
     - Current limit
   * - met1
     - 0.125 ohm/sq
     - 2.8 mA/um
   * - via, via2, via3
     - 4.5, 3.41, 3.41 ohm a cut
     - 0.29, 0.48, 0.48 mA a cut
   * - met4
     - 0.047 ohm/sq
     - 6.8 mA/um
   * - via4
     - 0.38 ohm a cut
     - 2.49 mA a cut
   * - met5
     - 0.0285 ohm/sq
     - 10.17 mA/um

Drop budget
~~~~~~~~~~~

The limit of 2.5% is 45 mV in each rail at 1.8 V. It is shared out as
below, and each estimate is for 232 mW. Sign-off feeds a net over all of its
pins, which with whole straps as pins leaves met5 out of the drop. The grid
is therefore also judged on a copy of the database pinned only at the strap
ends, as the run record Power grid describes.

.. list-table::
   :header-rows: 1

   * - Part
     - Share
     - Estimate
   * - met5 straps, edge to load
     - 30 mV
     - 6.7 mV
   * - met4 straps and via4
     - 2 mV
     - 0.2 mV
   * - met1 rails and via stacks
     - 4.5 mV
     - 1.9 mV
   * - Reserve
     - 8.5 mV
     -

met5
  A strap of width ``w`` at pitch ``p`` carries the current of a band ``p``
  high over the die's length ``L`` of 2,825 um and is fed at both ends, so
  the logic alone drops ``J p (0.0285 / w) L^2 / 8`` at its middle, 3.6 mV at
  3.2 um and 27.2 um. A strap that crosses a macro in each column also
  carries about 0.52 mA into each, about 500 um in from its edge, which adds
  2.3 mV at the middle, and a hot tile midway adds 0.8 mV.

  The width is set by via4 rather than by the drop. Where a strap first
  meets the ring of an outer SRAM, next to the feed, much of its current
  drops into the ring, which joins the straps over the macro. With 1.6 um
  straps that via has a single cut, and in the drop analysis of run ``grid``
  (clean_588489a's final database with 1.6 um straps) it carried 2.06 mA at
  154.9 mW, which is 3.1 mA at 232 mW, over the 2.49 mA limit. A 3.2 um
  strap gives two cuts at every crossing (run ``grid_met5``: 2.51 mA, so
  1.26 mA a cut, and 1.9 mA at 232 mW). met5 carries no signals, so the
  width costs no routing. The busiest strap end carried 2.6 mA in run
  ``grid_met5``, against 32.5 mA.

met4
  A met4 strap carries current only between two met5 straps of its net,
  27.2 um apart. Even in the hot tile it drops under 0.1 mV and carries
  0.2 mA, against 10.9 mA. Its width of 1.6 um is set by the via4 and the
  via stack, not by the current.

met1
  A rail feeds two rows (5.44 um of height) and is fed by the via stacks at
  the met4 straps of its net, a pitch ``P`` apart. It drops ``i r P^2 / 8``
  under a spread load of ``i`` per um and ``I r P / 4`` under a single cell
  of ``I`` midway, with ``r`` = 0.26 ohm/um. Its share of 4.5 mV allows
  ``P`` up to about 480 um in either case. The pitch is held under 140 um,
  which keeps the rail at about a quarter of its share (1.3 mV under the
  largest cell, 0.4 mV in the hot tile) and puts at least two pairs on
  every row beside the 1 kbyte SRAMs. A via stack (5, 4 and 4 cuts, 2.6 ohm)
  then carries at most 0.11 mA and drops 0.3 mV. The rail carries 0.11 mA
  at most, against 1.3 mA.

Every crossing of a met4 strap with a rail of its net keeps its via stack.
Leaving out every other stack would double the rail's span, as a wider
pitch does, but it would still block met4, and the strips beside the 2 kbyte
SRAMs are crossed by one pair only. The saving comes from the pitch instead.

Strap placement
~~~~~~~~~~~~~~~

The met4 pairs are placed by rule rather than at a fixed pitch. The outer
pairs stand about 15 um inside the core's west and east edges, in the 42 um
strips between the core edge and the outer macros' halos, and the pitch is
the largest that divides the span between them evenly and stays under
140 um. On the frozen outline that gives 138.5 um and 21 pairs, the first
from 24.3 to 29.2 um east. If an outer macro's halo comes within 20 um of
the core edge, the outer pairs no longer reach the rows beside it.
