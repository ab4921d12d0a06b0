// Filter multiply array

module mul_array #(
  parameter int CARRIERS = 4
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    start,
  input  logic [2:0]              lane_valid,
  input  logic [5:0]              lane_acc,
  input  logic [47:0]             lane_coef,
  input  logic [CARRIERS*96-1:0]  lane_sample,
  output logic [CARRIERS*128-1:0] result
);

  // The accumulators hold their sum plus the rounding constant 2^14, so the result needs no
  // adder. Reset and start load the constant instead of zero.
  localparam logic [39:0] ROUNDING = 40'd16384;

  typedef struct packed {
    logic [31:0] sum;
    logic [31:0] carry;
  } carry_save_t;

  // Stage 1 registers, with the lane to accumulator routing decoded ahead
  logic [31:0] product_sum [CARRIERS][3][2];
  logic [31:0] product_carry [CARRIERS][3][2];
  logic [2:0]  hit [4];
  logic        start_d;

  // Stage 2 accumulators, component 1 is I and 0 is Q
  logic [39:0] acc [CARRIERS][4][2];
  logic [39:0] acc_next [CARRIERS][4][2];

  // Booth digits of the lane coefficients
  logic [7:0] booth_one [3];
  logic [7:0] booth_two [3];
  logic [7:0] booth_negative [3];

  // Reduce three vectors to two
  function automatic carry_save_t compress(input logic [31:0] first,
                                           input logic [31:0] second,
                                           input logic [31:0] third);
    carry_save_t compressed;
    compressed.sum = first ^ second ^ third;
    compressed.carry = {(first[30:0] & second[30:0]) | (first[30:0] & third[30:0])
                        | (second[30:0] & third[30:0]), 1'b0};
    return compressed;
  endfunction

  // Booth product in carry-save form
  // Each row has its sign bit inverted, which keeps it non-negative, and row 8 holds the constant
  // that brings the total of the rows to product + 2^31. That total lies between 0 and 2^32 - 1,
  // so no carry is lost at 32 bits, and the sum vector reads as signed once its top bit is
  // inverted.
  function automatic carry_save_t booth_product(input logic [15:0] multiplicand,
                                                input logic [7:0]  one,
                                                input logic [7:0]  two,
                                                input logic [7:0]  negative);
    logic [31:0] row [9];
    carry_save_t low;
    carry_save_t middle;
    carry_save_t high;
    carry_save_t merged_low;
    carry_save_t merged_high;
    carry_save_t combined;
    carry_save_t total;

    // Select rows
    for (int i = 0; i < 8; i++) begin
      logic [16:0] selected;
      selected = ({17{one[i]}} & {multiplicand[15], multiplicand})
                 | ({17{two[i]}} & {multiplicand, 1'b0});
      selected = selected ^ {17{negative[i]}};
      row[i] = 32'({~selected[16], selected[15:0]}) << (2 * i);
    end
    row[8] = 32'h2aab_0000;

    // Place negation ones in the free slot below the next row
    for (int i = 0; i < 7; i++) begin
      row[i + 1] = row[i + 1] | (32'(negative[i]) << (2 * i));
    end
    row[8] = row[8] | (32'(negative[7]) << 14);

    // Reduce nine rows to two
    low = compress(row[0], row[1], row[2]);
    middle = compress(row[3], row[4], row[5]);
    high = compress(row[6], row[7], row[8]);
    merged_low = compress(low.sum, low.carry, middle.sum);
    merged_high = compress(middle.carry, high.sum, high.carry);
    combined = compress(merged_low.sum, merged_low.carry, merged_high.sum);
    total = compress(combined.sum, combined.carry, merged_high.carry);

    total.sum = total.sum ^ 32'h8000_0000;
    return total;
  endfunction

  // Encode coefficients
  always_comb begin
    for (int l = 0; l < 3; l++) begin
      logic [16:0] multiplier;
      multiplier = {lane_coef[16*l +: 16], 1'b0};
      for (int i = 0; i < 8; i++) begin
        logic [2:0] digit;
        digit = multiplier[2*i +: 3];
        booth_one[l][i] = digit[1] ^ digit[0];
        booth_two[l][i] = digit == 3'b011 || digit == 3'b100;
        booth_negative[l][i] = digit[2];
      end
    end
  end

  // Decode routing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int a = 0; a < 4; a++) begin
        hit[a] <= 3'd0;
      end
      start_d <= 1'b0;
    end else begin
      for (int a = 0; a < 4; a++) begin
        for (int l = 0; l < 3; l++) begin
          hit[a][l] <= lane_valid[l] && lane_acc[2*l +: 2] == 2'(a);
        end
      end
      start_d <= start;
    end
  end

  // Form products
  // These registers have no reset because stage 2 reads them only under a hit.
  always_ff @(posedge clk) begin
    for (int c = 0; c < CARRIERS; c++) begin
      for (int l = 0; l < 3; l++) begin
        for (int k = 0; k < 2; k++) begin
          carry_save_t product;
          product = booth_product(lane_sample[96*c + 32*l + 16*k +: 16],
                                  booth_one[l], booth_two[l], booth_negative[l]);
          product_sum[c][l][k] <= product.sum;
          product_carry[c][l][k] <= product.carry;
        end
      end
    end
  end

  // Route and add
  always_comb begin
    for (int c = 0; c < CARRIERS; c++) begin
      for (int a = 0; a < 4; a++) begin
        for (int k = 0; k < 2; k++) begin
          logic [39:0] base;
          logic [39:0] routed_sum;
          logic [39:0] routed_carry;
          routed_sum = '0;
          routed_carry = '0;
          for (int l = 0; l < 3; l++) begin
            if (hit[a][l]) begin
              routed_sum = routed_sum | 40'($signed(product_sum[c][l][k]));
              routed_carry = routed_carry | 40'(product_carry[c][l][k]);
            end
          end
          base = start_d ? ROUNDING : acc[c][a][k];
          acc_next[c][a][k] = base + routed_sum + routed_carry;
        end
      end
    end
  end

  // Accumulate
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < CARRIERS; c++) begin
        for (int a = 0; a < 4; a++) begin
          for (int k = 0; k < 2; k++) begin
            acc[c][a][k] <= ROUNDING;
          end
        end
      end
    end else begin
      for (int c = 0; c < CARRIERS; c++) begin
        for (int a = 0; a < 4; a++) begin
          for (int k = 0; k < 2; k++) begin
            acc[c][a][k] <= acc_next[c][a][k];
          end
        end
      end
    end
  end

  // Round and saturate
  always_comb begin
    for (int c = 0; c < CARRIERS; c++) begin
      for (int a = 0; a < 4; a++) begin
        for (int k = 0; k < 2; k++) begin
          logic [24:0] rounded;
          rounded = acc[c][a][k][39:15];
          if (rounded[24:15] == {10{rounded[24]}}) begin
            result[128*c + 32*a + 16*k +: 16] = rounded[15:0];
          end else if (rounded[24]) begin
            result[128*c + 32*a + 16*k +: 16] = 16'h8000;
          end else begin
            result[128*c + 32*a + 16*k +: 16] = 16'h7fff;
          end
        end
      end
    end
  end

endmodule
