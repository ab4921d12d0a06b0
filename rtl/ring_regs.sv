// Ring register file

module ring_regs #(
  parameter int CARRIERS = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // request from the node
  input  logic                   reg_req,
  input  logic [1:0]             frame_op,
  input  logic [11:0]            frame_addr,
  input  logic [31:0]            frame_data,
  output logic                   reg_ack,
  output logic [1:0]             reg_status,
  output logic [31:0]            reg_rdata,
  output logic                   reg_core,
  output logic [1:0]             reg_kind,

  // sticky events
  input  logic                   set_refused,
  input  logic                   set_dropped,
  input  logic                   set_bad,

  // staged set
  output logic [CARRIERS-1:0]    staged_ul_enable,
  output logic [CARRIERS-1:0]    staged_dl_enable,
  output logic [3:0]             staged_ul_page,
  output logic [3:0]             staged_dl_page,
  output logic [4:0]             staged_lms_mu,
  output logic [3:0]             staged_lms_passes,
  output logic [CARRIERS*32-1:0] staged_ul_nco,
  output logic [CARRIERS*32-1:0] staged_dl_nco
);

  localparam logic [31:0] ID_VALUE = 32'h5346_0100 | 32'(CARRIERS);

  localparam logic [1:0] STATUS_DONE = 2'd0;
  localparam logic [1:0] STATUS_BAD = 2'd2;

  logic [2:0]  ring_status;
  logic [3:0]  ul_enable_field;
  logic [3:0]  dl_enable_field;
  logic [31:0] ul_nco_value;
  logic [31:0] dl_nco_value;
  logic        carrier_present;

  logic [1:0]  status;
  logic [31:0] rdata;
  logic        core;
  logic [1:0]  kind;
  logic        write;
  logic        write_status;
  logic        write_enable;
  logic        write_page;
  logic        write_lms;
  logic        write_ul_nco;
  logic        write_dl_nco;

  // Widen the enables to their register fields
  always_comb begin
    ul_enable_field = '0;
    dl_enable_field = '0;
    ul_enable_field[CARRIERS-1:0] = staged_ul_enable;
    dl_enable_field[CARRIERS-1:0] = staged_dl_enable;
  end

  // Select the addressed phase words
  always_comb begin
    ul_nco_value = '0;
    dl_nco_value = '0;
    carrier_present = 1'b0;
    for (int c = 0; c < CARRIERS; c++) begin
      if (frame_addr[1:0] == 2'(c)) begin
        ul_nco_value = staged_ul_nco[32*c +: 32];
        dl_nco_value = staged_dl_nco[32*c +: 32];
        carrier_present = 1'b1;
      end
    end
  end

  // Decode the request
  always_comb begin
    status = STATUS_BAD;
    rdata = frame_data;
    core = 1'b0;
    kind = 2'd0;
    write = frame_op == 2'd1;
    write_status = 1'b0;
    write_enable = 1'b0;
    write_page = 1'b0;
    write_lms = 1'b0;
    write_ul_nco = 1'b0;
    write_dl_nco = 1'b0;

    if (frame_op[1] == 1'b0) begin
      if (frame_addr[11:8] != 4'h0) begin
        status = STATUS_DONE;
        core = 1'b1;
      end else begin
        casez (frame_addr[7:0])
          8'h00: begin
            if (!write) begin
              status = STATUS_DONE;
              rdata = ID_VALUE;
            end
          end
          8'h01: begin
            status = STATUS_DONE;
            rdata = {29'd0, ring_status};
            write_status = write;
          end
          8'h02: begin
            if (write && frame_data[31:2] == 30'd0 && frame_data[1:0] != 2'd0) begin
              status = STATUS_DONE;
              core = 1'b1;
              kind = frame_data[1:0];
            end
          end
          8'h10: begin
            status = STATUS_DONE;
            write_enable = write;
            if (!write) begin
              rdata = {20'd0, dl_enable_field, 4'd0, ul_enable_field};
            end
          end
          8'h11: begin
            status = STATUS_DONE;
            write_page = write;
            if (!write) begin
              rdata = {20'd0, staged_dl_page, 4'd0, staged_ul_page};
            end
          end
          8'h12: begin
            status = STATUS_DONE;
            write_lms = write;
            if (!write) begin
              rdata = {20'd0, staged_lms_passes, 3'd0, staged_lms_mu};
            end
          end
          8'b0010_00??: begin
            status = STATUS_DONE;
            write_ul_nco = write && carrier_present;
            if (!write) begin
              rdata = ul_nco_value;
            end
          end
          8'b0010_10??: begin
            status = STATUS_DONE;
            write_dl_nco = write && carrier_present;
            if (!write) begin
              rdata = dl_nco_value;
            end
          end
          default: ;
        endcase
      end
    end
  end

  // Answer the node one cycle later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
      reg_status <= STATUS_DONE;
      reg_rdata <= '0;
      reg_core <= 1'b0;
      reg_kind <= 2'd0;
    end else begin
      reg_ack <= reg_req;
      if (reg_req) begin
        reg_status <= status;
        reg_rdata <= rdata;
        reg_core <= core;
        reg_kind <= kind;
      end
    end
  end

  // Keep the sticky bits, a new event winning over a clear
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_status <= 3'd0;
    end else begin
      if (reg_req && write_status) begin
        ring_status <= (ring_status & ~frame_data[2:0]) | {set_bad, set_dropped, set_refused};
      end else begin
        ring_status <= ring_status | {set_bad, set_dropped, set_refused};
      end
    end
  end

  // Write the staged set
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staged_ul_enable <= '0;
      staged_dl_enable <= '0;
      staged_ul_page <= 4'd0;
      staged_dl_page <= 4'd0;
      staged_lms_mu <= 5'd6;
      staged_lms_passes <= 4'd0;
      staged_ul_nco <= '0;
      staged_dl_nco <= '0;
    end else if (reg_req) begin
      if (write_enable) begin
        staged_ul_enable <= frame_data[CARRIERS-1:0];
        staged_dl_enable <= frame_data[8 +: CARRIERS];
      end
      if (write_page) begin
        staged_ul_page <= frame_data[3:0];
        staged_dl_page <= frame_data[11:8];
      end
      if (write_lms) begin
        staged_lms_mu <= frame_data[4:0];
        staged_lms_passes <= frame_data[11:8];
      end
      for (int c = 0; c < CARRIERS; c++) begin
        if (frame_addr[1:0] == 2'(c)) begin
          if (write_ul_nco) begin
            staged_ul_nco[32*c +: 32] <= frame_data;
          end
          if (write_dl_nco) begin
            staged_dl_nco[32*c +: 32] <= frame_data;
          end
        end
      end
    end
  end

endmodule
