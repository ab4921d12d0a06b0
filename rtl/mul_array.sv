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

  // Stage 1 registers, with the lane to accumulator routing decoded ahead
  logic signed [23:0] partial_high [CARRIERS][3][2];
  logic signed [23:0] partial_low [CARRIERS][3][2];
  logic [2:0]         hit [4];
  logic               start_d;

  // Stage 2 accumulators, component 1 is I and 0 is Q
  logic signed [39:0] acc [CARRIERS][4][2];

  // Form partial products
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int a = 0; a < 4; a++) begin
        hit[a] <= 3'd0;
      end
      start_d <= 1'b0;
      for (int c = 0; c < CARRIERS; c++) begin
        for (int l = 0; l < 3; l++) begin
          for (int k = 0; k < 2; k++) begin
            partial_high[c][l][k] <= '0;
            partial_low[c][l][k] <= '0;
          end
        end
      end
    end else begin
      for (int a = 0; a < 4; a++) begin
        for (int l = 0; l < 3; l++) begin
          hit[a][l] <= lane_valid[l] && lane_acc[2*l +: 2] == 2'(a);
        end
      end
      start_d <= start;
      for (int c = 0; c < CARRIERS; c++) begin
        for (int l = 0; l < 3; l++) begin
          for (int k = 0; k < 2; k++) begin
            partial_high[c][l][k] <= 24'($signed(lane_sample[96*c + 32*l + 16*k +: 16])
                                        * $signed(lane_coef[16*l + 8 +: 8]));
            partial_low[c][l][k] <= 24'($signed(lane_sample[96*c + 32*l + 16*k +: 16])
                                       * $signed({1'b0, lane_coef[16*l +: 8]}));
          end
        end
      end
    end
  end

  // Merge and accumulate
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < CARRIERS; c++) begin
        for (int a = 0; a < 4; a++) begin
          for (int k = 0; k < 2; k++) begin
            acc[c][a][k] <= '0;
          end
        end
      end
    end else begin
      for (int c = 0; c < CARRIERS; c++) begin
        for (int a = 0; a < 4; a++) begin
          for (int k = 0; k < 2; k++) begin
            logic signed [23:0] high;
            logic signed [23:0] low;
            high = '0;
            low = '0;
            for (int l = 0; l < 3; l++) begin
              if (hit[a][l]) begin
                high = high | partial_high[c][l][k];
                low = low | partial_low[c][l][k];
              end
            end
            acc[c][a][k] <= (start_d ? 40'sd0 : acc[c][a][k])
                            + (40'(high) <<< 8)
                            + 40'(low);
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
          logic signed [39:0] rounded;
          rounded = (acc[c][a][k] + 40'sd16384) >>> 15;
          if (rounded > 40'sd32767) begin
            result[128*c + 32*a + 16*k +: 16] = 16'h7fff;
          end else if (rounded < -40'sd32768) begin
            result[128*c + 32*a + 16*k +: 16] = 16'h8000;
          end else begin
            result[128*c + 32*a + 16*k +: 16] = rounded[15:0];
          end
        end
      end
    end
  end

endmodule
