Senlis-IFMUX interface
======================

This document specifies what you see at the ports and in the registers of
``senlis_ifmux``. It is written so that the block can be verified from it
alone. Every cycle count refers to ``core_clk`` unless the ring clock is named.
The reference model in ``model/`` implements the arithmetic and the sample
alignment given here.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Use
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 76.8 MHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core reset, asserted low
   * - ``ring_clk``
     - in
     - 1
     -
     - Ring clock, 12.5 MHz, asynchronous to the core
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - Ring reset, asserted low
   * - ``ring_in_data``, ``ring_in_valid``
     - in
     - 8, 1
     - ring
     - Ring bytes from the previous node
   * - ``ring_out_data``, ``ring_out_valid``
     - out
     - 8, 1
     - ring
     - Ring bytes to the next node
   * - ``ifc_ul_data``, ``ifc_ul_valid``
     - out
     - 32, 1
     - core
     - Uplink composite to the IF converter
   * - ``ifc_dl_data``, ``ifc_dl_valid``
     - in
     - 32, 1
     - core
     - Downlink composite from the IF converter
   * - ``ul_s_axis_tdata``, ``ul_s_axis_tdest``, ``ul_s_axis_tvalid``
     - in
     - 32, 2, 1
     - core
     - Uplink carrier samples
   * - ``ul_s_axis_tready``
     - out
     - 1
     - core
     -
   * - ``dl_m_axis_tdata``, ``dl_m_axis_tdest``, ``dl_m_axis_tvalid``
     - out
     - 32, 2, 1
     - core
     - Downlink carrier samples
   * - ``dl_m_axis_tready``
     - in
     - 1
     - core
     -
   * - ``test_mode``, ``scan_en``
     - in
     - 1, 1
     -
     - Test controls, 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 17, 17
     -
     - Scan chains 0 to 15 on ``core_clk``, chain 16 on ``ring_clk``

Every sample word carries I in bits 31:16 and Q in bits 15:0, each a 16-bit
two's complement number. ``scan_out`` is tied low in the RTL and is driven by
the chains once scan is inserted.

Sample rates and frames
-----------------------

``CARRIERS`` sets the number of carriers in each direction (2 to 4). Each
carrier runs at 3.84 Msps, one sample every 20 cycles. The composite runs at
15.36 Msps, one sample every 5 cycles.

The uplink runs on a frame of 20 cycles, numbered τ = 0 to 19, made of four
slots of 5 cycles. Carrier ``c`` owns slot ``c``, which starts at τ = 5c. The
frame counter starts when the first uplink beat is offered after a core reset
(below) and then runs freely. Frame numbers count from 0 at that first frame.

The downlink runs on a slot timer that locks to ``ifc_dl_valid``. Composite
samples are numbered ``k`` from 0 at the first strobe after a core reset. A
downlink block is 16 composite samples, block ``b`` holding samples 16b to
16b + 15.

Uplink carrier port
-------------------

``ul_s_axis_tready`` is driven from a register. While the core is in reset or
clearing its memories it is 0. After that it is 1 until the first beat is
offered. The cycle in which ``ul_s_axis_tvalid`` is first 1 accepts that beat
and becomes τ = 5 × ``ul_s_axis_tdest`` of frame 0. From then on
``ul_s_axis_tready`` is 1 exactly in the first cycle of every slot (τ = 0, 5,
10, 15) whose slot number is below ``CARRIERS``.

You must offer the beats of every carrier, enabled or not, in increasing
``tdest`` order, one per carrier and frame. A beat that waits for its slot is
held, as AXI4-Stream requires. The beat accepted in slot ``s`` is the sample
of carrier ``s``.

.. list-table::
   :header-rows: 1

   * - Case in slot ``s``
     - Result
   * - Beat accepted, ``tdest`` = ``s``, carrier enabled
     - Sample enters the filter
   * - Beat accepted, ``tdest`` = ``s``, carrier disabled
     - Beat is discarded, zero enters the filter
   * - Beat accepted, ``tdest`` differs from ``s``
     - Beat is discarded, zero enters, ``UL_ORDER`` is set
   * - No beat offered, carrier enabled
     - Zero enters, ``UL_UNDERRUN`` is set

Uplink composite port
---------------------

``ifc_ul_valid`` is 1 for one cycle in every slot, at a fixed τ, once the
frame counter runs. Composite samples ``K`` are numbered so that sample ``K``
leaves in cycle ``T0 + 5K + 44``, where ``T0`` is the cycle of τ = 0 in frame
0. Strobes that come before sample 0 carry zero. Carriers that are disabled
contribute zero, so the strobe continues with zero data while every carrier is
disabled. ``ifc_ul_valid`` is 0 during a core
reset and the clear that follows it.

Downlink composite port
-----------------------

``ifc_dl_data`` is taken in each cycle in which ``ifc_dl_valid`` is 1. The
strobe must come every 5 cycles. The first strobe after the clear locks the
slot timer. A strobe at any other distance from the previous one (early or
late) sets ``DL_GRID`` and locks the timer again to the new strobe. Sample
numbering continues across a relock. Output ``m`` of carrier ``c`` uses
composite samples ``4m + c - 46`` to ``4m + c``, through the equalizer's eight
taps and the filter's forty. An output whose samples all come after the last
relock matches the reference model for the same input sequence, and latency
counts from the new grid. That holds from the fourth block after the block of
the relock at the latest. Before that block such an output can be late or
left out, but one that is sent matches the model. An output whose samples all come before a relock
also matches the model, but the cycle in which it leaves is defined only if it
falls due before the relock. For a late strobe, the relock counts from the
cycle in which the strobe was due, 5 cycles after the one before, and outputs
that fall due from then on wait for the late strobe. Outputs whose samples
span a relock are not defined.
``ifc_dl_valid`` is ignored during a core reset and the clear.

The equalizer takes a sample at most every 4 cycles and holds one more that
waits, so a single early strobe delays the following samples by up to 3
cycles and loses nothing. When strobes come faster for longer, a waiting
sample that a newer strobe replaces is skipped. The carrier phases still
advance once for every sample, skipped or not, so a burst of early strobes of
any length leaves no lasting error. A skipped sample lies inside the burst, so
only outputs that span the last relock use it. If an apply takes effect at block
``b`` and the strobe of sample ``16b`` comes 1 to 3 cycles after the previous
one, the outputs that use sample ``16b - 1`` are not defined either.

The downlink filter needs 73 cycles for a block whose samples have all come,
which is only 7 cycles less than a block takes on the grid. After a run of
early strobes it can therefore be up to a block behind the new grid. When the
strobe of sample 8 of a block, or of a later sample, has come before the filter
starts that block, the filter skips to the block after the one that holds the
newest sample, and the outputs of the skipped blocks are never sent. Only
blocks before the first block of defined outputs are skipped, so the outputs
from that block on still leave at their due cycles.

Downlink carrier port
---------------------

Output ``m`` of carrier ``c`` falls due in cycle
``t_in(0) + 20m + 5c + 111``, where ``t_in(0)`` is the cycle of the strobe of
composite sample 0. Beats are sent in the order in which they fell due. While
no beat is waiting, a beat leaves in the cycle it falls due. When
``dl_m_axis_tready`` is low, due beats wait, and the waiting beats are then
sent back to back, one per cycle with ``dl_m_axis_tready`` high, until none is
waiting. The schedule then resumes, so a stall adds no lasting latency.

The egress buffer holds 128 samples for each carrier. When a block's outputs
do not fit, the oldest sample in the buffer of every enabled carrier is
discarded and ``DL_OVERFLOW`` is set. Up to three beats that were already read
from the buffer for the port, the beat on offer among them, are not discarded
and leave first, in due order. ``dl_m_axis_tvalid`` is 0 during a core reset and the
clear. Once asserted, ``dl_m_axis_tvalid`` stays 1 and ``tdata`` and ``tdest``
stay unchanged until the beat is taken.

Arithmetic
----------

Rounding and saturation are the same everywhere.

.. code-block:: text

   round(v, s) = (v + 2^(s-1)) >> s          arithmetic shift, so floor
   sat16(v)    = min(max(v, -32768), 32767)

Prototype filter
  Forty 16-bit taps ``h[0]`` to ``h[39]`` from the active page of the
  direction's coefficient memory, with unit gain at 32768.

Uplink interpolation
  For carrier ``c`` with input samples ``x[f]`` (one per frame ``f``),
  interpolated sample ``y[4f + p]`` (``p`` = 0 to 3) is
  ``sat16(round(sum over j = 0..9 of h[4j + p] x[f - j], 15))``, for I and Q
  alike.

NCO
  A 32-bit phase ``φ`` gives ``sin(φ)`` from a quarter-wave table
  ``T[i] = floor(32767 sin(π i / 512) + 0.5)`` for i = 0 to 256. With
  quadrant ``q = φ[31:30]`` and ``a = φ[29:14]``, take ``a' = 65536 - a`` in
  quadrants 1 and 3, else ``a' = a``. With ``i = a' >> 8`` and
  ``r = a' & 255``, ``s = T[i] + (((T[i+1] - T[i]) r) >> 8)``, or ``T[256]``
  when ``i`` = 256. ``sin(φ)`` is ``-s`` in quadrants 2 and 3, else ``s``.
  ``cos(φ) = sin(φ + 2^30)``. Bits 13:0 of the phase are not used.

Uplink mixer and sum
  Carrier ``c``'s sample ``y[k]`` is mixed up with phase ``φ[k]``. Composite
  sample ``K`` sums carrier ``c``'s sample ``k = K - c``:
  ``I = sat16(round(sum of (yI cos - yQ sin), 15))`` and
  ``Q = sat16(round(sum of (yI sin + yQ cos), 15))``. Carrier ``c`` adds
  nothing for ``k`` < 0 or for a sample ``k`` of a frame ``floor(k / 4)`` in
  which it is disabled.

Equalizer
  Eight complex taps ``w[0]`` to ``w[7]`` in Q2.14 (16384 is 1.0, flat is
  ``w[1]`` = 16384 and the rest 0). Output ``e[k]`` is
  ``sat16(round(sum over i of w[i] d[k - i], 14))`` per component, with
  complex products, and ``d[k]`` = 0 for ``k`` < 0.

Downlink mixer
  Carrier ``c``'s sample ``x[k]`` is
  ``sat16(round(eI cos + eQ sin, 15))`` for I and
  ``sat16(round(eQ cos - eI sin, 15))`` for Q, with ``φ[k]`` of carrier ``c``.
  It is 0 while the carrier is disabled.

Downlink decimation
  Output ``m`` of carrier ``c`` is
  ``sat16(round(sum over n = 0..39 of h[n] x[4m + c - n], 15))``, with ``x``
  of carrier ``c``, ``x[k]`` = 0 for ``k`` < 0, and the page that is active for
  block ``floor(m / 4)``.

Phase accumulators
  Each carrier of each direction has a 32-bit phase, which advances by the
  carrier's applied word for each of its samples: ``φ[k + 1] = φ[k] + word``.
  An apply that enables the carrier or changes its word sets the phase to
  zero for the first sample that the apply governs (uplink ``k = 4F``,
  downlink ``k = 16B``, below). Other carriers keep their phase. After a core
  reset every phase is zero.

Latency
-------

Latency is the time from an input sample to the output sample whose impulse
response is centred on it, through the filter's group delay of 19.5 composite
samples. Both directions have a fixed latency, equal for every carrier.

.. list-table::
   :header-rows: 1

   * - Direction
     - From
     - To
     - Latency, cycles
   * - Uplink
     - carrier ``c`` sample of frame ``f``, accepted in cycle ``T0 + 20f + 5c``
     - composite sample ``4f + c + 19.5``
     - 141.5
   * - Downlink
     - composite sample ``4m + c - 20.5`` (flat equalizer)
     - output ``m`` of carrier ``c``
     - 213.5

A fractional sample index means the midpoint between the two samples around
it. The downlink figure counts the equalizer's main tap (one composite
sample, 5 cycles).

Register ring
-------------

The ring connects the host and every node in a loop. Bytes travel on
``ring_*_data`` in cycles with ``ring_*_valid`` high. A frame is exactly 7
bytes on consecutive cycles, and frames are separated by at least one cycle
with ``valid`` low.

.. list-table::
   :header-rows: 1

   * - Byte
     - Bits
     - Field
   * - 0
     - 7
     - ``DONE``, set by the node that executed the frame
   * - 0
     - 6:0
     - ``HOPS``, the number of nodes still to pass
   * - 1
     - 7:6
     - ``OP``: 0 read, 1 write, 2 and 3 invalid
   * - 1
     - 5:4
     - ``STATUS``, set by the executing node: 0 done, 1 refused, 2 bad request
   * - 1
     - 3:0
     - Register address bits 11:8
   * - 2
     - 7:0
     - Register address bits 7:0
   * - 3 to 6
     - 7:0
     - Data bits 31:24, 23:16, 15:8, 7:0

A node stores a whole frame before it acts on it. A frame with ``DONE`` set
is passed on unchanged. A frame with ``HOPS`` above zero is passed on with
``HOPS`` one lower. A frame with ``HOPS`` of zero is executed. It then leaves
with ``DONE`` set and ``STATUS`` filled in, carrying the read data for a read
and the data that the register map names for a write. The node sends the
outgoing frame as soon as the request has completed, which for a register in
the core takes a transfer across the clock domains. A node handles one frame
at a time: a frame that starts while the node is still busy with the previous
one is discarded and sets ``DROPPED``. The node is busy until the last byte of
its outgoing frame leaves, so a frame whose first byte comes in that cycle or
later is taken. A frame that ends before its seventh
byte, or that runs past it without an idle cycle, is discarded.

The host sends a frame only after the response to its previous frame has come
back. Then no frame is ever dropped.

Register map
------------

Addresses are 12-bit word addresses. Staged and ring registers live in the
ring domain. Everything from 0x100 up lives in the core and is reached through
the transfer described below. An address that is not listed, a read of
``COMMAND``, a write to a read-only register (``CAPTURE`` too, also while a
capture or train runs), or an invalid ``OP`` returns status 2 and sets
``BAD``.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ``ID``
     - R
     - 0x5346_01\ ``CARRIERS``
     - Identity and ``CARRIERS``
   * - 0x001
     - ``RING_STATUS``
     - R, W1C
     - 0
     - Bit 0 ``REFUSED``, bit 1 ``DROPPED``, bit 2 ``BAD``
   * - 0x002
     - ``COMMAND``
     - W
     -
     - 1 apply, 2 capture, 3 train; other values are bad requests
   * - 0x010
     - ``ENABLE``
     - R/W staged
     - 0
     - Bits 3:0 uplink carriers, bits 11:8 downlink carriers
   * - 0x011
     - ``PAGE``
     - R/W staged
     - 0
     - Bits 3:0 uplink page, bits 11:8 downlink page
   * - 0x012
     - ``LMS_CONTROL``
     - R/W staged
     - 0x0000_0006
     - Bits 4:0 step shift ``mu``, bits 11:8 passes minus one
   * - 0x020 + c
     - ``UL_NCO[c]``
     - R/W staged
     - 0
     - Uplink phase word of carrier ``c``
   * - 0x028 + c
     - ``DL_NCO[c]``
     - R/W staged
     - 0
     - Downlink phase word of carrier ``c``
   * - 0x100
     - ``CORE_STATUS``
     - R, W1C
     - 0x0000_0001
     - Sticky bits 0 ``CORE_RESET``, 1 ``UL_UNDERRUN``, 2 ``UL_ORDER``,
       3 ``DL_GRID``, 4 ``DL_OVERFLOW``, 5 ``CAPTURE_DONE``, 6 ``TRAIN_DONE``;
       live bits 8 ``CAPTURE_BUSY``, 9 ``TRAIN_BUSY``, 10 ``CLEARING``
   * - 0x101
     - ``FRAME``
     - R
     - 0
     - Bits 31:16 the block of the newest composite sample, bits 15:0 the
       uplink frame in progress, both modulo 2^16
   * - 0x110, 0x111, 0x112
     - applied ``ENABLE``, ``PAGE``, ``LMS_CONTROL``
     - R
     - as staged
     - The core's applied copies
   * - 0x120 + c, 0x128 + c
     - applied ``UL_NCO[c]``, ``DL_NCO[c]``
     - R
     - 0
     - The core's applied copies
   * - 0x140 + i
     - ``EQ_SHADOW[i]``
     - R/W
     - flat
     - Shadow equalizer tap ``i``, I in 31:16, Q in 15:0
   * - 0x148 + i
     - ``EQ_ACTIVE[i]``
     - R
     - flat
     - Equalizer tap ``i`` in use
   * - 0x400 to 0x5FF
     - ``UL_COEF``
     - R/W
     - not reset
     - Uplink coefficient memory, 16 pages of 32 words
   * - 0x600 to 0x7FF
     - ``DL_COEF``
     - R/W
     - not reset
     - Downlink coefficient memory, 16 pages of 32 words
   * - 0x800 to 0x8FF
     - ``CAPTURE``
     - R
     - not reset
     - Captured composite record, sample ``i`` at 0x800 + i
   * - 0x900 to 0x9FF
     - ``REFERENCE``
     - R/W
     - not reset
     - LMS reference record, sample ``i`` at 0x900 + i

Bits of ``ENABLE``, ``UL_NCO`` and ``DL_NCO`` for carriers at or above
``CARRIERS`` read as 0 and are ignored. Bits that the table does not name
read as 0 and are ignored. Word ``w`` of a coefficient page
(``w`` = 0 to 19) holds ``h[2w]`` in bits 31:16 and ``h[2w + 1]`` in bits
15:0. Words 20 to 31 of a page are not used.

The response to a write carries the written data, with three exceptions. An
apply returns the downlink block in bits 31:16 and the uplink frame in bits
15:0 at which it took effect. A capture returns in bits 15:0 the number
``k`` of the first captured composite sample. A write to a W1C register
returns the register's value before the write. The data of a refused or bad
response, and bits 31:16 of a capture response, are not defined.

Transfer into the core
----------------------

A request for an address at or above 0x100, and every command, crosses into
the core over a four-phase handshake. The request, address, data and, for an
apply, a copy of every staged register, are held in registers that belong to
the transfer. A ring reset does not clear them, so a ring reset never creates,
changes or withdraws a transfer. A transfer that completes during a ring reset
finishes in the core, and its response is lost.

The core refuses a request, with status 1 and ``REFUSED`` set, in these cases:

* the core is in reset or clearing its memories;
* a capture or a train is requested while either is running;
* the pilot memory is read, or ``REFERENCE`` written, while a capture or a
  train runs;
* an equalizer shadow tap is written while a train runs.

A core reset cancels a transfer in flight. The ring side sees the
cancellation through the core reset, synchronized into the ring domain so that
it asserts and releases on ``ring_clk`` edges, and the frame returns refused.
A core reset that falls within about two ring cycles after the core has
carried out the request can instead let the frame return the core's answer,
with its status and data.
The core accepts no request until the ring side has returned to idle, so a
cancelled request is never carried out later. The node reads the transfer's
busy flag through a two-stage synchronizer of its own. A refused frame and the start of the next transfer each come up to two ring
cycles later than the handshake alone would allow. After a ring reset the
node waits until the synchronizer shows the transfer idle before it starts
one.

Apply and pages
---------------

An apply copies the staged set into the applied registers in one step. The
uplink part (``ENABLE`` bits 3:0, ``PAGE`` bits 3:0, ``UL_NCO``) takes effect
at the start of the next uplink frame ``F``: enables govern the beats of
frame ``F`` onward, and page and phase words govern interpolated samples
``4F`` onward. The downlink part (``ENABLE`` bits 11:8, ``PAGE`` bits 11:8,
``DL_NCO``, ``LMS_CONTROL``, and the shadow equalizer taps, which become the
active taps) takes effect at the start of the next downlink block ``B``:
composite samples ``16B`` onward are equalized and mixed with the new values,
outputs ``4B`` onward are filtered with the new page, and beats of carriers
enabled from ``B`` start with output ``4B``. The shadow taps as they stand at
the start of block ``B`` become active, all eight from one set. The response returns after both
parts have taken effect. Before the uplink frame counter or the downlink
timer runs, that part takes effect at once, and the response reports 0.

You can load a coefficient page while another page is in use. A load into
the page in use changes the outputs from some point during the load, and the
order is free.

Pilot capture and training
--------------------------

A capture command stores the next 256 composite samples ``d[k]`` from
``ifc_dl_data`` in the capture record and sets ``CAPTURE_DONE``. The first
sample is the next strobe after the command reaches the core, and the
response reports its number.

Read the record and load a reference ``r`` into ``REFERENCE`` that is aligned
in time and phase with it for a main tap at index 1. Then a train command
runs LMS over the record, starting from the shadow taps ``W[i] = w[i] << 16``:

.. code-block:: text

   for pass in 1 .. passes
     for k in 7 .. 255
       y     = sum over i of (W[i] >> 16) d[k - i]          complex
       e     = r[k] - sat16(round(y, 14))                    complex, 17 bits
       W[i] += (e conj(d[k - i])) >> mu    for i = 0..7      saturated to 32 bits

It then writes ``sat16(round(W[i], 16))`` to the shadow taps and sets
``TRAIN_DONE``. The next apply makes them active.

Resets
------

A core reset alone (``core_rst_n`` low) stops both directions and returns the
applied registers and both tap sets to their defaults, with every carrier
disabled and the equalizer flat. After ``core_rst_n`` rises, the core writes
zeros into the four history memories through port 0 over 256 cycles. Until
that clear ends, ``ul_s_axis_tready``, ``ifc_ul_valid`` and
``dl_m_axis_tvalid`` stay 0, ``ifc_dl_valid`` is ignored, and requests from
the ring are refused. ``CORE_RESET`` is set. Nothing is reloaded, so you send
apply again. The uplink frame counter and the downlink timer restart as after
power-up. Coefficients, the capture record and the reference are kept.

A ring reset alone (``ring_rst_n`` low) returns the node, ``RING_STATUS`` and
the staged registers to their defaults. The core keeps its applied
configuration and traffic continues. While in reset the node ignores
``ring_in_valid`` and holds ``ring_out_valid`` low. After the reset it neither
parses nor forwards until ``ring_in_valid`` has been low for one cycle, so a
frame cut by the reset is discarded.

Both resets are released through two-stage synchronizers. The node leaves
reset at the second rising edge of ``ring_clk`` after ``ring_rst_n`` rises,
samples ``ring_in_valid`` low at the third, and takes the first byte of a
frame at the fourth rising edge or later. The core leaves reset at the second
rising edge of ``core_clk`` after ``core_rst_n`` rises, and the clear then
runs for 256 cycles. ``ul_s_axis_tready`` rises at the 260th rising edge of
``core_clk`` after ``core_rst_n`` rises (the 258th with ``test_mode`` at 1),
and a strobe on ``ifc_dl_valid`` sampled at that edge is sample 0.

Test modes
----------

In functional operation ``test_mode`` and ``scan_en`` are 0. ``test_mode``
enables every coarse clock gate and bypasses the reset synchronizers, so both
resets come straight from their ports. Registers keep their function in test
mode: the register-level clock gates that synthesis adds for register enables
open only while ``scan_en`` is 1. While ``scan_en`` is 1,
``ring_out_valid`` and ``ring_out_data`` are held at 0.
