// Downlink equalizer

module dl_equalizer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         dl_strobe,
  input  logic [31:0]  dl_data,
  input  logic [255:0] eq_taps,
  output logic         eq_valid,
  output logic [31:0]  eq_data
);

  localparam logic signed [35:0] ROUND_HALF = 36'sd8192;

  logic               issue_active;
  logic [1:0]         issue_index;
  logic [31:0]        history [7];
  logic [31:0]        sample [2];
  logic [31:0]        tap [2];

  logic               operand_valid;
  logic               operand_first;
  logic               operand_last;
  logic signed [16:0] operand_wide [6];
  logic signed [15:0] operand_split [6];

  logic               partial_valid;
  logic               partial_first;
  logic               partial_last;
  logic signed [24:0] partial_low [6];
  logic signed [24:0] partial_high [6];

  logic signed [35:0] accum_i;
  logic signed [35:0] accum_q;
  logic signed [35:0] sum_i;
  logic signed [35:0] sum_q;
  logic signed [21:0] scaled_i;
  logic signed [21:0] scaled_q;

  // Step through the four issue cycles after each strobe
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_active <= 1'b0;
      issue_index <= 2'd0;
    end else if (dl_strobe) begin
      issue_active <= 1'b1;
      issue_index <= 2'd0;
    end else if (issue_active) begin
      issue_index <= issue_index + 2'd1;
      if (issue_index == 2'd3) begin
        issue_active <= 1'b0;
      end
    end
  end

  // Shift the delay line after the last issue
  // d[k] stays on dl_data until the next strobe, so the line holds only d[k-1] to d[k-7].
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 7; i++) begin
        history[i] <= '0;
      end
    end else if (issue_active && issue_index == 2'd3) begin
      history[0] <= dl_data;
      for (int i = 1; i < 7; i++) begin
        history[i] <= history[i-1];
      end
    end
  end

  // Select taps and samples
  // The near multiplier takes taps 0 to 3 and the far one taps 4 to 7. Taps are read live in the
  // issue cycles, which all fall after a block start, so a new tap set governs the whole output.
  always_comb begin
    case (issue_index)
      2'd0: sample[0] = dl_data;
      2'd1: sample[0] = history[0];
      2'd2: sample[0] = history[1];
      default: sample[0] = history[2];
    endcase
    sample[1] = history[{1'b0, issue_index} + 3'd3];
    tap[0] = eq_taps[32*issue_index +: 32];
    tap[1] = eq_taps[32*issue_index + 128 +: 32];
  end

  // Form the three-multiplier operands
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      operand_first <= 1'b0;
      operand_last <= 1'b0;
      for (int p = 0; p < 6; p++) begin
        operand_wide[p] <= '0;
        operand_split[p] <= '0;
      end
    end else begin
      operand_valid <= issue_active;
      operand_first <= issue_active && issue_index == 2'd0;
      operand_last <= issue_active && issue_index == 2'd3;
      if (issue_active) begin
        for (int m = 0; m < 2; m++) begin
          operand_wide[3*m] <= $signed(sample[m][31:16]) + $signed(sample[m][15:0]);
          operand_split[3*m] <= tap[m][31:16];
          operand_wide[3*m+1] <= $signed(tap[m][31:16]) + $signed(tap[m][15:0]);
          operand_split[3*m+1] <= sample[m][15:0];
          operand_wide[3*m+2] <= $signed(tap[m][15:0]) - $signed(tap[m][31:16]);
          operand_split[3*m+2] <= sample[m][31:16];
        end
      end
    end
  end

  // Form the partial products
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
      partial_first <= 1'b0;
      partial_last <= 1'b0;
      for (int p = 0; p < 6; p++) begin
        partial_low[p] <= '0;
        partial_high[p] <= '0;
      end
    end else begin
      partial_valid <= operand_valid;
      partial_first <= operand_first;
      partial_last <= operand_last;
      if (operand_valid) begin
        for (int p = 0; p < 6; p++) begin
          partial_low[p] <= operand_wide[p] * $signed({1'b0, operand_split[p][7:0]});
          partial_high[p] <= operand_wide[p] * $signed(operand_split[p][15:8]);
        end
      end
    end
  end

  // Merge and accumulate
  // Real part is P1 - P2 and imaginary part P1 + P3 for each multiplier. The accumulator starts
  // at the rounding half so that the output needs only a shift.
  always_comb begin
    sum_i = (partial_first ? ROUND_HALF : accum_i)
          + (36'(partial_high[0]) <<< 8) + 36'(partial_low[0])
          - (36'(partial_high[1]) <<< 8) - 36'(partial_low[1])
          + (36'(partial_high[3]) <<< 8) + 36'(partial_low[3])
          - (36'(partial_high[4]) <<< 8) - 36'(partial_low[4]);
    sum_q = (partial_first ? ROUND_HALF : accum_q)
          + (36'(partial_high[0]) <<< 8) + 36'(partial_low[0])
          + (36'(partial_high[2]) <<< 8) + 36'(partial_low[2])
          + (36'(partial_high[3]) <<< 8) + 36'(partial_low[3])
          + (36'(partial_high[5]) <<< 8) + 36'(partial_low[5]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accum_i <= '0;
      accum_q <= '0;
      eq_valid <= 1'b0;
    end else begin
      eq_valid <= partial_valid && partial_last;
      if (partial_valid) begin
        accum_i <= sum_i;
        accum_q <= sum_q;
      end
    end
  end

  // Scale and saturate the output
  assign scaled_i = 22'(accum_i >>> 14);
  assign scaled_q = 22'(accum_q >>> 14);

  always_comb begin
    if (scaled_i > 22'sd32767) begin
      eq_data[31:16] = 16'h7fff;
    end else if (scaled_i < -22'sd32768) begin
      eq_data[31:16] = 16'h8000;
    end else begin
      eq_data[31:16] = scaled_i[15:0];
    end
    if (scaled_q > 22'sd32767) begin
      eq_data[15:0] = 16'h7fff;
    end else if (scaled_q < -22'sd32768) begin
      eq_data[15:0] = 16'h8000;
    end else begin
      eq_data[15:0] = scaled_q[15:0];
    end
  end

endmodule
