// Downlink block decimator

module dl_filter #(
  parameter int CARRIERS = 4
) (
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    dl_run,
  input  logic                    dl_strobe,
  input  logic [15:0]             dl_k,
  input  logic                    mix_valid,
  input  logic [1:0]              mix_carrier,
  input  logic [15:0]             mix_k,
  input  logic [31:0]             mix_data,

  input  logic [CARRIERS-1:0]     dl_enable,
  input  logic [3:0]              dl_page,
  input  logic                    clearing,
  input  logic [7:0]              clear_addr,

  input  logic                    dl_coef_req,
  input  logic                    bus_we,
  input  logic [8:0]              bus_addr,
  input  logic [31:0]             bus_wdata,
  output logic                    dl_coef_ack,
  output logic [31:0]             dl_coef_rdata,

  output logic                    dl_hist0_p0_en,
  output logic                    dl_hist0_p0_we,
  output logic [7:0]              dl_hist0_p0_addr,
  output logic [31:0]             dl_hist0_p0_wdata,
  input  logic [31:0]             dl_hist0_p0_rdata,
  output logic                    dl_hist0_p1_en,
  output logic [7:0]              dl_hist0_p1_addr,
  input  logic [31:0]             dl_hist0_p1_rdata,

  output logic                    dl_hist1_p0_en,
  output logic                    dl_hist1_p0_we,
  output logic [7:0]              dl_hist1_p0_addr,
  output logic [31:0]             dl_hist1_p0_wdata,
  input  logic [31:0]             dl_hist1_p0_rdata,
  output logic                    dl_hist1_p1_en,
  output logic [7:0]              dl_hist1_p1_addr,
  input  logic [31:0]             dl_hist1_p1_rdata,

  output logic                    dl_coef_p0_en,
  output logic                    dl_coef_p0_we,
  output logic [8:0]              dl_coef_p0_addr,
  output logic [31:0]             dl_coef_p0_wdata,
  input  logic [31:0]             dl_coef_p0_rdata,
  output logic                    dl_coef_p1_en,
  output logic [8:0]              dl_coef_p1_addr,
  input  logic [31:0]             dl_coef_p1_rdata,

  output logic                    mul_start,
  output logic [2:0]              mul_lane_valid,
  output logic [5:0]              mul_lane_acc,
  output logic [47:0]             mul_lane_coef,
  output logic [CARRIERS*96-1:0]  mul_lane_sample,
  input  logic [CARRIERS*128-1:0] mul_result,

  output logic                    blk_valid,
  output logic [1:0]              blk_carrier,
  output logic [15:0]             blk_m,
  output logic [31:0]             blk_data
);

  localparam int QUEUE_DEPTH = 4;
  localparam int WINDOW = 13;
  localparam logic [5:0] LAST_STEP = 6'd51;
  localparam logic [5:0] NEXT_TO_LAST_STEP = 6'd50;
  localparam logic [5:0] FIRST_FINAL_STEP = 6'd39;
  localparam logic [4:0] LAST_COEF_WORD = 5'd19;
  localparam logic [4:0] LAST_COEF_PAIR = 5'd25;
  localparam logic [15:0] BLOCK_REWIND = 16'd35;
  localparam logic [1:0] LAST_CARRIER = 2'(CARRIERS - 1);

  // History write stage
  logic                write_valid;
  logic [1:0]          write_carrier;
  logic [15:0]         write_k;
  logic [31:0]         write_data;
  logic [1:0]          write_hit;
  logic [1:0]          port0_busy;
  logic [15:0]         newest [CARRIERS];

  // History readers, one per carrier
  logic [15:0]         read_ptr [CARRIERS];
  logic [5:0]          read_step [CARRIERS];
  logic [CARRIERS-1:0] read_ready;
  logic [CARRIERS-1:0] grant0;
  logic [CARRIERS-1:0] grant1;
  logic [CARRIERS-1:0] land_valid;
  logic [CARRIERS-1:0] land_port1;
  logic [31:0]         land_data [CARRIERS];
  logic [2:0]          queue_count [CARRIERS];
  logic [2:0]          queue_level [CARRIERS];
  logic [2:0]          queue_slot [CARRIERS];
  logic [31:0]         queue [CARRIERS][QUEUE_DEPTH];

  // Coefficient stream
  logic [11:0]         open_block;
  logic [11:0]         coef_block;
  logic [11:0]         target_block;
  logic [11:0]         target_lag;
  logic [11:0]         block_lag;
  logic                coef_ready;
  logic                coef_open;
  logic [4:0]          coef_pair;
  logic [3:0]          coef_page;
  logic                coef_read;
  logic                coef_zero;
  logic                coef_land;
  logic [2:0]          coef_count;
  logic [2:0]          coef_slot;
  logic [15:0]         coef_queue [4];
  logic [15:0]         coef_next;
  logic                coef_pop;

  // Ring access on port 0
  logic                ring_issue;
  logic                ring_busy;
  logic                ring_return;

  // Sweep engine
  logic                sweep_active;
  logic [5:0]          step;
  logic [1:0]          phase;
  logic                last_step;
  logic                need_next;
  logic                data_ok;
  logic                coef_ok;
  logic                sweep_go;
  logic                sweep_advance;
  logic                sweep_finish;
  logic                sweep_launch;
  logic                final_now;
  logic [15:0]         window [WINDOW];
  logic [13:0]         sweep_block;
  logic [CARRIERS-1:0] sweep_enable;

  // Hand-off to the egress
  logic [2:0]          finals;
  logic [2:0]          readies;
  logic [1:0]          final_delay;
  logic [1:0]          hand_acc;
  logic [1:0]          hand_carrier;
  logic                hand_go;
  logic                hand_done;
  logic                hand_clear;
  logic [13:0]         hand_block;
  logic [CARRIERS-1:0] hand_enable;
  logic [3:0]          hand_enable_wide;
  logic [511:0]        result_wide;

  // Register the mixer beat
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_carrier <= 2'd0;
      write_k <= 16'd0;
    end else begin
      write_valid <= mix_valid && !clearing;
      if (mix_valid) begin
        write_carrier <= mix_carrier;
        write_k <= mix_k;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (mix_valid) begin
      write_data <= mix_data;
    end
  end

  assign write_hit[0] = write_valid && !write_carrier[0];
  assign write_hit[1] = write_valid && write_carrier[0];
  assign port0_busy = write_hit | {2{clearing}};

  // Track the newest written sample
  // The reset value is sample -1, so the sweep of block 0 reads the cleared words for negative
  // sample numbers without waiting.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < CARRIERS; c++) begin
        newest[c] <= 16'hffff;
      end
    end else begin
      for (int c = 0; c < CARRIERS; c++) begin
        if (write_valid && write_carrier == 2'(c)) begin
          newest[c] <= write_k;
        end
      end
    end
  end

  // Grant history ports
  // Reads wait for the timer, which starts only after the clear, because the words of negative
  // sample numbers count as written from reset. Port 0 takes the clear and the history write
  // first. A carrier gets at most one read a cycle, and when two carriers share a macro and port 0
  // is busy, the one with less queued data wins.
  for (genvar c = 0; c < CARRIERS; c++) begin : g_grant
    logic written;

    assign written = $signed(newest[c] - read_ptr[c]) >= 0;
    assign queue_level[c] = queue_count[c] + {2'd0, land_valid[c]};
    assign read_ready[c] = written && dl_run && queue_level[c] < 3'(QUEUE_DEPTH);

    if (c + 2 < CARRIERS) begin : g_shared_low
      assign grant1[c] = read_ready[c]
                         && (!read_ready[c + 2]
                             || (port0_busy[c] && queue_level[c] <= queue_level[c + 2]));
      assign grant0[c] = read_ready[c] && read_ready[c + 2] && !port0_busy[c];
    end else if (c >= 2) begin : g_shared_high
      assign grant1[c] = read_ready[c]
                         && (!port0_busy[c - 2] || !read_ready[c - 2]
                             || queue_level[c] < queue_level[c - 2]);
      assign grant0[c] = 1'b0;
    end else begin : g_alone
      assign grant1[c] = read_ready[c];
      assign grant0[c] = 1'b0;
    end
  end

  // Drive history macro 0
  always_comb begin
    dl_hist0_p0_en = port0_busy[0] || grant0[0];
    dl_hist0_p0_we = port0_busy[0];
    dl_hist0_p0_wdata = clearing ? 32'd0 : write_data;
    if (clearing) begin
      dl_hist0_p0_addr = clear_addr;
    end else if (write_hit[0]) begin
      dl_hist0_p0_addr = {write_carrier[1], write_k[6:0]};
    end else begin
      dl_hist0_p0_addr = {1'b0, read_ptr[0][6:0]};
    end
    dl_hist0_p1_en = grant1[0];
    dl_hist0_p1_addr = {1'b0, read_ptr[0][6:0]};
    if (CARRIERS > 2) begin
      if (grant1[2 % CARRIERS]) begin
        dl_hist0_p1_en = 1'b1;
        dl_hist0_p1_addr = {1'b1, read_ptr[2 % CARRIERS][6:0]};
      end
    end
  end

  // Drive history macro 1
  always_comb begin
    dl_hist1_p0_en = port0_busy[1] || grant0[1];
    dl_hist1_p0_we = port0_busy[1];
    dl_hist1_p0_wdata = clearing ? 32'd0 : write_data;
    if (clearing) begin
      dl_hist1_p0_addr = clear_addr;
    end else if (write_hit[1]) begin
      dl_hist1_p0_addr = {write_carrier[1], write_k[6:0]};
    end else begin
      dl_hist1_p0_addr = {1'b0, read_ptr[1][6:0]};
    end
    dl_hist1_p1_en = grant1[1];
    dl_hist1_p1_addr = {1'b0, read_ptr[1][6:0]};
    if (CARRIERS > 3) begin
      if (grant1[3 % CARRIERS]) begin
        dl_hist1_p1_en = 1'b1;
        dl_hist1_p1_addr = {1'b1, read_ptr[3 % CARRIERS][6:0]};
      end
    end
  end

  // Step the read pointers
  // After step 51 a reader moves on to step 0 of the next block, 35 samples back. A sweep that
  // skips blocks moves the pointers by as many blocks, and the words already queued for the
  // first steps are used as they are.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < CARRIERS; c++) begin
        read_ptr[c] <= 16'(c) - 16'd39;
        read_step[c] <= 6'd0;
        land_valid[c] <= 1'b0;
        land_port1[c] <= 1'b0;
      end
    end else begin
      for (int c = 0; c < CARRIERS; c++) begin
        logic [15:0] next_ptr;
        next_ptr = read_ptr[c];
        land_valid[c] <= grant0[c] || grant1[c];
        land_port1[c] <= grant1[c];
        if (grant0[c] || grant1[c]) begin
          if (read_step[c] == LAST_STEP) begin
            next_ptr = read_ptr[c] - BLOCK_REWIND;
            read_step[c] <= 6'd0;
          end else begin
            next_ptr = read_ptr[c] + 16'd1;
            read_step[c] <= read_step[c] + 6'd1;
          end
        end
        if (sweep_launch) begin
          next_ptr = next_ptr + {block_lag, 4'd0};
        end
        read_ptr[c] <= next_ptr;
      end
    end
  end

  // Select the returning word
  always_comb begin
    for (int c = 0; c < CARRIERS; c++) begin
      if (c % 2 == 0) begin
        land_data[c] = land_port1[c] ? dl_hist0_p1_rdata : dl_hist0_p0_rdata;
      end else begin
        land_data[c] = land_port1[c] ? dl_hist1_p1_rdata : dl_hist1_p0_rdata;
      end
      queue_slot[c] = queue_count[c] - {2'd0, sweep_advance || sweep_finish};
    end
  end

  // Queue history words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < CARRIERS; c++) begin
        queue_count[c] <= 3'd0;
      end
    end else begin
      for (int c = 0; c < CARRIERS; c++) begin
        queue_count[c] <= queue_slot[c] + {2'd0, land_valid[c]};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CARRIERS; c++) begin
      if (sweep_advance || sweep_finish) begin
        for (int i = 0; i < QUEUE_DEPTH - 1; i++) begin
          queue[c][i] <= queue[c][i + 1];
        end
      end
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        if (land_valid[c] && queue_slot[c] == 3'(i)) begin
          queue[c][i] <= land_data[c];
        end
      end
    end
  end

  // Open each block for the coefficient stream
  // A block's page is visible from the cycle after the strobe of its first sample, so the stream
  // latches it only once that strobe has passed.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_block <= 12'hfff;
    end else if (dl_strobe && dl_k[3:0] == 4'd0) begin
      open_block <= dl_k[15:4];
    end
  end

  assign coef_ready = $signed(open_block - coef_block) >= 0;

  // Measure how far the sweep lags the strobes
  // On the 5-cycle grid a sweep starts within two samples of its block's first strobe. When early
  // strobes have brought sample 8 of the block or later first, the sweep skips to the block after
  // the newest sample's, because it is only 7 cycles a block faster than the grid and its outputs
  // would otherwise stay late for many blocks.
  assign target_block = dl_k[15:4] + {11'd0, dl_k[3]};
  assign target_lag = target_block - coef_block;
  assign block_lag = target_lag[11] ? 12'd0 : target_lag;

  // Fetch coefficient pairs
  // Pairs 0 to 19 are words 19 down to 0 of the page, low half first. Pairs 20 to 25 are the
  // zero taps that close the sweep.
  assign coef_read = coef_open && coef_pair <= LAST_COEF_WORD
                     && coef_count + {coef_land, 1'b0} <= 3'd2;
  assign coef_zero = coef_open && coef_pair > LAST_COEF_WORD && !coef_land
                     && coef_count <= 3'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_block <= 12'd0;
      coef_open <= 1'b0;
      coef_pair <= 5'd0;
      coef_page <= 4'd0;
      coef_land <= 1'b0;
    end else begin
      coef_land <= coef_read;
      if (!coef_open && coef_ready) begin
        coef_open <= 1'b1;
        coef_page <= dl_page;
      end
      if (coef_read || coef_zero) begin
        if (coef_pair == LAST_COEF_PAIR) begin
          coef_open <= 1'b0;
          coef_pair <= 5'd0;
          coef_block <= coef_block + 12'd1;
        end else begin
          coef_pair <= coef_pair + 5'd1;
        end
      end

      // Carry on the stream under the skipped-to block
      if (sweep_launch) begin
        coef_block <= coef_block + block_lag;
      end
    end
  end

  assign dl_coef_p1_en = coef_read;
  assign dl_coef_p1_addr = {coef_page, LAST_COEF_WORD - coef_pair};

  // Queue coefficients
  assign coef_next = coef_queue[0];
  assign coef_pop = sweep_advance || sweep_launch;
  assign coef_slot = coef_count - {2'd0, coef_pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_count <= 3'd0;
    end else begin
      coef_count <= coef_slot + {coef_land || coef_zero, 1'b0};
    end
  end

  always_ff @(posedge clk) begin
    if (coef_pop) begin
      for (int i = 0; i < 3; i++) begin
        coef_queue[i] <= coef_queue[i + 1];
      end
    end
    for (int i = 0; i < 4; i++) begin
      if (coef_land && coef_slot == 3'(i)) begin
        coef_queue[i] <= dl_coef_p1_rdata[15:0];
      end
      if (coef_land && coef_slot + 3'd1 == 3'(i)) begin
        coef_queue[i] <= dl_coef_p1_rdata[31:16];
      end
      if (coef_zero && (coef_slot == 3'(i) || coef_slot + 3'd1 == 3'(i))) begin
        coef_queue[i] <= 16'd0;
      end
    end
  end

  // Serve ring access on port 0
  assign ring_issue = dl_coef_req && !ring_busy;
  assign dl_coef_p0_en = ring_issue;
  assign dl_coef_p0_we = bus_we;
  assign dl_coef_p0_addr = bus_addr;
  assign dl_coef_p0_wdata = bus_wdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_busy <= 1'b0;
      ring_return <= 1'b0;
      dl_coef_ack <= 1'b0;
    end else begin
      ring_return <= ring_issue;
      dl_coef_ack <= ring_return;
      if (ring_issue) begin
        ring_busy <= 1'b1;
      end else if (dl_coef_ack) begin
        ring_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ring_return) begin
      dl_coef_rdata <= dl_coef_p0_rdata;
    end
  end

  // Pace the sweep
  // Product q = 4s + i of step s goes to lane q mod 3 in cycle q / 3, so the phase is the output
  // index of lane 0 and a cycle from phase 2 on reaches into the next step.
  assign need_next = phase[1] && !last_step;

  always_comb begin
    data_ok = 1'b1;
    for (int c = 0; c < CARRIERS; c++) begin
      if (queue_count[c] == 3'd0 || (need_next && queue_count[c] == 3'd1)) begin
        data_ok = 1'b0;
      end
    end
  end

  assign coef_ok = phase == 2'd0 || last_step || coef_count != 3'd0;
  assign sweep_go = sweep_active && data_ok && coef_ok;
  assign sweep_advance = sweep_go && phase != 2'd0 && !last_step;
  assign sweep_finish = sweep_go && last_step && phase == 2'd3;
  assign final_now = (sweep_advance || sweep_finish)
                     && step >= FIRST_FINAL_STEP && step[1:0] == 2'd3;

  // Launch the next sweep
  // The next sweep's first products land two cycles after launch, so acc 3 of the previous
  // block may still be handed off in those cycles.
  assign hand_clear = finals == 3'd0
                      || (finals == 3'd1 && readies == 3'd1 && hand_acc == 2'd3
                          && 3'(hand_carrier) + 3'd3 >= 3'(CARRIERS));
  assign sweep_launch = !sweep_active && coef_count != 3'd0 && hand_clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_active <= 1'b0;
      step <= 6'd0;
      phase <= 2'd0;
      last_step <= 1'b0;
      sweep_block <= 14'h3fff;
      sweep_enable <= '0;
      for (int p = 0; p < WINDOW; p++) begin
        window[p] <= 16'd0;
      end
    end else begin
      if (sweep_launch) begin
        sweep_active <= 1'b1;
        step <= 6'd0;
        phase <= 2'd0;
        last_step <= 1'b0;
        sweep_block <= sweep_block + 14'd1 + 14'(block_lag);
        sweep_enable <= dl_enable;
      end else if (sweep_go) begin
        phase <= phase - 2'd1;
        if (sweep_finish) begin
          sweep_active <= 1'b0;
        end else if (sweep_advance) begin
          step <= step + 6'd1;
          last_step <= step == NEXT_TO_LAST_STEP;
        end
      end
      if (coef_pop) begin
        window[0] <= coef_next;
        for (int p = 1; p < WINDOW; p++) begin
          window[p] <= window[p - 1];
        end
      end
    end
  end

  // Feed the lanes
  // Window word p holds tap 39 - step + p, so the taps of the current step sit at 0, 4, 8 and 12,
  // and those of the next step at the queued coefficient and 3, 7 and 11.
  assign mul_start = sweep_go && step == 6'd0 && phase == 2'd0;

  always_comb begin
    for (int l = 0; l < 3; l++) begin
      logic [2:0] index;
      index = {1'b0, phase} + 3'(l);
      mul_lane_valid[l] = sweep_go && !(last_step && index[2]);
      mul_lane_acc[2*l +: 2] = index[1:0];
      if (!index[2]) begin
        mul_lane_coef[16*l +: 16] = window[4*index[1:0]];
      end else if (index[1:0] == 2'd0) begin
        mul_lane_coef[16*l +: 16] = coef_next;
      end else begin
        mul_lane_coef[16*l +: 16] = window[3];
      end
      for (int c = 0; c < CARRIERS; c++) begin
        mul_lane_sample[96*c + 32*l +: 32] = index[2] ? queue[c][1] : queue[c][0];
      end
    end
  end

  // Track finished accumulators
  // Accumulator i is final after step 39 + 4i and readable from the multiply array two cycles
  // later.
  assign hand_go = readies != 3'd0;
  assign hand_done = hand_go && hand_carrier == LAST_CARRIER;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      final_delay <= 2'd0;
      finals <= 3'd0;
      readies <= 3'd0;
      hand_acc <= 2'd0;
      hand_carrier <= 2'd0;
      hand_block <= 14'd0;
      hand_enable <= '0;
    end else begin
      final_delay <= {final_delay[0], final_now};
      finals <= finals + {2'd0, final_now} - {2'd0, hand_done};
      readies <= readies + {2'd0, final_delay[1]} - {2'd0, hand_done};
      if (final_now && step == FIRST_FINAL_STEP) begin
        hand_block <= sweep_block;
        hand_enable <= sweep_enable;
      end
      if (hand_done) begin
        hand_carrier <= 2'd0;
        hand_acc <= hand_acc + 2'd1;
      end else if (hand_go) begin
        hand_carrier <= hand_carrier + 2'd1;
      end
    end
  end

  // Hand outputs to the egress
  assign hand_enable_wide = 4'(hand_enable);
  assign result_wide = 512'(mul_result);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blk_valid <= 1'b0;
      blk_carrier <= 2'd0;
      blk_m <= 16'd0;
    end else begin
      blk_valid <= hand_go && hand_enable_wide[hand_carrier];
      if (hand_go) begin
        blk_carrier <= hand_carrier;
        blk_m <= {hand_block, hand_acc};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (hand_go) begin
      blk_data <= result_wide[{hand_carrier, hand_acc, 5'd0} +: 32];
    end
  end

endmodule
