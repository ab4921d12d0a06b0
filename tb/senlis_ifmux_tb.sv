// Senlis-IFMUX top-level testbench
`timescale 1ns/1ps

module senlis_ifmux_tb;

  // The core leaves reset two edges after the release, then clears for 256 cycles
  localparam int CLEAR_CYCLES = 258;
  localparam int CLEAR_SLACK = 4;
  localparam int RING_TIMEOUT = 800;
  localparam int FILE_WORDS = 8192;
  // Phase zero gives cos = T[256] = 32767, not unit gain
  localparam int UNIT_COS = 32767;
  localparam logic [31:0] FLAT_MAIN_TAP = 32'h4000_0000;
  localparam real UL_LATENCY = 141.5;
  localparam real DL_LATENCY = 213.5;
  localparam logic [31:0] IMPULSE = {16'sd12000, -16'sd7000};

  // Register addresses
  localparam logic [11:0] A_ID = 12'h000;
  localparam logic [11:0] A_RING_STATUS = 12'h001;
  localparam logic [11:0] A_COMMAND = 12'h002;
  localparam logic [11:0] A_ENABLE = 12'h010;
  localparam logic [11:0] A_PAGE = 12'h011;
  localparam logic [11:0] A_LMS_CONTROL = 12'h012;
  localparam logic [11:0] A_UL_NCO = 12'h020;
  localparam logic [11:0] A_DL_NCO = 12'h028;
  localparam logic [11:0] A_CORE_STATUS = 12'h100;
  localparam logic [11:0] A_FRAME = 12'h101;
  localparam logic [11:0] A_APPLIED = 12'h100;
  localparam logic [11:0] A_EQ_SHADOW = 12'h140;
  localparam logic [11:0] A_EQ_ACTIVE = 12'h148;
  localparam logic [11:0] A_UL_COEF = 12'h400;
  localparam logic [11:0] A_DL_COEF = 12'h600;
  localparam logic [11:0] A_CAPTURE = 12'h800;
  localparam logic [11:0] A_REFERENCE = 12'h900;

  // Commands and status bits
  localparam logic [31:0] CMD_APPLY = 32'd1;
  localparam logic [31:0] CMD_CAPTURE = 32'd2;
  localparam logic [31:0] CMD_TRAIN = 32'd3;
  localparam int REFUSED = 0;
  localparam int DROPPED = 1;
  localparam int BAD = 2;
  localparam int CORE_RESET = 0;
  localparam int UL_UNDERRUN = 1;
  localparam int UL_ORDER = 2;
  localparam int DL_GRID = 3;
  localparam int DL_OVERFLOW = 4;
  localparam int CAPTURE_DONE = 5;
  localparam int TRAIN_DONE = 6;
  localparam int CAPTURE_BUSY = 8;
  localparam int TRAIN_BUSY = 9;
  localparam int CLEARING = 10;
  localparam logic [31:0] STICKY_ERRORS = 32'h0000_001e;

  // Case file parameters
  localparam int P_FRAMES = 0;
  localparam int P_DL_SAMPLES = 1;
  localparam int P_DL_OUTPUTS = 2;
  localparam int P_DL_ENABLE = 4;
  localparam int P_PAGE_B = 5;
  localparam int P_CARRIERS = 8;

  // Pages case restart of one downlink carrier
  localparam int RESTART_CARRIER = 1;
  localparam int RESTART_GAP = 3;
  localparam int RESTART_OUTPUTS = 8;

  // Core reset pulses over one ring period
  localparam int RESET_PHASES = 8;

  // Rises of dl_m_axis_tready after overflows, one cycle later each time from 12 cycles before the
  // first strobe of block 37, two blocks apart, each but the last for 8 cycles
  localparam int DRAIN_BLOCK = 37;
  localparam int DRAIN_OFFSET = -12;
  localparam int DRAIN_RISES = 25;
  localparam int DRAIN_HIGH = 8;

  // A one-pass train writes its eight taps one every other cycle, so that a block starting 16990 to
  // 17003 cycles after the end of the command's last ring byte would meet some of them. The sweep
  // covers those starts and one on each side.
  localparam int TRAIN_WRITE = 16989;
  localparam int TRAIN_POSITIONS = 16;

  // Core resets across one transfer. Each is held low for 20 core cycles, and the sweep runs on for
  // 20 core cycles after the undisturbed response has come back (two ring cycles and one more for the
  // phase of the ring clock). The write goes to word 1 of uplink page 10, and the read to the applied
  // UL_NCO[0] after an apply of a known word.
  localparam logic [11:0] ANSWER_WORD = 12'h541;
  localparam logic [31:0] ANSWER_DATA = 32'h500d_7151;
  localparam logic [31:0] ANSWER_NCO = 32'h3c5a_96e1;
  localparam int ANSWER_HOLD = 20;
  localparam int ANSWER_PAST = 20;

  // An apply of the reenable case is sent once the strobe of the sample this many samples before its
  // block has been sent, so that it reaches the core in the middle of the block before. On commit
  // 3597a3b every lead from 18 to 32 samples gives the planned block, at two and at four carriers.
  localparam int REENABLE_LEAD = 25;

  typedef enum int {DATA_ZERO, DATA_FILE, DATA_IMPULSE, DATA_CYCLIC} data_mode_t;
  typedef enum int {PORT_RESET, PORT_CLEAR, PORT_UP} port_state_t;
  typedef enum int {F_ZERO, F_UL_IN, F_UL_OUT, F_UL_OUT_B, F_DL_IN, F_DL_OUT, F_DL_OUT_B, F_DL_RESTART, F_PILOT, F_TAPS} file_t;

  typedef struct packed {
    longint      t;
    int          dest;
    logic [31:0] data;
  } beat_t;

  // Expected downlink beat, with data left unchecked when not known
  typedef struct packed {
    int          m;
    int          dest;
    logic [31:0] data;
    bit          known;
  } due_beat_t;

  // Clocks, resets and ports
  real         core_period = 13.02;
  logic        core_clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        ring_rst_n = 1'b1;
  logic [7:0]  ring_in_data = 8'h00;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_out_data;
  logic        ring_out_valid;
  logic [31:0] ifc_ul_data;
  logic        ifc_ul_valid;
  logic [31:0] ifc_dl_data = 32'h0;
  logic        ifc_dl_valid = 1'b0;
  logic [31:0] ul_s_axis_tdata = 32'h0;
  logic [1:0]  ul_s_axis_tdest = 2'd0;
  logic        ul_s_axis_tvalid = 1'b0;
  logic        ul_s_axis_tready;
  logic [31:0] dl_m_axis_tdata;
  logic [1:0]  dl_m_axis_tdest;
  logic        dl_m_axis_tvalid;
  logic        dl_m_axis_tready = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [16:0] scan_in = 17'h0;
  logic [16:0] scan_out;

  senlis_ifmux dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .ring_in_data     (ring_in_data),
    .ring_in_valid    (ring_in_valid),
    .ring_out_data    (ring_out_data),
    .ring_out_valid   (ring_out_valid),
    .ifc_ul_data      (ifc_ul_data),
    .ifc_ul_valid     (ifc_ul_valid),
    .ifc_dl_data      (ifc_dl_data),
    .ifc_dl_valid     (ifc_dl_valid),
    .ul_s_axis_tdata  (ul_s_axis_tdata),
    .ul_s_axis_tdest  (ul_s_axis_tdest),
    .ul_s_axis_tvalid (ul_s_axis_tvalid),
    .ul_s_axis_tready (ul_s_axis_tready),
    .dl_m_axis_tdata  (dl_m_axis_tdata),
    .dl_m_axis_tdest  (dl_m_axis_tdest),
    .dl_m_axis_tvalid (dl_m_axis_tvalid),
    .dl_m_axis_tready (dl_m_axis_tready),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // Run state
  string  test_name = "";
  bit     failed = 1'b0;
  longint cycle = 0;
  longint ring_cycle = 0;
  longint watchdog_limit = 0;
  int     carriers = 4;
  int     load_written = 0;
  bit     load_reset_done = 1'b0;
  bit     stall_fatal = 1'b1;
  bit     reset_notes = 1'b1;
  longint stall_cycles = 0;

  // Core port state
  port_state_t port_state = PORT_RESET;
  bit     core_monitor_on = 1'b0;
  longint reset_cycle = 0;
  longint release_cycle = 0;
  longint clear_end_cycle = 0;
  longint clear_minimum = CLEAR_CYCLES;

  // Uplink source and acceptance
  bit         ul_on = 1'b0;
  bit         ul_early = 1'b0;
  bit         ul_offer = 1'b0;
  int         ul_frame = 0;
  int         ul_carrier = 0;
  data_mode_t ul_mode = DATA_ZERO;
  int         ul_file_base = 0;
  int         ul_imp_frame = -1;
  int         ul_imp_carrier = 0;
  int         ul_skip_frame = -1;
  int         ul_skip_carrier = 0;
  int         ul_wrong_frame = -1;
  int         ul_wrong_carrier = 0;
  bit         ul_running = 1'b0;
  longint     ul_t0 = 0;
  beat_t      ul_accepted [$];

  // Uplink composite
  logic [31:0] ul_by_k [int];
  longint      ul_strobe_first = 0;
  longint      ul_strobe_last = 0;
  longint      ul_strobe_count = 0;

  // Downlink composite source
  bit         dl_on = 1'b0;
  longint     dl_next = 0;
  int         dl_k = 0;
  data_mode_t dl_mode = DATA_ZERO;
  int         dl_file_base = 0;
  int         dl_imp_k = -1;
  int         dl_gap_k = -1;
  int         dl_gap = 5;
  int         dl_burst_from = -1;
  int         dl_burst_to = -1;
  int         dl_burst_gap = 5;
  int         burst_gap = 1;
  longint     dl_in_time [int];

  // Downlink carrier sink
  longint     dl_stall_from = 0;
  longint     dl_stall_to = 0;
  longint     dl_toggle_from = 0;
  longint     dl_toggle_to = 0;
  logic [15:0] dl_toggle_lfsr = 16'hace1;
  bit         dl_low [longint];
  bit         dl_hold = 1'b0;
  logic [31:0] dl_hold_data = 32'h0;
  logic [1:0] dl_hold_dest = 2'd0;
  beat_t      dl_beats [$];

  // Ring host
  logic [55:0] ring_replies [$];
  logic [7:0]  ring_rx_bytes [$];
  bit          ring_monitor_on = 1'b0;
  bit          ring_cut_allowed = 1'b0;
  int          ring_cut_count = 0;
  bit          ring_in_reset = 1'b0;
  longint      ring_reset_cycle = 0;
  longint      ring_reply_start = 0;
  longint      ring_sent_end = 0;
  longint      ring_turnaround = 0;
  realtime     ring_rise = 0.0;

  // Case data
  string       case_name = "";
  logic [31:0] params [0:15];
  logic [43:0] config_words [0:511];
  int          config_count = 0;
  logic [31:0] file_ul_in [0:FILE_WORDS-1];
  logic [31:0] file_ul_out [0:FILE_WORDS-1];
  logic [31:0] file_ul_out_b [0:FILE_WORDS-1];
  logic [31:0] file_dl_in [0:FILE_WORDS-1];
  logic [31:0] file_dl_out [0:FILE_WORDS-1];
  logic [31:0] file_dl_out_b [0:FILE_WORDS-1];
  logic [31:0] file_dl_restart [0:FILE_WORDS-1];
  logic [31:0] file_pilot [0:255];
  logic [31:0] file_taps [0:2047];
  logic [31:0] unstable_params [0:1];
  logic [31:0] reenable_plan [0:63];
  logic [31:0] gap_plan [0:255];
  int          case_frames = 0;
  int          case_dl_samples = 0;
  int          case_dl_outputs = 0;
  logic [3:0]  case_dl_enable = 4'h0;

  // Bench copy of the staged and applied registers and the prototypes
  logic [31:0] staged [logic [11:0]];
  logic [31:0] applied [logic [11:0]];
  logic [31:0] coef_words [logic [11:0]];

  // Failure and progress
  task automatic fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL: %s (cycle %0d)", reason, cycle);
      $fatal(1, "testbench check failed");
    end
  endtask

  task automatic note(input string text);
    if (!failed) $display("[%0d] %s: %s", cycle, test_name, text);
  endtask

  function automatic string number(input real value);
    if (value == $floor(value)) return $sformatf("%0d", longint'($floor(value)));
    if (value * 10.0 == $floor(value * 10.0)) return $sformatf("%0.1f", value);
    return $sformatf("%0.2f", value);
  endfunction

  // Sample arithmetic
  function automatic longint round_shift(input longint value, input int shift);
    return (value + (longint'(1) <<< (shift - 1))) >>> shift;
  endfunction

  function automatic longint sat16(input longint value);
    if (value > 32767) return 32767;
    if (value < -32768) return -32768;
    return value;
  endfunction

  function automatic longint hi(input logic [31:0] word);
    return longint'($signed(word[31:16]));
  endfunction

  function automatic longint lo(input logic [31:0] word);
    return longint'($signed(word[15:0]));
  endfunction

  function automatic logic [31:0] pack(input longint i_part, input longint q_part);
    logic [15:0] i_word;
    logic [15:0] q_word;
    i_word = i_part[15:0];
    q_word = q_part[15:0];
    return {i_word, q_word};
  endfunction

  // Prototype tap n of a page, from the coefficient words written
  function automatic longint proto_tap(input logic [11:0] base, input int page, input int n);
    logic [11:0] address;
    logic [31:0] word;
    address = base + 12'(32 * page + n / 2);
    if (!coef_words.exists(address)) return 0;
    word = coef_words[address];
    return (n % 2 == 0) ? hi(word) : lo(word);
  endfunction

  // Uplink composite for an impulse on one tap, NCO at phase zero
  function automatic logic [31:0] ul_impulse_tap(input longint h, input logic [31:0] x);
    longint y_i;
    longint y_q;
    y_i = sat16(round_shift(h * hi(x), 15));
    y_q = sat16(round_shift(h * lo(x), 15));
    return pack(sat16(round_shift(y_i * UNIT_COS, 15)), sat16(round_shift(y_q * UNIT_COS, 15)));
  endfunction

  // Downlink output for an impulse on one tap, flat equalizer and NCO at phase zero
  function automatic logic [31:0] dl_impulse_tap(input longint h, input logic [31:0] d);
    longint x_i;
    longint x_q;
    x_i = sat16(round_shift(hi(d) * UNIT_COS, 15));
    x_q = sat16(round_shift(lo(d) * UNIT_COS, 15));
    return pack(sat16(round_shift(h * x_i, 15)), sat16(round_shift(h * x_q, 15)));
  endfunction

  // Carrier masks
  function automatic logic [3:0] carrier_mask();
    return 4'((1 << carriers) - 1);
  endfunction

  function automatic int carrier_rank(input logic [3:0] mask, input int c);
    int rank;
    rank = 0;
    for (int i = 0; i < c; i++) if (mask[i]) rank++;
    return rank;
  endfunction

  function automatic int carrier_count(input logic [3:0] mask);
    return carrier_rank(mask, 4);
  endfunction

  // Readback value of a staged register once CARRIERS has masked it
  function automatic logic [31:0] staged_view(input logic [11:0] address, input logic [31:0] value);
    logic [3:0] mask;
    mask = carrier_mask();
    if (address == A_ENABLE) return value & {20'h0, mask, 4'h0, mask};
    if (address >= A_UL_NCO && address < A_UL_NCO + 4 && 32'(address - A_UL_NCO) >= carriers) return 32'h0;
    if (address >= A_DL_NCO && address < A_DL_NCO + 4 && 32'(address - A_DL_NCO) >= carriers) return 32'h0;
    return value;
  endfunction

  function automatic logic [31:0] staged_default(input logic [11:0] address);
    if (address == A_LMS_CONTROL) return 32'h0000_0006;
    if (address == A_EQ_SHADOW + 12'd1) return FLAT_MAIN_TAP;
    return 32'h0;
  endfunction

  function automatic logic [31:0] staged_value(input logic [11:0] address);
    return staged.exists(address) ? staged[address] : staged_default(address);
  endfunction

  function automatic logic [31:0] applied_value(input logic [11:0] address);
    return applied.exists(address) ? applied[address] : staged_default(address);
  endfunction

  // Case files
  function automatic logic [31:0] file_word(input file_t which, input int index);
    if (index < 0) return 32'h0;
    case (which)
      F_ZERO: return 32'h0;
      F_UL_IN: return file_ul_in[index];
      F_UL_OUT: return file_ul_out[index];
      F_UL_OUT_B: return file_ul_out_b[index];
      F_DL_IN: return file_dl_in[index];
      F_DL_OUT: return file_dl_out[index];
      F_DL_OUT_B: return file_dl_out_b[index];
      F_DL_RESTART: return file_dl_restart[index];
      F_PILOT: return file_pilot[index];
      default: return file_taps[index];
    endcase
  endfunction

  function automatic string case_path(input string name);
    return $sformatf("tests/cases/c%0d/%s/%s.hex", carriers, case_name, name);
  endfunction

  task automatic require_file(input string name);
    int handle;
    handle = $fopen(case_path(name), "r");
    if (handle == 0) fail($sformatf("missing case file %s", case_path(name)));
    $fclose(handle);
  endtask

  task automatic load_case(input string name);
    logic [11:0] address;
    case_name = name;
    require_file("params");
    require_file("config");
    $readmemh(case_path("params"), params);
    $readmemh(case_path("config"), config_words);
    if (params[P_CARRIERS] != 32'(carriers))
      fail($sformatf("case %s was generated for %0d carriers", name, params[P_CARRIERS]));
    case_frames = int'(params[P_FRAMES]);
    case_dl_samples = int'(params[P_DL_SAMPLES]);
    case_dl_outputs = int'(params[P_DL_OUTPUTS]);
    case_dl_enable = params[P_DL_ENABLE][3:0] & carrier_mask();
    if (4 * case_frames > FILE_WORDS || case_dl_samples > FILE_WORDS || case_dl_outputs > FILE_WORDS)
      fail($sformatf("case %s is larger than the bench arrays", name));

    // Count the configuration and note its prototypes
    config_count = 0;
    while (config_words[config_count][43:32] != 12'hfff) begin
      address = config_words[config_count][43:32];
      if (address >= A_UL_COEF && address < A_CAPTURE) coef_words[address] = config_words[config_count][31:0];
      config_count++;
      if (config_count > 511) fail("configuration list has no end marker");
    end
    note($sformatf("case %s: %0d register writes, %0d frames, %0d downlink samples",
                   name, config_count, case_frames, case_dl_samples));
  endtask

  task automatic load_file(input file_t which, input string name);
    require_file(name);
    case (which)
      F_UL_IN: $readmemh(case_path(name), file_ul_in);
      F_UL_OUT: $readmemh(case_path(name), file_ul_out);
      F_UL_OUT_B: $readmemh(case_path(name), file_ul_out_b);
      F_DL_IN: $readmemh(case_path(name), file_dl_in);
      F_DL_OUT: $readmemh(case_path(name), file_dl_out);
      F_DL_OUT_B: $readmemh(case_path(name), file_dl_out_b);
      F_DL_RESTART: $readmemh(case_path(name), file_dl_restart);
      F_PILOT: $readmemh(case_path(name), file_pilot);
      default: $readmemh(case_path(name), file_taps);
    endcase
  endtask

  // Clocks
  initial begin
    string text;
    if ($value$plusargs("period_ns=%s", text)) core_period = text.atoreal();
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #17.3;
    forever #40 ring_clk = ~ring_clk;
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (watchdog_limit != 0 && cycle > watchdog_limit) fail("watchdog expired");
  end

  // ---------------------------------------------------------------------------
  // Ring host

  function automatic logic [55:0] ring_frame(input bit done, input int hops, input int op, input int status,
                                             input logic [11:0] address, input logic [31:0] data);
    logic [7:0] byte0;
    logic [7:0] byte1;
    byte0 = {done, 7'(hops)};
    byte1 = {2'(op), 2'(status), address[11:8]};
    return {byte0, byte1, address[7:0], data};
  endfunction

  always @(posedge ring_clk) ring_rise = $realtime;

  // Collect outgoing ring frames
  always @(negedge ring_clk) begin
    logic [55:0] frame;
    ring_cycle = ring_cycle + 1;
    if (ring_monitor_on) begin
      if (ring_in_reset && ring_cycle > ring_reset_cycle + 1 && ring_out_valid !== 1'b0)
        fail("ring_out_valid is not low during the ring reset");
      if (ring_out_valid === 1'b1) begin
        if (ring_rx_bytes.size() == 0) ring_reply_start = ring_cycle;
        ring_rx_bytes.push_back(ring_out_data);
      end else if (ring_rx_bytes.size() != 0) begin
        if (ring_rx_bytes.size() == 7) begin
          frame = 56'h0;
          foreach (ring_rx_bytes[i]) frame = {frame[47:0], ring_rx_bytes[i]};
          ring_replies.push_back(frame);
        end else if (ring_cut_allowed) begin
          ring_cut_count++;
          note($sformatf("ring frame of %0d bytes cut by the ring reset", ring_rx_bytes.size()));
        end else begin
          fail($sformatf("ring frame of %0d bytes", ring_rx_bytes.size()));
        end
        ring_rx_bytes.delete();
      end
    end
  end

  // Send bytes on consecutive ring cycles, then one idle cycle
  task automatic ring_send_bytes(input logic [7:0] bytes [0:15], input int count);
    for (int i = 0; i < count; i++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = bytes[i];
    end
    ring_sent_end = ring_cycle;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
  endtask

  task automatic ring_send_frame(input logic [55:0] frame);
    logic [7:0] bytes [0:15];
    for (int i = 0; i < 16; i++) bytes[i] = 8'h00;
    for (int i = 0; i < 7; i++) bytes[i] = frame[55 - 8 * i -: 8];
    ring_send_bytes(bytes, 7);
  endtask

  task automatic ring_wait_reply(input int timeout, output logic [55:0] frame, output bit got);
    got = 1'b0;
    frame = 56'h0;
    for (int i = 0; i < timeout && ring_replies.size() == 0; i++) @(negedge ring_clk);
    if (ring_replies.size() != 0) begin
      frame = ring_replies.pop_front();
      got = 1'b1;
    end
  endtask

  task automatic ring_idle(input int count);
    repeat (count) @(negedge ring_clk);
  endtask

  // Host process that sends each request and checks its response
  int          host_op = 0;
  logic [11:0] host_address = 12'h0;
  logic [31:0] host_data = 32'h0;
  int          host_status = 0;
  logic [31:0] host_result = 32'h0;
  bit          host_request = 1'b0;

  initial begin
    logic [55:0] reply;
    bit got;
    forever begin
      wait (host_request);
      if (ring_replies.size() != 0) fail("unexpected ring frame waiting before a request");
      ring_send_frame(ring_frame(1'b0, 0, host_op, 0, host_address, host_data));
      ring_wait_reply(RING_TIMEOUT, reply, got);
      ring_turnaround = ring_reply_start - ring_sent_end;
      if (!got) fail($sformatf("no ring response for op %0d at 0x%03h", host_op, host_address));
      if (reply[55] !== 1'b1 || reply[54:48] !== 7'd0)
        fail($sformatf("ring response byte 0 is 0x%02h, not DONE with HOPS 0", reply[55:48]));
      if (reply[47:46] !== 2'(host_op) || reply[43:32] !== host_address)
        fail($sformatf("ring response names op %0d at 0x%03h for op %0d at 0x%03h",
                       reply[47:46], reply[43:32], host_op, host_address));
      host_status = int'(reply[45:44]);
      host_result = reply[31:0];
      ring_idle(1);
      host_request = 1'b0;
    end
  end

  // One request and its response, through the host process
  task automatic ring_access(input int op, input logic [11:0] address, input logic [31:0] data,
                             output int status, output logic [31:0] reply_data);
    host_op = op;
    host_address = address;
    host_data = data;
    host_request = 1'b1;
    wait (!host_request);
    status = host_status;
    reply_data = host_result;
  endtask

  task automatic ring_read(input logic [11:0] address, output logic [31:0] data);
    int status;
    ring_access(0, address, 32'h0, status, data);
    if (status != 0) fail($sformatf("read of 0x%03h returned status %0d", address, status));
  endtask

  task automatic ring_write(input logic [11:0] address, input logic [31:0] data, output logic [31:0] reply_data);
    int status;
    ring_access(1, address, data, status, reply_data);
    if (status != 0) fail($sformatf("write of 0x%08h to 0x%03h returned status %0d", data, address, status));
  endtask

  // Write a register and expect its data echoed
  task automatic write_reg(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] reply;
    ring_write(address, data, reply);
    if (reply !== data && reply !== staged_view(address, data))
      fail($sformatf("write of 0x%08h to 0x%03h echoed 0x%08h", data, address, reply));
    if ((address >= A_ENABLE && address < A_CORE_STATUS) || (address >= A_EQ_SHADOW && address < A_EQ_ACTIVE))
      staged[address] = data;
    if (address >= A_UL_COEF && address < A_CAPTURE) coef_words[address] = data;
  endtask

  task automatic expect_reg(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    ring_read(address, value);
    if (value !== expected)
      fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", what, address, value, expected));
  endtask

  task automatic expect_status(input int op, input logic [11:0] address, input logic [31:0] data,
                               input int expected, input string what);
    int status;
    logic [31:0] reply;
    ring_access(op, address, data, status, reply);
    if (status != expected)
      fail($sformatf("%s: op %0d at 0x%03h returned status %0d, expected %0d", what, op, address, status, expected));
  endtask

  // Apply the staged set, returning the block and frame of the response
  task automatic apply(output int block, output int frame);
    logic [31:0] reply;
    ring_write(A_COMMAND, CMD_APPLY, reply);
    applied = staged;
    block = int'(reply[31:16]);
    frame = int'(reply[15:0]);
    note($sformatf("apply took effect at downlink block %0d, uplink frame %0d", block, frame));
  endtask

  task automatic apply_at_once;
    int block;
    int frame;
    apply(block, frame);
    if (block != 0 || frame != 0) fail("apply before traffic did not report block 0 and frame 0");
  endtask

  task automatic read_core_status(output logic [31:0] value);
    ring_read(A_CORE_STATUS, value);
  endtask

  // Clear every sticky bit of CORE_STATUS
  task automatic clear_core_status;
    logic [31:0] reply;
    ring_write(A_CORE_STATUS, 32'h0000_007f, reply);
  endtask

  task automatic expect_core_status(input logic [31:0] mask, input logic [31:0] expected, input string what);
    logic [31:0] value;
    read_core_status(value);
    if ((value & mask) !== expected)
      fail($sformatf("%s: CORE_STATUS is 0x%08h, expected 0x%08h under mask 0x%08h", what, value, expected, mask));
  endtask

  // Write the case configuration, skipping nothing
  task automatic write_config;
    for (int i = 0; i < config_count; i++)
      write_reg(config_words[i][43:32], config_words[i][31:0]);
  endtask

  // Flat equalizer in the shadow taps
  task automatic write_flat_shadow;
    for (int i = 0; i < 8; i++) write_reg(A_EQ_SHADOW + 12'(i), (i == 1) ? FLAT_MAIN_TAP : 32'h0);
  endtask

  // ---------------------------------------------------------------------------
  // Core-side sources, sink and monitors

  function automatic logic [31:0] ul_beat_data(input int frame, input int carrier);
    int index;
    case (ul_mode)
      DATA_FILE: begin
        index = frame - ul_file_base;
        if (index < 0 || index >= case_frames) return 32'h0;
        return file_ul_in[index * carriers + carrier];
      end
      DATA_IMPULSE: return (frame == ul_imp_frame && carrier == ul_imp_carrier) ? IMPULSE : 32'h0;
      default: return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] dl_sample(input int k);
    int index;
    index = k - dl_file_base;
    case (dl_mode)
      DATA_FILE: return (index >= 0 && index < case_dl_samples) ? file_dl_in[index] : 32'h0;
      DATA_CYCLIC: return (index >= 0) ? file_dl_in[index % case_dl_samples] : 32'h0;
      DATA_IMPULSE: return (k == dl_imp_k) ? IMPULSE : 32'h0;
      default: return 32'h0;
    endcase
  endfunction

  task automatic ul_advance;
    ul_carrier++;
    if (ul_carrier == carriers) begin
      ul_carrier = 0;
      ul_frame++;
    end
  endtask

  // Port silence during a core reset and the clear
  task automatic port_monitor;
    bit silent_check;
    longint relative;
    int phase;
    silent_check = 1'b0;
    case (port_state)
      PORT_RESET: silent_check = (cycle > reset_cycle);
      PORT_CLEAR: begin
        if (ul_s_axis_tready === 1'b1) begin
          clear_end_cycle = cycle;
          port_state = PORT_UP;
          if (cycle - release_cycle < clear_minimum || cycle - release_cycle > CLEAR_CYCLES + CLEAR_SLACK)
            fail($sformatf("ul_s_axis_tready rose %0d cycles after the core reset", cycle - release_cycle));
        end else begin
          silent_check = 1'b1;
        end
      end
      default: ;
    endcase
    if (silent_check) begin
      if (ul_s_axis_tready !== 1'b0) fail("ul_s_axis_tready is not 0 during the core reset or clear");
      if (ifc_ul_valid !== 1'b0) fail("ifc_ul_valid is not 0 during the core reset or clear");
      if (dl_m_axis_tvalid !== 1'b0) fail("dl_m_axis_tvalid is not 0 during the core reset or clear");
    end
    if (port_state != PORT_UP) return;

    // Check TREADY against the slot schedule
    if (!ul_running) begin
      if (ul_s_axis_tready !== 1'b1) fail("ul_s_axis_tready fell before the first beat");
      if (ifc_ul_valid !== 1'b0) fail("ifc_ul_valid before the frame counter runs");
      return;
    end
    relative = cycle - ul_t0;
    phase = int'(relative % 20);
    if (phase % 5 == 0 && phase / 5 < carriers) begin
      if (ul_s_axis_tready !== 1'b1) begin
        stall_cycles++;
        if (stall_fatal) fail($sformatf("ul_s_axis_tready is 0 at the start of slot %0d", phase / 5));
      end
    end else if (ul_s_axis_tready !== 1'b0) begin
      fail($sformatf("ul_s_axis_tready is 1 at frame cycle %0d", phase));
    end

    // Check composite strobes on their grid
    relative = cycle - ul_t0 - 44;
    if (ifc_ul_valid === 1'b1) begin
      if (((relative % 5) + 5) % 5 != 0) fail($sformatf("ifc_ul_valid off its grid at frame cycle %0d", phase));
      if (relative < 0 && ifc_ul_data !== 32'h0) fail("composite strobe before sample 0 carries data");
      ul_by_k[int'(relative / 5)] = ifc_ul_data;
      if (ul_strobe_count == 0) ul_strobe_first = cycle;
      ul_strobe_last = cycle;
      ul_strobe_count++;
    end else if (relative >= 0 && relative % 5 == 0) begin
      stall_cycles++;
      if (stall_fatal) fail($sformatf("composite sample %0d missing on ifc_ul", relative / 5));
    end
  endtask

  // Offer uplink beats in slot order
  task automatic ul_source;
    longint slot;
    logic [31:0] data;
    if (!ul_on) begin
      ul_offer = 1'b0;
    end else if (!ul_offer) begin
      if (!ul_running) begin
        ul_offer = 1'b1;
      end else begin
        slot = ul_t0 + 20 * ul_frame + 5 * ul_carrier;
        if (ul_frame == ul_skip_frame && ul_carrier == ul_skip_carrier) begin
          if (cycle > slot) ul_advance();
        end else if (ul_early || cycle >= slot) begin
          ul_offer = 1'b1;
        end
      end
      if (ul_offer) begin
        data = ul_beat_data(ul_frame, ul_carrier);
        ul_s_axis_tdata = data;
        ul_s_axis_tdest = 2'(ul_carrier);
        if (ul_frame == ul_wrong_frame && ul_carrier == ul_wrong_carrier)
          ul_s_axis_tdest = 2'((ul_carrier + 1) % carriers);
      end
    end
    ul_s_axis_tvalid = ul_offer;
    if (!ul_offer) begin
      ul_s_axis_tdata = 32'hdead_0000 | 32'(cycle[15:0]);
      ul_s_axis_tdest = 2'(cycle[1:0]);
    end
    if (ul_offer && ul_s_axis_tready === 1'b1) begin
      ul_accepted.push_back('{t: cycle, dest: int'(ul_s_axis_tdest), data: ul_s_axis_tdata});
      if (!ul_running) begin
        ul_t0 = cycle - 5 * longint'(ul_s_axis_tdest);
        ul_running = 1'b1;
        note($sformatf("first uplink beat accepted with tdest %0d, frame 0 starts in cycle %0d",
                       ul_s_axis_tdest, ul_t0));
      end
      ul_offer = 1'b0;
      ul_advance();
    end
  endtask

  // Drive the downlink composite strobe
  task automatic dl_source;
    if (dl_on && cycle == dl_next) begin
      ifc_dl_valid = 1'b1;
      ifc_dl_data = dl_sample(dl_k);
      dl_in_time[dl_k] = cycle;
      dl_k++;
      if (dl_k == dl_gap_k) dl_next = cycle + dl_gap;
      else if (dl_k >= dl_burst_from && dl_k < dl_burst_to) dl_next = cycle + dl_burst_gap;
      else dl_next = cycle + 5;
    end else begin
      ifc_dl_valid = 1'b0;
      ifc_dl_data = 32'hbeef_0000 | 32'(cycle[15:0]);
    end
  endtask

  // Take downlink beats and check the AXI hold rule
  task automatic dl_sink;
    bit ready;
    ready = !(cycle >= dl_stall_from && cycle < dl_stall_to);

    // Toggle ready in periods of 100 cycles, low for 60 so that beats wait, then random for 40
    if (cycle >= dl_toggle_from && cycle < dl_toggle_to) begin
      dl_toggle_lfsr = {dl_toggle_lfsr[14:0], dl_toggle_lfsr[15] ^ dl_toggle_lfsr[13] ^ dl_toggle_lfsr[12] ^ dl_toggle_lfsr[10]};
      if ((cycle - dl_toggle_from) % 100 < 60 || dl_toggle_lfsr[0]) ready = 1'b0;
    end
    dl_m_axis_tready = ready;
    if (!ready) dl_low[cycle] = 1'b1;
    if (port_state != PORT_UP) begin
      dl_hold = 1'b0;
      return;
    end
    if (dl_hold) begin
      if (dl_m_axis_tvalid !== 1'b1) fail("dl_m_axis_tvalid fell before its beat was taken");
      if (dl_m_axis_tdata !== dl_hold_data || dl_m_axis_tdest !== dl_hold_dest)
        fail("dl_m_axis beat changed before it was taken");
    end
    if (dl_m_axis_tvalid === 1'b1) begin
      if (int'(dl_m_axis_tdest) >= carriers) fail($sformatf("beat with tdest %0d", dl_m_axis_tdest));
      if (ready) dl_beats.push_back('{t: cycle, dest: int'(dl_m_axis_tdest), data: dl_m_axis_tdata});
    end
    dl_hold = (dl_m_axis_tvalid === 1'b1) && !ready;
    dl_hold_data = dl_m_axis_tdata;
    dl_hold_dest = dl_m_axis_tdest;
  endtask

  always @(negedge core_clk) begin
    if (core_monitor_on) port_monitor();
    ul_source();
    dl_source();
    dl_sink();
  end

  // ---------------------------------------------------------------------------
  // Resets and traffic control

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_until(input longint target);
    while (cycle < target) @(posedge core_clk);
  endtask

  // Forget the traffic of the previous core reset period
  task automatic new_epoch;
    ul_running = 1'b0;
    ul_offer = 1'b0;
    ul_accepted.delete();
    ul_by_k.delete();
    ul_strobe_count = 0;
    dl_beats.delete();
    dl_in_time.delete();
    dl_low.delete();
    dl_hold = 1'b0;
  endtask

  // Change resets 1 ns after a clock edge, so that the monitors see them in that cycle
  task automatic core_reset_low;
    core_rst_n = 1'b0;
    reset_cycle = cycle;
    port_state = PORT_RESET;
    new_epoch();
    applied.delete();
    for (int i = 0; i < 8; i++) staged.delete(A_EQ_SHADOW + 12'(i));
    if (reset_notes) note("core reset asserted");
  endtask

  task automatic core_reset_high;
    core_rst_n = 1'b1;
    release_cycle = cycle;
    port_state = PORT_CLEAR;
    if (reset_notes) note("core reset released");
  endtask

  task automatic assert_core_reset;
    @(posedge core_clk);
    #1;
    core_reset_low();
  endtask

  task automatic release_core_reset;
    @(posedge core_clk);
    #1;
    core_reset_high();
  endtask

  task automatic wait_clear_end;
    for (int i = 0; i < CLEAR_CYCLES + CLEAR_SLACK + 8 && port_state != PORT_UP; i++) @(posedge core_clk);
    if (port_state != PORT_UP) fail("the clear did not end");
    if (reset_notes) note($sformatf("clear ended %0d cycles after the reset", clear_end_cycle - release_cycle));
  endtask

  task automatic assert_ring_reset;
    @(posedge ring_clk);
    #1;
    ring_rst_n = 1'b0;
    ring_reset_cycle = ring_cycle;
    ring_in_reset = 1'b1;
    for (int i = 0; i < 'h100; i++) staged.delete(12'(i));
    note("ring reset asserted");
  endtask

  task automatic release_ring_reset;
    @(posedge ring_clk);
    #1;
    ring_rst_n = 1'b1;
    ring_in_reset = 1'b0;
  endtask

  // Keep ring_in idle for four cycles after the release. The node leaves reset
  // at the second edge and takes a first byte from the fourth edge on.
  task automatic ring_reset_pulse(input int length);
    assert_ring_reset();
    repeat (length) @(posedge ring_clk);
    release_ring_reset();
    ring_idle(4);
  endtask

  task automatic ul_start(input int first_dest, input data_mode_t mode);
    @(posedge core_clk);
    ul_mode = mode;
    ul_file_base = 0;
    ul_frame = 0;
    ul_carrier = first_dest;
    ul_offer = 1'b0;
    ul_on = 1'b1;
  endtask

  task automatic dl_start(input data_mode_t mode);
    @(posedge core_clk);
    dl_mode = mode;
    dl_file_base = 0;
    dl_k = 0;
    dl_next = cycle + 1;
    dl_on = 1'b1;
  endtask

  task automatic traffic_stop;
    @(posedge core_clk);
    ul_on = 1'b0;
    dl_on = 1'b0;
  endtask

  task automatic traffic_start_file;
    ul_start(0, DATA_FILE);
    dl_start(DATA_FILE);
  endtask

  // Downlink due cycle of output m of carrier c on a grid
  function automatic longint dl_due(input longint grid, input int m, input int c);
    return grid + 20 * longint'(m) + 5 * c + 111;
  endfunction

  function automatic int first_carrier(input logic [3:0] mask);
    for (int c = 0; c < 4; c++) if (mask[c]) return c;
    return 0;
  endfunction

  function automatic int last_carrier(input logic [3:0] mask);
    for (int c = 3; c >= 0; c--) if (mask[c]) return c;
    return 0;
  endfunction

  // ---------------------------------------------------------------------------
  // Output checks

  // Composite samples K_from to K_to - 1 against a file, with file index K - offset
  task automatic check_ul(input file_t which, input int k_from, input int k_to, input int offset, input string what);
    logic [31:0] expected;
    for (int k = k_from; k < k_to; k++) begin
      if (!ul_by_k.exists(k)) fail($sformatf("%s: composite sample %0d never left", what, k));
      expected = file_word(which, k - offset);
      if (ul_by_k[k] !== expected)
        fail($sformatf("%s: composite sample %0d is 0x%08h, expected 0x%08h", what, k, ul_by_k[k], expected));
    end
    note($sformatf("%s: composite samples %0d to %0d match", what, k_from, k_to - 1));
  endtask

  task automatic check_ul_zero(input int k_from, input int k_to, input string what);
    for (int k = k_from; k < k_to; k++) begin
      if (!ul_by_k.exists(k)) fail($sformatf("%s: composite sample %0d never left", what, k));
      if (ul_by_k[k] !== 32'h0) fail($sformatf("%s: composite sample %0d is 0x%08h, expected 0", what, k, ul_by_k[k]));
    end
  endtask

  // Index of the first beat at or after a cycle
  function automatic int beat_at(input longint t);
    for (int j = 0; j < dl_beats.size(); j++) if (dl_beats[j].t >= t) return j;
    return dl_beats.size();
  endfunction

  // Expected beats in due order against the beats that left, from the first one due
  task automatic check_dl_beats(input due_beat_t expected [$], input longint grid, input bit from_start,
                                input string what);
    int j;
    longint expected_t;
    longint previous_t;
    beat_t beat;
    if (expected.size() == 0) return;
    j = beat_at(dl_due(grid, expected[0].m, expected[0].dest));
    if (from_start && j != 0)
      fail($sformatf("%s: beat of carrier %0d in cycle %0d, before output 0", what, dl_beats[0].dest, dl_beats[0].t));
    previous_t = (j > 0) ? dl_beats[j - 1].t : 0;
    foreach (expected[i]) begin
      if (j >= dl_beats.size())
        fail($sformatf("%s: output %0d of carrier %0d never left", what, expected[i].m, expected[i].dest));
      beat = dl_beats[j];
      expected_t = dl_due(grid, expected[i].m, expected[i].dest);
      if (beat.dest != expected[i].dest || (expected[i].known && beat.data !== expected[i].data))
        fail($sformatf("%s: beat in cycle %0d is carrier %0d data 0x%08h, expected output %0d of carrier %0d data 0x%08h due in cycle %0d",
                       what, beat.t, beat.dest, beat.data, expected[i].m, expected[i].dest, expected[i].data, expected_t));
      if (expected_t <= previous_t) expected_t = previous_t + 1;
      while (dl_low.exists(expected_t)) expected_t++;
      if (beat.t < expected_t)
        fail($sformatf("%s: output %0d of carrier %0d left in cycle %0d, before %0d",
                       what, expected[i].m, expected[i].dest, beat.t, expected_t));
      if (beat.t > expected_t) begin
        stall_cycles += beat.t - expected_t;
        if (stall_fatal)
          fail($sformatf("%s: output %0d of carrier %0d left in cycle %0d, due in %0d",
                         what, expected[i].m, expected[i].dest, beat.t, expected_t));
      end
      previous_t = beat.t;
      j++;
    end
  endtask

  // Outputs m_from to m_to - 1 against a file (index m * enabled + rank), at their due cycles
  task automatic check_dl(input file_t which, input int m_from, input int m_to, input longint grid,
                          input logic [3:0] mask, input string what);
    due_beat_t expected [$];
    for (int m = m_from; m < m_to; m++)
      for (int c = 0; c < carriers; c++)
        if (mask[c])
          expected.push_back('{m: m, dest: c, data: file_word(which, m * carrier_count(mask) + carrier_rank(mask, c)), known: 1'b1});
    check_dl_beats(expected, grid, m_from == 0, what);
    note($sformatf("%s: outputs %0d to %0d of %0d carriers match at their due cycles",
                   what, m_from, m_to - 1, carrier_count(mask)));
  endtask

  task automatic expect_no_beats(input longint t_from, input longint t_to, input string what);
    foreach (dl_beats[j])
      if (dl_beats[j].t >= t_from && dl_beats[j].t < t_to)
        fail($sformatf("%s: unexpected downlink beat of carrier %0d in cycle %0d", what, dl_beats[j].dest, dl_beats[j].t));
  endtask

  // Wait until the last output of a file-driven epoch has left
  task automatic wait_file_outputs;
    longint target;
    while (!ul_running || (case_dl_samples > 0 && !dl_in_time.exists(0))) @(posedge core_clk);
    target = ul_t0 + 5 * (4 * longint'(case_frames) + 4) + 44;
    if (case_dl_samples > 0 && dl_due(dl_in_time[0], case_dl_samples / 4 + 2, 3) > target)
      target = dl_due(dl_in_time[0], case_dl_samples / 4 + 2, 3);
    wait_until(target);
  endtask

  // Compare a whole file-driven epoch that started from frame 0 and sample 0
  task automatic check_file_epoch(input string what);
    int outputs;
    if (case_frames > 0) check_ul(F_UL_OUT, 0, 4 * case_frames, 0, what);
    if (case_dl_outputs > 0) begin
      outputs = case_dl_outputs / carrier_count(case_dl_enable);
      check_dl(F_DL_OUT, 0, outputs, dl_in_time[0], case_dl_enable, what);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Latency by impulses

  // Uplink impulse on carrier c: composite taps 19 and 20 around the accepted beat
  task automatic ul_impulse_latency(input int c, input int page, output real latency);
    int frame;
    int origin;
    int found;
    longint accepted_t;
    logic [31:0] pattern [0:39];
    bit match;
    for (int n = 0; n < 40; n++) pattern[n] = ul_impulse_tap(proto_tap(A_UL_COEF, page, n), IMPULSE);

    // Place the impulse two frames ahead of the source
    @(posedge core_clk);
    frame = ul_frame + 2;
    ul_imp_frame = frame;
    ul_imp_carrier = c;
    ul_mode = DATA_IMPULSE;
    wait_until(ul_t0 + 5 * (4 * longint'(frame) + c + 52) + 44);

    accepted_t = -1;
    foreach (ul_accepted[j])
      if (ul_accepted[j].t == ul_t0 + 20 * longint'(frame) + 5 * c) accepted_t = ul_accepted[j].t;
    if (accepted_t < 0) fail($sformatf("impulse beat of carrier %0d was not accepted in its slot", c));

    // Find the prototype in the composite and nothing else
    found = -1;
    for (origin = 4 * frame - 8; origin < 4 * frame + c + 12 && found < 0; origin++) begin
      match = 1'b1;
      for (int n = 0; n < 40; n++)
        if (!ul_by_k.exists(origin + n) || ul_by_k[origin + n] !== pattern[n]) match = 1'b0;
      if (match) found = origin;
    end
    if (found < 0) fail($sformatf("uplink impulse response of carrier %0d not found", c));
    for (int k = 4 * frame - 8; k < 4 * frame + c + 52; k++)
      if ((k < found || k >= found + 40) && ul_by_k.exists(k) && ul_by_k[k] !== 32'h0)
        fail($sformatf("uplink impulse of carrier %0d leaks into composite sample %0d", c, k));
    latency = real'(2 * (ul_t0 + 44) + 5 * (2 * found + 39)) / 2.0 - real'(accepted_t);
    ul_imp_frame = -1;
  endtask

  // Downlink impulse for carrier c: tap 19 from k mod 4 = c, tap 20 from k mod 4 = c - 1
  task automatic dl_impulse_delay(input int c, input int tap, input int page, output longint delay);
    int k;
    int first;
    int found;
    longint t_in;
    int beats [$];
    logic [31:0] pattern [0:9];
    bit match;
    for (int i = 0; i < 10; i++) pattern[i] = dl_impulse_tap(proto_tap(A_DL_COEF, page, 4 * i + tap % 4), IMPULSE);

    // Choose the sample so that the carrier sees the wanted tap
    @(posedge core_clk);
    k = dl_k + 8;
    while (((k - c + tap - 19) % 4 + 4) % 4 != 0) k++;
    dl_imp_k = k;
    dl_mode = DATA_IMPULSE;
    while (!dl_in_time.exists(k)) @(posedge core_clk);
    t_in = dl_in_time[k];
    wait_until(t_in + 5 * 72 + 120);

    foreach (dl_beats[j])
      if (dl_beats[j].dest == c && dl_beats[j].t > t_in && dl_beats[j].t < t_in + 5 * 72 + 120) beats.push_back(j);
    found = -1;
    for (first = 0; first + 10 <= beats.size() && found < 0; first++) begin
      match = 1'b1;
      for (int i = 0; i < 10; i++) if (dl_beats[beats[first + i]].data !== pattern[i]) match = 1'b0;
      if (match) found = first;
    end
    if (found < 0) fail($sformatf("downlink impulse response of carrier %0d tap %0d not found", c, tap));
    foreach (beats[i])
      if ((i < found || i >= found + 10) && dl_beats[beats[i]].data !== 32'h0)
        fail($sformatf("downlink impulse for carrier %0d leaks into the beat of cycle %0d", c, dl_beats[beats[i]].t));
    delay = dl_beats[beats[found + tap / 4]].t - t_in;
    dl_imp_k = -1;
  endtask

  // Measure every carrier in both directions with the latency case configuration
  task automatic measure_latency(output real ul_latency [0:3], output real dl_latency [0:3]);
    int ul_page;
    int dl_page;
    longint delay_19;
    longint delay_20;
    ul_page = int'(staged_value(A_PAGE) & 32'hf);
    dl_page = int'((staged_value(A_PAGE) >> 8) & 32'hf);
    for (int c = 0; c < 4; c++) begin
      ul_latency[c] = 0.0;
      dl_latency[c] = 0.0;
    end
    for (int c = 0; c < carriers; c++) begin
      ul_impulse_latency(c, ul_page, ul_latency[c]);
      note($sformatf("uplink latency of carrier %0d is %s cycles", c, number(ul_latency[c])));
    end
    for (int c = 0; c < carriers; c++) begin
      dl_impulse_delay(c, 19, dl_page, delay_19);
      dl_impulse_delay(c, 20, dl_page, delay_20);
      dl_latency[c] = real'(delay_19 + delay_20) / 2.0;
      note($sformatf("downlink latency of carrier %0d is %s cycles (taps 19 and 20 after %0d and %0d)",
                     c, number(dl_latency[c]), delay_19, delay_20));
    end
  endtask

  // Load the latency case into running traffic and let the histories drain
  task automatic configure_latency_case;
    int block;
    int frame;
    load_case("latency");
    @(posedge core_clk);
    ul_mode = DATA_ZERO;
    dl_mode = DATA_ZERO;
    write_config();
    write_flat_shadow();
    apply(block, frame);
    core_cycles(600);
  endtask

  // ---------------------------------------------------------------------------
  // Start-up

  task automatic power_up;
    logic [31:0] id;
    #1;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_in_reset = 1'b1;
    reset_cycle = 0;
    port_state = PORT_RESET;
    core_cycles(4);
    core_monitor_on = 1'b1;
    ring_idle(3);
    ring_monitor_on = 1'b1;
    ring_idle(2);
    release_ring_reset();
    release_core_reset();
    ring_idle(4);
    ring_read(A_ID, id);
    if (id[31:8] !== 24'h5346_01) fail($sformatf("ID reads 0x%08h", id));
    carriers = int'(id[7:0]);
    if (carriers < 2 || carriers > 4) fail($sformatf("ID reports %0d carriers", carriers));
    note($sformatf("ID 0x%08h, %0d carriers", id, carriers));
    wait_clear_end();
  endtask

  task automatic configure_case;
    write_config();
    apply_at_once();
  endtask

  // ---------------------------------------------------------------------------
  // Register readback

  task automatic expect_staged_set(input string what);
    expect_reg(A_ENABLE, staged_view(A_ENABLE, staged_value(A_ENABLE)), what);
    expect_reg(A_PAGE, staged_value(A_PAGE), what);
    expect_reg(A_LMS_CONTROL, staged_value(A_LMS_CONTROL), what);
    for (int c = 0; c < carriers; c++) begin
      expect_reg(A_UL_NCO + 12'(c), staged_value(A_UL_NCO + 12'(c)), what);
      expect_reg(A_DL_NCO + 12'(c), staged_value(A_DL_NCO + 12'(c)), what);
    end
  endtask

  task automatic expect_applied_set(input string what);
    expect_reg(A_APPLIED + A_ENABLE, staged_view(A_ENABLE, applied_value(A_ENABLE)), what);
    expect_reg(A_APPLIED + A_PAGE, applied_value(A_PAGE), what);
    expect_reg(A_APPLIED + A_LMS_CONTROL, applied_value(A_LMS_CONTROL), what);
    for (int c = 0; c < carriers; c++) begin
      expect_reg(A_APPLIED + A_UL_NCO + 12'(c), applied_value(A_UL_NCO + 12'(c)), what);
      expect_reg(A_APPLIED + A_DL_NCO + 12'(c), applied_value(A_DL_NCO + 12'(c)), what);
    end
  endtask

  task automatic expect_taps(input string what);
    for (int i = 0; i < 8; i++) begin
      expect_reg(A_EQ_SHADOW + 12'(i), staged_value(A_EQ_SHADOW + 12'(i)), what);
      expect_reg(A_EQ_ACTIVE + 12'(i), applied_value(A_EQ_SHADOW + 12'(i)), what);
    end
  endtask

  // Frame and block that run at a cycle
  function automatic int frame_at(input longint t);
    return int'((t - ul_t0) / 20);
  endfunction

  function automatic int sample_at(input longint t);
    int k;
    k = 0;
    while (dl_in_time.exists(k + 1) && dl_in_time[k + 1] <= t) k++;
    return k;
  endfunction

  // Read FRAME while traffic runs and bracket it by the cycles of the request
  task automatic check_frame_register(input string what);
    longint sent;
    logic [31:0] value;
    sent = cycle;
    ring_read(A_FRAME, value);
    if (int'(value[15:0]) < frame_at(sent) || int'(value[15:0]) > frame_at(cycle))
      fail($sformatf("%s: FRAME reports uplink frame %0d between frames %0d and %0d",
                     what, value[15:0], frame_at(sent), frame_at(cycle)));
    if (int'(value[31:16]) < sample_at(sent) / 16 || int'(value[31:16]) > sample_at(cycle) / 16)
      fail($sformatf("%s: FRAME reports downlink block %0d between samples %0d and %0d",
                     what, value[31:16], sample_at(sent), sample_at(cycle)));
    note($sformatf("%s: FRAME reports block %0d, frame %0d", what, value[31:16], value[15:0]));
  endtask

  // Wait for a sticky bit of CORE_STATUS
  task automatic wait_core_status(input int bit_index, input int polls, input string what);
    logic [31:0] value;
    value = 32'h0;
    for (int i = 0; i < polls && !value[bit_index]; i++) read_core_status(value);
    if (!value[bit_index]) fail($sformatf("%s: CORE_STATUS bit %0d never set", what, bit_index));
  endtask

  // Outputs that have left by now on an undisturbed grid
  function automatic int outputs_done(input longint grid);
    return int'((cycle - grid - 111 - 20) / 20);
  endfunction

  function automatic int composite_done();
    return int'((cycle - ul_t0 - 44 - 5) / 5);
  endfunction

  // Everything that left since the start of a file-driven epoch, including the silent tail
  task automatic check_epoch_so_far(input string what);
    int k_end;
    int m_end;
    int m_file;
    k_end = composite_done();
    if (case_frames > 0) begin
      check_ul(F_UL_OUT, 0, (k_end < 4 * case_frames) ? k_end : 4 * case_frames, 0, what);
      if (k_end > 4 * case_frames + 44) check_ul_zero(4 * case_frames + 44, k_end, what);
    end
    if (case_dl_outputs > 0) begin
      m_end = outputs_done(dl_in_time[0]);
      m_file = case_dl_outputs / carrier_count(case_dl_enable);
      check_dl(F_DL_OUT, 0, (m_end < m_file) ? m_end : m_file, dl_in_time[0], case_dl_enable, what);
      if (m_end > m_file + 14)
        check_dl(F_ZERO, m_file + 14, m_end, dl_in_time[0], case_dl_enable, {what, " tail"});
    end
  endtask

  // ---------------------------------------------------------------------------
  // Runs

  task automatic run_workload;
    real ul_latency [0:3];
    real dl_latency [0:3];
    real ul_interval;
    real dl_interval;
    real composite_interval;
    real value;
    real spread;
    real lowest;
    real highest;
    int count;
    longint first;
    longint last;
    longint ul_end;
    longint dl_end;
    watchdog_limit = cycle + 120000;
    stall_fatal = 1'b0;
    load_case("workload");
    load_file(F_UL_IN, "ul_in");
    load_file(F_UL_OUT, "ul_out");
    load_file(F_DL_IN, "dl_in");
    load_file(F_DL_OUT, "dl_out");
    configure_case();
    traffic_start_file();
    note("traffic running on every carrier in both directions");
    core_cycles(2000);
    check_frame_register("workload");
    wait_file_outputs();
    check_file_epoch("workload");
    expect_core_status(STICKY_ERRORS, 32'h0, "workload");

    // Measure mean intervals
    ul_interval = 0.0;
    dl_interval = 0.0;
    ul_end = ul_t0 + 20 * longint'(case_frames);
    dl_end = dl_due(dl_in_time[0], case_dl_samples / 4, 0);
    for (int c = 0; c < carriers; c++) begin
      count = 0;
      first = 0;
      last = 0;
      foreach (ul_accepted[j]) begin
        if (ul_accepted[j].dest != c || ul_accepted[j].t >= ul_end) continue;
        if (count == 0) first = ul_accepted[j].t;
        last = ul_accepted[j].t;
        count++;
      end
      if (count < 2) fail($sformatf("carrier %0d has %0d accepted uplink samples", c, count));
      value = real'(last - first) / real'(count - 1);
      if (value > ul_interval) ul_interval = value;

      count = 0;
      foreach (dl_beats[j]) begin
        if (dl_beats[j].dest != c || dl_beats[j].t >= dl_end) continue;
        if (count == 0) first = dl_beats[j].t;
        last = dl_beats[j].t;
        count++;
      end
      if (count < 2) fail($sformatf("carrier %0d has %0d downlink beats", c, count));
      value = real'(last - first) / real'(count - 1);
      if (value > dl_interval) dl_interval = value;
    end
    composite_interval = real'(ul_strobe_last - ul_strobe_first) / real'(ul_strobe_count - 1);
    value = real'(dl_in_time[dl_k - 1] - dl_in_time[0]) / real'(dl_k - 1);
    if (value > composite_interval) composite_interval = value;

    // Measure latency by impulses
    configure_latency_case();
    measure_latency(ul_latency, dl_latency);

    spread = 0.0;
    lowest = ul_latency[0];
    highest = ul_latency[0];
    for (int c = 1; c < carriers; c++) begin
      if (ul_latency[c] < lowest) lowest = ul_latency[c];
      if (ul_latency[c] > highest) highest = ul_latency[c];
    end
    spread = highest - lowest;
    $display("FIGURE ul_latency_cycles %s", number(highest));
    lowest = dl_latency[0];
    highest = dl_latency[0];
    for (int c = 1; c < carriers; c++) begin
      if (dl_latency[c] < lowest) lowest = dl_latency[c];
      if (dl_latency[c] > highest) highest = dl_latency[c];
    end
    if (highest - lowest > spread) spread = highest - lowest;
    $display("FIGURE dl_latency_cycles %s", number(highest));
    $display("FIGURE latency_spread_cycles %s", number(spread));
    $display("FIGURE ul_interval_cycles %s", number(ul_interval));
    $display("FIGURE dl_interval_cycles %s", number(dl_interval));
    $display("FIGURE composite_interval_cycles %s", number(composite_interval));
    $display("FIGURE stall_cycles %0d", stall_cycles);
    if (stall_cycles != 0) fail($sformatf("%0d stall cycles", stall_cycles));
  endtask

  task automatic run_latency;
    real ul_latency [0:3];
    real dl_latency [0:3];
    watchdog_limit = cycle + 60000;
    load_case("latency");
    write_config();
    write_flat_shadow();
    apply_at_once();
    ul_start(0, DATA_ZERO);
    dl_start(DATA_ZERO);
    core_cycles(300);
    measure_latency(ul_latency, dl_latency);
    for (int c = 0; c < carriers; c++) begin
      if (ul_latency[c] != UL_LATENCY)
        fail($sformatf("uplink latency of carrier %0d is %s, not %s", c, number(ul_latency[c]), number(UL_LATENCY)));
      if (dl_latency[c] != DL_LATENCY)
        fail($sformatf("downlink latency of carrier %0d is %s, not %s", c, number(dl_latency[c]), number(DL_LATENCY)));
    end
    expect_core_status(STICKY_ERRORS, 32'h0, "latency");
  endtask

  task automatic run_saturation;
    watchdog_limit = cycle + 60000;
    load_case("saturation");
    load_file(F_UL_IN, "ul_in");
    load_file(F_UL_OUT, "ul_out");
    configure_case();
    ul_start(0, DATA_FILE);
    wait_file_outputs();
    check_file_epoch("saturation");
    check_ul_zero(4 * case_frames + 44, composite_done(), "saturation tail");

    // Start the full-scale case from a core reset
    traffic_stop();
    assert_core_reset();
    core_cycles(20);
    release_core_reset();
    wait_clear_end();
    load_case("fullscale");
    load_file(F_UL_IN, "ul_in");
    load_file(F_UL_OUT, "ul_out");
    load_file(F_DL_IN, "dl_in");
    load_file(F_DL_OUT, "dl_out");
    configure_case();
    traffic_start_file();
    wait_until(ul_t0 + 20 * 60);
    check_epoch_so_far("full scale before a core reset");

    // Reset the core while full-scale samples fill the pipelines, then start again from frame 0
    traffic_stop();
    assert_core_reset();
    core_cycles(20);
    release_core_reset();
    wait_clear_end();
    configure_case();
    traffic_start_file();
    wait_file_outputs();
    check_file_epoch("full scale after the core reset");
    core_cycles(400);
    check_epoch_so_far("full scale with its tail");
    expect_core_status(STICKY_ERRORS, 32'h0, "full scale");
  endtask

  task automatic run_pages;
    int block;
    int frame;
    int stop_block;
    int restart_block;
    int later_frame;
    int outputs;
    int index;
    string second;
    logic [31:0] restart_enable;
    due_beat_t expected [$];
    due_beat_t beat;
    watchdog_limit = cycle + 80000;
    load_case("pages");
    load_file(F_UL_IN, "ul_in");
    load_file(F_UL_OUT, "ul_out_a");
    load_file(F_UL_OUT_B, "ul_out_b");
    load_file(F_DL_IN, "dl_in");
    load_file(F_DL_OUT, "dl_out_a");
    load_file(F_DL_OUT_B, "dl_out_b");
    load_file(F_DL_RESTART, "dl_restart");
    second = $sformatf("page %0d", params[P_PAGE_B][3:0]);
    configure_case();
    traffic_start_file();
    wait_until(ul_t0 + 20 * 150);

    // Switch pages in mid-traffic
    write_reg(A_PAGE, params[P_PAGE_B]);
    apply(block, frame);
    if (frame < 150 || frame >= case_frames || block < 30 || 16 * block >= case_dl_samples)
      fail($sformatf("page switch reported block %0d and frame %0d", block, frame));

    // Disable one downlink carrier, then enable it again
    restart_enable = 32'h100 << RESTART_CARRIER;
    while (dl_k < 16 * (block + 4)) @(posedge core_clk);

    // Hold ready low across the block that disables it, so that its last beats wait
    dl_stall_from = cycle;
    dl_stall_to = cycle + 700;
    write_reg(A_ENABLE, staged_value(A_ENABLE) & ~restart_enable);
    apply(stop_block, later_frame);
    if (dl_due(dl_in_time[0], 4 * stop_block - 1, RESTART_CARRIER) >= dl_stall_to)
      fail("the last output of the disabled carrier fell due after the stall");

    // Enable it again
    while (dl_k < 16 * (stop_block + RESTART_GAP + 1)) @(posedge core_clk);
    write_reg(A_ENABLE, staged_value(A_ENABLE) | restart_enable);
    apply(restart_block, later_frame);
    note($sformatf("downlink carrier %0d disabled from block %0d and enabled again from block %0d",
                   RESTART_CARRIER, stop_block, restart_block));
    if (stop_block <= block || restart_block - stop_block < RESTART_GAP || restart_block + 2 > case_dl_samples / 16)
      fail($sformatf("enable changes reported blocks %0d and %0d after the page switch at %0d",
                     stop_block, restart_block, block));

    // Check the uplink on both pages
    wait_file_outputs();
    check_ul(F_UL_OUT, 0, 4 * frame, 0, "page 0");
    check_ul(F_UL_OUT_B, 4 * frame, 4 * case_frames, 0, second);

    // Check the downlink on both pages and the restarted carrier
    outputs = case_dl_outputs / carrier_count(case_dl_enable);
    for (int m = 0; m < outputs; m++) begin
      for (int c = 0; c < carriers; c++) begin
        if (!case_dl_enable[c]) continue;
        index = m * carrier_count(case_dl_enable) + carrier_rank(case_dl_enable, c);
        beat = '{m: m, dest: c, data: (m < 4 * block) ? file_dl_out[index] : file_dl_out_b[index], known: 1'b1};
        if (c == RESTART_CARRIER && m >= 4 * stop_block) begin
          if (m < 4 * restart_block) continue;
          beat.known = (m < 4 * restart_block + RESTART_OUTPUTS);
          beat.data = file_dl_restart[RESTART_OUTPUTS * restart_block + m - 4 * restart_block];
        end
        expected.push_back(beat);
      end
    end
    check_dl_beats(expected, dl_in_time[0], 1'b1, "downlink");
    note($sformatf("downlink outputs match page 0 before output %0d and %s after", 4 * block, second));
    note($sformatf("carrier %0d left no beat for outputs %0d to %0d and restarted with the model's outputs",
                   RESTART_CARRIER, 4 * stop_block, 4 * restart_block - 1));
    note($sformatf("beats of both carriers waited from cycle %0d to %0d, across the block that disabled carrier %0d",
                   dl_stall_from, dl_stall_to, RESTART_CARRIER));
    expect_applied_set("after the page switch and the enable changes");
    expect_core_status(STICKY_ERRORS, 32'h0, "pages");
  endtask

  task automatic load_workload;
    load_case("workload");
    load_file(F_UL_IN, "ul_in");
    load_file(F_UL_OUT, "ul_out");
    load_file(F_DL_IN, "dl_in");
    load_file(F_DL_OUT, "dl_out");
  endtask

  task automatic run_core_reset;
    int block;
    int frame;
    bit silent;
    longint sent;
    logic [31:0] reply;
    watchdog_limit = cycle + 100000;
    load_workload();
    configure_case();
    traffic_start_file();
    wait_until(ul_t0 + 20 * 80 + 7);
    check_epoch_so_far("before the core reset");

    // Reset the core with a beat on offer
    @(posedge core_clk);
    dl_on = 1'b0;
    assert_core_reset();
    ul_start(0, DATA_FILE);
    expect_reg(A_ENABLE, staged_view(A_ENABLE, staged_value(A_ENABLE)), "ring register during the core reset");
    expect_status(0, A_FRAME, 32'h0, 1, "core read during the core reset");
    ring_write(A_RING_STATUS, 32'h1, reply);
    if (!reply[REFUSED]) fail("REFUSED not set after a refused request");
    expect_reg(A_RING_STATUS, 32'h0, "RING_STATUS after W1C");
    release_core_reset();
    expect_status(0, A_APPLIED + A_ENABLE, 32'h0, 1, "core read in the first ring cycle after the core reset");
    wait_clear_end();
    if (!ul_running || ul_t0 != clear_end_cycle)
      fail("the beat offered since the reset was not accepted in the first cycle of TREADY");
    dl_start(DATA_ZERO);

    // Check defaults and the kept staged set
    expect_core_status(32'h0000_00ff | (32'h1 << CLEARING), 32'h1 << CORE_RESET, "after the core reset");
    expect_applied_set("applied registers after the core reset");
    expect_taps("taps after the core reset");
    expect_staged_set("staged registers after the core reset");

    // Expect no output before the apply
    core_cycles(300);
    check_frame_register("after the core reset");
    check_ul_zero(0, composite_done(), "before the apply");
    expect_no_beats(0, cycle, "before the apply");

    // Apply in mid-traffic
    sent = cycle;
    apply(block, frame);
    if (frame < frame_at(sent) || frame > frame_at(cycle) + 1)
      fail($sformatf("apply reported frame %0d, sent in frame %0d", frame, frame_at(sent)));
    if (16 * block < sample_at(sent) || 16 * block > sample_at(cycle) + 16)
      fail($sformatf("apply reported block %0d, sent at sample %0d", block, sample_at(sent)));
    wait_until(dl_due(dl_in_time[0], 4 * block + 12, 3) + 20);
    check_ul_zero(0, 4 * frame, "before the apply took effect");
    silent = 1'b1;
    for (int k = 4 * frame; k < composite_done(); k++) if (ul_by_k[k] !== 32'h0) silent = 1'b0;
    if (silent) fail("uplink stayed silent after the apply");
    expect_no_beats(0, dl_due(dl_in_time[0], 4 * block, first_carrier(case_dl_enable)), "before the apply took effect");
    check_dl(F_ZERO, 4 * block, 4 * block + 12, dl_in_time[0], case_dl_enable, "after the apply");

    // Reset again and apply before traffic
    traffic_stop();
    assert_core_reset();
    core_cycles(30);
    release_core_reset();
    wait_clear_end();

    // Load the taps again, since the core reset returned them to flat
    write_config();
    apply_at_once();
    traffic_start_file();
    wait_until(ul_t0 + 20 * 130);
    check_epoch_so_far("after the second core reset");
    expect_core_status(STICKY_ERRORS, 32'h0, "after the second core reset");
  endtask

  // Ring reset in one phase of a coefficient write
  task automatic ring_reset_in_transfer(input int phase, input logic [11:0] address, input logic [31:0] value);
    logic [31:0] earlier;
    logic [31:0] seen;
    earlier = coef_words.exists(address) ? coef_words[address] : 32'h0;
    ring_cut_allowed = 1'b1;
    ring_send_frame(ring_frame(1'b0, 0, 1, 0, address, value));
    case (phase)
      1: while (ring_cycle < ring_sent_end + ((ring_turnaround > 4) ? ring_turnaround / 2 : 2)) @(negedge ring_clk);
      2: for (int i = 0; i < RING_TIMEOUT && ring_rx_bytes.size() < 3; i++) @(negedge ring_clk);
      default: ;
    endcase
    if (phase == 2 && ring_rx_bytes.size() < 3) fail("no response started for the write");
    ring_reset_pulse(3);
    ring_idle(30);
    ring_cut_allowed = 1'b0;
    ring_replies.delete();
    ring_read(address, seen);
    if (seen === value) begin
      coef_words[address] = value;
      note($sformatf("ring reset in phase %0d: the write was carried out", phase));
    end else if (seen === earlier && phase == 0) begin
      note("ring reset in phase 0: the write was never requested");
    end else begin
      fail($sformatf("ring reset in phase %0d: 0x%03h reads 0x%08h, written 0x%08h over 0x%08h",
                     phase, address, seen, value, earlier));
    end
  endtask

  task automatic run_ring_reset;
    logic [55:0] reply;
    logic [7:0] bytes [0:15];
    logic [55:0] frame;
    bit got;
    logic [11:0] spare;
    watchdog_limit = cycle + 100000;
    load_workload();
    configure_case();
    traffic_start_file();
    core_cycles(300);

    // Reset the ring in mid-traffic
    ring_reset_pulse(4);
    expect_reg(A_RING_STATUS, 32'h0, "RING_STATUS after the ring reset");
    expect_staged_set("staged registers after the ring reset");
    expect_applied_set("applied registers after the ring reset");

    // Reset the ring in each phase of a write
    spare = A_UL_COEF + 12'(32 * 9 + 3);
    write_reg(spare, 32'h1111_2222);
    note($sformatf("core write answered %0d ring cycles after its last byte", ring_turnaround));
    ring_reset_in_transfer(0, spare, 32'h3333_4444);
    ring_reset_in_transfer(1, spare, 32'h5555_6666);
    ring_reset_in_transfer(2, spare, 32'h7777_0001);

    // Apply across a ring reset
    for (int i = 0; i < config_count; i++)
      if (config_words[i][43:32] < A_CORE_STATUS) write_reg(config_words[i][43:32], config_words[i][31:0]);
    applied = staged;
    ring_cut_allowed = 1'b1;
    ring_send_frame(ring_frame(1'b0, 0, 1, 0, A_COMMAND, CMD_APPLY));
    ring_idle(2);
    ring_reset_pulse(3);
    core_cycles(300);
    ring_cut_allowed = 1'b0;
    ring_replies.delete();
    expect_applied_set("applied registers after an apply across a ring reset");
    expect_staged_set("staged registers after an apply across a ring reset");

    // Release the reset in mid-frame
    frame = ring_frame(1'b0, 0, 1, 0, A_ENABLE, 32'h0000_0303);
    assert_ring_reset();
    fork
      ring_send_frame(frame);
      begin
        repeat (3) @(posedge ring_clk);
        release_ring_reset();
      end
    join
    ring_idle(40);
    if (ring_replies.size() != 0) fail("a frame cut by the ring reset was answered");
    expect_reg(A_ENABLE, 32'h0, "ENABLE after a frame cut by the ring reset");

    // Send truncated and overlong frames
    for (int i = 0; i < 16; i++) bytes[i] = (i < 7) ? frame[55 - 8 * i -: 8] : 8'h5a;
    ring_send_bytes(bytes, 4);
    ring_idle(40);
    if (ring_replies.size() != 0) fail("a truncated frame was answered");
    ring_send_bytes(bytes, 8);
    ring_idle(40);
    if (ring_replies.size() != 0) fail("an overlong frame was answered");
    expect_reg(A_ENABLE, 32'h0, "ENABLE after truncated and overlong frames");

    // Send a frame in the first ring cycle after the reset
    assert_ring_reset();
    repeat (4) @(posedge ring_clk);
    release_ring_reset();
    ring_send_frame(ring_frame(1'b0, 0, 1, 0, A_PAGE, 32'h0000_0302));
    ring_wait_reply(60, reply, got);
    if (got) fail("frame sent in the first ring cycle after the reset was answered");
    expect_reg(A_PAGE, 32'h0, "PAGE after a frame sent during the reset release");
    note("frame in the first ring cycle after the reset was discarded");

    // Send the first byte at the fourth edge after the reset
    assert_ring_reset();
    repeat (4) @(posedge ring_clk);
    release_ring_reset();
    ring_idle(3);
    ring_send_frame(ring_frame(1'b0, 0, 1, 0, A_PAGE, 32'h0000_0302));
    ring_wait_reply(60, reply, got);
    if (!got) fail("frame taken at the fourth edge after the reset was not answered");
    if (reply[55] !== 1'b1 || reply[45:44] !== 2'd0 || reply[31:0] !== 32'h0000_0302)
      fail($sformatf("frame taken at the fourth edge after the reset answered 0x%014h", reply));
    ring_idle(1);
    staged[A_PAGE] = 32'h0000_0302;
    expect_reg(A_PAGE, 32'h0000_0302, "PAGE written at the fourth edge after the reset");
    note("frame taken at the fourth edge after the reset was carried out");

    // Check the traffic throughout
    wait_file_outputs();
    check_epoch_so_far("traffic across the ring resets");
    expect_core_status(STICKY_ERRORS, 32'h0, "ring resets");
  endtask

  // Core reset while an apply waits for a downlink block, asserted and released at a given
  // phase of the ring clock. The transfer is cleared on the ring side through the core reset
  // synchronized into the ring domain, and a frame sent in the first ring cycle after the
  // release must be refused while the core clears.
  task automatic core_reset_in_transfer(input int phase);
    real offset;
    logic [55:0] reply;
    logic [31:0] reply_data;
    bit got;

    // Start the downlink timer, then hold the strobes so that the apply waits
    offset = 80.0 * real'(phase) / real'(RESET_PHASES) + 0.37;
    dl_start(DATA_ZERO);
    core_cycles(40);
    @(posedge core_clk);
    dl_on = 1'b0;
    write_reg(A_DL_NCO, staged_value(A_DL_NCO) + 32'h0001_0000);
    ring_send_frame(ring_frame(1'b0, 0, 1, 0, A_COMMAND, CMD_APPLY));
    ring_wait_reply(40, reply, got);
    if (got) fail("apply answered while no downlink block could start");

    // Assert the reset off the core clock's edges and expect the apply refused
    @(posedge ring_clk);
    #(offset);
    core_reset_low();
    ring_wait_reply(RING_TIMEOUT, reply, got);
    if (!got) fail($sformatf("reset at phase %0d: waiting apply not answered", phase));
    if (reply[55:48] !== 8'h80 || reply[47:44] !== 4'h5 || reply[43:32] !== A_COMMAND)
      fail($sformatf("reset at phase %0d: waiting apply answered 0x%014h, expected refused", phase, reply));
    ring_idle(1);

    // Release it at the same phase and read a core register in the first ring cycle after
    @(posedge ring_clk);
    #(offset);
    core_reset_high();
    expect_status(0, A_APPLIED + A_DL_NCO, 32'h0, 1, $sformatf("read in the first ring cycle after the reset at phase %0d", phase));
    wait_clear_end();

    // Check the state after the reset
    ring_write(A_RING_STATUS, 32'h7, reply_data);
    if (reply_data[2:0] !== 3'(1 << REFUSED))
      fail($sformatf("reset at phase %0d: RING_STATUS was 0x%08h, expected REFUSED alone", phase, reply_data));
    expect_core_status(32'h0000_00ff | (32'h1 << CLEARING), 32'h1 << CORE_RESET, "after the reset in a transfer");
    expect_applied_set($sformatf("applied registers after the reset at phase %0d", phase));
    expect_staged_set($sformatf("staged registers after the reset at phase %0d", phase));

    // Run the strobes, so that an apply left in the transfer would now take effect
    dl_start(DATA_ZERO);
    core_cycles(200);
    if (ring_replies.size() != 0) fail($sformatf("reset at phase %0d: a stray ring frame came back", phase));
    expect_applied_set($sformatf("applied registers with the strobes running after the reset at phase %0d", phase));
    ring_write(A_CORE_STATUS, 32'h0000_007f, reply_data);
    note($sformatf("core reset %0.2f ns after a ring edge: apply refused, read refused, nothing applied", offset));
  endtask

  task automatic run_apply_reset;
    int block;
    int frame;
    int status;
    int refused;
    logic [31:0] reply_data;
    logic [55:0] reply;
    bit got;
    logic [11:0] address;
    watchdog_limit = cycle + 200000;
    load_workload();
    configure_case();
    traffic_start_file();
    core_cycles(600);

    // Reset the ring, then the core
    ring_reset_pulse(4);
    expect_staged_set("staged registers after the ring reset");
    expect_applied_set("applied registers after the ring reset");
    check_epoch_so_far("before the core reset");
    @(posedge core_clk);
    dl_on = 1'b0;
    assert_core_reset();
    ul_start(0, DATA_ZERO);
    core_cycles(20);
    release_core_reset();
    wait_clear_end();
    dl_start(DATA_ZERO);
    expect_staged_set("staged registers after both resets");
    expect_applied_set("applied registers after both resets");
    expect_taps("taps after both resets");
    core_cycles(300);
    check_ul_zero(0, composite_done(), "after both resets");
    expect_no_beats(0, cycle, "after both resets");

    // Load coefficients across a core reset
    traffic_stop();
    refused = 0;
    load_written = 0;
    load_reset_done = 1'b0;
    fork
      begin
        while (load_written < 12) @(posedge core_clk);
        assert_core_reset();
        core_cycles(20);
        release_core_reset();
        load_reset_done = 1'b1;
      end
    join_none
    for (int i = 0; i < config_count; i++) begin
      address = config_words[i][43:32];
      ring_access(1, address, config_words[i][31:0], status, reply_data);
      load_written++;
      if (status == 1 && address >= A_CORE_STATUS) begin
        refused++;
        note($sformatf("write to 0x%03h refused", address));
      end else if (status != 0) begin
        fail($sformatf("write to 0x%03h during the load returned status %0d", address, status));
      end
    end
    while (!load_reset_done) @(posedge core_clk);
    wait_clear_end();
    if (refused == 0) fail("no coefficient write was refused across the core reset");
    ring_write(A_RING_STATUS, 32'h1, reply_data);
    if (!reply_data[REFUSED]) fail("REFUSED not set by the refused coefficient writes");

    // Repeat the load
    write_config();
    apply_at_once();
    traffic_start_file();
    wait_until(ul_t0 + 20 * 130);
    check_epoch_so_far("after the repeated load");

    // Reset the ring while an apply waits for a downlink block, then read through the node
    @(posedge core_clk);
    dl_on = 1'b0;
    address = A_DL_NCO + 12'(carriers - 1);
    write_reg(address, staged_value(address) ^ 32'h0010_0000);
    applied = staged;
    ring_send_frame(ring_frame(1'b0, 0, 1, 0, A_COMMAND, CMD_APPLY));
    ring_wait_reply(40, reply, got);
    if (got) fail("apply answered while no downlink block could start");
    ring_reset_pulse(3);
    ring_send_frame(ring_frame(1'b0, 0, 0, 0, A_APPLIED + address, 32'h0));
    ring_wait_reply(60, reply, got);
    if (got) fail("read answered while the apply still held the transfer");

    // Resume the strobes so that the apply completes, and expect the read answered after it
    @(posedge core_clk);
    dl_next = cycle + 1;
    dl_on = 1'b1;
    ring_wait_reply(RING_TIMEOUT, reply, got);
    if (!got) fail("read not answered after the held apply completed");
    if (reply[55:48] !== 8'h80 || reply[47:44] !== 4'h0 || reply[43:32] !== A_APPLIED + address
        || reply[31:0] !== applied_value(address))
      fail($sformatf("read after the held apply answered 0x%014h", reply));
    ring_idle(1);
    expect_applied_set("applied registers after an apply held across a ring reset");
    note("an apply held across a ring reset took effect, and the next read waited for it");

    // Reset the core while an apply waits
    @(posedge core_clk);
    dl_on = 1'b0;
    write_reg(A_UL_NCO, staged_value(A_UL_NCO) + 32'h0100_0000);
    ring_send_frame(ring_frame(1'b0, 0, 1, 0, A_COMMAND, CMD_APPLY));
    ring_wait_reply(40, reply, got);
    if (got) fail("apply answered while no downlink block could start");
    ul_on = 1'b0;
    assert_core_reset();
    ring_wait_reply(RING_TIMEOUT, reply, got);
    if (!got) fail("waiting apply not answered after the core reset");
    if (reply[55] !== 1'b1 || reply[45:44] !== 2'd1)
      fail($sformatf("waiting apply answered status %0d across the core reset", reply[45:44]));
    ring_idle(1);
    core_cycles(20);
    release_core_reset();
    wait_clear_end();
    ring_write(A_RING_STATUS, 32'h1, reply_data);
    if (!reply_data[REFUSED]) fail("REFUSED not set by the cancelled apply");
    expect_applied_set("applied registers after the cancelled apply");
    core_cycles(600);
    expect_applied_set("applied registers later");
    expect_taps("taps after the cancelled apply");

    // Pulse the core reset at every eighth of a ring period while an apply waits
    for (int phase = 0; phase < RESET_PHASES; phase++) core_reset_in_transfer(phase);

    // Expect an apply carried out once the strobes run
    write_config();
    apply(block, frame);
    expect_applied_set("applied registers after the reset pulses");
    expect_taps("taps after the reset pulses");
  endtask

  task automatic run_lms;
    int k_first;
    int k_sent;
    int q;
    int block;
    int frame;
    logic [31:0] value;
    logic [31:0] reply;
    watchdog_limit = cycle + 320000;
    load_case("lms");
    load_file(F_DL_IN, "dl_in");
    load_file(F_PILOT, "pilot");
    load_file(F_TAPS, "taps");
    configure_case();
    expect_reg(A_APPLIED + A_LMS_CONTROL, {20'h0, params[7][3:0], 3'h0, params[6][4:0]}, "applied LMS_CONTROL");
    dl_start(DATA_CYCLIC);
    core_cycles(200);

    // Capture and try refused requests
    k_sent = dl_k;
    ring_write(A_COMMAND, CMD_CAPTURE, reply);
    k_first = int'(reply[15:0]);
    note($sformatf("capture starts at composite sample %0d", k_first));
    if (k_first < k_sent || k_first > dl_k) fail($sformatf("capture reported sample %0d, sent at %0d", k_first, k_sent));
    read_core_status(value);
    if (!value[CAPTURE_BUSY]) fail("CAPTURE_BUSY not set during the capture");
    expect_status(0, A_CAPTURE, 32'h0, 1, "capture record read during the capture");
    expect_status(1, A_COMMAND, CMD_TRAIN, 1, "train during the capture");
    wait_core_status(CAPTURE_DONE, 40, "capture");

    // Compare the record with the samples sent
    for (int i = 0; i < 256; i++) expect_reg(A_CAPTURE + 12'(i), dl_sample(k_first + i), "capture record");
    note("capture record matches the samples sent");

    // Load the aligned reference
    for (int i = 0; i < 256; i++) write_reg(A_REFERENCE + 12'(i), file_pilot[(k_first + i + 255) % 256]);

    // Train and try refused requests
    ring_write(A_COMMAND, CMD_TRAIN, reply);
    read_core_status(value);
    if (!value[TRAIN_BUSY]) fail("TRAIN_BUSY not set during the training");
    expect_status(0, A_REFERENCE, 32'h0, 1, "reference read during the training");
    expect_status(1, A_COMMAND, CMD_CAPTURE, 1, "capture during the training");
    expect_status(1, A_EQ_SHADOW, 32'h1234_5678, 1, "shadow tap write during the training");
    wait_core_status(TRAIN_DONE, 400, "training");
    read_core_status(value);
    if (value[TRAIN_BUSY] || value[CAPTURE_BUSY]) fail("busy bits still set after the training");

    // Compare the trained taps
    q = k_first % 256;
    for (int i = 0; i < 8; i++) staged[A_EQ_SHADOW + 12'(i)] = file_taps[8 * q + i];
    for (int i = 0; i < 8; i++) expect_reg(A_EQ_SHADOW + 12'(i), file_taps[8 * q + i], "trained tap");
    note($sformatf("trained taps match rotation %0d", q));
    apply(block, frame);
    expect_taps("taps after the apply");

    // Reset the core and rewrite the taps
    traffic_stop();
    assert_core_reset();
    core_cycles(20);
    release_core_reset();
    wait_clear_end();
    expect_taps("taps after the core reset");
    for (int i = 0; i < 8; i++) write_reg(A_EQ_SHADOW + 12'(i), file_taps[8 * q + i]);
    apply_at_once();
    expect_taps("rewritten taps");

    // Train again on the record kept across the core reset, with a reference far beyond the taps' reach
    load_file(F_PILOT, "unstable_reference");
    load_file(F_TAPS, "unstable_taps");
    require_file("unstable_params");
    $readmemh(case_path("unstable_params"), unstable_params);
    write_reg(A_LMS_CONTROL, {20'h0, unstable_params[1][3:0], 3'h0, unstable_params[0][4:0]});
    write_flat_shadow();
    apply_at_once();
    expect_reg(A_APPLIED + A_LMS_CONTROL, staged_value(A_LMS_CONTROL), "applied LMS_CONTROL for the second training");
    for (int i = 0; i < 256; i++) write_reg(A_REFERENCE + 12'(i), file_pilot[(k_first + i + 255) % 256]);
    ring_write(A_COMMAND, CMD_TRAIN, reply);
    wait_core_status(TRAIN_DONE, 400, "second training");
    for (int i = 0; i < 8; i++) staged[A_EQ_SHADOW + 12'(i)] = file_taps[8 * q + i];
    for (int i = 0; i < 8; i++) expect_reg(A_EQ_SHADOW + 12'(i), file_taps[8 * q + i], "tap of the second training");
    note($sformatf("taps of the second training match rotation %0d, with the weights driven into their limits", q));
  endtask

  // Index of the output whose file word matches a beat
  function automatic int output_of(input beat_t beat, input int m_from, input int m_to, input logic [3:0] mask);
    for (int m = m_from; m < m_to; m++)
      if (file_dl_out[m * carrier_count(mask) + carrier_rank(mask, beat.dest)] === beat.data) return m;
    return -1;
  endfunction

  task automatic run_backpressure;
    longint grid;
    longint stall_start;
    longint stall_length;
    int outputs;
    int m_last;
    int m_due;
    int head;
    int back_to_back;
    int j;
    int carrier;
    int kept;
    int next_m [0:3];
    int first_m [0:3];
    int fetched [0:3];
    longint due;
    longint expected_t;
    longint previous_t;
    longint previous_due;
    logic [3:0] mask;
    watchdog_limit = cycle + 100000;
    load_workload();
    configure_case();
    traffic_start_file();
    mask = case_dl_enable;
    outputs = case_dl_outputs / carrier_count(mask);
    while (!dl_in_time.exists(0)) @(posedge core_clk);
    grid = dl_in_time[0];

    // Stall the sink briefly
    stall_start = dl_due(grid, 20, last_carrier(mask)) - 2;
    dl_stall_from = stall_start;
    dl_stall_to = stall_start + 40;
    wait_until(stall_start + 40 + 600);
    check_dl(F_DL_OUT, 0, outputs_done(grid), grid, mask, "short stall");
    head = beat_at(stall_start + 40);
    back_to_back = 0;
    while (head + back_to_back + 1 < dl_beats.size() && dl_beats[head + back_to_back + 1].t == dl_beats[head + back_to_back].t + 1)
      back_to_back++;
    note($sformatf("%0d beats left back to back after the stall, then on schedule (latency 213.5)", back_to_back + 1));
    if (back_to_back < 1) fail("waiting beats did not leave back to back");
    expect_core_status(32'h1 << DL_OVERFLOW, 32'h0, "short stall");

    // Toggle ready, so that waiting beats leave in broken runs
    stall_start = dl_due(grid, outputs_done(grid) + 4, first_carrier(mask));
    dl_toggle_from = stall_start;
    dl_toggle_to = stall_start + 1000;
    wait_until(stall_start + 1000 + 600);
    check_dl(F_DL_OUT, 0, outputs_done(grid), grid, mask, "ready toggled");
    expect_core_status(32'h1 << DL_OVERFLOW, 32'h0, "ready toggled");

    // Stall until the egress overflows
    stall_start = dl_due(grid, outputs_done(grid) + 10, first_carrier(mask)) - 3;
    stall_length = 20 * 128 + 400;
    dl_stall_from = stall_start;
    dl_stall_to = stall_start + stall_length;
    m_last = 0;
    while (dl_due(grid, m_last + 1, last_carrier(mask)) < stall_start) m_last++;
    m_due = 0;
    while (dl_due(grid, m_due + 1, first_carrier(mask)) < stall_start + stall_length) m_due++;
    wait_until(stall_start + stall_length + 1500);
    check_dl(F_DL_OUT, 0, m_last + 1, grid, mask, "before the long stall");

    // Follow each carrier after the stall. Up to three beats already fetched for
    // the port when the overflow came, the one on offer among them, leave first.
    j = beat_at(stall_start + stall_length);
    if (j >= dl_beats.size()) fail("no beat after the long stall");
    for (int c = 0; c < 4; c++) fetched[c] = 0;
    previous_t = dl_beats[j].t - 1;
    for (int f = 0; f < 3 && j < dl_beats.size(); f++) begin
      carrier = dl_beats[j].dest;
      if (output_of(dl_beats[j], m_last + 1 + fetched[carrier], m_last + 2 + fetched[carrier], mask) < 0) break;
      fetched[carrier]++;
      previous_t = dl_beats[j].t;
      j++;
    end
    previous_due = 0;
    for (int c = 0; c < 4; c++) next_m[c] = -1;
    for (; j < dl_beats.size() && dl_beats[j].t < cycle - 200; j++) begin
      carrier = dl_beats[j].dest;
      if (next_m[carrier] < 0) begin
        next_m[carrier] = output_of(dl_beats[j], m_last + 1, outputs, mask);
        if (next_m[carrier] < 0) fail($sformatf("first beat of carrier %0d after the long stall matches no output", carrier));
        first_m[carrier] = next_m[carrier];
      end else if (dl_beats[j].data !== file_dl_out[next_m[carrier] * carrier_count(mask) + carrier_rank(mask, carrier)]) begin
        fail($sformatf("beat in cycle %0d is not output %0d of carrier %0d", dl_beats[j].t, next_m[carrier], carrier));
      end
      due = dl_due(grid, next_m[carrier], carrier);
      if (due <= previous_due) fail($sformatf("beat in cycle %0d left out of due order", dl_beats[j].t));
      expected_t = (due > previous_t) ? due : previous_t + 1;
      if (dl_beats[j].t != expected_t)
        fail($sformatf("output %0d of carrier %0d left in cycle %0d, expected %0d", next_m[carrier], carrier, dl_beats[j].t, expected_t));
      previous_due = due;
      previous_t = dl_beats[j].t;
      next_m[carrier]++;
    end

    // Count what each carrier dropped and kept
    for (int c = 0; c < carriers; c++) begin
      if (!mask[c]) continue;
      if (next_m[c] < 0) fail($sformatf("carrier %0d sent nothing after the long stall", c));
      m_due = 0;
      while (dl_due(grid, m_due + 1, c) < stall_start + stall_length) m_due++;
      kept = m_last + 1 + fetched[c];
      note($sformatf("carrier %0d: outputs %0d to %0d dropped, %0d waited", c, kept, first_m[c] - 1,
                     m_due - first_m[c] + 1));
      if (first_m[c] <= kept) fail($sformatf("carrier %0d dropped no output in the overflow", c));
      if (m_due - first_m[c] + 1 > 128 || m_due - first_m[c] + 1 < 118)
        fail($sformatf("%0d outputs of carrier %0d waited in a 128-sample buffer", m_due - first_m[c] + 1, c));
    end
    expect_core_status(32'h1 << DL_OVERFLOW, 32'h1 << DL_OVERFLOW, "long stall");
  endtask

  // Outputs that differ from the model in the relock runs
  int          relock_wrong = 0;
  longint      relock_first_cycle = -1;
  string       relock_first_text = "";

  // Composite samples of output m of carrier c
  function automatic int first_sample(input int m, input int c);
    return 4 * m + c - 46;
  endfunction

  function automatic int last_sample(input int m, input int c);
    return 4 * m + c;
  endfunction

  // First output of carrier c whose samples all come after sample r
  function automatic int first_output_after(input int r, input int c);
    return (r - c + 46) / 4 + 1;
  endfunction

  // Every strobe that does not come 5 cycles after the one before it is a relock, and runs of
  // relocks at consecutive samples are taken together as one event here. An output that falls
  // due once the next relock has broken the grid (at its strobe, or 5 cycles after the strobe
  // before it if that is sooner) is compared for data and order only, because its leaving cycle
  // is then not defined.
  task automatic check_relocks(input logic [3:0] mask, input int off_block, input logic [3:0] off_mask);
    int relock [$];
    int event_first [$];
    int event_last [$];
    longint grid [$];
    int checked [$];
    int spanning [$];
    int disabled [$];
    int untimed [$];
    longint timed_to;
    string span_text;
    int apply_cut;
    int apply_left;
    int outputs;
    int s;
    int j;
    bit span;
    int beats [$];
    int defined [$];
    longint due;
    longint seen;
    logic [31:0] expected;
    string what;
    string text;
    outputs = case_dl_outputs / carrier_count(case_dl_enable);

    // Find the relocks from the strobe times
    for (int k = 1; dl_in_time.exists(k); k++)
      if (dl_in_time[k] - dl_in_time[k - 1] != 5) relock.push_back(k);
    grid.push_back(dl_in_time[0]);
    foreach (relock[r]) begin
      if (r > 0 && relock[r] == relock[r - 1] + 1) begin
        event_last[$] = relock[r];
        grid[$] = dl_in_time[relock[r]] - 5 * relock[r];
      end else begin
        event_first.push_back(relock[r]);
        event_last.push_back(relock[r]);
        grid.push_back(dl_in_time[relock[r]] - 5 * relock[r]);
      end
    end
    for (int e = 0; e <= event_first.size(); e++) begin
      checked.push_back(0);
      spanning.push_back(0);
      disabled.push_back(0);
      untimed.push_back(0);
    end

    // Note the sample before an apply's block when that block's first strobe came 1 to 3 cycles early
    apply_cut = -1;
    apply_left = 0;
    if (off_block > 0 && dl_in_time.exists(16 * off_block) &&
        dl_in_time[16 * off_block] - dl_in_time[16 * off_block - 1] inside {[1:3]})
      apply_cut = 16 * off_block - 1;

    for (int c = 0; c < carriers; c++) begin
      if (!mask[c]) continue;
      for (int e = 0; e <= event_first.size(); e++) begin

        // Sort the outputs of this grid from their samples
        defined.delete();
        for (int m = 0; m < outputs; m++) begin
          s = 0;
          span = 1'b0;
          foreach (event_first[i]) begin
            if (event_last[i] < first_sample(m, c)) s = i + 1;
            else if (event_first[i] <= last_sample(m, c)) span = 1'b1;
          end
          if (span) begin
            foreach (event_first[i])
              if (event_first[i] <= last_sample(m, c) && event_last[i] >= first_sample(m, c)) begin
                if (i + 1 == e) spanning[e]++;
                break;
              end
            continue;
          end
          if (s != e) continue;
          if (apply_cut >= 0 && apply_cut >= first_sample(m, c) && apply_cut <= last_sample(m, c)) begin
            apply_left++;
            continue;
          end
          if (off_mask[c] && off_block >= 0 && m / 4 >= off_block) begin
            disabled[e]++;
            continue;
          end
          defined.push_back(m);
        end
        if (defined.size() == 0) continue;

        // Take this carrier's beats from the first output's due cycle on
        beats.delete();
        foreach (dl_beats[i])
          if (dl_beats[i].dest == c && (e == 0 || dl_beats[i].t >= dl_due(grid[e], defined[0], c))) beats.push_back(i);
        if (e == 0) what = "grid from sample 0";
        else if (event_last[e - 1] > event_first[e - 1]) what = $sformatf("grid of sample %0d after the burst", event_last[e - 1]);
        else what = $sformatf("grid of sample %0d", event_last[e - 1]);
        timed_to = 64'h7fff_ffff_ffff_ffff;
        if (e < event_first.size()) begin
          timed_to = dl_in_time[event_first[e]];
          if (dl_in_time[event_first[e] - 1] + 5 < timed_to) timed_to = dl_in_time[event_first[e] - 1] + 5;
        end

        // Compare data, order and due cycle
        j = 0;
        foreach (defined[i]) begin
          due = dl_due(grid[e], defined[i], c);
          expected = file_word(F_DL_OUT, defined[i] * carrier_count(case_dl_enable) + carrier_rank(case_dl_enable, c));
          seen = (j < beats.size()) ? dl_beats[beats[j]].t : due;
          text = "";
          if (j >= beats.size())
            text = $sformatf("output %0d of carrier %0d never left, model 0x%08h", defined[i], c, expected);
          else if (dl_beats[beats[j]].data !== expected)
            text = $sformatf("output %0d of carrier %0d (samples %0d to %0d) in cycle %0d is 0x%08h, model 0x%08h",
                             defined[i], c, first_sample(defined[i], c), last_sample(defined[i], c), seen, dl_beats[beats[j]].data,
                             expected);
          else if (due < timed_to && seen != due)
            text = $sformatf("output %0d of carrier %0d left in cycle %0d, due in %0d", defined[i], c, seen, due);
          if (text != "") begin
            if (relock_wrong < 20) note({what, ": ", text});
            relock_wrong++;
            if (relock_first_cycle < 0 || seen < relock_first_cycle) begin
              relock_first_cycle = seen;
              relock_first_text = {text, ", ", what};
            end
          end
          checked[e]++;
          if (due >= timed_to) untimed[e]++;
          j++;
        end
      end
    end

    // Report the outputs checked and left out at each relock
    note($sformatf("grid from sample 0: %0d outputs checked, %0d of them due after the next relock and not timed",
                   checked[0], untimed[0]));
    foreach (event_first[i]) begin
      if (event_last[i] > event_first[i]) span_text = $sformatf("relocks at samples %0d to %0d", event_first[i], event_last[i]);
      else span_text = $sformatf("relock at sample %0d", event_first[i]);
      note($sformatf("%s (sample %0d of block %0d): %0d outputs left out across it, %0d of disabled carriers, %0d checked, %0d of them not timed",
                     span_text, event_last[i] % 16, event_last[i] / 16, spanning[i + 1], disabled[i + 1],
                     checked[i + 1], untimed[i + 1]));
    end
    if (apply_cut >= 0)
      note($sformatf("%0d outputs left out that use sample %0d, before the apply's block", apply_left, apply_cut));
  endtask

  // Strobes off the grid: single relocks, then a pause and a burst of strobes in consecutive cycles
  // Send the strobe of sample k gap cycles after the one before, and wait until it is taken
  task automatic strobe_off_grid(input int k, input int gap);
    @(posedge core_clk);
    dl_gap_k = k;
    dl_gap = gap;
    while (!dl_in_time.exists(k + 2)) @(posedge core_clk);
    note($sformatf("strobe of sample %0d (sample %0d of block %0d) came %0d cycles after the previous one",
                   k, k % 16, k / 16, dl_in_time[k] - dl_in_time[k - 1]));
  endtask

  task automatic run_offgrid(input bit relocks, input bit burst);
    int start_k [$];
    longint grid;
    int apply_block;
    int gap [$];
    int relock [$];
    int outputs;
    int hold_k;
    int last_k;
    logic [55:0] reply;
    bit got;
    logic [3:0] mask;
    watchdog_limit = cycle + 100000;
    stall_fatal = 1'b1;
    load_workload();
    configure_case();
    mask = case_dl_enable;
    outputs = case_dl_outputs / carrier_count(mask);
    traffic_start_file();
    start_k.push_back(0);
    apply_block = -1;

    // Send a late strobe, four early ones and one in the cycle after the previous strobe
    if (relocks) begin
      relock = '{16 * 20 + 7, 16 * 30 + 2, 16 * 40 + 9, 16 * 55 + 3, 16 * 67 + 2, 16 * 80 + 3};
      gap = '{7, 2, 3, 3, 4, 1};
      foreach (relock[r]) begin
        strobe_off_grid(relock[r], gap[r]);
        expect_core_status(32'h1 << DL_GRID, 32'h1 << DL_GRID, $sformatf("strobe after %0d cycles", gap[r]));
        clear_core_status();
        expect_core_status(32'h1 << DL_GRID, 32'h0, "DL_GRID cleared");
        start_k.push_back(relock[r]);
      end
    end

    // Pause the strobes after the first sample of block 90 and send an apply that disables
    // carrier 0, which waits for the next block. Then release it with a late strobe and strobes
    // in consecutive cycles up to the end of block 92, so that blocks 91 and 92 start while
    // block 90 is still filtered.
    if (burst) begin
      hold_k = 16 * 90 + 1;
      if (!$value$plusargs("burst_last=%d", last_k)) last_k = 16 * 93 - 1;
      while (dl_k < hold_k) @(posedge core_clk);
      dl_on = 1'b0;
      write_reg(A_ENABLE, staged_value(A_ENABLE) & ~32'h0000_0100);
      applied = staged;
      ring_send_frame(ring_frame(1'b0, 0, 1, 0, A_COMMAND, CMD_APPLY));
      ring_wait_reply(40, reply, got);
      if (got) fail("apply answered while the downlink strobes paused");
      @(posedge core_clk);
      dl_burst_from = hold_k + 1;
      dl_burst_to = last_k + 1;
      dl_burst_gap = burst_gap;
      dl_next = cycle + 1;
      dl_on = 1'b1;
      ring_wait_reply(RING_TIMEOUT, reply, got);
      if (!got) fail("apply held by the pause not answered after the strobes resumed");
      if (reply[55:48] !== 8'h80 || reply[45:44] !== 2'd0 || int'(reply[31:16]) != hold_k / 16 + 1)
        fail($sformatf("apply held by the pause answered 0x%014h, expected block %0d", reply, hold_k / 16 + 1));
      ring_idle(1);
      note($sformatf("strobes paused after sample %0d, then sample %0d late and samples %0d to %0d %0d cycles apart; the apply took effect at block %0d",
                     hold_k - 1, hold_k, hold_k + 1, last_k, burst_gap, reply[31:16]));
      expect_core_status(32'h1 << DL_GRID, 32'h1 << DL_GRID, "strobes after the pause");
      clear_core_status();
      start_k.push_back(last_k);
      apply_block = int'(reply[31:16]);
    end
    wait_file_outputs();
    grid = dl_in_time[start_k[$]] - 5 * start_k[$];
    wait_until(dl_due(grid, outputs, last_carrier(mask)) + 20);

    // Compare every output that no relock spans
    check_relocks(mask, burst ? apply_block : -1, 4'b0001);

    // Expect no beat of carrier 0 from its first output after the burst
    if (burst) begin
      grid = dl_in_time[start_k[$]] - 5 * start_k[$];
      foreach (dl_beats[i])
        if (dl_beats[i].dest == 0 && dl_beats[i].t >= dl_due(grid, first_output_after(start_k[$], 0), 0))
          fail($sformatf("beat of disabled carrier 0 in cycle %0d", dl_beats[i].t));
    end
    if (relock_wrong > 0)
      fail($sformatf("%0d defined outputs differ from the model, first %s", relock_wrong, relock_first_text));
    check_ul(F_UL_OUT, 0, 4 * case_frames, 0, "uplink across the relocks");
  endtask

  // Place an uplink impulse and expect no trace of it
  task automatic ul_impulse_silent(input int c, input bit wrong_dest, input string what);
    int frame;
    @(posedge core_clk);
    frame = ul_frame + 2;
    ul_imp_frame = frame;
    ul_imp_carrier = c;
    if (wrong_dest) begin
      ul_wrong_frame = frame;
      ul_wrong_carrier = c;
    end
    ul_mode = DATA_IMPULSE;
    wait_until(ul_t0 + 5 * (4 * longint'(frame) + c + 52) + 44);
    if (ul_accepted.size() == 0) fail("no uplink beat accepted");
    begin
      bit seen;
      seen = 1'b0;
      foreach (ul_accepted[j])
        if (ul_accepted[j].t == ul_t0 + 20 * longint'(frame) + 5 * c && ul_accepted[j].data === IMPULSE) seen = 1'b1;
      if (!seen) fail($sformatf("%s: the beat was not accepted in slot %0d", what, c));
    end
    check_ul_zero(4 * frame - 8, 4 * frame + c + 52, what);
    ul_imp_frame = -1;
    ul_wrong_frame = -1;
    note($sformatf("%s: beat accepted and discarded", what));
  endtask

  task automatic run_ul_source;
    real latency;
    int first_dest;
    int disabled;
    int frame;
    watchdog_limit = cycle + 80000;
    load_case("latency");
    write_config();
    write_flat_shadow();
    disabled = 1;
    write_reg(A_ENABLE, staged_value(A_ENABLE) & ~(32'h1 << disabled));
    apply_at_once();

    // Start with a back-to-back source
    first_dest = (carriers > 2) ? 2 : 1;
    ul_early = 1'b1;
    ul_start(first_dest, DATA_ZERO);
    dl_start(DATA_ZERO);
    while (!ul_running) @(posedge core_clk);
    if (ul_accepted[0].dest != first_dest) fail("first beat accepted with another tdest");
    core_cycles(400);
    clear_core_status();
    expect_core_status(STICKY_ERRORS, 32'h0, "steady uplink");

    // Measure latency with both source timings
    for (int pass = 0; pass < 2; pass++) begin
      ul_early = (pass == 0);
      for (int c = 0; c < carriers; c++) begin
        if (c == disabled) continue;
        ul_impulse_latency(c, 0, latency);
        if (ul_early) note($sformatf("uplink latency of carrier %0d is %s with a back-to-back source", c, number(latency)));
        else note($sformatf("uplink latency of carrier %0d is %s with a slot-timed source", c, number(latency)));
        if (latency != UL_LATENCY) fail($sformatf("uplink latency of carrier %0d is %s", c, number(latency)));
      end
    end

    // Offer disabled, misrouted and missing beats
    ul_impulse_silent(disabled, 1'b0, "disabled carrier");
    expect_core_status(STICKY_ERRORS, 32'h0, "disabled carrier");
    ul_impulse_silent(0, 1'b1, "wrong tdest");
    expect_core_status(STICKY_ERRORS, 32'h1 << UL_ORDER, "wrong tdest");
    clear_core_status();
    @(posedge core_clk);
    ul_mode = DATA_ZERO;
    frame = ul_frame + 2;
    ul_skip_frame = frame;
    ul_skip_carrier = 0;
    wait_until(ul_t0 + 20 * longint'(frame + 2));
    ul_skip_frame = -1;
    foreach (ul_accepted[j])
      if (ul_accepted[j].t == ul_t0 + 20 * longint'(frame)) fail("a beat was accepted in the slot left empty");
    expect_core_status(STICKY_ERRORS, 32'h1 << UL_UNDERRUN, "missing beat");
    note("missing beat set UL_UNDERRUN");
    ul_impulse_latency(0, 0, latency);
    if (latency != UL_LATENCY) fail($sformatf("uplink latency after the missing beat is %s", number(latency)));
  endtask

  task automatic run_registers;
    logic [31:0] reply;
    logic [55:0] frame;
    logic [55:0] answer;
    bit got;
    int block;
    int frame_number;
    logic [31:0] flip;
    longint functional_clear;
    logic [31:0] bad_commands [4] = '{32'h0, 32'h4, 32'h5, 32'h101};
    watchdog_limit = cycle + 80000;

    // Check reset values
    expect_reg(A_RING_STATUS, 32'h0, "RING_STATUS reset value");
    expect_staged_set("staged reset values");
    expect_applied_set("applied reset values");
    expect_taps("tap reset values");
    expect_core_status(32'h0000_07ff, 32'h0000_0001, "CORE_STATUS reset value");
    expect_reg(A_FRAME, 32'h0, "FRAME reset value");

    // Write every staged register, then its complement, so that every applied bit is read at 0 and 1
    for (int i = 0; i < 8; i++) write_reg(A_EQ_SHADOW + 12'(i), {16'(i * 1000), 16'(-i * 77)});
    for (int pass = 0; pass < 2; pass++) begin
      flip = (pass == 0) ? 32'h0 : 32'hffff_ffff;
      write_reg(A_ENABLE, 32'h0000_0f0f & ~flip);
      write_reg(A_PAGE, 32'h0000_0a05 ^ (flip & 32'h0000_0f0f));
      write_reg(A_LMS_CONTROL, 32'h0000_031f ^ (flip & 32'h0000_0f1f));
      for (int c = 0; c < 4; c++) begin
        write_reg(A_UL_NCO + 12'(c), (32'h1357_9bd0 + 32'(c)) ^ flip);
        write_reg(A_DL_NCO + 12'(c), (32'hfedc_ba90 - 32'(c)) ^ flip);
      end
      expect_staged_set($sformatf("staged registers, pass %0d", pass));
      expect_taps("shadow taps");
      for (int c = carriers; c < 4; c++) begin
        expect_reg(A_UL_NCO + 12'(c), 32'h0, "UL_NCO beyond CARRIERS");
        expect_reg(A_DL_NCO + 12'(c), 32'h0, "DL_NCO beyond CARRIERS");
      end
      apply(block, frame_number);
      if (block != 0 || frame_number != 0) fail("apply without traffic reported a block or frame");
      expect_applied_set($sformatf("applied copies, pass %0d", pass));
      expect_taps("active taps");
      note($sformatf("staged and applied copies read back, pass %0d", pass));
    end

    // Write and read the memories
    write_reg(A_UL_COEF + 12'h0e7, 32'h0123_4567);
    write_reg(A_DL_COEF + 12'h1ff, 32'h89ab_cdef);
    write_reg(A_REFERENCE + 12'h000, 32'h7fff_8000);
    write_reg(A_REFERENCE + 12'h0ff, 32'h0001_ffff);
    expect_reg(A_UL_COEF + 12'h0e7, 32'h0123_4567, "UL_COEF");
    expect_reg(A_DL_COEF + 12'h1ff, 32'h89ab_cdef, "DL_COEF");
    expect_reg(A_REFERENCE + 12'h000, 32'h7fff_8000, "REFERENCE");
    expect_reg(A_REFERENCE + 12'h0ff, 32'h0001_ffff, "REFERENCE");

    // Clear CORE_STATUS
    ring_write(A_CORE_STATUS, 32'h1, reply);
    if (reply[CORE_RESET] !== 1'b1) fail("W1C of CORE_STATUS did not return the value before the write");
    expect_core_status(32'h0000_07ff, 32'h0, "CORE_STATUS after W1C");

    // Send bad requests
    expect_status(2, A_ENABLE, 32'h0, 2, "op 2");
    expect_status(3, A_ID, 32'h0, 2, "op 3");
    expect_status(0, 12'h003, 32'h0, 2, "unlisted address");
    expect_status(0, 12'h013, 32'h0, 2, "unlisted address");
    expect_status(0, 12'h024, 32'h0, 2, "unlisted address");
    expect_status(1, 12'h030, 32'h1, 2, "unlisted address");
    expect_status(0, 12'h102, 32'h0, 2, "unlisted address");
    expect_status(0, 12'h113, 32'h0, 2, "unlisted address");
    expect_status(0, 12'h150, 32'h0, 2, "unlisted address");
    expect_status(1, 12'h300, 32'h1, 2, "unlisted address");
    expect_status(0, 12'ha00, 32'h0, 2, "unlisted address");
    expect_status(1, A_ID, 32'h0, 2, "write to ID");
    expect_status(1, A_FRAME, 32'h0, 2, "write to FRAME");
    expect_status(1, A_APPLIED + A_ENABLE, 32'h0, 2, "write to applied ENABLE");
    expect_status(1, A_APPLIED + A_DL_NCO, 32'h0, 2, "write to applied DL_NCO");
    expect_status(1, A_EQ_ACTIVE + 12'd2, 32'h0, 2, "write to EQ_ACTIVE");
    expect_status(1, A_CAPTURE + 12'd5, 32'h0, 2, "write to CAPTURE");
    foreach (bad_commands[i])
      expect_status(1, A_COMMAND, bad_commands[i], 2, $sformatf("command 0x%0h", bad_commands[i]));
    expect_staged_set("staged registers after bad requests");
    expect_applied_set("applied copies after bad requests");
    expect_taps("taps after bad requests");
    expect_core_status(32'h0000_07ff, 32'h0, "CORE_STATUS after bad requests");

    // Clear RING_STATUS
    ring_write(A_RING_STATUS, 32'h7, reply);
    if (reply[2:0] !== 3'(1 << BAD)) fail($sformatf("RING_STATUS before W1C was 0x%08h, expected BAD alone", reply));
    expect_reg(A_RING_STATUS, 32'h0, "RING_STATUS after W1C");

    // Pass on frames for other nodes
    frame = ring_frame(1'b0, 5, 1, 0, A_ENABLE, 32'h0000_0001);
    ring_send_frame(frame);
    ring_wait_reply(RING_TIMEOUT, answer, got);
    if (!got || answer !== ring_frame(1'b0, 4, 1, 0, A_ENABLE, 32'h0000_0001))
      fail($sformatf("frame with HOPS 5 came back as 0x%014h", answer));
    frame = ring_frame(1'b1, 0, 1, 2, A_PAGE, 32'h0000_0001);
    ring_send_frame(frame);
    ring_wait_reply(RING_TIMEOUT, answer, got);
    if (!got || answer !== frame) fail($sformatf("frame with DONE came back as 0x%014h", answer));
    ring_idle(1);
    expect_staged_set("staged registers after passed frames");

    // Send a frame while the node is busy
    ring_send_frame(ring_frame(1'b0, 0, 0, 0, A_FRAME, 32'h0));
    ring_send_frame(ring_frame(1'b0, 0, 1, 0, A_PAGE, 32'h0000_0003));
    ring_wait_reply(RING_TIMEOUT, answer, got);
    if (!got || answer[43:32] !== A_FRAME || answer[45:44] !== 2'd0) fail("busy node did not answer its first frame");
    ring_wait_reply(60, answer, got);
    if (got) fail("frame sent while the node was busy was answered");
    ring_write(A_RING_STATUS, 32'h7, reply);
    if (reply[2:0] !== 3'(1 << DROPPED)) fail($sformatf("RING_STATUS after the busy frame was 0x%08h, expected DROPPED", reply));
    expect_reg(A_PAGE, staged_value(A_PAGE), "PAGE after a dropped frame");
    expect_reg(A_RING_STATUS, 32'h0, "RING_STATUS after W1C");

    // Send bad commands while the core is in reset. They are answered in the
    // ring domain, so they return bad and never refused.
    assert_core_reset();
    foreach (bad_commands[i])
      expect_status(1, A_COMMAND, bad_commands[i], 2, $sformatf("command 0x%0h during the core reset", bad_commands[i]));
    ring_write(A_RING_STATUS, 32'h7, reply);
    if (reply[2:0] !== 3'(1 << BAD))
      fail($sformatf("RING_STATUS after bad commands in the core reset was 0x%08h, expected BAD alone", reply));
    expect_status(1, A_COMMAND, CMD_APPLY, 1, "apply during the core reset");
    ring_write(A_RING_STATUS, 32'h7, reply);
    if (reply[2:0] !== 3'(1 << REFUSED))
      fail($sformatf("RING_STATUS after an apply in the core reset was 0x%08h, expected REFUSED alone", reply));
    note("bad commands during the core reset returned bad, an apply was refused");
    release_core_reset();
    wait_clear_end();
    functional_clear = clear_end_cycle - release_cycle;
    expect_staged_set("staged registers after the core reset");
    expect_applied_set("applied registers after the core reset");

    // Reset the ring in test mode
    test_mode = 1'b1;
    assert_ring_reset();
    ring_idle(2);
    ring_send_frame(ring_frame(1'b0, 0, 1, 0, A_PAGE, 32'h0000_0d0c));
    ring_wait_reply(40, answer, got);
    if (got) fail("frame sent during a ring reset in test mode was answered");
    release_ring_reset();

    // Send the first byte at the second edge after the release
    ring_idle(1);
    ring_send_frame(ring_frame(1'b0, 0, 1, 0, A_PAGE, 32'h0000_0d0c));
    ring_wait_reply(60, answer, got);
    if (!got) fail("frame taken at the second edge after a ring reset in test mode was not answered");
    if (answer[45:44] !== 2'd0 || answer[31:0] !== 32'h0000_0d0c)
      fail($sformatf("frame taken at the second edge after a ring reset in test mode answered 0x%014h", answer));
    ring_idle(1);
    staged[A_PAGE] = 32'h0000_0d0c;
    expect_reg(A_PAGE, 32'h0000_0d0c, "PAGE written at the second edge after a ring reset in test mode");
    note("test mode: node held in the ring reset, then answered a frame at the second edge");

    // Reset the core in test mode, which releases it two edges sooner
    clear_minimum = CLEAR_CYCLES - 2;
    assert_core_reset();
    core_cycles(20);
    expect_status(0, A_FRAME, 32'h0, 1, "core read during a core reset in test mode");
    ring_write(A_RING_STATUS, 32'h7, reply);
    if (reply[2:0] !== 3'(1 << REFUSED))
      fail($sformatf("RING_STATUS after a core read in the test-mode reset was 0x%08h, expected REFUSED alone", reply));
    release_core_reset();
    wait_clear_end();
    if (clear_end_cycle - release_cycle != functional_clear - 2)
      fail($sformatf("clear ended %0d cycles after a core reset in test mode, %0d in functional mode",
                     clear_end_cycle - release_cycle, functional_clear));
    expect_applied_set("applied registers after a core reset in test mode");

    // Return to functional mode
    test_mode = 1'b0;
    clear_minimum = CLEAR_CYCLES;
    ring_reset_pulse(3);
    expect_reg(A_RING_STATUS, 32'h0, "RING_STATUS back in functional mode");
    expect_staged_set("staged registers back in functional mode");
    expect_applied_set("applied registers back in functional mode");
  endtask

  // Beats that waited through a stall, and those of a carrier that an apply enabled during it
  task automatic run_due_order;
    int block;
    int frame;
    int alone;
    int added;
    int m_end;
    longint grid;
    due_beat_t expected [$];
    watchdog_limit = cycle + 40000;
    stall_fatal = 1'b1;
    load_workload();
    alone = carriers - 1;
    added = 0;
    write_config();
    write_reg(A_ENABLE, 32'h100 << alone);
    apply_at_once();
    dl_start(DATA_FILE);
    while (!dl_in_time.exists(0)) @(posedge core_clk);
    grid = dl_in_time[0];
    note($sformatf("downlink carrier %0d alone enabled", alone));

    // Enable carrier 0 during a stall
    wait_until(dl_due(grid, 100, alone) - 2);
    dl_stall_from = cycle;
    dl_stall_to = cycle + 800;
    write_reg(A_ENABLE, staged_value(A_ENABLE) | (32'h100 << added));
    apply(block, frame);
    if (dl_due(grid, 4 * block, added) + 100 > dl_stall_to)
      fail($sformatf("carrier %0d enabled from block %0d has no beat waiting when the stall ends", added, block));
    note($sformatf("dl_m_axis_tready low from cycle %0d to %0d, carrier %0d enabled from block %0d during it",
                   dl_stall_from, dl_stall_to, added, block));

    // Expect due order
    wait_until(dl_stall_to + 1000);
    m_end = outputs_done(grid);
    for (int m = 0; m < m_end; m++) begin
      if (m >= 4 * block) expected.push_back('{m: m, dest: added, data: 32'h0, known: 1'b0});
      expected.push_back('{m: m, dest: alone, data: file_dl_out[m * carriers + alone], known: 1'b1});
    end
    check_dl_beats(expected, grid, 1'b1, "due order");
    note($sformatf("carrier %0d outputs 0 to %0d and carrier %0d outputs %0d to %0d left in due order",
                   alone, m_end - 1, added, 4 * block, m_end - 1));
    expect_core_status(STICKY_ERRORS, 32'h0, "due order");
  endtask

  // Rises of dl_m_axis_tready after overflows of the egress buffer, stepped across a block boundary.
  // The first stall fills the buffer. After each rise the sink takes a few beats and stalls again,
  // and the next block's outputs overflow the buffer once more.
  task automatic run_overflow_drain;
    longint grid;
    longint horizon;
    longint due;
    longint expected_t;
    longint previous_t;
    longint previous_due;
    longint rise [$];
    int drops [$];
    int outputs;
    int carrier;
    int m;
    int m_waited;
    int next_m [0:3];
    int previous_m;
    int previous_carrier;
    int r;
    int checked;
    logic [3:0] mask;
    beat_t beat;
    watchdog_limit = cycle + 40000;
    load_workload();
    write_config();
    write_reg(A_ENABLE, staged_value(A_ENABLE) & 32'h0000_0f00);
    apply_at_once();
    mask = case_dl_enable;
    outputs = case_dl_outputs / carrier_count(mask);
    dl_start(DATA_FILE);
    while (!dl_in_time.exists(0)) @(posedge core_clk);
    grid = dl_in_time[0];

    // Stall the sink and step its rises
    dl_stall_from = dl_due(grid, 2, first_carrier(mask)) - 1;
    for (int i = 0; i < DRAIN_RISES; i++) begin
      rise.push_back(grid + 80 * (DRAIN_BLOCK + 2 * i) + DRAIN_OFFSET + i);
      drops.push_back(0);
      dl_stall_to = rise[i];
      wait_until(rise[i] + 2);
      if (i + 1 < DRAIN_RISES) dl_stall_from = rise[i] + DRAIN_HIGH;
    end
    note($sformatf("tready rose %0d times after a stall, %0d to %0d cycles after the first strobe of blocks %0d to %0d",
                   DRAIN_RISES, DRAIN_OFFSET, DRAIN_OFFSET + DRAIN_RISES - 1, DRAIN_BLOCK, DRAIN_BLOCK + 2 * DRAIN_RISES - 2));
    horizon = dl_due(grid, outputs, first_carrier(mask));
    if (horizon < rise[$] + 1000) fail("the last drain runs past the outputs of the case");
    wait_until(horizon + 20);

    // Identify each beat by its data
    for (int c = 0; c < 4; c++) next_m[c] = 0;
    previous_t = 0;
    previous_due = -1;
    previous_m = 0;
    previous_carrier = 0;
    r = -1;
    checked = 0;
    foreach (dl_beats[j]) begin
      beat = dl_beats[j];
      if (beat.t >= horizon) break;
      carrier = beat.dest;
      m = next_m[carrier];
      while (m < outputs && file_dl_out[m * carrier_count(mask) + carrier_rank(mask, carrier)] !== beat.data) m++;
      if (m == outputs)
        fail($sformatf("beat in cycle %0d of carrier %0d is no output from %0d on", beat.t, carrier, next_m[carrier]));
      while (r + 1 < rise.size() && rise[r + 1] <= beat.t) r++;

      // Allow lost outputs only after an overflow
      if (m > next_m[carrier]) begin
        if (r < 0 || dl_due(grid, m - 1, carrier) >= rise[r])
          fail($sformatf("outputs %0d to %0d of carrier %0d never left, and they did not wait through an overflow",
                         next_m[carrier], m - 1, carrier));
        m_waited = m;
        while (dl_due(grid, m_waited + 1, carrier) < rise[r]) m_waited++;
        if (m_waited - m + 1 > 128)
          fail($sformatf("%0d outputs of carrier %0d waited in a 128-sample buffer before cycle %0d",
                         m_waited - m + 1, carrier, rise[r]));
        drops[r]++;
      end

      // Check order and cycle
      due = dl_due(grid, m, carrier);
      if (due <= previous_due)
        fail($sformatf("output %0d of carrier %0d left in cycle %0d after output %0d of carrier %0d, which fell due later",
                       m, carrier, beat.t, previous_m, previous_carrier));
      expected_t = (due > previous_t) ? due : previous_t + 1;
      while (dl_low.exists(expected_t)) expected_t++;
      if (beat.t != expected_t)
        fail($sformatf("output %0d of carrier %0d left in cycle %0d, expected %0d (tready rose in cycle %0d)",
                       m, carrier, beat.t, expected_t, (r >= 0) ? rise[r] : 0));
      previous_t = beat.t;
      previous_due = due;
      previous_m = m;
      previous_carrier = carrier;
      next_m[carrier] = m + 1;
      checked++;
    end
    for (int c = 0; c < carriers; c++)
      if (mask[c] && next_m[c] != outputs)
        fail($sformatf("the last beat of carrier %0d is output %0d, expected %0d", c, next_m[c] - 1, outputs - 1));
    foreach (rise[i])
      if (drops[i] == 0) fail($sformatf("no output dropped before tready rose in cycle %0d", rise[i]));
    note($sformatf("%0d beats left in due order, back to back after each rise, and outputs were dropped before every rise",
                   checked));
    expect_core_status(32'h1 << DL_OVERFLOW, 32'h1 << DL_OVERFLOW, "overflow drain");
  endtask

  // Early strobes at samples that are multiples of 4, 1 to 4 cycles after the strobe before,
  // at each such place in a block
  task automatic run_early_sweep;
    int relock [$];
    int gap [$];
    int outputs;
    longint grid;
    logic [31:0] reply;
    logic [3:0] mask;
    watchdog_limit = cycle + 40000;
    stall_fatal = 1'b1;
    load_case("early");
    load_file(F_DL_IN, "dl_in");
    load_file(F_DL_OUT, "dl_out");
    configure_case();
    mask = case_dl_enable;
    outputs = case_dl_outputs / carrier_count(mask);
    dl_start(DATA_FILE);

    // Plan the early strobes 84 samples apart. The first output after each relock then falls due
    // before the next relock, since the bench takes a carrier's beats from that output's due cycle on.
    for (int i = 0; i < 16; i++) begin
      relock.push_back(128 + 84 * i);
      gap.push_back(1 + i / 4);
    end

    // Strobe early, reading and clearing DL_GRID each time
    foreach (relock[r]) begin
      strobe_off_grid(relock[r], gap[r]);
      ring_write(A_CORE_STATUS, 32'h0000_007f, reply);
      if ((reply & STICKY_ERRORS) !== 32'h1 << DL_GRID)
        fail($sformatf("CORE_STATUS was 0x%08h after a strobe %0d cycles after the previous one", reply, gap[r]));
    end
    grid = dl_in_time[relock[$]] - 5 * relock[$];
    wait_until(dl_due(grid, outputs, last_carrier(mask)) + 20);

    // Compare outputs that no relock spans
    check_relocks(mask, -1, 4'b0000);
    if (relock_wrong > 0)
      fail($sformatf("%0d defined outputs differ from the model, first %s", relock_wrong, relock_first_text));
    expect_core_status(STICKY_ERRORS, 32'h0, "early strobes");
  endtask

  // Applies whose block starts while a train writes its taps to the shadow set. The block's first
  // strobe is held back until the planned cycle, so that the apply waits for that block.
  task automatic run_train_apply;
    int k_first;
    int q;
    int block;
    int frame;
    int old_count;
    int new_count;
    longint sent;
    longint start;
    longint offset [$];
    string taps;
    string found;
    logic [31:0] reply;
    logic [31:0] flat [0:7];
    logic [31:0] trained [0:7];
    logic [31:0] active [0:7];
    logic [55:0] answer;
    bit got;
    watchdog_limit = cycle + 600000;
    load_case("lms");
    load_file(F_DL_IN, "dl_in");
    load_file(F_PILOT, "unstable_reference");
    load_file(F_TAPS, "unstable_taps");
    require_file("unstable_params");
    $readmemh(case_path("unstable_params"), unstable_params);
    write_reg(A_LMS_CONTROL, {20'h0, unstable_params[1][3:0], 3'h0, unstable_params[0][4:0]});
    apply_at_once();
    dl_start(DATA_CYCLIC);
    core_cycles(200);

    // Capture a record and load its reference
    ring_write(A_COMMAND, CMD_CAPTURE, reply);
    k_first = int'(reply[15:0]);
    wait_core_status(CAPTURE_DONE, 40, "capture");
    for (int i = 0; i < 256; i++) write_reg(A_REFERENCE + 12'(i), file_pilot[(k_first + i + 255) % 256]);
    q = k_first % 256;
    for (int i = 0; i < 8; i++) begin
      flat[i] = (i == 1) ? FLAT_MAIN_TAP : 32'h0;
      trained[i] = file_taps[8 * q + i];
    end
    note($sformatf("capture from sample %0d and its reference loaded, one pass with mu = 0 trains rotation %0d", k_first, q));

    // Plan the block starts
    for (int i = 0; i < TRAIN_POSITIONS; i++) offset.push_back(TRAIN_WRITE + i);
    offset.push_back(TRAIN_WRITE + TRAIN_POSITIONS + 20);
    ring_write(A_CORE_STATUS, 32'h0000_007f, reply);

    foreach (offset[position]) begin

      // Train from flat taps
      write_flat_shadow();
      ring_send_frame(ring_frame(1'b0, 0, 1, 0, A_COMMAND, CMD_TRAIN));
      sent = cycle;
      ring_wait_reply(RING_TIMEOUT, answer, got);
      if (!got || answer[45:44] !== 2'd0) fail("train command not answered as done");
      ring_idle(1);

      // Check the last apply during the train
      if (position > 0)
        for (int i = 0; i < 8; i++) expect_reg(A_EQ_ACTIVE + 12'(i), trained[i], "trained tap after the next apply");

      // Hold a block start for the apply
      start = sent + offset[position];
      wait_until(start - 300);
      while (dl_k % 16 != 0) @(posedge core_clk);
      dl_next = start;
      block = dl_k / 16;
      ring_send_frame(ring_frame(1'b0, 0, 1, 0, A_COMMAND, CMD_APPLY));
      ring_wait_reply(RING_TIMEOUT, answer, got);
      if (!got || answer[45:44] !== 2'd0 || int'(answer[31:16]) != block)
        fail($sformatf("apply for block %0d answered 0x%014h", block, answer));
      ring_idle(1);
      if (dl_in_time[16 * block] != start)
        fail($sformatf("strobe of sample %0d in cycle %0d, planned for %0d", 16 * block, dl_in_time[16 * block], start));

      // Expect one tap set active
      old_count = 0;
      new_count = 0;
      taps = "";
      for (int i = 0; i < 8; i++) begin
        ring_read(A_EQ_ACTIVE + 12'(i), active[i]);
        if (active[i] === trained[i]) begin
          new_count++;
          taps = {taps, "T"};
        end else if (active[i] === flat[i]) begin
          old_count++;
          taps = {taps, "O"};
        end else begin
          fail($sformatf("EQ_ACTIVE[%0d] reads 0x%08h, neither the old tap 0x%08h nor the trained tap 0x%08h",
                         i, active[i], flat[i], trained[i]));
        end
      end
      if (old_count != 8 && new_count != 8)
        for (int i = 0; i < 8; i++)
          if (active[i] === flat[i])
            fail($sformatf("block %0d started %0d cycles after the train command, and EQ_ACTIVE holds taps of both sets (%s, T trained, O old): tap %0d reads 0x%08h, the old value, where the trained tap is 0x%08h",
                           block, offset[position], taps, i, active[i], trained[i]));
      found = (new_count == 8) ? "trained" : "old";
      note($sformatf("block %0d started %0d cycles after the train command: EQ_ACTIVE holds the %s set",
                     block, offset[position], found));
      if (position == 0 && new_count == 8) fail("the first block start of the sweep came after the end of the train");
      if (position == offset.size() - 1 && old_count == 8) fail("the last block start of the sweep came before the end of the train");

      // Apply the trained set
      reply = 32'h0;
      for (int i = 0; i < 40 && !reply[TRAIN_DONE]; i++) ring_write(A_CORE_STATUS, 32'h0000_007f, reply);
      if (!reply[TRAIN_DONE]) fail("TRAIN_DONE never set");
      apply(block, frame);
    end
    for (int i = 0; i < 8; i++) expect_reg(A_EQ_ACTIVE + 12'(i), trained[i], "trained tap after the next apply");
  endtask

  // Send one request and pull the core reset low 1 ns after the given rising core edge, counted from
  // the falling ring edge that ends the request's last byte. Release it 20 core cycles later and take
  // the response.
  task automatic answer_reset_point(input int op, input logic [11:0] address, input logic [31:0] data, input int offset,
                                    output int status, output logic [31:0] value, output bit answered,
                                    output real phase);
    logic [55:0] reply;
    bit got;
    if (ring_replies.size() != 0) fail("unexpected ring frame waiting before a request");
    ring_send_frame(ring_frame(1'b0, 0, op, 0, address, data));
    repeat (offset) @(posedge core_clk);
    #1;
    answered = (ring_replies.size() != 0);
    phase = $realtime - ring_rise;
    core_reset_low();
    repeat (ANSWER_HOLD) @(posedge core_clk);
    #1;
    core_reset_high();
    ring_wait_reply(RING_TIMEOUT, reply, got);
    if (!got) fail($sformatf("op %0d at 0x%03h with the core reset %0d core cycles after its last byte was not answered",
                             op, address, offset));
    if (reply[55:48] !== 8'h80 || reply[47:46] !== 2'(op) || reply[43:32] !== address)
      fail($sformatf("op %0d at 0x%03h with the core reset %0d core cycles after its last byte answered 0x%014h",
                     op, address, offset, reply));
    status = int'(reply[45:44]);
    value = reply[31:0];
    ring_idle(1);
  endtask

  // A write of an uplink coefficient word, or a read of the applied UL_NCO[0], with the core reset
  // pulled low at every core cycle from the request's last byte until after its undisturbed response
  // has come back. Each response must be done with the right data or refused. Every write puts
  // 0x500d7151 over 0xaff28eae, so that a readback shows whether it was carried out.
  task automatic answer_sweep(input bit write);
    int op;
    int status;
    int last;
    int refused;
    int done;
    int done_answered;
    int last_refused;
    int first_done;
    bit answered;
    bit got;
    real phase;
    real lowest;
    real highest;
    string what;
    string back;
    string text;
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] expected;
    logic [31:0] value;
    logic [31:0] flags;
    logic [55:0] reply;
    op = write ? 1 : 0;
    address = write ? ANSWER_WORD : A_APPLIED + A_UL_NCO;
    data = write ? ANSWER_DATA : 32'h0;
    expected = write ? ANSWER_DATA : ANSWER_NCO;
    what = write ? "write" : "read";
    if (write) begin
      write_reg(address, ~ANSWER_DATA);
    end else begin
      write_reg(A_UL_NCO, ANSWER_NCO);
      apply_at_once();
    end

    // Time the undisturbed response in core cycles after the last byte
    ring_send_frame(ring_frame(1'b0, 0, op, 0, address, data));
    last = 0;
    while (ring_replies.size() == 0 && last < 8 * RING_TIMEOUT) begin
      @(posedge core_clk);
      #1;
      last++;
    end
    ring_wait_reply(1, reply, got);
    if (!got || reply[55:48] !== 8'h80 || reply[45:44] !== 2'd0 || reply[31:0] !== expected)
      fail($sformatf("undisturbed %s at 0x%03h answered 0x%014h", what, address, reply));
    ring_idle(1);
    if (write) coef_words[address] = data;
    note($sformatf("undisturbed %s at 0x%03h back %0d core cycles after its last byte; resets at 1 to %0d core cycles follow",
                   what, address, last, last + ANSWER_PAST));

    refused = 0;
    done = 0;
    done_answered = 0;
    last_refused = 0;
    first_done = 0;
    lowest = 80.0;
    highest = 0.0;
    for (int offset = 1; offset <= last + ANSWER_PAST; offset++) begin
      if (write && coef_words[address] !== ~ANSWER_DATA) write_reg(address, ~ANSWER_DATA);
      answer_reset_point(op, address, data, offset, status, value, answered, phase);
      if (phase < lowest) lowest = phase;
      if (phase > highest) highest = phase;
      back = answered ? ", response already back" : "";
      if (write)
        text = $sformatf("write of 0x%08h to 0x%03h with core_rst_n low %0d core cycles after its last byte (%0.2f ns after a rising ring edge%s)",
                         data, address, offset, phase, back);
      else
        text = $sformatf("read of 0x%03h with core_rst_n low %0d core cycles after its last byte (%0.2f ns after a rising ring edge%s)",
                         address, offset, phase, back);
      if (status == 0 && value === expected) begin
        done++;
        if (first_done == 0) first_done = offset;
        if (answered) done_answered++;
      end else if (status == 1 && !answered) begin
        refused++;
        last_refused = offset;
      end else begin
        fail($sformatf("%s returned STATUS %0d with data 0x%08h, expected STATUS 0 with data 0x%08h or STATUS 1",
                       text, status, value, expected));
      end

      // Clear RING_STATUS while the core clears, then check the word
      ring_write(A_RING_STATUS, 32'h7, flags);
      if (flags[2:0] !== ((status == 1) ? 3'(1 << REFUSED) : 3'b000))
        fail($sformatf("%s: RING_STATUS was 0x%08h after STATUS %0d", text, flags, status));
      wait_clear_end();
      if (write) begin
        ring_read(address, value);
        if (value !== ANSWER_DATA && (status == 0 || value !== ~ANSWER_DATA))
          fail($sformatf("%s: STATUS %0d, and the word then reads 0x%08h, written 0x%08h over 0x%08h",
                         text, status, value, ANSWER_DATA, ~ANSWER_DATA));
        coef_words[address] = value;
      end else begin
        ring_write(A_COMMAND, CMD_APPLY, value);
        applied = staged;
        if (value !== 32'h0) fail($sformatf("%s: the apply after the clear reported 0x%08h", text, value));
      end
    end
    if (refused == 0) fail($sformatf("no %s was refused, so no reset came before the core's answer", what));
    if (done_answered == 0) fail($sformatf("no reset came after the response to the %s had come back", what));
    note($sformatf("%s: %0d core resets at %0.2f to %0.2f ns after a rising ring edge, %0d refused (the last at %0d core cycles) and %0d done (the first at %0d, %0d after the response was back)",
                   what, last + ANSWER_PAST, lowest, highest, refused, last_refused, done, first_done, done_answered));
  endtask

  task automatic run_reset_answer;
    watchdog_limit = cycle + 300000;
    reset_notes = 1'b0;
    answer_sweep(1'b1);
    answer_sweep(1'b0);
    reset_notes = 1'b1;
    expect_core_status(32'h0000_00ff | (32'h1 << CLEARING), 32'h1 << CORE_RESET, "after the core resets");
  endtask

  // First fault of a list of expected beats in due order, or an empty text. The beats are taken
  // from the first one at or after the due cycle of the first expected output.
  function automatic string due_fault(input due_beat_t expected [$], input longint grid, input bit from_start);
    int j;
    longint expected_t;
    longint previous_t;
    beat_t beat;
    if (expected.size() == 0) return "";
    j = beat_at(dl_due(grid, expected[0].m, expected[0].dest));
    if (from_start && j != 0)
      return $sformatf("beat of carrier %0d in cycle %0d, before output 0", dl_beats[0].dest, dl_beats[0].t);
    previous_t = (j > 0) ? dl_beats[j - 1].t : 0;
    foreach (expected[i]) begin
      if (j >= dl_beats.size()) return $sformatf("output %0d of carrier %0d never left", expected[i].m, expected[i].dest);
      beat = dl_beats[j];
      expected_t = dl_due(grid, expected[i].m, expected[i].dest);
      if (beat.dest != expected[i].dest || beat.data !== expected[i].data)
        return $sformatf("beat in cycle %0d is carrier %0d data 0x%08h, expected output %0d of carrier %0d data 0x%08h due in cycle %0d",
                         beat.t, beat.dest, beat.data, expected[i].m, expected[i].dest, expected[i].data, expected_t);
      if (expected_t <= previous_t) expected_t = previous_t + 1;
      while (dl_low.exists(expected_t)) expected_t++;
      if (beat.t != expected_t)
        return $sformatf("output %0d of carrier %0d left in cycle %0d, expected in %0d",
                         expected[i].m, expected[i].dest, beat.t, expected_t);
      previous_t = beat.t;
      j++;
    end
    return "";
  endfunction

  // First fault of a phase whose stall overflows the egress buffer, or an empty text. Behind up to
  // three beats read before the stall, each carrier may lose one run of its oldest waiting outputs,
  // the same number in every carrier. The port does not show when an output was written, so the fill
  // of a full buffer at the rise is judged between two bounds.
  function automatic string overflow_fault(input due_beat_t expected [$], input longint grid,
                                           input longint stall_from, input longint stall_to,
                                           input logic [3:0] steady, output string summary);
    int j;
    int i;
    int c;
    int m;
    int rank;
    int after_rise;
    int reference;
    int position [0:3];
    int lost_from [0:3];
    int lost_count [0:3];
    int waited [0:3];
    int written [0:3];
    int kept_rank [0:3];
    int own [0:3][$];
    longint kept_t [0:3];
    longint due;
    longint expected_t;
    longint previous_t;
    longint previous_due;
    logic [3:0] present;
    beat_t beat;
    summary = "";
    if (expected.size() == 0) return "";

    // Split the expected outputs by carrier
    present = 4'b0000;
    foreach (expected[e]) begin
      own[expected[e].dest].push_back(e);
      present[expected[e].dest] = 1'b1;
    end
    for (int k = 0; k < 4; k++) begin
      position[k] = 0;
      lost_from[k] = -1;
      lost_count[k] = 0;
      waited[k] = 0;
      written[k] = 0;
      kept_rank[k] = -1;
      kept_t[k] = -1;
    end

    // Follow the beats
    j = beat_at(dl_due(grid, expected[0].m, expected[0].dest));
    previous_t = (j > 0) ? dl_beats[j - 1].t : 0;
    previous_due = -1;
    after_rise = 0;
    for (; j < dl_beats.size(); j++) begin
      beat = dl_beats[j];
      c = beat.dest;
      if (position[c] >= own[c].size()) begin
        for (int k = 0; k < 4; k++) if (position[k] < own[k].size())
          return $sformatf("beat in cycle %0d of carrier %0d follows the carrier's last output, output %0d of carrier %0d never left",
                           beat.t, c, expected[own[k][position[k]]].m, k);
        break;
      end

      // Find the beat by its data
      i = position[c];
      while (i < own[c].size() && expected[own[c][i]].data !== beat.data) i++;
      if (i == own[c].size())
        return $sformatf("beat in cycle %0d of carrier %0d, data 0x%08h, is none of its outputs from %0d on",
                         beat.t, c, beat.data, expected[own[c][position[c]]].m);
      rank = (beat.t >= stall_to) ? after_rise : -1;

      // Allow one run of lost outputs, the oldest ones waiting
      if (i > position[c]) begin
        if (lost_count[c] > 0)
          return $sformatf("carrier %0d lost outputs %0d to %0d after losing %0d from output %0d", c,
                           expected[own[c][position[c]]].m, expected[own[c][i - 1]].m, lost_count[c], lost_from[c]);
        if (kept_t[c] >= stall_from && kept_rank[c] >= 3)
          return $sformatf("carrier %0d lost outputs %0d to %0d, but its older output left in cycle %0d after the stall",
                           c, expected[own[c][position[c]]].m, expected[own[c][i - 1]].m, kept_t[c]);
        if (dl_due(grid, expected[own[c][i - 1]].m, c) >= stall_to)
          return $sformatf("carrier %0d lost output %0d, which fell due after the stall", c, expected[own[c][i - 1]].m);
        lost_from[c] = expected[own[c][position[c]]].m;
        lost_count[c] = i - position[c];
      end

      // Check order and cycle
      m = expected[own[c][i]].m;
      due = dl_due(grid, m, c);
      if (due <= previous_due)
        return $sformatf("output %0d of carrier %0d left in cycle %0d after a beat that fell due in cycle %0d",
                         m, c, beat.t, previous_due);
      expected_t = (due > previous_t) ? due : previous_t + 1;
      while (dl_low.exists(expected_t)) expected_t++;
      if (beat.t != expected_t)
        return $sformatf("output %0d of carrier %0d left in cycle %0d, expected in %0d", m, c, beat.t, expected_t);

      // Count what the buffer held at the rise
      if (rank >= 0) after_rise++;
      if (rank >= 3 && due < stall_to) waited[c]++;
      if (rank >= 0 && dl_in_time.exists(4 * m + c) && dl_in_time[4 * m + c] < stall_to) written[c]++;
      kept_t[c] = beat.t;
      kept_rank[c] = rank;
      previous_t = beat.t;
      previous_due = due;
      position[c] = i + 1;
    end
    for (int k = 0; k < 4; k++)
      if (position[k] < own[k].size()) return $sformatf("output %0d of carrier %0d never left", expected[own[k][position[k]]].m, k);

    // Expect the same loss in every carrier
    reference = first_carrier(present);
    for (int k = 0; k < 4; k++) begin
      if (!present[k]) continue;
      if (lost_count[k] == 0) return $sformatf("carrier %0d lost no output", k);
      if (lost_count[k] != lost_count[reference])
        return $sformatf("carrier %0d lost %0d outputs from %0d and carrier %0d lost %0d from %0d", k, lost_count[k],
                         lost_from[k], reference, lost_count[reference], lost_from[reference]);
      if (summary != "") summary = {summary, ", "};
      summary = {summary, $sformatf("carrier %0d from output %0d", k, lost_from[k])};
    end

    // Expect a full buffer at the rise in every carrier enabled throughout
    for (int k = 0; k < 4; k++) begin
      if (!present[k] || !steady[k]) continue;
      if (waited[k] > 128)
        return $sformatf("%0d outputs of carrier %0d waited in its 128-sample buffer at the rise", waited[k], k);
      if (written[k] < 128)
        return $sformatf("carrier %0d kept %0d outputs whose newest sample came before the rise, fewer than its 128-sample buffer",
                         k, written[k]);
      summary = {summary, $sformatf(", carrier %0d with %0d waiting at the rise", k, waited[k])};
    end
    summary = $sformatf("%0d outputs each (%s)", lost_count[reference], summary);
    return "";
  endfunction

  // Downlink carriers disabled and enabled again by applies while dl_m_axis_tready is low, in the
  // phases that the reenable case plans. Every beat is compared with the model and must leave in due
  // order at its cycle. A stall longer than the egress buffer overflows it, and that phase is judged by
  // overflow_fault. The phases are checked one after another, the first fault of each is printed, and
  // the run then fails once with the number of wrong phases and the first fault of the first.
  task automatic run_due_reenable;
    int phases;
    int at;
    int count;
    int block;
    int frame;
    int outputs;
    int index;
    int faults;
    int send_k;
    int c;
    int span;
    int m_first;
    int overflow_phase;
    int diagnose_to;
    int m_from [$];
    int p_from [$];
    int stall_from [$];
    int stall_to [$];
    int apply_block [$];
    int apply_phase [$];
    int apply_carrier [$];
    string label;
    string change;
    string text;
    string first_text;
    string summary;
    longint grid;
    longint t;
    longint leave [int];
    logic [3:0] mask;
    logic [3:0] block_mask;
    logic [3:0] steady;
    logic [3:0] apply_mask [$];
    logic [31:0] status;
    due_beat_t expected [$];
    watchdog_limit = cycle + 60000;
    stall_fatal = 1'b1;
    load_case("reenable");
    load_file(F_DL_IN, "dl_in");
    load_file(F_DL_OUT, "dl_out");
    require_file("plan");
    $readmemh(case_path("plan"), reenable_plan);
    configure_case();
    mask = case_dl_enable;
    outputs = case_dl_samples / 4;

    // Read the plan: for each phase the stall, then the block and downlink enables of each apply
    phases = int'(reenable_plan[0]);
    at = 1;
    block_mask = mask;
    for (int p = 0; p < phases; p++) begin
      stall_from.push_back(int'(reenable_plan[at]));
      stall_to.push_back(int'(reenable_plan[at + 1]));
      count = int'(reenable_plan[at + 2]);
      at += 3;
      for (int a = 0; a < count; a++) begin
        apply_block.push_back(int'(reenable_plan[at]));
        apply_mask.push_back(reenable_plan[at + 1][3:0]);
        apply_phase.push_back(p);
        apply_carrier.push_back(first_carrier(reenable_plan[at + 1][3:0] ^ block_mask));
        block_mask = reenable_plan[at + 1][3:0];
        at += 2;
      end
    end

    // Find the phase whose stall overflows the buffer
    // A carrier's buffer can also hold up to 6 outputs that are not yet due, and up to three beats
    // leave it before the stall, so a stall within that margin of 128 outputs is refused as unclear.
    overflow_phase = -1;
    for (int p = 0; p < phases; p++) begin
      span = (stall_to[p] - stall_from[p]) / 20;
      if (span + 7 <= 128) continue;
      if (span - 4 <= 128) fail($sformatf("the stall of phase (%c) may or may not overflow the egress buffer", 8'(97 + p)));
      if (p != phases - 1) fail($sformatf("phase (%c) overflows the egress buffer and is not the last", 8'(97 + p)));
      if (block_mask != mask) fail($sformatf("phase (%c) overflows the egress buffer with a carrier disabled", 8'(97 + p)));
      overflow_phase = p;
      m_first = 0;
      while (dl_due(0, m_first, 0) < stall_from[p]) m_first++;
      foreach (apply_block[a])
        if (apply_phase[a] == p && 4 * apply_block[a] - m_first >= 100)
          fail($sformatf("the apply at block %0d of phase (%c) may come after the buffer has filled", apply_block[a],
                         8'(97 + p)));
    end

    // Expect every output of every enabled carrier in due order, and split them into the phases
    // a hundred cycles before each phase's stall
    for (int p = 0; p < phases; p++) begin
      m_from.push_back(0);
      if (p > 0) while (dl_due(0, m_from[p], 0) < stall_from[p] - 100) m_from[p]++;
    end
    index = 0;
    block_mask = mask;
    for (int m = 0; m < outputs; m++) begin
      foreach (apply_block[a]) if (apply_block[a] == m / 4 && m % 4 == 0) block_mask = apply_mask[a];
      if (p_from.size() < phases && m == m_from[p_from.size()]) p_from.push_back(expected.size());
      for (int k = 0; k < carriers; k++) begin
        if (!block_mask[k]) continue;
        expected.push_back('{m: m, dest: k, data: file_dl_out[index], known: 1'b1});
        index++;
      end
    end
    p_from.push_back(expected.size());
    if (index != case_dl_outputs) fail($sformatf("the plan gives %0d outputs, the case %0d", index, case_dl_outputs));

    // Start the strobes and run the phases
    dl_start(DATA_FILE);
    while (!dl_in_time.exists(0)) @(posedge core_clk);
    grid = dl_in_time[0];
    foreach (apply_block[a]) begin
      label = $sformatf("phase (%c)", 8'(97 + apply_phase[a]));
      if (a == 0 || apply_phase[a] != apply_phase[a - 1]) begin
        wait_until(dl_stall_to);
        dl_stall_from = grid + stall_from[apply_phase[a]];
        dl_stall_to = grid + stall_to[apply_phase[a]];
        note($sformatf("%s: dl_m_axis_tready low from cycle %0d to %0d", label, dl_stall_from, dl_stall_to - 1));
        if (apply_phase[a] == overflow_phase) expect_core_status(STICKY_ERRORS, 32'h0, {"before ", label});
      end

      // Stage the enables, then send the apply in the block before the planned one
      write_reg(A_ENABLE, {20'h0, apply_mask[a], 8'h0});
      send_k = 16 * apply_block[a] - REENABLE_LEAD;
      if (dl_k > send_k) fail($sformatf("%s: the apply for block %0d cannot be sent in time", label, apply_block[a]));
      while (!dl_in_time.exists(send_k)) @(posedge core_clk);
      apply(block, frame);
      if (block != apply_block[a])
        fail($sformatf("%s: apply planned for block %0d took effect at block %0d, and the case holds the planned blocks",
                       label, apply_block[a], block));
      change = apply_mask[a][apply_carrier[a]] ? "enabled again" : "disabled";
      note($sformatf("%s: downlink carrier %0d %s from block %0d (output %0d)", label, apply_carrier[a], change, block,
                     4 * block));
    end
    wait_until(dl_due(grid, outputs - 1, last_carrier(mask)) + 20);

    // Check that each gap is in the waiting beats: the carrier's last output before it waits, and its
    // first output after it falls due while a beat that fell due before it still waits
    t = 0;
    foreach (expected[i]) begin
      t = (dl_due(grid, expected[i].m, expected[i].dest) > t) ? dl_due(grid, expected[i].m, expected[i].dest) : t + 1;
      while (dl_low.exists(t)) t++;
      leave[4 * expected[i].m + expected[i].dest] = t;
    end
    foreach (apply_block[a]) begin
      c = apply_carrier[a];
      label = $sformatf("phase (%c)", 8'(97 + apply_phase[a]));
      if (!apply_mask[a][c] && leave[16 * apply_block[a] - 4 + c] == dl_due(grid, 4 * apply_block[a] - 1, c))
        fail($sformatf("%s: output %0d of carrier %0d, before its gap, does not wait", label, 4 * apply_block[a] - 1, c));
      if (apply_mask[a][c] && leave[16 * apply_block[a] + c] == dl_due(grid, 4 * apply_block[a], c))
        fail($sformatf("%s: output %0d of carrier %0d, after its gap, is not held behind waiting beats", label,
                       4 * apply_block[a], c));
    end

    // Compare the beats, phase by phase
    read_core_status(status);
    faults = 0;
    first_text = "";
    for (int p = 0; p < phases; p++) begin
      label = $sformatf("phase (%c)", 8'(97 + p));
      if (p == overflow_phase) begin
        steady = mask;
        foreach (apply_block[a]) if (apply_phase[a] == p) steady[apply_carrier[a]] = 1'b0;
        text = overflow_fault(expected[p_from[p]:p_from[p + 1] - 1], grid, grid + stall_from[p], grid + stall_to[p],
                              steady, summary);
        if (text == "" && !status[DL_OVERFLOW]) text = "DL_OVERFLOW is not set";
        if (text == "")
          note($sformatf("%s: outputs %0d to %0d left with the model's data in due order at their cycles, lost %s, DL_OVERFLOW set",
                         label, m_from[p], outputs - 1, summary));
      end else begin
        text = due_fault(expected[p_from[p]:p_from[p + 1] - 1], grid, p == 0);
        if (text == "")
          note($sformatf("%s: outputs %0d to %0d, %0d beats, left with the model's data in due order at their cycles",
                         label, m_from[p], (p + 1 < phases) ? m_from[p + 1] - 1 : outputs - 1, p_from[p + 1] - p_from[p]));
      end
      if (text != "") begin
        note($sformatf("%s: %s", label, text));
        if (faults == 0) first_text = {label, ": ", text};
        faults++;
      end
    end

    // Say for each carrier whether its own beats carry the model's outputs in its own order, up to
    // the phase that overflows the buffer
    if (faults > 0) begin
      diagnose_to = (overflow_phase < 0) ? expected.size() : p_from[overflow_phase];
      for (int k = 0; k < carriers; k++) begin
        if (!mask[k]) continue;
        index = 0;
        text = "";
        foreach (dl_beats[j]) begin
          while (index < diagnose_to && expected[index].dest != k) index++;
          if (index == diagnose_to || text != "") break;
          if (dl_beats[j].dest == k) begin
            if (dl_beats[j].data !== expected[index].data)
              text = $sformatf("beat in cycle %0d is 0x%08h, expected output %0d 0x%08h", dl_beats[j].t, dl_beats[j].data,
                               expected[index].m, expected[index].data);
            index++;
          end
        end
        while (index < diagnose_to && expected[index].dest != k) index++;
        if (text == "" && index < diagnose_to) text = $sformatf("output %0d never left", expected[index].m);
        if (text == "") note($sformatf("carrier %0d alone: every beat carries the model's output in the carrier's own order", k));
        else note($sformatf("carrier %0d alone: %s", k, text));
      end
      fail($sformatf("%0d of %0d phases wrong, first %s", faults, phases, first_text));
    end
    expect_core_status(STICKY_ERRORS, (overflow_phase < 0) ? 32'h0 : 32'h1 << DL_OVERFLOW, "due reenable");
  endtask

  // Downlink carrier 0 and the other carriers disabled by turns while dl_m_axis_tready is low, so
  // that the queues of the egress buffer hold gaps when it overflows. Short rises of tready then
  // drain it as in overflow_drain while the oldest waiting outputs pass the gaps. The rises step one
  // cycle at a time against the block grid, and each trial of the gap_drain case starts its steps at
  // another offset. Every beat is found by its data among its own carrier's outputs. It must leave in
  // due order at its cycle, and a carrier loses outputs only where they waited through an overflow.
  task automatic run_gap_drain;
    int trials;
    int high;
    int at;
    int count;
    int block;
    int frame;
    int outputs;
    int index;
    int send_k;
    int c;
    int i;
    int r;
    int first;
    int waiting [0:3];
    int checked;
    int dropped;
    int reached;
    int previous_m;
    int previous_carrier;
    int position [0:3];
    int own_m [0:3][$];
    logic [31:0] own_data [0:3][$];
    int trial_from [$];
    int trial_rises [$];
    int rise_at [$];
    int drops [$];
    longint beat_due [$];
    int apply_block [$];
    int apply_trial [$];
    int gap_carrier [$];
    int gap_before [$];
    bit lost [int];
    longint grid;
    longint due;
    longint expected_t;
    longint previous_t;
    longint previous_due;
    logic [3:0] mask;
    logic [3:0] block_mask;
    logic [3:0] apply_mask [$];
    beat_t beat;
    watchdog_limit = cycle + 60000;
    stall_fatal = 1'b1;
    load_case("gap_drain");
    load_file(F_DL_IN, "dl_in");
    load_file(F_DL_OUT, "dl_out");
    require_file("plan");
    $readmemh(case_path("plan"), gap_plan);
    configure_case();
    mask = case_dl_enable;
    outputs = case_dl_samples / 4;

    // Read the plan: the trials and the rise length, then for each trial its stall, rises and applies
    trials = int'(gap_plan[0]);
    high = int'(gap_plan[1]);
    at = 2;
    for (int t = 0; t < trials; t++) begin
      trial_from.push_back(int'(gap_plan[at]));
      count = int'(gap_plan[at + 1]);
      trial_rises.push_back(count);
      at += 2;
      for (int k = 0; k < count; k++) begin
        rise_at.push_back(int'(gap_plan[at]));
        drops.push_back(0);
        at++;
      end
      count = int'(gap_plan[at]);
      at++;
      for (int a = 0; a < count; a++) begin
        apply_block.push_back(int'(gap_plan[at]));
        apply_mask.push_back(gap_plan[at + 1][3:0]);
        apply_trial.push_back(t);
        at += 2;
      end
    end

    // Split the model's outputs by carrier, and note the last output before every gap
    index = 0;
    block_mask = mask;
    for (int m = 0; m < outputs; m++) begin
      foreach (apply_block[a]) begin
        if (apply_block[a] != m / 4 || m % 4 != 0) continue;
        for (int k = 0; k < carriers; k++) begin
          if (block_mask[k] && !apply_mask[a][k]) begin
            gap_carrier.push_back(k);
            gap_before.push_back(m - 1);
          end
        end
        block_mask = apply_mask[a];
      end
      for (int k = 0; k < carriers; k++) begin
        if (!block_mask[k]) continue;
        own_m[k].push_back(m);
        own_data[k].push_back(file_dl_out[index]);
        index++;
      end
    end
    if (index != case_dl_outputs) fail($sformatf("the plan gives %0d outputs, the case %0d", index, case_dl_outputs));
    if (block_mask != mask) fail("the plan leaves a carrier disabled");

    // Start the strobes and run the trials
    dl_start(DATA_FILE);
    while (!dl_in_time.exists(0)) @(posedge core_clk);
    grid = dl_in_time[0];
    r = 0;
    for (int t = 0; t < trials; t++) begin
      dl_stall_from = grid + trial_from[t];
      dl_stall_to = grid + rise_at[r];
      note($sformatf("trial %0d: dl_m_axis_tready low from cycle %0d", t, dl_stall_from));

      // Disable the carriers by turns while tready is low
      foreach (apply_block[a]) begin
        if (apply_trial[a] != t) continue;
        write_reg(A_ENABLE, {20'h0, apply_mask[a], 8'h0});
        send_k = 16 * apply_block[a] - REENABLE_LEAD;
        if (dl_k > send_k) fail($sformatf("trial %0d: the apply for block %0d cannot be sent in time", t, apply_block[a]));
        while (!dl_in_time.exists(send_k)) @(posedge core_clk);
        apply(block, frame);
        if (block != apply_block[a])
          fail($sformatf("trial %0d: apply planned for block %0d took effect at block %0d, and the case holds the planned blocks",
                         t, apply_block[a], block));
        note($sformatf("trial %0d: downlink enables 0x%0h from block %0d (output %0d)", t, apply_mask[a], block, 4 * block));
      end
      if (cycle >= grid + rise_at[r]) fail($sformatf("trial %0d: the last apply returned after the first rise", t));

      // Raise tready at each rise, for a few cycles at every rise but the last
      for (int k = 0; k < trial_rises[t]; k++) begin
        dl_stall_to = grid + rise_at[r];
        wait_until(dl_stall_to + 2);
        if (k + 1 < trial_rises[t]) dl_stall_from = dl_stall_to + high;
        r++;
      end
      note($sformatf("trial %0d: tready rose %0d times, from cycle %0d to %0d, %0d cycles high each but the last", t,
                     trial_rises[t], grid + rise_at[r - trial_rises[t]], grid + rise_at[r - 1], high));
    end
    for (int k = 0; k < 4; k++) position[k] = 0;
    c = last_carrier(mask);
    if (own_m[c][$] + 1 != outputs) fail("the plan leaves the last carrier disabled at the end of the case");
    wait_until(dl_due(grid, outputs - 1, c) + 20);

    // Identify each beat by its data among its own carrier's outputs
    previous_t = 0;
    previous_due = -1;
    previous_m = 0;
    previous_carrier = 0;
    r = -1;
    checked = 0;
    foreach (dl_beats[j]) begin
      beat = dl_beats[j];
      c = beat.dest;
      beat_due.push_back(-1);

      // Skip the beats of outputs past the end of the case
      if (position[c] == own_m[c].size()) continue;
      i = position[c];
      while (i < own_m[c].size() && own_data[c][i] !== beat.data) i++;
      if (i == own_m[c].size())
        fail($sformatf("beat in cycle %0d of carrier %0d, data 0x%08h, is none of its outputs from %0d on", beat.t, c,
                       beat.data, (position[c] < own_m[c].size()) ? own_m[c][position[c]] : outputs));
      while (r + 1 < rise_at.size() && grid + rise_at[r + 1] <= beat.t) r++;

      // Allow lost outputs only where they waited through an overflow
      if (i > position[c]) begin
        if (r < 0 || dl_due(grid, own_m[c][i - 1], c) >= grid + rise_at[r])
          fail($sformatf("outputs %0d to %0d of carrier %0d never left, and they did not wait through an overflow",
                         own_m[c][position[c]], own_m[c][i - 1], c));
        for (int k = position[c]; k < i; k++) lost[4 * own_m[c][k] + c] = 1'b1;
        drops[r]++;
      end

      // Check order and cycle
      due = dl_due(grid, own_m[c][i], c);
      beat_due[j] = due;
      if (due <= previous_due)
        fail($sformatf("output %0d of carrier %0d left in cycle %0d after output %0d of carrier %0d, which fell due later",
                       own_m[c][i], c, beat.t, previous_m, previous_carrier));
      expected_t = (due > previous_t) ? due : previous_t + 1;
      while (dl_low.exists(expected_t)) expected_t++;
      if (beat.t != expected_t)
        fail($sformatf("output %0d of carrier %0d left in cycle %0d, expected %0d (tready rose in cycle %0d)", own_m[c][i],
                       c, beat.t, expected_t, (r >= 0) ? grid + rise_at[r] : 0));
      previous_t = beat.t;
      previous_due = due;
      previous_m = own_m[c][i];
      previous_carrier = c;
      position[c] = i + 1;
      checked++;
    end
    for (int k = 0; k < carriers; k++)
      if (mask[k] && position[k] != own_m[k].size())
        fail($sformatf("output %0d of carrier %0d never left", own_m[k][position[k]], k));
    dropped = 0;
    foreach (rise_at[k]) if (drops[k] > 0) dropped++;

    // Expect at most 128 outputs of a carrier in the buffer at each rise
    // Discards go on after a rise, so only the outputs that later leave are counted, those that fell
    // due before the rise. Up to three beats read for the port before the stall are not in the
    // buffer and leave first, so the carrier's beats among the first three after the rise are not
    // counted either.
    foreach (rise_at[k]) begin
      for (int q = 0; q < 4; q++) waiting[q] = 0;
      first = beat_at(grid + rise_at[k]);
      for (int q = first; q < dl_beats.size() && beat_due[q] >= 0 && beat_due[q] < grid + rise_at[k]; q++)
        if (q >= first + 3) waiting[dl_beats[q].dest]++;
      for (int q = 0; q < 4; q++)
        if (waiting[q] > 128)
          fail($sformatf("%0d outputs of carrier %0d that later left waited in its 128-sample buffer when tready rose in cycle %0d",
                         waiting[q], q, grid + rise_at[k]));
    end

    // Count the gaps whose last output before them was dropped
    reached = 0;
    foreach (gap_carrier[g]) if (lost.exists(4 * gap_before[g] + gap_carrier[g])) reached++;
    note($sformatf("%0d beats left in due order at their cycles, and outputs were dropped before %0d of %0d rises",
                   checked, dropped, rise_at.size()));
    note($sformatf("%0d of %0d gaps were reached by an overflow, which dropped the carrier's last output before the gap",
                   reached, gap_carrier.size()));
    expect_core_status(32'h1 << DL_OVERFLOW, 32'h1 << DL_OVERFLOW, "gap drain");
  endtask

  // Return to the state after power-up
  task automatic restart;
    watchdog_limit = cycle + 20000;
    traffic_stop();

    // Clear the run settings
    dl_stall_from = 0;
    dl_stall_to = 0;
    dl_toggle_from = 0;
    dl_toggle_to = 0;
    dl_toggle_lfsr = 16'hace1;
    dl_imp_k = -1;
    dl_gap_k = -1;
    dl_burst_from = -1;
    dl_burst_to = -1;
    ul_early = 1'b0;
    ul_imp_frame = -1;
    ul_skip_frame = -1;
    ul_wrong_frame = -1;
    stall_fatal = 1'b1;
    stall_cycles = 0;
    relock_wrong = 0;
    relock_first_cycle = -1;
    relock_first_text = "";
    coef_words.delete();
    test_mode = 1'b0;
    clear_minimum = CLEAR_CYCLES;
    ring_cut_allowed = 1'b0;
    reset_notes = 1'b1;

    // Reset the core and the ring
    assert_core_reset();
    assert_ring_reset();
    core_cycles(4);
    release_ring_reset();
    release_core_reset();
    ring_idle(4);
    wait_clear_end();
  endtask

  // ---------------------------------------------------------------------------
  // Main sequence

  bit run_go = 1'b0;
  bit run_done = 1'b0;

  // Runs named in a list separated by commas follow one another, each from both resets
  initial begin
    string list;
    string names [$];
    int from;
    if (!$value$plusargs("test=%s", list)) list = "";
    if (!$value$plusargs("burst_gap=%d", burst_gap)) burst_gap = 1;
    $display("senlis_ifmux_tb: run %s, core clock %0.2f ns", list, core_period);

    // Split the list
    from = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        names.push_back(list.substr(from, i - 1));
        from = i + 1;
      end
    end

    // Check the names
    foreach (names[i]) begin
      test_name = names[i];
      case (test_name)
        "workload", "latency", "core_reset", "ring_reset", "apply_reset", "pages", "lms", "backpressure",
        "offgrid", "early_strobe", "strobe_burst", "saturation", "ul_source", "registers",
        "due_order", "overflow_drain", "early_sweep", "train_apply", "reset_answer", "due_reenable",
        "gap_drain": ;
        default: fail($sformatf("unknown run '%s'", test_name));
      endcase
    end

    // Give each run its turn
    test_name = names[0];
    watchdog_limit = cycle + 20000;
    power_up();
    foreach (names[i]) begin
      if (i > 0) begin
        test_name = names[i];
        note("starts from both resets");
        restart();
      end
      run_done = 1'b0;
      run_go = 1'b1;
      wait (run_done);
      run_go = 1'b0;
    end
    if (!failed) begin
      note("done");
      $display("BENCH PASS");
    end
    $finish;
  end

  // Give each run its own process. Verilator builds one process as one C++
  // function, and a single one for every run takes many minutes to compile.
  always begin
    wait (run_go);
    if (test_name == "workload") begin
      run_workload();
      run_done = 1'b1;
    end
    wait (!run_go);
  end

  always begin
    wait (run_go);
    if (test_name == "latency") begin
      run_latency();
      run_done = 1'b1;
    end
    wait (!run_go);
  end

  always begin
    wait (run_go);
    if (test_name == "core_reset") begin
      run_core_reset();
      run_done = 1'b1;
    end
    wait (!run_go);
  end

  always begin
    wait (run_go);
    if (test_name == "ring_reset") begin
      run_ring_reset();
      run_done = 1'b1;
    end
    wait (!run_go);
  end

  always begin
    wait (run_go);
    if (test_name == "apply_reset") begin
      run_apply_reset();
      run_done = 1'b1;
    end
    wait (!run_go);
  end

  always begin
    wait (run_go);
    if (test_name == "pages") begin
      run_pages();
      run_done = 1'b1;
    end
    wait (!run_go);
  end

  always begin
    wait (run_go);
    if (test_name == "lms") begin
      run_lms();
      run_done = 1'b1;
    end
    wait (!run_go);
  end

  always begin
    wait (run_go);
    if (test_name == "backpressure") begin
      run_backpressure();
      run_done = 1'b1;
    end
    wait (!run_go);
  end

  always begin
    wait (run_go);
    if (test_name == "offgrid") begin
      run_offgrid(1'b1, 1'b1);
      run_done = 1'b1;
    end
    wait (!run_go);
  end

  always begin
    wait (run_go);
    if (test_name == "early_strobe") begin
      run_offgrid(1'b1, 1'b0);
      run_done = 1'b1;
    end
    wait (!run_go);
  end

  always begin
    wait (run_go);
    if (test_name == "strobe_burst") begin
      run_offgrid(1'b0, 1'b1);
      run_done = 1'b1;
    end
    wait (!run_go);
  end

  always begin
    wait (run_go);
    if (test_name == "saturation") begin
      run_saturation();
      run_done = 1'b1;
    end
    wait (!run_go);
  end

  always begin
    wait (run_go);
    if (test_name == "ul_source") begin
      run_ul_source();
      run_done = 1'b1;
    end
    wait (!run_go);
  end

  always begin
    wait (run_go);
    if (test_name == "registers") begin
      run_registers();
      run_done = 1'b1;
    end
    wait (!run_go);
  end

  always begin
    wait (run_go);
    if (test_name == "due_order") begin
      run_due_order();
      run_done = 1'b1;
    end
    wait (!run_go);
  end

  always begin
    wait (run_go);
    if (test_name == "overflow_drain") begin
      run_overflow_drain();
      run_done = 1'b1;
    end
    wait (!run_go);
  end

  always begin
    wait (run_go);
    if (test_name == "early_sweep") begin
      run_early_sweep();
      run_done = 1'b1;
    end
    wait (!run_go);
  end

  always begin
    wait (run_go);
    if (test_name == "train_apply") begin
      run_train_apply();
      run_done = 1'b1;
    end
    wait (!run_go);
  end

  always begin
    wait (run_go);
    if (test_name == "reset_answer") begin
      run_reset_answer();
      run_done = 1'b1;
    end
    wait (!run_go);
  end

  always begin
    wait (run_go);
    if (test_name == "due_reenable") begin
      run_due_reenable();
      run_done = 1'b1;
    end
    wait (!run_go);
  end

  always begin
    wait (run_go);
    if (test_name == "gap_drain") begin
      run_gap_drain();
      run_done = 1'b1;
    end
    wait (!run_go);
  end

  // Simulated-time limit in case the core clock stops
  initial begin
    #50ms;
    fail("simulated time limit");
  end

endmodule
