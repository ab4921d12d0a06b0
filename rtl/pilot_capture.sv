// Pilot capture

module pilot_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        dl_strobe,
  input  logic [31:0] dl_data,
  input  logic [15:0] dl_k,
  input  logic        capture_req,
  output logic        capture_ack,
  output logic [15:0] capture_k,
  output logic        capture_busy,
  output logic        capture_done_evt,
  input  logic        pilot_wr_req,
  output logic        pilot_wr_ack,
  input  logic [7:0]  bus_addr,
  input  logic [31:0] bus_wdata,
  output logic        pilot_p0_en,
  output logic        pilot_p0_we,
  output logic [8:0]  pilot_p0_addr,
  output logic [31:0] pilot_p0_wdata
);

  logic       capture_start;
  logic       capture_write;
  logic       reference_write;
  logic [7:0] capture_index;

  assign capture_start = capture_req && dl_strobe && !capture_busy && !capture_ack;
  assign capture_write = capture_start || (capture_busy && dl_strobe);
  assign reference_write = pilot_wr_req && !pilot_wr_ack && !capture_write;

  // Port 0 only ever writes
  assign pilot_p0_we = pilot_p0_en;

  // Count the captured samples
  // The index wraps to zero after the 256th sample, ready for the next capture.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_busy <= 1'b0;
      capture_ack <= 1'b0;
      capture_k <= 16'd0;
      capture_index <= 8'd0;
      capture_done_evt <= 1'b0;
    end else begin
      capture_ack <= capture_start;
      capture_done_evt <= capture_busy && dl_strobe && capture_index == 8'd255;
      if (capture_start) begin
        capture_busy <= 1'b1;
        capture_k <= dl_k;
      end else if (capture_busy && dl_strobe && capture_index == 8'd255) begin
        capture_busy <= 1'b0;
      end
      if (capture_write) begin
        capture_index <= capture_index + 8'd1;
      end
    end
  end

  // Write captured samples to words 0 to 255 and the reference to words 256 to 511
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pilot_p0_en <= 1'b0;
      pilot_p0_addr <= 9'd0;
      pilot_p0_wdata <= '0;
      pilot_wr_ack <= 1'b0;
    end else begin
      pilot_p0_en <= capture_write || reference_write;
      pilot_wr_ack <= reference_write;
      if (capture_write) begin
        pilot_p0_addr <= {1'b0, capture_index};
        pilot_p0_wdata <= dl_data;
      end else if (reference_write) begin
        pilot_p0_addr <= {1'b1, bus_addr};
        pilot_p0_wdata <= bus_wdata;
      end
    end
  end

endmodule
