// Downlink mixer

module dl_mixer
  import senlis_arith_pkg::*;
#(
  parameter int CARRIERS = 4
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    dl_strobe,
  input  logic [15:0]             dl_k,
  input  logic                    eq_launch,
  input  logic [2:0]              eq_steps,
  input  logic                    eq_valid,
  input  logic [31:0]             eq_data,
  input  logic                    dl_apply,
  input  logic [CARRIERS-1:0]     dl_enable,
  input  logic [CARRIERS-1:0]     dl_restart,
  input  logic [CARRIERS*32-1:0]  dl_nco_word,
  output logic                    nco_req,
  output logic [1:0]              nco_req_carrier,
  output logic                    nco_req_restart,
  output logic [CARRIERS*32-1:0]  nco_word,
  input  logic [15:0]             nco_cos,
  input  logic [15:0]             nco_sin,
  output logic                    mix_valid,
  output logic [1:0]              mix_carrier,
  output logic [15:0]             mix_k,
  output logic [31:0]             mix_data
);

  localparam logic [1:0] LAST_CARRIER = 2'(CARRIERS - 1);
  localparam logic signed [33:0] ROUND_HALF = 34'sd16384;

  logic [3:0]          strobe_delay;
  logic                run_due;
  logic                run_start;
  logic [15:0]         launch_k;
  logic                run_crosses;
  logic [15:0]         sample_k;

  // Carry four carriers' flags whatever CARRIERS is, so that a 2-bit carrier number stays in range
  logic [3:0]          sample_enable;
  logic [3:0]          sample_restart;
  logic [CARRIERS-1:0] restart_pending;
  logic [CARRIERS-1:0] restart_now;

  logic                wait_valid;
  logic [1:0]          wait_carrier;
  logic                lookup_valid;
  logic [1:0]          lookup_carrier;

  logic                operand_valid;
  logic [1:0]          operand_carrier;
  logic [15:0]         cos_value;
  logic [15:0]         sin_value;

  logic [15:0]         beat_i;
  logic [15:0]         beat_q;
  logic [15:0]         beat_k;
  logic [3:0]          beat_enable;

  logic                partial_valid;
  logic [1:0]          partial_carrier;
  logic [15:0]         partial_k;
  logic                partial_enable;
  logic [67:0]         product_i;
  logic [67:0]         product_q;
  logic [33:0]         partial_i_sum;
  logic [33:0]         partial_i_carry;
  logic [33:0]         partial_q_sum;
  logic [33:0]         partial_q_carry;

  logic signed [33:0]  sum_i;
  logic signed [33:0]  sum_q;
  logic signed [18:0]  scaled_i;
  logic signed [18:0]  scaled_q;
  logic [15:0]         mixed_i;
  logic [15:0]         mixed_q;

  // Scale a frequency word by one to four steps
  function automatic logic [31:0] scaled_word(logic [31:0] word, logic [2:0] steps);
    return (steps[0] ? word : 32'd0) + (steps[1] ? word << 1 : 32'd0) + (steps[2] ? word << 2 : 32'd0);
  endfunction

  // Start a run of requests four cycles after the equalizer takes a sample
  // The equalizer takes samples at least four cycles apart, so a run never waits for the one
  // before. The run latches the sample's settings as it starts. A block start changes the applied
  // values at the end of the strobe cycle, and without an early strobe the run of the sample before
  // it has ended by then, so every request of one sample sees the same settings.
  assign run_due = strobe_delay[3];
  assign run_start = run_due;
  assign restart_now = restart_pending | (dl_apply ? dl_restart : '0);
  assign nco_req_restart = sample_restart[nco_req_carrier];

  // Find the block start among the samples that the run closes
  // A run stands for eq_steps samples up to launch_k. A restart belongs to the first sample of a
  // block, so it waits for the run that holds that sample and then steps only the samples after it.
  assign run_crosses = {1'b0, launch_k[3:0]} < {2'b0, eq_steps};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_delay <= 4'd0;
      launch_k <= 16'd0;
    end else begin
      strobe_delay <= {strobe_delay[2:0], eq_launch};
      if (eq_launch) begin
        launch_k <= dl_k;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_pending <= '0;
      sample_restart <= '0;
      sample_enable <= '0;
      sample_k <= 16'd0;
      nco_word <= '0;
    end else begin
      restart_pending <= (run_start && run_crosses) ? '0 : restart_now;
      if (run_start) begin
        sample_restart <= run_crosses ? 4'(restart_now) : 4'd0;
        sample_enable <= 4'(dl_enable);
        sample_k <= launch_k;
        for (int c = 0; c < CARRIERS; c++) begin
          nco_word[32*c +: 32] <= scaled_word(dl_nco_word[32*c +: 32],
                                              (run_crosses && restart_now[c]) ? 3'(launch_k[3:0]) + 3'd1 : eq_steps);
        end
      end
    end
  end

  // Request one phase per carrier
  // Requests start five cycles after the strobe, so cosine and sine reach the partial products
  // in the cycle after the equalizer output arrives.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nco_req <= 1'b0;
      nco_req_carrier <= 2'd0;
    end else if (run_start) begin
      nco_req <= 1'b1;
      nco_req_carrier <= 2'd0;
    end else if (nco_req) begin
      nco_req_carrier <= nco_req_carrier + 2'd1;
      if (nco_req_carrier == LAST_CARRIER) begin
        nco_req <= 1'b0;
      end
    end
  end

  // Follow each carrier through the lookup
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_valid <= 1'b0;
      wait_carrier <= 2'd0;
      lookup_valid <= 1'b0;
      lookup_carrier <= 2'd0;
    end else begin
      wait_valid <= nco_req;
      wait_carrier <= nco_req_carrier;
      lookup_valid <= wait_valid;
      lookup_carrier <= wait_carrier;
    end
  end

  // Take cosine and sine
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      operand_carrier <= 2'd0;
    end else begin
      operand_valid <= lookup_valid;
      operand_carrier <= lookup_carrier;
    end
  end

  always_ff @(posedge clk) begin
    cos_value <= nco_cos;
    sin_value <= nco_sin;
  end

  // Hold the equalizer output for all carriers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_i <= '0;
      beat_q <= '0;
      beat_k <= 16'd0;
      beat_enable <= '0;
    end else if (eq_valid) begin
      beat_i <= eq_data[31:16];
      beat_q <= eq_data[15:0];
      beat_k <= sample_k;
      beat_enable <= sample_enable;
    end
  end

  // Form both products in carry-save form
  assign product_i = dot_carry_save(beat_i, cos_value, beat_q, sin_value, 1'b0);
  assign product_q = dot_carry_save(beat_q, cos_value, beat_i, sin_value, 1'b1);

  // The sample number and enable travel with the products: the next sample's eq_valid can come at
  // the end of the last carrier's operand cycle and change beat_k and beat_enable.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
      partial_carrier <= 2'd0;
      partial_k <= 16'd0;
      partial_enable <= 1'b0;
    end else begin
      partial_valid <= operand_valid;
      partial_carrier <= operand_carrier;
      partial_k <= beat_k;
      partial_enable <= beat_enable[operand_carrier];
    end
  end

  always_ff @(posedge clk) begin
    partial_i_sum <= product_i[33:0];
    partial_i_carry <= product_i[67:34];
    partial_q_sum <= product_q[33:0];
    partial_q_carry <= product_q[67:34];
  end

  // Add, round and saturate
  always_comb begin
    sum_i = $signed(partial_i_sum) + $signed(partial_i_carry) + ROUND_HALF;
    sum_q = $signed(partial_q_sum) + $signed(partial_q_carry) + ROUND_HALF;
    scaled_i = 19'(sum_i >>> 15);
    scaled_q = 19'(sum_q >>> 15);
    if (scaled_i > 19'sd32767) begin
      mixed_i = 16'h7fff;
    end else if (scaled_i < -19'sd32768) begin
      mixed_i = 16'h8000;
    end else begin
      mixed_i = scaled_i[15:0];
    end
    if (scaled_q > 19'sd32767) begin
      mixed_q = 16'h7fff;
    end else if (scaled_q < -19'sd32768) begin
      mixed_q = 16'h8000;
    end else begin
      mixed_q = scaled_q[15:0];
    end
  end

  // Send the beat, zero for a disabled carrier
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mix_valid <= 1'b0;
      mix_carrier <= 2'd0;
      mix_k <= 16'd0;
      mix_data <= '0;
    end else begin
      mix_valid <= partial_valid;
      if (partial_valid) begin
        mix_carrier <= partial_carrier;
        mix_k <= partial_k;
        mix_data <= partial_enable ? {mixed_i, mixed_q} : 32'd0;
      end
    end
  end

endmodule
