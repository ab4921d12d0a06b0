// LMS equalizer trainer

module lms_trainer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         train_req,
  output logic         train_ack,
  output logic         train_busy,
  output logic         train_done_evt,
  input  logic         pilot_rd_req,
  output logic         pilot_rd_ack,
  output logic [31:0]  pilot_rd_rdata,
  input  logic [8:0]   bus_addr,
  input  logic [255:0] eq_shadow,
  input  logic [4:0]   lms_mu,
  input  logic [3:0]   lms_passes,
  output logic         tap_we,
  output logic [2:0]   tap_index,
  output logic [31:0]  tap_data,
  output logic         pilot_p1_en,
  output logic [8:0]   pilot_p1_addr,
  input  logic [31:0]  pilot_p1_rdata
);

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    RUN,
    DRAIN,
    WRITE,
    FINISH
  } state_t;

  // Schedule of one sample, one product per step
  // Steps 0 to 15 form y_i and steps 17 to 32 form y_q, in weight order. Step 16 reads r[k].
  // Steps 34 to 49 form the increments of the I weights and steps 52 to 67 those of the Q
  // weights, two products each.
  localparam logic [6:0] FILTER_Q = 7'd17;
  localparam logic [6:0] REFERENCE = 7'd16;
  localparam logic [6:0] UPDATE_I = 7'd34;
  localparam logic [6:0] UPDATE_Q = 7'd52;
  localparam logic [6:0] LAST_STEP = 7'd67;

  // Stages after the issue step
  localparam logic [6:0] BOOTH = 7'd3;
  localparam logic [6:0] ACCUMULATE = 7'd4;
  localparam logic [6:0] RESULT = 7'd5;
  localparam logic [6:0] APPLY = 7'd6;

  // The weights circulate through a ring of 17 entries, the I and Q weights of tap t at 2t and
  // 2t + 1 and a spare at 16, advancing one place per cycle. The entry leaving the ring sits at
  // position 16, and RING_START is the entry there at step 0, which makes each filter product
  // meet its weight at MULTIPLICAND and each increment meet its weight at the ring input.
  localparam int ENTRIES = 17;
  localparam logic [4:0] RING_START = 5'd10;
  localparam int MULTIPLICAND = 12;

  // Eight products of 16-bit values and the rounding half, or two products of the 17-bit error
  // and 16-bit data, stay below 2^34 in magnitude, so 35 bits hold every sum exactly.
  localparam int WIDTH = 35;
  localparam logic [WIDTH-1:0] ROUND_HALF = 35'd8192;

  // Each Booth row enters with its sign bit inverted. This constant, minus the sum of
  // 2^(18 + 2i) over the eight rows, restores the sign extension.
  localparam logic [WIDTH-1:0] SIGN_CONSTANT = 35'h6_aaac_0000;

  localparam logic [7:0] FIRST_SAMPLE = 8'd7;

  state_t             state;
  state_t             next_state;
  logic               train_start;
  logic [6:0]         step;
  logic [7:0]         sample_k;
  logic [3:0]         pass_index;
  logic [3:0]         pass_last;
  logic [4:0]         mu;
  logic [APPLY-1:0]   live;

  logic               read_start;
  logic [2:0]         read_pipe;
  logic [31:0]        read_data;

  logic               issue_valid;
  logic [8:0]         issue_addr;

  logic [31:0]        ring [ENTRIES];
  logic [4:0]         ring_entry;
  logic [31:0]        ring_feed;
  logic [33:0]        updated;

  logic [6:0]         booth_step;
  logic [6:0]         accumulate_step;
  logic [6:0]         result_step;
  logic [6:0]         apply_step;
  logic               booth_update;
  logic               accumulate_product;
  logic               accumulate_first;
  logic               apply_write;

  logic [15:0]        multiplier;
  logic [16:0]        multiplicand;
  logic               invert;
  logic [WIDTH-1:0]   rows [9];
  logic [WIDTH-1:0]   product_sum;
  logic [WIDTH-1:0]   product_carry;
  logic [WIDTH-1:0]   partial_sum;
  logic [WIDTH-1:0]   partial_carry;
  logic [WIDTH-1:0]   accum;
  logic [WIDTH-1:0]   accum_start;
  logic signed [32:0] increment;

  logic [31:0]        reference;
  logic signed [16:0] error_i;
  logic signed [16:0] error_q;
  logic signed [20:0] estimate;
  logic signed [15:0] limited;
  logic signed [16:0] rounded_i;
  logic signed [16:0] rounded_q;

  // Booth row for digit (b[2i+1], b[2i], b[2i-1]) of b times m, complemented when negative
  // Bit 19 is the negative flag, which doubles as the plus-one correction of the row.
  function automatic logic [19:0] booth_row(logic [16:0] m, logic [2:0] digit, logic negate);
    logic        one;
    logic        two;
    logic        negative;
    logic [18:0] magnitude;
    one = digit[1] ^ digit[0];
    two = (digit[2] & ~digit[1] & ~digit[0]) | (~digit[2] & digit[1] & digit[0]);
    negative = (one | two) & (digit[2] ^ negate);
    magnitude = one ? {{2{m[16]}}, m} : two ? {m[16], m, 1'b0} : 19'd0;
    return {negative, magnitude ^ {19{negative}}};
  endfunction

  // Sum, carry of three rows
  function automatic logic [2*WIDTH-1:0] add3(logic [WIDTH-1:0] a, logic [WIDTH-1:0] b,
                                              logic [WIDTH-1:0] c);
    return {a ^ b ^ c, ((a & b) | (a & c) | (b & c)) << 1};
  endfunction

  // Step of the schedule that a stage works on
  function automatic logic [6:0] step_before(logic [6:0] now, logic [6:0] delay);
    return now >= delay ? now - delay : now + LAST_STEP + 7'd1 - delay;
  endfunction

  function automatic logic is_update(logic [6:0] slot);
    return (slot >= UPDATE_I && slot < UPDATE_I + 7'd16) || slot >= UPDATE_Q;
  endfunction

  assign train_start = state == IDLE && train_req;
  assign read_start = state == IDLE && pilot_rd_req && read_pipe == 3'd0;

  // Sequence load, passes, samples and steps
  always_comb begin
    next_state = state;
    case (state)
      IDLE: begin
        if (train_start) begin
          next_state = LOAD;
        end
      end
      LOAD: begin
        if (ring_entry == RING_START - 5'd1) begin
          next_state = RUN;
        end
      end
      RUN: begin
        if (step == LAST_STEP && sample_k == 8'd255 && pass_index == pass_last) begin
          next_state = DRAIN;
        end
      end
      DRAIN: begin
        if (live == '0) begin
          next_state = WRITE;
        end
      end
      WRITE: begin
        if (step == 7'(ENTRIES - 1)) begin
          next_state = FINISH;
        end
      end
      default: begin
        next_state = IDLE;
      end
    endcase
  end

  // Busy stays high for the cycle of the done pulse so that the gated clock clears the pulse.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      train_ack <= 1'b0;
      train_busy <= 1'b0;
      train_done_evt <= 1'b0;
      step <= 7'd0;
      sample_k <= FIRST_SAMPLE;
      pass_index <= 4'd0;
      pass_last <= 4'd0;
      mu <= 5'd0;
      live <= '0;
    end else begin
      state <= next_state;
      train_ack <= train_start;
      train_busy <= next_state != IDLE || state == FINISH;
      train_done_evt <= state == FINISH;
      live <= {live[APPLY-2:0], state == RUN};
      if (train_start) begin
        sample_k <= FIRST_SAMPLE;
        pass_index <= 4'd0;
        pass_last <= lms_passes;
        mu <= lms_mu;
      end
      if (state == RUN && step == LAST_STEP) begin
        sample_k <= sample_k == 8'd255 ? FIRST_SAMPLE : sample_k + 8'd1;
        if (sample_k == 8'd255) begin
          pass_index <= pass_index + 4'd1;
        end
      end
      if (state != next_state) begin
        step <= 7'd0;
      end else if (state == RUN || state == DRAIN || state == WRITE) begin
        step <= step == LAST_STEP ? 7'd0 : step + 7'd1;
      end
    end
  end

  // Schedule the reads of one sample
  always_comb begin
    logic [6:0] base;
    base = 7'd0;
    if (step >= UPDATE_Q) begin
      base = UPDATE_Q;
    end else if (step >= UPDATE_I) begin
      base = UPDATE_I;
    end else if (step >= FILTER_Q) begin
      base = FILTER_Q;
    end
    issue_valid = state == RUN && step != FILTER_Q + 7'd16 && step != UPDATE_Q - 7'd2
               && step != UPDATE_Q - 7'd1;
    issue_addr = {1'b0, sample_k - {5'd0, 3'((step - base) >> 1)}};
    if (step == REFERENCE) begin
      issue_addr = {1'b1, sample_k};
    end
  end

  // Drive port 1 for training and for bus reads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pilot_p1_en <= 1'b0;
      pilot_p1_addr <= 9'd0;
      read_pipe <= 3'd0;
      read_data <= '0;
    end else begin
      pilot_p1_en <= issue_valid || read_start;
      pilot_p1_addr <= read_start ? bus_addr : issue_addr;
      read_pipe <= {read_pipe[1:0], read_start};
      read_data <= pilot_p1_rdata;
    end
  end

  assign pilot_rd_ack = read_pipe[2];
  assign pilot_rd_rdata = read_data;

  // Decode the work of each stage
  assign booth_step = step_before(step, BOOTH);
  assign accumulate_step = step_before(step, ACCUMULATE);
  assign result_step = step_before(step, RESULT);
  assign apply_step = step_before(step, APPLY);

  assign booth_update = is_update(booth_step);
  assign accumulate_product = live[ACCUMULATE-1] && accumulate_step != REFERENCE
                           && accumulate_step != FILTER_Q + 7'd16
                           && accumulate_step != UPDATE_Q - 7'd2
                           && accumulate_step != UPDATE_Q - 7'd1;
  assign accumulate_first = accumulate_step == 7'd0 || accumulate_step == FILTER_Q
                         || (is_update(accumulate_step) && !accumulate_step[0]);
  assign apply_write = live[APPLY-1] && is_update(apply_step) && apply_step[0];

  // Select the operands
  // Every pair of steps holds the products of one weight. The filter multiplies (W >> 16) by
  // d, I weights by (d_i, d_q) and Q weights by (-d_q, d_i). The increment of an I weight is
  // e_i d_i + e_q d_q and that of a Q weight -e_i d_q + e_q d_i.
  always_comb begin
    logic odd;
    logic filter_i;
    logic update_q;
    odd = booth_step[0];
    filter_i = booth_step < REFERENCE;
    update_q = booth_step >= UPDATE_Q;
    multiplier = odd ^ update_q ? read_data[15:0] : read_data[31:16];
    if (!booth_update) begin
      multiplicand = 17'($signed(ring[MULTIPLICAND][31:16]));
    end else if (odd) begin
      multiplicand = error_q;
    end else begin
      multiplicand = error_i;
    end
    invert = (filter_i && odd) || (update_q && !odd);
  end

  // Generate the Booth rows
  // The correction of row i sits in the free bits below row i + 1, that of the top row in the
  // constant row.
  always_comb begin
    logic [19:0] row;
    logic [16:0] digits;
    logic        correction;
    digits = {multiplier, 1'b0};
    correction = 1'b0;
    for (int i = 0; i < 8; i++) begin
      row = booth_row(multiplicand, digits[2*i +: 3], invert);
      rows[i] = WIDTH'({~row[18], row[17:0]}) << (2*i);
      if (i > 0) begin
        rows[i][2*i-2] = correction;
      end
      correction = row[19];
    end
    rows[8] = SIGN_CONSTANT;
    rows[8][14] = correction;
  end

  // Compress the rows to sum and carry in four levels
  always_comb begin
    logic [WIDTH-1:0] level1 [6];
    logic [WIDTH-1:0] level2 [4];
    logic [WIDTH-1:0] level3 [3];
    for (int r = 0; r < 3; r++) begin
      {level1[2*r], level1[2*r+1]} = add3(rows[3*r], rows[3*r+1], rows[3*r+2]);
    end
    for (int r = 0; r < 2; r++) begin
      {level2[2*r], level2[2*r+1]} = add3(level1[3*r], level1[3*r+1], level1[3*r+2]);
    end
    {level3[0], level3[1]} = add3(level2[0], level2[1], level2[2]);
    level3[2] = level2[3];
    {product_sum, product_carry} = add3(level3[0], level3[1], level3[2]);
  end

  always_ff @(posedge clk) begin
    partial_sum <= product_sum;
    partial_carry <= product_carry;
  end

  // Accumulate the filter output or the increment
  always_comb begin
    if (!accumulate_first) begin
      accum_start = accum;
    end else if (accumulate_step < UPDATE_I) begin
      accum_start = ROUND_HALF;
    end else begin
      accum_start = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (accumulate_product) begin
      accum <= accum_start + partial_sum + partial_carry;
    end
  end

  // Capture the reference
  always_ff @(posedge clk) begin
    if (live[BOOTH-1] && booth_step == REFERENCE) begin
      reference <= read_data;
    end
  end

  // Form the error or scale the increment
  assign estimate = $signed(accum[WIDTH-1:14]);

  always_comb begin
    if (estimate > 21'sd32767) begin
      limited = 16'sh7fff;
    end else if (estimate < -21'sd32768) begin
      limited = 16'sh8000;
    end else begin
      limited = estimate[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (live[RESULT-1] && result_step == REFERENCE - 7'd1) begin
      error_i <= $signed(reference[31:16]) - limited;
    end
    if (live[RESULT-1] && result_step == FILTER_Q + 7'd15) begin
      error_q <= $signed(reference[15:0]) - limited;
    end
    if (live[RESULT-1] && is_update(result_step) && result_step[0]) begin
      increment <= $signed(accum[32:0]) >>> mu;
    end
  end

  // Circulate the weights
  // eq_shadow is read over the 17 load cycles. Shadow writes are refused while TRAIN_BUSY is set,
  // so it holds the value it had at the train command.
  assign updated = 34'($signed(ring[ENTRIES-1])) + 34'(increment);

  always_comb begin
    if (state == LOAD) begin
      ring_feed = ring_entry == 5'(ENTRIES - 1) ? 32'd0 : {eq_shadow[16*(ring_entry ^ 5'd1) +: 16], 16'd0};
    end else if (!apply_write) begin
      ring_feed = ring[ENTRIES-1];
    end else if ($signed(updated) > 34'sh7fff_ffff) begin
      ring_feed = 32'h7fff_ffff;
    end else if ($signed(updated) < -34'sh8000_0000) begin
      ring_feed = 32'h8000_0000;
    end else begin
      ring_feed = updated[31:0];
    end
  end

  always_ff @(posedge clk) begin
    ring[0] <= ring_feed;
    for (int e = 1; e < ENTRIES; e++) begin
      ring[e] <= ring[e-1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_entry <= 5'd0;
    end else if (train_start) begin
      ring_entry <= RING_START;
    end else begin
      ring_entry <= ring_entry == 5'(ENTRIES - 1) ? 5'd0 : ring_entry + 5'd1;
    end
  end

  // Round the trained taps into the shadow set as their pairs leave the ring
  assign rounded_i = 17'((33'($signed(ring[ENTRIES-1])) + 33'sd32768) >>> 16);
  assign rounded_q = 17'((33'($signed(ring[ENTRIES-2])) + 33'sd32768) >>> 16);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_we <= 1'b0;
      tap_index <= 3'd0;
      tap_data <= '0;
    end else begin
      tap_we <= state == WRITE && !ring_entry[0] && ring_entry != 5'(ENTRIES - 1);
      tap_index <= ring_entry[3:1];
      tap_data[31:16] <= rounded_i > 17'sd32767 ? 16'h7fff : rounded_i[15:0];
      tap_data[15:0] <= rounded_q > 17'sd32767 ? 16'h7fff : rounded_q[15:0];
    end
  end

endmodule
