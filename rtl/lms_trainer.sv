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
    RUN,
    DRAIN,
    WRITE,
    FINISH
  } state_t;

  typedef enum logic [1:0] {
    KIND_FILTER,
    KIND_REFERENCE,
    KIND_UPDATE
  } kind_t;

  // Pipeline stages, counted from the cycle in which the read reaches the memory
  localparam int OPERAND = 2;
  localparam int PARTIAL = 3;
  localparam int MERGE = 4;
  localparam int APPLY = 5;
  localparam int UPDATE = 6;
  localparam int STAGES = 7;

  localparam logic [4:0] LAST_STEP = 5'd19;
  localparam logic [7:0] FIRST_SAMPLE = 8'd7;
  localparam logic signed [35:0] ROUND_HALF = 36'sd8192;

  state_t             state;
  state_t             next_state;
  logic               train_start;
  logic [4:0]         step;
  logic [7:0]         sample_k;
  logic [3:0]         pass_index;
  logic [3:0]         pass_last;
  logic [4:0]         mu;
  logic [2:0]         write_index;

  logic               read_start;
  logic [2:0]         read_pipe;
  logic [31:0]        read_data;

  logic               issue_valid;
  kind_t              issue_kind;
  logic [2:0]         issue_tap;
  logic [8:0]         issue_addr;
  logic [STAGES-1:0]  token_valid;
  kind_t              token_kind [STAGES];
  logic [2:0]         token_tap [STAGES];

  logic signed [31:0] weight_i [8];
  logic signed [31:0] weight_q [8];
  logic signed [15:0] reference_i;
  logic signed [15:0] reference_q;
  logic signed [16:0] error_i;
  logic signed [16:0] error_q;
  logic               error_load;

  logic signed [15:0] data_i;
  logic signed [15:0] data_q;
  logic signed [15:0] coef_i;
  logic signed [15:0] coef_q;
  logic signed [17:0] operand_wide [3];
  logic signed [16:0] operand_split [3];
  logic signed [26:0] partial_low [3];
  logic signed [26:0] partial_high [3];
  logic signed [35:0] product_i;
  logic signed [35:0] product_q;
  logic signed [35:0] filter_i;
  logic signed [35:0] filter_q;
  logic signed [35:0] increment_i;
  logic signed [35:0] increment_q;
  logic signed [36:0] updated_i;
  logic signed [36:0] updated_q;
  logic signed [21:0] estimate_i;
  logic signed [21:0] estimate_q;
  logic signed [15:0] limited_i;
  logic signed [15:0] limited_q;
  logic signed [16:0] rounded_i;
  logic signed [16:0] rounded_q;

  assign train_start = state == IDLE && train_req;
  assign read_start = state == IDLE && pilot_rd_req && read_pipe == 3'd0;

  // Sequence passes, samples and steps
  always_comb begin
    next_state = state;
    case (state)
      IDLE: begin
        if (train_start) begin
          next_state = RUN;
        end
      end
      RUN: begin
        if (step == LAST_STEP && sample_k == 8'd255 && pass_index == pass_last) begin
          next_state = DRAIN;
        end
      end
      DRAIN: begin
        if (token_valid == '0) begin
          next_state = WRITE;
        end
      end
      WRITE: begin
        if (write_index == 3'd7) begin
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
      step <= 5'd0;
      sample_k <= FIRST_SAMPLE;
      pass_index <= 4'd0;
      pass_last <= 4'd0;
      mu <= 5'd0;
      write_index <= 3'd0;
    end else begin
      state <= next_state;
      train_ack <= train_start;
      train_busy <= next_state != IDLE || state == FINISH;
      train_done_evt <= state == FINISH;
      if (train_start) begin
        step <= 5'd0;
        sample_k <= FIRST_SAMPLE;
        pass_index <= 4'd0;
        pass_last <= lms_passes;
        mu <= lms_mu;
      end else if (state == RUN) begin
        step <= step == LAST_STEP ? 5'd0 : step + 5'd1;
        if (step == LAST_STEP) begin
          sample_k <= sample_k == 8'd255 ? FIRST_SAMPLE : sample_k + 8'd1;
          if (sample_k == 8'd255) begin
            pass_index <= pass_index + 4'd1;
          end
        end
      end
      write_index <= state == WRITE ? write_index + 3'd1 : 3'd0;
    end
  end

  // Schedule the reads of one sample
  // Steps 0 to 7 read d[k-i] for the filter, step 8 reads r[k], and steps 12 to 19 read d[k-i]
  // again for the update. The gap lets the error reach the operand stage as the update reads do.
  always_comb begin
    issue_valid = 1'b0;
    issue_kind = KIND_FILTER;
    issue_tap = step[2:0];
    issue_addr = {1'b0, sample_k - {5'd0, step[2:0]}};
    if (state == RUN) begin
      if (step < 5'd8) begin
        issue_valid = 1'b1;
      end else if (step == 5'd8) begin
        issue_valid = 1'b1;
        issue_kind = KIND_REFERENCE;
        issue_addr = {1'b1, sample_k};
      end else if (step >= 5'd12) begin
        issue_valid = 1'b1;
        issue_kind = KIND_UPDATE;
        issue_tap = 3'(step - 5'd12);
        issue_addr = {1'b0, sample_k - 8'(step - 5'd12)};
      end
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

  // Carry each read through the pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      token_valid <= '0;
      for (int s = 0; s < STAGES; s++) begin
        token_kind[s] <= KIND_FILTER;
        token_tap[s] <= 3'd0;
      end
    end else begin
      token_valid <= {token_valid[STAGES-2:0], issue_valid};
      token_kind[0] <= issue_kind;
      token_tap[0] <= issue_tap;
      for (int s = 1; s < STAGES; s++) begin
        token_kind[s] <= token_kind[s-1];
        token_tap[s] <= token_tap[s-1];
      end
    end
  end

  // Form the three-multiplier operands
  // The filter multiplies (W >> 16) by d and the update multiplies e by conj(d). Both use
  // real = P1 - P2 and imaginary = P1 + P3, so the merge stage is shared.
  assign data_i = read_data[31:16];
  assign data_q = read_data[15:0];
  assign coef_i = weight_i[token_tap[OPERAND]][31:16];
  assign coef_q = weight_q[token_tap[OPERAND]][31:16];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reference_i <= '0;
      reference_q <= '0;
      for (int p = 0; p < 3; p++) begin
        operand_wide[p] <= '0;
        operand_split[p] <= '0;
      end
    end else if (token_valid[OPERAND]) begin
      if (token_kind[OPERAND] == KIND_REFERENCE) begin
        reference_i <= data_i;
        reference_q <= data_q;
      end else if (token_kind[OPERAND] == KIND_FILTER) begin
        operand_wide[0] <= 18'(data_i) + 18'(data_q);
        operand_split[0] <= 17'(coef_i);
        operand_wide[1] <= 18'(coef_i) + 18'(coef_q);
        operand_split[1] <= 17'(data_q);
        operand_wide[2] <= 18'(coef_q) - 18'(coef_i);
        operand_split[2] <= 17'(data_i);
      end else begin
        operand_wide[0] <= 18'(error_i);
        operand_split[0] <= data_i - data_q;
        operand_wide[1] <= -error_i - error_q;
        operand_split[1] <= 17'(data_q);
        operand_wide[2] <= error_q - error_i;
        operand_split[2] <= 17'(data_i);
      end
    end
  end

  // Form the partial products
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < 3; p++) begin
        partial_low[p] <= '0;
        partial_high[p] <= '0;
      end
    end else if (token_valid[PARTIAL]) begin
      for (int p = 0; p < 3; p++) begin
        partial_low[p] <= operand_wide[p] * $signed({1'b0, operand_split[p][7:0]});
        partial_high[p] <= operand_wide[p] * $signed(operand_split[p][16:8]);
      end
    end
  end

  // Merge into a complex product
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_i <= '0;
      product_q <= '0;
    end else if (token_valid[MERGE]) begin
      product_i <= (36'(partial_high[0]) <<< 8) + 36'(partial_low[0])
                 - (36'(partial_high[1]) <<< 8) - 36'(partial_low[1]);
      product_q <= (36'(partial_high[0]) <<< 8) + 36'(partial_low[0])
                 + (36'(partial_high[2]) <<< 8) + 36'(partial_low[2]);
    end
  end

  // Accumulate the filter output or scale the update
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filter_i <= '0;
      filter_q <= '0;
      increment_i <= '0;
      increment_q <= '0;
      error_load <= 1'b0;
    end else begin
      error_load <= token_valid[APPLY] && token_kind[APPLY] == KIND_FILTER && token_tap[APPLY] == 3'd7;
      if (token_valid[APPLY] && token_kind[APPLY] == KIND_FILTER) begin
        filter_i <= (token_tap[APPLY] == 3'd0 ? ROUND_HALF : filter_i) + product_i;
        filter_q <= (token_tap[APPLY] == 3'd0 ? ROUND_HALF : filter_q) + product_q;
      end
      if (token_valid[APPLY] && token_kind[APPLY] == KIND_UPDATE) begin
        increment_i <= product_i >>> mu;
        increment_q <= product_q >>> mu;
      end
    end
  end

  // Form the error against the reference
  assign estimate_i = 22'(filter_i >>> 14);
  assign estimate_q = 22'(filter_q >>> 14);

  always_comb begin
    if (estimate_i > 22'sd32767) begin
      limited_i = 16'sh7fff;
    end else if (estimate_i < -22'sd32768) begin
      limited_i = 16'sh8000;
    end else begin
      limited_i = estimate_i[15:0];
    end
    if (estimate_q > 22'sd32767) begin
      limited_q = 16'sh7fff;
    end else if (estimate_q < -22'sd32768) begin
      limited_q = 16'sh8000;
    end else begin
      limited_q = estimate_q[15:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_i <= '0;
      error_q <= '0;
    end else if (error_load) begin
      error_i <= reference_i - limited_i;
      error_q <= reference_q - limited_q;
    end
  end

  // Update the taps, saturated to 32 bits
  assign updated_i = 37'(weight_i[token_tap[UPDATE]]) + 37'(increment_i);
  assign updated_q = 37'(weight_q[token_tap[UPDATE]]) + 37'(increment_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 8; i++) begin
        weight_i[i] <= '0;
        weight_q[i] <= '0;
      end
    end else if (train_start) begin
      for (int i = 0; i < 8; i++) begin
        weight_i[i] <= {eq_shadow[32*i+16 +: 16], 16'd0};
        weight_q[i] <= {eq_shadow[32*i +: 16], 16'd0};
      end
    end else if (token_valid[UPDATE] && token_kind[UPDATE] == KIND_UPDATE) begin
      if (updated_i > 37'sh7fff_ffff) begin
        weight_i[token_tap[UPDATE]] <= 32'sh7fff_ffff;
      end else if (updated_i < -37'sh8000_0000) begin
        weight_i[token_tap[UPDATE]] <= 32'sh8000_0000;
      end else begin
        weight_i[token_tap[UPDATE]] <= updated_i[31:0];
      end
      if (updated_q > 37'sh7fff_ffff) begin
        weight_q[token_tap[UPDATE]] <= 32'sh7fff_ffff;
      end else if (updated_q < -37'sh8000_0000) begin
        weight_q[token_tap[UPDATE]] <= 32'sh8000_0000;
      end else begin
        weight_q[token_tap[UPDATE]] <= updated_q[31:0];
      end
    end
  end

  // Round the trained taps into the shadow set
  assign rounded_i = 17'((33'(weight_i[write_index]) + 33'sd32768) >>> 16);
  assign rounded_q = 17'((33'(weight_q[write_index]) + 33'sd32768) >>> 16);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_we <= 1'b0;
      tap_index <= 3'd0;
      tap_data <= '0;
    end else begin
      tap_we <= state == WRITE;
      tap_index <= write_index;
      tap_data[31:16] <= rounded_i > 17'sd32767 ? 16'h7fff : rounded_i[15:0];
      tap_data[15:0] <= rounded_q > 17'sd32767 ? 16'h7fff : rounded_q[15:0];
    end
  end

endmodule
