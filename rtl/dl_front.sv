// Downlink front end

module dl_front (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_ready,
  input  logic [31:0] ifc_dl_data,
  input  logic        ifc_dl_valid,
  output logic        dl_strobe,
  output logic [31:0] dl_data,
  output logic [15:0] dl_k,
  output logic        dl_run,
  output logic        dl_block_start,
  output logic [15:0] dl_block,
  output logic        dl_grid_evt
);

  logic        accept;
  logic [15:0] next_k;
  logic        next_block_start;
  logic [2:0]  since_strobe;

  assign accept = ifc_dl_valid && core_ready;
  assign next_k = dl_run ? dl_k + 16'd1 : 16'd0;
  assign next_block_start = next_k[3:0] == 4'd0;

  // Register the composite port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dl_strobe <= 1'b0;
      dl_data <= '0;
    end else begin
      dl_strobe <= accept;
      if (accept) begin
        dl_data <= ifc_dl_data;
      end
    end
  end

  // Number samples and blocks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dl_run <= 1'b0;
      dl_k <= 16'd0;
      dl_block <= 16'd0;
      dl_block_start <= 1'b0;
    end else begin
      dl_block_start <= accept && next_block_start;
      if (accept) begin
        dl_run <= 1'b1;
        dl_k <= next_k;
        if (next_block_start) begin
          dl_block <= dl_run ? dl_block + 16'd1 : 16'd0;
        end
      end
    end
  end

  // Check the strobe spacing
  // The count saturates at 7, which is late enough to flag any strobe after a gap.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_strobe <= 3'd0;
      dl_grid_evt <= 1'b0;
    end else begin
      dl_grid_evt <= accept && dl_run && since_strobe != 3'd5;
      if (accept) begin
        since_strobe <= 3'd1;
      end else if (since_strobe != 3'd7) begin
        since_strobe <= since_strobe + 3'd1;
      end
    end
  end

endmodule
