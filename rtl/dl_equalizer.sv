// Downlink equalizer

module dl_equalizer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         dl_strobe,
  input  logic [31:0]  dl_data,
  input  logic [255:0] eq_taps,
  output logic         eq_launch,
  output logic [2:0]   eq_steps,
  output logic         eq_valid,
  output logic [31:0]  eq_data
);

  // Eight complex products of 16-bit values and the rounding half stay below 2^34 in magnitude,
  // so 35 bits hold every sum exactly and the carry-save vectors wrap modulo 2^35.
  localparam int WIDTH = 35;
  localparam int ROWS = 18;
  localparam logic [WIDTH-1:0] ROUND_HALF = 35'd8192;

  // Each Booth row enters with its sign bit inverted. This constant, minus twice the sum of
  // 2^(18 + 2i) over the eight rows of a product, restores the sign extension of a group.
  localparam logic [WIDTH-1:0] SIGN_CONSTANT = 35'h5_5558_0000;

  logic               issue_active;
  logic [1:0]         issue_index;
  logic               waiting;
  logic [1:0]         skipped;
  logic [31:0]        history [8];
  logic [31:0]        sample [2];
  logic [31:0]        tap [2];

  logic               operand_valid;
  logic               operand_first;
  logic               operand_last;
  logic [16:0]        operand_wide [6];
  logic [15:0]        operand_split [6];

  logic [WIDTH-1:0]   rows [3][ROWS];
  logic [WIDTH-1:0]   group_sum [3];
  logic [WIDTH-1:0]   group_carry [3];

  logic               partial_valid;
  logic               partial_first;
  logic               partial_last;
  logic [WIDTH-1:0]   partial_sum [3];
  logic [WIDTH-1:0]   partial_carry [3];

  logic [WIDTH-1:0]   accum_i;
  logic [WIDTH-1:0]   accum_q;
  logic [WIDTH-1:0]   start_i;
  logic [WIDTH-1:0]   start_q;
  logic signed [20:0] scaled_i;
  logic signed [20:0] scaled_q;

  // Booth row for digit (b[2i+1], b[2i], b[2i-1]) of b times m, complemented when negative
  // Bit 19 is the negative flag, which doubles as the plus-one correction of the row.
  function automatic logic [19:0] booth_row(logic [16:0] m, logic [2:0] digit, logic invert);
    logic       one;
    logic       two;
    logic       negative;
    logic [18:0] magnitude;
    one = digit[1] ^ digit[0];
    two = (digit[2] & ~digit[1] & ~digit[0]) | (~digit[2] & digit[1] & digit[0]);
    negative = (one | two) & (digit[2] ^ invert);
    magnitude = one ? {{2{m[16]}}, m} : two ? {m[16], m, 1'b0} : 19'd0;
    return {negative, magnitude ^ {19{negative}}};
  endfunction

  // Sum, carry of three rows
  function automatic logic [2*WIDTH-1:0] add3(logic [WIDTH-1:0] a, logic [WIDTH-1:0] b,
                                              logic [WIDTH-1:0] c);
    return {a ^ b ^ c, ((a & b) | (a & c) | (b & c)) << 1};
  endfunction

  // Take a sample when the issue is free
  // A strobe that comes during the four issue cycles of the previous sample waits, and the sample
  // starts when the previous one has issued its last step. A further strobe replaces the waiting
  // sample, which is then skipped. eq_steps counts the skipped samples with the one taken, so that
  // the mixer still steps each carrier phase once per sample.
  assign eq_launch = (dl_strobe || waiting) && (!issue_active || issue_index == 2'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting <= 1'b0;
      skipped <= 2'd0;
      eq_steps <= 3'd1;
    end else if (eq_launch) begin
      waiting <= 1'b0;
      skipped <= 2'd0;
      eq_steps <= 3'd1 + 3'(skipped) + 3'(dl_strobe && waiting);
    end else if (dl_strobe) begin
      waiting <= 1'b1;
      if (waiting) begin
        skipped <= skipped + 2'd1;
      end
    end
  end

  // Step through the four issue cycles of each sample
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_active <= 1'b0;
      issue_index <= 2'd0;
    end else if (eq_launch) begin
      issue_active <= 1'b1;
      issue_index <= 2'd0;
    end else if (issue_active) begin
      issue_index <= issue_index + 2'd1;
      if (issue_index == 2'd3) begin
        issue_active <= 1'b0;
      end
    end
  end

  // Shift the delay line as a sample starts
  // dl_data still holds the taken sample in that cycle, since a waiting sample is always the newest.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 8; i++) begin
        history[i] <= '0;
      end
    end else if (eq_launch) begin
      history[0] <= dl_data;
      for (int i = 1; i < 8; i++) begin
        history[i] <= history[i-1];
      end
    end
  end

  // Select taps and samples
  // The near multiplier takes taps 0 to 3 and the far one taps 4 to 7. Taps are read live in the
  // issue cycles, which all fall after a block start, so a new tap set governs the whole output.
  always_comb begin
    sample[0] = history[issue_index];
    sample[1] = history[{1'b0, issue_index} + 3'd4];
    tap[0] = eq_taps[32*issue_index +: 32];
    tap[1] = eq_taps[32*issue_index + 128 +: 32];
  end

  // Form the three-multiplier operands
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      operand_first <= 1'b0;
      operand_last <= 1'b0;
    end else begin
      operand_valid <= issue_active;
      operand_first <= issue_active && issue_index == 2'd0;
      operand_last <= issue_active && issue_index == 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 2; m++) begin
      operand_wide[3*m] <= 17'($signed(sample[m][31:16])) + 17'($signed(sample[m][15:0]));
      operand_split[3*m] <= tap[m][31:16];
      operand_wide[3*m+1] <= 17'($signed(tap[m][31:16])) + 17'($signed(tap[m][15:0]));
      operand_split[3*m+1] <= sample[m][15:0];
      operand_wide[3*m+2] <= 17'($signed(tap[m][15:0])) - 17'($signed(tap[m][31:16]));
      operand_split[3*m+2] <= sample[m][31:16];
    end
  end

  // Generate the Booth rows of three product groups
  // Group 0 is P1 of both multipliers, group 1 is minus P2 and group 2 is P3, so the real part
  // is group 0 plus group 1 and the imaginary part group 0 plus group 2. The correction of row i
  // sits in the free bits below row i + 1, and those of the top rows go in the last two rows.
  always_comb begin
    for (int g = 0; g < 3; g++) begin
      rows[g][16] = SIGN_CONSTANT;
      rows[g][17] = '0;
      for (int m = 0; m < 2; m++) begin
        logic [19:0] row;
        logic [16:0] split;
        logic        correction;
        split = {operand_split[3*m+g], 1'b0};
        correction = 1'b0;
        for (int i = 0; i < 8; i++) begin
          row = booth_row(operand_wide[3*m+g], split[2*i +: 3], g == 1);
          rows[g][8*m+i] = WIDTH'({~row[18], row[17:0]}) << (2*i);
          if (i > 0) begin
            rows[g][8*m+i][2*i-2] = correction;
          end
          correction = row[19];
        end
        rows[g][16 + m][14] = correction;
      end
    end
  end

  // Compress each group to sum and carry, 18 rows in six levels
  always_comb begin
    for (int g = 0; g < 3; g++) begin
      logic [WIDTH-1:0] level1 [12];
      logic [WIDTH-1:0] level2 [8];
      logic [WIDTH-1:0] level3 [6];
      logic [WIDTH-1:0] level4 [4];
      logic [WIDTH-1:0] level5 [3];
      for (int r = 0; r < 6; r++) begin
        {level1[2*r], level1[2*r+1]} = add3(rows[g][3*r], rows[g][3*r+1], rows[g][3*r+2]);
      end
      for (int r = 0; r < 4; r++) begin
        {level2[2*r], level2[2*r+1]} = add3(level1[3*r], level1[3*r+1], level1[3*r+2]);
      end
      for (int r = 0; r < 2; r++) begin
        {level3[2*r], level3[2*r+1]} = add3(level2[3*r], level2[3*r+1], level2[3*r+2]);
      end
      level3[4] = level2[6];
      level3[5] = level2[7];
      for (int r = 0; r < 2; r++) begin
        {level4[2*r], level4[2*r+1]} = add3(level3[3*r], level3[3*r+1], level3[3*r+2]);
      end
      {level5[0], level5[1]} = add3(level4[0], level4[1], level4[2]);
      level5[2] = level4[3];
      {group_sum[g], group_carry[g]} = add3(level5[0], level5[1], level5[2]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
      partial_first <= 1'b0;
      partial_last <= 1'b0;
    end else begin
      partial_valid <= operand_valid;
      partial_first <= operand_first;
      partial_last <= operand_last;
    end
  end

  always_ff @(posedge clk) begin
    partial_sum <= group_sum;
    partial_carry <= group_carry;
  end

  // Merge and accumulate
  // The accumulator starts at the rounding half so that the output needs only a shift.
  assign start_i = partial_first ? ROUND_HALF : accum_i;
  assign start_q = partial_first ? ROUND_HALF : accum_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accum_i <= '0;
      accum_q <= '0;
      eq_valid <= 1'b0;
    end else begin
      eq_valid <= partial_valid && partial_last;
      if (partial_valid) begin
        accum_i <= start_i + partial_sum[0] + partial_carry[0] + partial_sum[1] + partial_carry[1];
        accum_q <= start_q + partial_sum[0] + partial_carry[0] + partial_sum[2] + partial_carry[2];
      end
    end
  end

  // Scale and saturate the output
  assign scaled_i = $signed(accum_i[WIDTH-1:14]);
  assign scaled_q = $signed(accum_q[WIDTH-1:14]);

  always_comb begin
    if (scaled_i > 21'sd32767) begin
      eq_data[31:16] = 16'h7fff;
    end else if (scaled_i < -21'sd32768) begin
      eq_data[31:16] = 16'h8000;
    end else begin
      eq_data[31:16] = scaled_i[15:0];
    end
    if (scaled_q > 21'sd32767) begin
      eq_data[15:0] = 16'h7fff;
    end else if (scaled_q < -21'sd32768) begin
      eq_data[15:0] = 16'h8000;
    end else begin
      eq_data[15:0] = scaled_q[15:0];
    end
  end

endmodule
