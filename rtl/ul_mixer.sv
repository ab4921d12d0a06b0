// Uplink mixer and carrier sum

module ul_mixer
  import senlis_arith_pkg::*;
#(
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

  function automatic logic [15:0] saturate(input logic signed [33:0] sum);
    logic signed [18:0] shifted;
    shifted = 19'(sum >>> 15);
    if (shifted > 19'sd32767) begin
      saturate = 16'h7fff;
    end else if (shifted < -19'sd32768) begin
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

  logic [67:0]            product_i;
  logic [67:0]            product_q;
  logic [33:0]            partial_i_sum;
  logic [33:0]            partial_i_carry;
  logic [33:0]            partial_q_sum;
  logic [33:0]            partial_q_carry;
  logic signed [33:0]     sum_i;
  logic signed [33:0]     sum_q;
  logic [33:0]            base_i;
  logic [33:0]            base_q;
  logic [67:0]            merged_i;
  logic [67:0]            merged_q;
  logic [2:0]             offset;
  logic                   sum_start;
  logic                   sum_hold;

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

  // Form the complex product in carry-save form
  assign product_i = dot_carry_save(sample[31:16], nco_cos, sample[15:0], nco_sin, 1'b1);
  assign product_q = dot_carry_save(sample[31:16], nco_sin, sample[15:0], nco_cos, 1'b0);

  always_ff @(posedge clk) begin
    partial_i_sum <= product_i[33:0];
    partial_i_carry <= product_i[67:34];
    partial_q_sum <= product_q[33:0];
    partial_q_carry <= product_q[67:34];
  end

  // Sum carriers, round once and saturate
  // Carrier c's product reaches the sum at offset c + 3, two cycles ahead of the original
  // schedule, so the sum is complete at offset 2 and is sent at offset 3 as the next one starts.
  assign offset = slot_offset(ul_tau);

  // Decode the offset a cycle early
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_start <= 1'b0;
      sum_hold <= 1'b0;
    end else begin
      sum_start <= ul_run && offset == 3'd2;
      sum_hold <= ul_run && offset == 3'd1;
    end
  end

  // Merge the product into the sum with one carry chain
  assign base_i = sum_start ? 34'd16384 : sum_i;
  assign base_q = sum_start ? 34'd16384 : sum_q;
  assign merged_i = add3(base_i, partial_i_sum, partial_i_carry);
  assign merged_q = add3(base_q, partial_q_sum, partial_q_carry);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_i <= '0;
      sum_q <= '0;
      ifc_ul_data <= 32'd0;
      ifc_ul_valid <= 1'b0;
    end else begin
      ifc_ul_valid <= ul_run && offset == 3'd3;
      if (sum_start) begin
        ifc_ul_data <= {saturate(sum_i), saturate(sum_q)};
      end
      if (ul_run && !sum_hold) begin
        sum_i <= merged_i[33:0] + merged_i[67:34];
        sum_q <= merged_q[33:0] + merged_q[67:34];
      end
    end
  end

endmodule
