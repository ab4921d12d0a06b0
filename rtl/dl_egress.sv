// Downlink egress buffer and stream master

module dl_egress #(
  parameter int CARRIERS = 4
) (
  input  logic                clk,
  input  logic                rst_n,

  input  logic                dl_strobe,
  input  logic [15:0]         dl_k,
  input  logic [CARRIERS-1:0] dl_enable,
  input  logic                core_ready,

  input  logic                blk_valid,
  input  logic [1:0]          blk_carrier,
  // Output numbers are compared modulo 2^14, the range a 16-bit sample number gives.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]         blk_m,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]         blk_data,

  output logic                egress_p0_en,
  output logic                egress_p0_we,
  output logic [8:0]          egress_p0_addr,
  output logic [31:0]         egress_p0_wdata,
  output logic                egress_p1_en,
  output logic [8:0]          egress_p1_addr,
  input  logic [31:0]         egress_p1_rdata,

  output logic [31:0]         dl_m_axis_tdata,
  output logic [1:0]          dl_m_axis_tdest,
  output logic                dl_m_axis_tvalid,
  input  logic                dl_m_axis_tready,

  output logic                dl_overflow_evt
);

  localparam int SKID_DEPTH = 2;
  localparam logic [3:0] CARRIER_MASK = 4'((1 << CARRIERS) - 1);

  // Queue state per carrier
  // Waiting entries are due and not yet read, ahead entries are written and not yet due.
  logic [6:0]          head [CARRIERS];
  logic [6:0]          tail [CARRIERS];
  logic [7:0]          waiting [CARRIERS];
  logic [7:0]          ahead [CARRIERS];
  logic [13:0]         oldest_ahead [CARRIERS];
  logic [13:0]         wait_m [CARRIERS];
  logic [13:0]         wait_m_next [CARRIERS];
  logic [383:0]        slot_block [CARRIERS];
  logic [11:0]         next_block [CARRIERS];
  logic [CARRIERS-1:0] has_waiting;
  logic [CARRIERS-1:0] full;

  // Due events
  logic [1:0]          event_carrier;
  logic [13:0]         event_m;
  logic                event1_valid;
  logic [1:0]          event1_carrier;
  logic [13:0]         event1_m;
  logic [13:0]         event1_span;
  logic [13:0]         event1_oldest;
  logic [7:0]          event1_ahead;
  logic [7:0]          event1_count;
  logic [1:0]          event2_carrier;
  logic [7:0]          release_count;

  // Writes and overflow
  logic [3:0]          enable_wide;
  logic [6:0]          write_tail;
  logic                write_room;
  logic                write_full;
  logic                write_accept;
  logic [CARRIERS-1:0] discard;
  logic                overflow;

  // Send pipeline
  logic [CARRIERS-1:0] can_send;
  logic [13:0]         send_m [CARRIERS];
  logic [CARRIERS-1:0] oldest;
  logic [1:0]          pick;
  logic [6:0]          pick_head;
  logic                pick_valid;
  logic                send_read;
  logic                land_valid;
  logic [1:0]          land_carrier;
  logic [1:0]          skid_count;
  logic [33:0]         skid [SKID_DEPTH];
  logic                take;
  logic                out_free;

  always_comb begin
    for (int c = 0; c < CARRIERS; c++) begin
      has_waiting[c] = waiting[c] != 8'd0;
      full[c] = head[c] == tail[c] && (has_waiting[c] || ahead[c] != 8'd0);
    end
  end

  // Name the output that falls due next
  // The event for sample k is taken from the strobe of sample k - 1, two cycles later, so that
  // its read returns in the cycle of the strobe of sample k on a regular grid.
  assign event_carrier = dl_k[1:0] + 2'd3;
  assign event_m = 14'((dl_k - 16'd21 - {14'd0, event_carrier}) >> 2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event1_valid <= 1'b0;
      event1_carrier <= 2'd0;
      event1_m <= 14'd0;
    end else begin
      event1_valid <= dl_strobe && core_ready && CARRIER_MASK[event_carrier];
      event1_carrier <= event_carrier;
      event1_m <= event_m;
    end
  end

  // Count the entries that fall due
  // Entries whose due event was missed, as around a relock, are released with the current one
  // to avoid a lasting offset. An event right behind one for the same carrier is dropped, so the
  // count taken here never exceeds the entries still ahead when it is applied.
  always_comb begin
    event1_oldest = 14'd0;
    event1_ahead = 8'd0;
    for (int c = 0; c < CARRIERS; c++) begin
      if (event1_carrier == 2'(c)) begin
        event1_oldest = oldest_ahead[c];
        event1_ahead = ahead[c];
      end
    end
    event1_span = event1_m - event1_oldest;
    if (event1_span[12:8] != 5'd0 || {1'b0, event1_span[7:0]} + 9'd1 >= {1'b0, event1_ahead}) begin
      event1_count = event1_ahead;
    end else begin
      event1_count = event1_span[7:0] + 8'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event2_carrier <= 2'd0;
      release_count <= 8'd0;
    end else begin
      event2_carrier <= event1_carrier;
      if (event1_valid && !event1_span[13]
          && !(release_count != 8'd0 && event2_carrier == event1_carrier)) begin
        release_count <= event1_count;
      end else begin
        release_count <= 8'd0;
      end
    end
  end

  // Check room for the hand-off
  // A full queue drops the oldest waiting sample of every enabled carrier, the written one
  // included, so the carriers stay aligned.
  assign enable_wide = 4'(dl_enable);

  always_comb begin
    write_tail = 7'd0;
    write_room = 1'b1;
    write_full = 1'b0;
    for (int c = 0; c < CARRIERS; c++) begin
      if (blk_carrier == 2'(c)) begin
        write_tail = tail[c];
        write_room = !full[c] || has_waiting[c];
        write_full = blk_valid && full[c];
      end
    end
  end

  assign overflow = write_full;

  always_comb begin
    for (int c = 0; c < CARRIERS; c++) begin
      discard[c] = write_full && has_waiting[c]
                   && (enable_wide[c] || blk_carrier == 2'(c));
    end
  end

  assign write_accept = blk_valid && write_room;

  assign egress_p0_en = write_accept;
  assign egress_p0_we = 1'b1;
  assign egress_p0_addr = {blk_carrier, write_tail};
  assign egress_p0_wdata = blk_data;

  // Pick the carrier that sends next
  // Beats leave in the order in which they fell due: by output number, then by carrier. A carrier's
  // oldest waiting beat is output wait_m. A carrier whose oldest beat is discarded in this cycle
  // sends the next one, wait_m_next, from the entry after the head.
  always_comb begin
    for (int c = 0; c < CARRIERS; c++) begin
      can_send[c] = discard[c] ? waiting[c][7:1] != 7'd0 : has_waiting[c];
      send_m[c] = discard[c] ? wait_m_next[c] : wait_m[c];
    end
    for (int a = 0; a < CARRIERS; a++) begin
      oldest[a] = can_send[a];
      for (int b = 0; b < CARRIERS; b++) begin
        logic [13:0] gap;
        gap = send_m[b] - send_m[a];
        if (b != a && can_send[b] && (gap[13] || (gap == 14'd0 && b < a))) begin
          oldest[a] = 1'b0;
        end
      end
    end
    pick = 2'd0;
    pick_valid = 1'b0;
    pick_head = 7'd0;
    for (int c = 0; c < CARRIERS; c++) begin
      if (oldest[c]) begin
        pick = 2'(c);
        pick_valid = 1'b1;
        pick_head = head[c] + {6'd0, discard[c]};
      end
    end
  end

  // Read the next waiting beat
  // A read is issued only when the output register and the skid buffer can hold every beat in
  // flight, so a stall never loses data and the buffer keeps beats back to back.
  assign send_read = pick_valid
                     && {1'b0, dl_m_axis_tvalid} + {1'b0, skid_count} + {2'd0, land_valid} <= 3'd2;
  assign egress_p1_en = send_read;
  assign egress_p1_addr = {pick, pick_head};

  // Record the block of each queue slot
  // A block's four outputs of a carrier fill one slot of four entries, so entry i holds output
  // 4 * block + i[1:0]. A queue holds outputs of the blocks in which its carrier was enabled, which
  // need not follow one another, so the block of every slot is kept. The newest slot is in bits
  // 11:0, and the list shifts as a slot is started.
  always_ff @(posedge clk) begin
    for (int c = 0; c < CARRIERS; c++) begin
      if (write_accept && blk_carrier == 2'(c) && write_tail[1:0] == 2'd0) begin
        slot_block[c] <= {slot_block[c][371:0], blk_m[13:2]};
      end
    end
  end

  // Update the queues
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < CARRIERS; c++) begin
        head[c] <= 7'd0;
        tail[c] <= 7'd0;
        waiting[c] <= 8'd0;
        ahead[c] <= 8'd0;
        oldest_ahead[c] <= 14'd0;
        wait_m[c] <= 14'd0;
        wait_m_next[c] <= 14'd1;
        next_block[c] <= 12'd0;
      end
      dl_overflow_evt <= 1'b0;
    end else begin
      for (int c = 0; c < CARRIERS; c++) begin
        logic released;
        logic written;
        logic [1:0] removed;
        logic [7:0] count;
        logic [13:0] first_m;
        logic [6:0] new_head;
        logic [4:0] newest_slot;
        logic [4:0] after_position;
        logic [11:0] after_block;
        released = event2_carrier == 2'(c);
        written = write_accept && blk_carrier == 2'(c);
        removed = {1'b0, discard[c]} + {1'b0, send_read && pick == 2'(c)};
        count = released ? release_count : 8'd0;
        waiting[c] <= waiting[c] + count - {6'd0, removed};

        // Find the block of the slot after the head's slot
        // The list is read from registers alone, to keep it off the path through the pick. A head
        // that enters a slot stays in it for at least the next cycle, and an entry waits from the
        // third cycle after its write at the earliest, so next_block is current whenever it is used.
        new_head = head[c] + {5'd0, removed};
        newest_slot = 5'((tail[c] - 7'd1) >> 2);
        after_position = newest_slot - head[c][6:2] - 5'd1;
        after_block = slot_block[c][12 * after_position +: 12];
        next_block[c] <= after_block;

        // The oldest waiting output after the removals; once none waits, the next to fall due
        if (waiting[c] == {6'd0, removed}) begin
          first_m = oldest_ahead[c];
        end else if (new_head[6:2] != head[c][6:2]) begin
          first_m = {next_block[c], new_head[1:0]};
        end else begin
          first_m = wait_m[c] + {12'd0, removed};
        end
        wait_m[c] <= first_m;
        if (new_head[1:0] == 2'd3) begin
          wait_m_next[c] <= {after_block, 2'd0};
        end else begin
          wait_m_next[c] <= first_m + 14'd1;
        end
        ahead[c] <= ahead[c] - count + {7'd0, written};
        if (written && ahead[c] == count) begin
          oldest_ahead[c] <= blk_m[13:0];
        end else begin
          oldest_ahead[c] <= oldest_ahead[c] + {6'd0, count};
        end
        if (written) begin
          tail[c] <= tail[c] + 7'd1;
        end
        head[c] <= head[c] + {5'd0, removed};
      end
      dl_overflow_evt <= overflow;
    end
  end

  // Hold the beat until it is taken
  assign take = dl_m_axis_tvalid && dl_m_axis_tready;
  assign out_free = !dl_m_axis_tvalid || take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      land_valid <= 1'b0;
      land_carrier <= 2'd0;
      skid_count <= 2'd0;
      dl_m_axis_tvalid <= 1'b0;
      dl_m_axis_tdest <= 2'd0;
    end else begin
      land_valid <= send_read;
      if (send_read) begin
        land_carrier <= pick;
      end
      if (out_free) begin
        if (skid_count != 2'd0) begin
          dl_m_axis_tvalid <= 1'b1;
          dl_m_axis_tdest <= skid[0][33:32];
          skid_count <= skid_count - 2'd1 + {1'b0, land_valid};
        end else if (land_valid) begin
          dl_m_axis_tvalid <= 1'b1;
          dl_m_axis_tdest <= land_carrier;
        end else begin
          dl_m_axis_tvalid <= 1'b0;
        end
      end else if (land_valid) begin
        skid_count <= skid_count + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_free && skid_count != 2'd0) begin
      dl_m_axis_tdata <= skid[0][31:0];
      skid[0] <= land_valid ? {land_carrier, egress_p1_rdata} : skid[1];
    end else if (out_free && land_valid) begin
      dl_m_axis_tdata <= egress_p1_rdata;
    end else if (land_valid && skid_count == 2'd0) begin
      skid[0] <= {land_carrier, egress_p1_rdata};
    end else if (land_valid) begin
      skid[1] <= {land_carrier, egress_p1_rdata};
    end
  end

endmodule
