Units and their interfaces
==========================

``senlis_ifmux`` instantiates every unit, the eight memory wrappers and the
clock gates directly, so that the floorplan scripts find each of them by its
instance name. This page gives the signals that pass between units. Signals
inside a group of units that always work together are left to their RTL.

Conventions
-----------

* Every core unit is clocked by ``core_clk`` or a gated copy of it and reset by
  ``rst_n``, the synchronized core reset, asserted low and asserted
  asynchronously.
* Ring units are clocked by ``ring_clk`` and reset by the synchronized ring
  reset.
* Arrays are flattened into packed vectors, carrier 0 in the low bits
  (``word[32c +: 32]`` is carrier ``c``).
* Sample words hold I in bits 31:16 and Q in bits 15:0.
* A memory port is named ``NAME_pN_SIGNAL``: ``en`` and ``we`` (active high),
  ``addr``, ``wdata`` and ``rdata``. ``rdata`` comes straight from the macro,
  valid after the falling edge of the cycle after the address, and the unit
  registers it at the next rising edge. A read issued in cycle ``t`` is
  therefore in the unit's register in cycle ``t + 2``.

Memory wrappers
---------------

``sram_256x32`` and ``sram_512x32`` wrap ``sky130_sram_1kbyte_1rw1r_32x256_8``
and ``sky130_sram_2kbyte_1rw1r_32x512_8``, with the instance named ``macro``.

.. code-block:: systemverilog

   module sram_256x32 (
     input  logic        clk,
     input  logic        p0_en, p0_we,
     input  logic [7:0]  p0_addr,
     input  logic [31:0] p0_wdata,
     output logic [31:0] p0_rdata,
     input  logic        p1_en,
     input  logic [7:0]  p1_addr,
     output logic [31:0] p1_rdata
   );

``sram_512x32`` is the same with 9-bit addresses.

.. list-table::
   :header-rows: 1

   * - Instance
     - Wrapper
     - Port 0
     - Port 1
   * - ``u_ul_hist0``, ``u_ul_hist1``
     - ``sram_256x32``
     - ``ul_filter``: history write, clear, read
     - ``ul_filter``: read
   * - ``u_ul_coef``
     - ``sram_512x32``
     - ``ul_filter``: ring load and read, coefficient read
     - ``ul_filter``: coefficient read
   * - ``u_dl_hist0``, ``u_dl_hist1``
     - ``sram_256x32``
     - ``dl_filter``: history write, clear, read
     - ``dl_filter``: read
   * - ``u_dl_coef``
     - ``sram_512x32``
     - ``dl_filter``: ring load and read, coefficient read
     - ``dl_filter``: coefficient read
   * - ``u_pilot``
     - ``sram_512x32``
     - ``pilot_capture``: capture and reference write
     - ``lms_trainer``: LMS read and ring read
   * - ``u_egress``
     - ``sram_512x32``
     - ``dl_egress``: write
     - ``dl_egress``: read

Carrier ``c``'s history is in macro ``c mod 2`` at words ``128 (c / 2)`` to
``128 (c / 2) + 127``. Carrier ``c``'s egress queue is at words ``128c`` to
``128c + 127`` of ``u_egress``.

Small cells
-----------

.. code-block:: systemverilog

   module clock_gate (input logic clk, enable, test_enable, output logic gclk);
   module sync_cell #(parameter STAGES = 2) (input logic clk, rst_n, d, output logic q);
   module reset_sync #(parameter bit SYNC_ASSERT = 0)
     (input logic clk, rst_in_n, test_mode, output logic rst_out_n);

``clock_gate`` is ``sky130_fd_sc_hd__sdlclkp_4``. ``reset_sync`` asserts at
once and releases after two edges, and passes ``rst_in_n`` straight through
while ``test_mode`` is 1. With ``SYNC_ASSERT`` = 1 its output changes only on
clock edges: it asserts two or three edges after ``rst_in_n`` falls, however
short the pulse, and releases at the third edge after ``rst_in_n`` rises. The
transfer's reset in the ring domain (``u_xfer_reset``) is built that way.

Shared arithmetic units
-----------------------

``mul_array`` holds three complex-by-real lanes per carrier and four complex
40-bit accumulators per carrier. All carriers run in lockstep, so lane
control and coefficients are shared.

.. code-block:: systemverilog

   module mul_array #(parameter CARRIERS = 4) (
     input  logic                     clk, rst_n,
     input  logic                     start,        // first products of a sweep
     input  logic [2:0]               lane_valid,
     input  logic [5:0]               lane_acc,     // accumulator of lane l in [2l +: 2]
     input  logic [47:0]              lane_coef,    // coefficient of lane l in [16l +: 16]
     input  logic [CARRIERS*96-1:0]   lane_sample,  // carrier c, lane l in [96c + 32l +: 32]
     output logic [CARRIERS*128-1:0]  result        // carrier c, accumulator a in [128c + 32a +: 32]
   );

Products of the inputs in cycle ``t`` reach the accumulators at the end of
cycle ``t + 1``. Stage 1 forms the radix-4 Booth rows of each real product and
reduces them to carry-save form. Stage 2 adds sum, carry and accumulator. When ``start``
is 1 in cycle ``t``, every accumulator of every carrier is cleared before that
cycle's products are added. Valid lanes of one cycle name different
accumulators. ``result`` is ``sat16(round(acc, 15))`` of each accumulator,
from registers, so the sums of a sweep whose last products are in cycle ``t``
can be read from cycle ``t + 2`` until products of the next sweep arrive.

``nco`` holds one 32-bit phase per carrier and gives one cosine and sine per
cycle.

.. code-block:: systemverilog

   module nco #(parameter CARRIERS = 4) (
     input  logic                    clk, rst_n,
     input  logic                    req,          // one sample of req_carrier
     input  logic [1:0]              req_carrier,
     input  logic                    req_restart,  // this sample uses phase zero
     input  logic [CARRIERS*32-1:0]  word,
     output logic [15:0]             cos_out, sin_out
   );

A request in cycle ``t`` uses ``φ`` = 0 if ``req_restart`` is 1, else the
carrier's phase, and sets the phase to ``φ + word``. ``cos_out`` and
``sin_out`` of that request are valid from registers in cycle ``t + 2``.
Phases reset to zero.

Control and status
------------------

``config_sync`` holds the transfer, the applied registers, the shadow taps,
``CORE_STATUS`` and the clear counter. It drives these core signals.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``core_ready``
     - 1
     - The core is out of reset and the clear has ended
   * - ``clearing``, ``clear_addr``
     - 1, 8
     - History clear in progress, word to write with zero on port 0
   * - ``ul_enable``, ``ul_page``, ``ul_nco_word``
     - C, 4, 32C
     - Applied uplink values
   * - ``ul_restart``, ``ul_apply``
     - C, 1
     - ``ul_apply`` pulses in the first cycle in which new uplink values are
       visible, and ``ul_restart`` then names the carriers whose phase
       restarts
   * - ``dl_enable``, ``dl_page``, ``dl_nco_word``
     - C, 4, 32C
     - Applied downlink values
   * - ``dl_restart``, ``dl_apply``
     - C, 1
     - As for the uplink
   * - ``eq_taps``, ``eq_shadow``
     - 256, 256
     - Active and shadow taps, tap ``i`` in ``[32i +: 32]``
   * - ``lms_mu``, ``lms_passes``
     - 5, 4
     - Applied ``LMS_CONTROL`` fields

Uplink values change at the end of the cycle in which ``ul_frame_start`` is 1,
so they are visible from τ = 1 of frame ``F``, with ``ul_apply``. Downlink
values change at the end of the cycle in which ``dl_block_start`` is 1, so
they are visible from the cycle after the strobe of sample ``16B``. When the
frame counter or the timer does not run yet, the values change at once.

It takes these signals from the units.

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - Meaning
   * - ``ul_run``, ``ul_frame_start``, ``ul_frame``
     - ``ul_ingress``
     - Frame counter runs, τ = 0, frame number
   * - ``dl_run``, ``dl_block_start``, ``dl_block``
     - ``dl_front``
     - Timer runs, strobe of sample ``16B`` in this cycle, block number
   * - ``ul_underrun_evt``, ``ul_order_evt``
     - ``ul_ingress``
     - Pulses that set the sticky bits
   * - ``dl_grid_evt``
     - ``dl_front``
     -
   * - ``dl_overflow_evt``
     - ``dl_egress``
     -
   * - ``capture_done_evt``, ``capture_busy``
     - ``pilot_capture``
     -
   * - ``train_done_evt``, ``train_busy``
     - ``lms_trainer``
     -
   * - ``tap_we``, ``tap_index``, ``tap_data``
     - ``lms_trainer``
     - Trained tap at the end of training. ``config_sync`` gathers the eight
       and writes them into the shadow set in the cycle of ``train_done_evt``

Core bus
--------

``config_sync`` reaches memories and commands in the units over a shared
bus: ``bus_we``, ``bus_addr`` (12 bits, the register address) and
``bus_wdata``, with one request line per target. A request line stays high,
with the bus signals unchanged, until the target pulses its ``ack`` for one
cycle, with ``rdata`` valid in that cycle. The request line drops in the
cycle after the ``ack``. Targets never refuse, since ``config_sync`` checks
the busy flags before it asks.

.. list-table::
   :header-rows: 1

   * - Request
     - Target
     - Addresses
     - Returns
   * - ``ul_coef_req``
     - ``ul_filter``
     - 0x400 to 0x5FF, read and write
     - ``ul_coef_ack``, ``ul_coef_rdata``
   * - ``dl_coef_req``
     - ``dl_filter``
     - 0x600 to 0x7FF, read and write
     - ``dl_coef_ack``, ``dl_coef_rdata``
   * - ``pilot_wr_req``
     - ``pilot_capture``
     - 0x900 to 0x9FF, write
     - ``pilot_wr_ack``
   * - ``pilot_rd_req``
     - ``lms_trainer``
     - 0x800 to 0x9FF, read
     - ``pilot_rd_ack``, ``pilot_rd_rdata``
   * - ``capture_req``
     - ``pilot_capture``
     - capture command
     - ``capture_ack``, ``capture_k`` (first sample)
   * - ``train_req``
     - ``lms_trainer``
     - train command
     - ``train_ack``

Downlink stream
---------------

``dl_front`` registers the composite port and drives ``dl_strobe`` (one cycle
per accepted sample, the cycle after the port strobe), ``dl_data`` and
``dl_k`` (16-bit sample number). Off-grid strobes are passed on like any
other, so the numbering continues.

``dl_equalizer`` pulses ``eq_launch`` in the cycle it takes a sample, which
is the strobe cycle unless the previous sample is still in its four issue
cycles, and ``eq_steps`` (3 bits) then holds the number of samples that the
taken one closes, 1 plus those skipped before it. ``dl_mixer`` starts a run
of one NCO request per carrier four cycles after ``eq_launch`` and steps each
phase by ``eq_steps`` words, or from the block's first sample when a restart
falls among them.

``dl_mixer`` writes one beat per carrier and taken sample to ``dl_filter``:
``mix_valid``, ``mix_carrier`` (2 bits), ``mix_k`` (16 bits) and
``mix_data``. Disabled carriers send zero data. On the 5-cycle grid the beats
of sample ``k`` leave within 15 cycles of the strobe of sample ``k``, which is
before the strobe of sample ``k + 3``. An early strobe delays them by up to 3
cycles.

``dl_filter`` hands each block's four outputs per enabled carrier to
``dl_egress``: ``blk_valid`` (one cycle per output), ``blk_carrier``,
``blk_m`` (16-bit output number) and ``blk_data``. Output ``m`` of carrier
``c`` falls due in the ``dl_strobe`` cycle of sample ``4m + c + 22``, which is
when ``dl_m_axis_tvalid`` must rise for it while no beat is waiting.
``dl_egress`` keeps the output number of each carrier's oldest waiting beat
and reads next from the carrier whose beat fell due first, by output number
and then by carrier. A block's four outputs of a carrier fill one slot of four
entries in its queue, and the block of every slot is kept. A carrier that is
disabled and enabled again while its beats wait leaves a gap in its queue, and
the oldest beat after the gap takes its output number from its slot.

Clock gates
-----------

.. list-table::
   :header-rows: 1

   * - Instance
     - Clocks
     - Enable
   * - ``u_gate_ul_filter``
     - ``ul_filter``, uplink ``mul_array``
     - ``clearing``, ``ul_run`` or ``ul_coef_req``
   * - ``u_gate_dl_filter``
     - ``dl_filter``, downlink ``mul_array``
     - ``clearing``, ``dl_run`` or ``dl_coef_req``
   * - ``u_gate_equalizer``
     - ``dl_equalizer``
     - ``dl_run``
   * - ``u_gate_lms``
     - ``lms_trainer``
     - ``train_req``, ``train_busy`` or ``pilot_rd_req``
   * - ``u_gate_ul_nco``, ``u_gate_dl_nco``
     - the two ``nco`` instances
     - ``ul_run``, ``dl_run``

``test_mode`` opens every gate.
