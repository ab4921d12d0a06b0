// Uplink mixer and carrier sum

module ul_mixer #(
  parameter int CARRIERS = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   ul_run,
  input  logic [4:0]             ul_tau,
  input  logic [CARRIERS-1:0]    ul_enable,
  input  logic [CARRIERS*32-1:0] ul_nco_word,
  input  logic [CARRIERS-1:0]    ul_restart,
  input  logic                   ul_apply,
  input  logic [31:0]            ul_interp,

  output logic                   nco_req,
  output logic [1:0]             nco_req_carrier,
  output logic                   nco_req_restart,
  output logic [CARRIERS*32-1:0] nco_word,
  input  logic [15:0]            nco_cos,
  input  logic [15:0]            nco_sin,

  output logic [31:0]            ifc_ul_data,
  output logic                   ifc_ul_valid
);

  function automatic logic [2:0] slot_offset(input logic [4:0] tau);
    if (tau >= 5'd15) begin
      slot_offset = 3'(tau - 5'd15);
    end else if (tau >= 5'd10) begin
      slot_offset = 3'(tau - 5'd10);
    end else if (tau >= 5'd5) begin
      slot_offset = 3'(tau - 5'd5);
    end else begin
      slot_offset = 3'(tau);
    end
  endfunction

  function automatic logic [15:0] saturate(input logic signed [35:0] sum);
    logic signed [20:0] shifted;
    shifted = 21'(sum >>> 15);
    if (shifted > 21'sd32767) begin
      saturate = 16'h7fff;
    end else if (shifted < -21'sd32768) begin
      saturate = 16'h8000;
    end else begin
      saturate = shifted[15:0];
    end
  endfunction

  logic                   frame_boundary;
  logic [CARRIERS-1:0]    restart_pending;
  logic [CARRIERS*32-1:0] frame_word;
  logic [CARRIERS-1:0]    frame_enable;
  logic [CARRIERS-1:0]    frame_restart;
  logic [CARRIERS*32-1:0] source_word;
  logic [CARRIERS-1:0]    source_enable;
  logic [CARRIERS-1:0]    source_restart;
  logic [CARRIERS-1:0]    use_enable;
  logic [CARRIERS-1:0]    use_restart;

  logic                   live_1;
  logic                   live_2;
  logic [31:0]            sample;

  logic signed [15:0]     mix_cos;
  logic signed [15:0]     mix_i;
  logic signed [15:0]     mix_q;
  logic signed [16:0]     mix_i_plus_q;
  logic signed [16:0]     mix_sin_minus_cos;
  logic signed [16:0]     mix_cos_plus_sin;

  logic signed [24:0]     k1_high;
  logic signed [24:0]     k1_low;
  logic signed [24:0]     k2_high;
  logic signed [24:0]     k2_low;
  logic signed [24:0]     k3_high;
  logic signed [24:0]     k3_low;
  logic signed [33:0]     k1;
  logic signed [33:0]     k2;
  logic signed [33:0]     k3;

  logic signed [33:0]     product_i;
  logic signed [33:0]     product_q;
  logic signed [35:0]     sum_i;
  logic signed [35:0]     sum_q;
  logic [2:0]             offset;

  assign frame_boundary = ul_run && ul_tau == 5'd0;

  // Collect restarts of the frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_pending <= '0;
    end else if (ul_apply) begin
      restart_pending <= ul_restart;
    end else if (frame_boundary) begin
      restart_pending <= '0;
    end
  end

  // Snapshot frame settings
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_word <= '0;
      frame_enable <= '0;
      frame_restart <= '0;
    end else if (frame_boundary) begin
      frame_word <= ul_nco_word;
      frame_enable <= ul_enable;
      frame_restart <= restart_pending;
    end
  end

  // Delay settings of the late carriers by one more frame
  for (genvar c = 0; c < CARRIERS; c++) begin : delay
    if (c < 2) begin : direct
      assign source_word[32*c +: 32] = frame_word[32*c +: 32];
      assign source_enable[c] = frame_enable[c];
      assign source_restart[c] = frame_restart[c];
    end else begin : staged
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          source_word[32*c +: 32] <= 32'd0;
          source_enable[c] <= 1'b0;
          source_restart[c] <= 1'b0;
        end else if (frame_boundary) begin
          source_word[32*c +: 32] <= frame_word[32*c +: 32];
          source_enable[c] <= frame_enable[c];
          source_restart[c] <= frame_restart[c];
        end
      end
    end
  end

  // Take settings for the next four samples of each carrier
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nco_word <= '0;
      use_enable <= '0;
      use_restart <= '0;
    end else if (ul_run) begin
      for (int c = 0; c < CARRIERS; c++) begin
        if (ul_tau == 5'((33 + 6*c) % 20)) begin
          nco_word[32*c +: 32] <= source_word[32*c +: 32];
          use_enable[c] <= source_enable[c];
          use_restart[c] <= source_restart[c];
        end
      end
    end
  end

  // Request oscillator samples
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nco_req <= 1'b0;
      nco_req_carrier <= 2'd0;
      nco_req_restart <= 1'b0;
    end else begin
      nco_req <= 1'b0;
      for (int c = 0; c < CARRIERS; c++) begin
        for (int p = 0; p < 4; p++) begin
          if (ul_tau == 5'((5*((p + c + 3) % 4) + c + 19) % 20)) begin
            nco_req <= ul_run && use_enable[c];
            nco_req_carrier <= 2'(c);
            nco_req_restart <= use_restart[c] && p == 0;
          end
        end
      end
    end
  end

  // Track live samples
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live_1 <= 1'b0;
      live_2 <= 1'b0;
    end else begin
      live_1 <= nco_req;
      live_2 <= live_1;
    end
  end

  assign sample = live_2 ? ul_interp : 32'd0;

  // Pre-add for three multipliers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mix_cos <= '0;
      mix_i <= '0;
      mix_q <= '0;
      mix_i_plus_q <= '0;
      mix_sin_minus_cos <= '0;
      mix_cos_plus_sin <= '0;
    end else begin
      mix_cos <= nco_cos;
      mix_i <= sample[31:16];
      mix_q <= sample[15:0];
      mix_i_plus_q <= 17'($signed(sample[31:16])) + 17'($signed(sample[15:0]));
      mix_sin_minus_cos <= 17'($signed(nco_sin)) - 17'($signed(nco_cos));
      mix_cos_plus_sin <= 17'($signed(nco_cos)) + 17'($signed(nco_sin));
    end
  end

  // Form partial products
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      k1_high <= '0;
      k1_low <= '0;
      k2_high <= '0;
      k2_low <= '0;
      k3_high <= '0;
      k3_low <= '0;
    end else begin
      k1_high <= 25'(mix_i_plus_q * $signed(mix_cos[15:8]));
      k1_low <= 25'(mix_i_plus_q * $signed({1'b0, mix_cos[7:0]}));
      k2_high <= 25'(mix_sin_minus_cos * $signed(mix_i[15:8]));
      k2_low <= 25'(mix_sin_minus_cos * $signed({1'b0, mix_i[7:0]}));
      k3_high <= 25'(mix_cos_plus_sin * $signed(mix_q[15:8]));
      k3_low <= 25'(mix_cos_plus_sin * $signed({1'b0, mix_q[7:0]}));
    end
  end

  // Merge into the complex product
  assign k1 = (34'(k1_high) <<< 8) + 34'(k1_low);
  assign k2 = (34'(k2_high) <<< 8) + 34'(k2_low);
  assign k3 = (34'(k3_high) <<< 8) + 34'(k3_low);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_i <= '0;
      product_q <= '0;
    end else begin
      product_i <= k1 - k3;
      product_q <= k1 + k2;
    end
  end

  // Sum carriers, round once and saturate
  assign offset = slot_offset(ul_tau);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_i <= '0;
      sum_q <= '0;
      ifc_ul_data <= 32'd0;
      ifc_ul_valid <= 1'b0;
    end else begin
      ifc_ul_valid <= ul_run && offset == 3'd3;
      if (ul_run) begin
        case (offset)
          3'd0: begin
            sum_i <= 36'sd16384 + 36'(product_i);
            sum_q <= 36'sd16384 + 36'(product_q);
          end
          3'd1, 3'd2: begin
            sum_i <= sum_i + 36'(product_i);
            sum_q <= sum_q + 36'(product_q);
          end
          3'd3: begin
            ifc_ul_data <= {saturate(sum_i + 36'(product_i)), saturate(sum_q + 36'(product_q))};
          end
          default: begin
          end
        endcase
      end
    end
  end

endmodule
