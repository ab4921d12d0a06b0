// Uplink carrier ingress

module ul_ingress #(
  parameter int CARRIERS = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   core_ready,
  input  logic [CARRIERS-1:0]    ul_enable,
  input  logic [31:0]            ul_s_axis_tdata,
  input  logic [1:0]             ul_s_axis_tdest,
  input  logic                   ul_s_axis_tvalid,
  output logic                   ul_s_axis_tready,
  output logic                   ul_run,
  output logic                   ul_frame_start,
  output logic [15:0]            ul_frame,
  output logic [4:0]             ul_tau,
  output logic [CARRIERS*32-1:0] ul_sample,
  output logic                   ul_underrun_evt,
  output logic                   ul_order_evt
);

  logic                accept;
  logic                first_beat;
  logic                slot_opens;
  logic [CARRIERS-1:0] slot_decides;
  logic        beat_taken;
  logic [1:0]  beat_dest;
  logic [31:0] beat_data;

  assign accept = ul_s_axis_tvalid && ul_s_axis_tready;
  assign first_beat = accept && !ul_run;
  assign ul_frame_start = ul_run && ul_tau == 5'd0;

  // Decode slot boundaries
  always_comb begin
    slot_opens = 1'b0;
    for (int s = 0; s < CARRIERS; s++) begin
      if (ul_tau == 5'((5*s + 19) % 20)) begin
        slot_opens = 1'b1;
      end
      slot_decides[s] = ul_run && ul_tau == 5'(5*s + 1);
    end
  end

  // Run frame counter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ul_run <= 1'b0;
      ul_tau <= 5'd0;
      ul_frame <= 16'd0;
    end else if (first_beat) begin
      ul_run <= 1'b1;
      ul_tau <= 5'(5*ul_s_axis_tdest + 1);
    end else if (ul_run) begin
      ul_tau <= ul_tau == 5'd19 ? 5'd0 : ul_tau + 5'd1;
      if (ul_tau == 5'd19) begin
        ul_frame <= ul_frame + 16'd1;
      end
    end
  end

  // Drive ready
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ul_s_axis_tready <= 1'b0;
    end else if (ul_run) begin
      ul_s_axis_tready <= slot_opens;
    end else begin
      ul_s_axis_tready <= core_ready && !accept;
    end
  end

  // Register beat
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_taken <= 1'b0;
      beat_dest <= 2'd0;
      beat_data <= 32'd0;
    end else begin
      beat_taken <= accept;
      beat_dest <= ul_s_axis_tdest;
      beat_data <= ul_s_axis_tdata;
    end
  end

  // Settle slot outcome
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ul_sample <= '0;
      ul_underrun_evt <= 1'b0;
      ul_order_evt <= 1'b0;
    end else begin
      ul_underrun_evt <= |(slot_decides & ul_enable) && !beat_taken;
      ul_order_evt <= 1'b0;
      for (int s = 0; s < CARRIERS; s++) begin
        if (slot_decides[s]) begin
          ul_order_evt <= beat_taken && beat_dest != 2'(s);
          if (beat_taken && beat_dest == 2'(s) && ul_enable[s]) begin
            ul_sample[32*s +: 32] <= beat_data;
          end else begin
            ul_sample[32*s +: 32] <= 32'd0;
          end
        end
      end
    end
  end

endmodule
