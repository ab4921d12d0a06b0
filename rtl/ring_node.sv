// Register ring node

module ring_node (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // ring
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,

  // frame fields toward ring_regs and config_sync
  output logic [1:0]  frame_op,
  output logic [11:0] frame_addr,
  output logic [31:0] frame_data,

  // local registers
  output logic        reg_req,
  input  logic        reg_ack,
  input  logic [1:0]  reg_status,
  input  logic [31:0] reg_rdata,
  input  logic        reg_core,
  input  logic [1:0]  reg_kind,
  output logic        set_refused,
  output logic        set_dropped,
  output logic        set_bad,

  // core transfer
  output logic        xfer_start,
  output logic [1:0]  xfer_kind,
  input  logic        xfer_busy,
  input  logic        xfer_done,
  input  logic [1:0]  xfer_status,
  input  logic [31:0] xfer_rdata
);

  localparam logic [1:0] STATUS_REFUSED = 2'd1;
  localparam logic [1:0] STATUS_BAD = 2'd2;

  typedef enum logic [2:0] {
    IDLE,
    LOCAL,
    CORE_WAIT,
    CORE_START,
    CORE_RUN,
    SEND
  } state_t;

  state_t      state;
  logic        listening;
  logic [2:0]  in_count;
  logic        in_discard;
  logic [55:0] frame;
  logic [2:0]  out_count;
  logic [7:0]  out_data;
  logic        out_valid;

  logic        busy;
  logic        xfer_idle;
  logic        frame_start;
  logic        keep_byte;
  logic        frame_end;
  logic        finish;
  logic [1:0]  finish_status;
  logic [31:0] finish_data;

  // Map the stored bytes
  assign frame_op = frame[15:14];
  assign frame_addr = {frame[11:8], frame[23:16]};
  assign frame_data = {frame[31:24], frame[39:32], frame[47:40], frame[55:48]};

  // Frame the incoming bytes
  assign busy = state != IDLE;
  assign frame_start = listening && ring_in_valid && in_count == 3'd0;
  assign keep_byte = listening && ring_in_valid && in_count != 3'd7 && !(frame_start ? busy : in_discard);
  assign frame_end = listening && !ring_in_valid && in_count == 3'd7 && !in_discard;

  // Hold the ring output low during scan shift, because the output registers are then on the chain
  assign ring_out_valid = out_valid & ~scan_en;
  assign ring_out_data = out_data & {8{~scan_en}};

  // Synchronize the transfer's busy flag
  // The core reset clears xfer_busy asynchronously to ring_clk, so the flag passes two stages
  // before the node acts on it. The chain carries the inverse, so that after a ring reset the node
  // reads busy until the chain has refilled, which waits out a transfer left running.
  sync_cell #(
    .STAGES (2)
  ) u_idle_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (!xfer_busy),
    .q     (xfer_idle)
  );

  // Pick the result of an executed frame
  always_comb begin
    finish = 1'b0;
    finish_status = reg_status;
    finish_data = reg_rdata;
    case (state)
      LOCAL: begin
        finish = reg_ack && !reg_core;
      end
      CORE_RUN: begin
        if (xfer_done) begin
          finish = 1'b1;
          finish_status = xfer_status;
          finish_data = xfer_rdata;
        end else if (xfer_idle) begin
          finish = 1'b1;
          finish_status = STATUS_REFUSED;
          finish_data = frame_data;
        end
      end
      default: ;
    endcase
  end

  // Receive bytes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      listening <= 1'b0;
      in_count <= 3'd0;
      in_discard <= 1'b0;
      set_dropped <= 1'b0;
    end else begin
      set_dropped <= frame_start && busy;
      if (!listening) begin
        listening <= !ring_in_valid;
      end else if (ring_in_valid) begin
        if (in_count == 3'd0) begin
          in_discard <= busy;
        end else if (in_count == 3'd7) begin
          in_discard <= 1'b1;
        end
        if (in_count != 3'd7) begin
          in_count <= in_count + 3'd1;
        end
      end else begin
        in_count <= 3'd0;
        in_discard <= 1'b0;
      end
    end
  end

  // Execute, forward and send
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      frame <= '0;
      reg_req <= 1'b0;
      xfer_start <= 1'b0;
      xfer_kind <= 2'd0;
      set_refused <= 1'b0;
      set_bad <= 1'b0;
      out_count <= 3'd0;
      out_data <= 8'd0;
      out_valid <= 1'b0;
    end else begin
      reg_req <= 1'b0;
      xfer_start <= 1'b0;
      set_refused <= 1'b0;
      set_bad <= 1'b0;
      out_data <= 8'd0;
      out_valid <= 1'b0;

      // Shift bytes in from the top, so that byte 0 ends in bits 7:0
      // An indexed part-select write here was read differently by Yosys, which lost every byte.
      if (keep_byte) begin
        frame <= {ring_in_data, frame[55:8]};
      end

      case (state)
        IDLE: begin
          if (frame_end) begin
            if (frame[7]) begin
              state <= SEND;
            end else if (frame[6:0] != 7'd0) begin
              frame[6:0] <= frame[6:0] - 7'd1;
              state <= SEND;
            end else begin
              reg_req <= 1'b1;
              state <= LOCAL;
            end
          end
        end
        LOCAL: begin
          if (reg_ack && reg_core) begin
            xfer_kind <= reg_kind;
            state <= CORE_WAIT;
          end
        end
        CORE_WAIT: begin
          // Wait out a transfer left running by a ring reset
          if (xfer_idle) begin
            xfer_start <= 1'b1;
            state <= CORE_START;
          end
        end
        // Wait three cycles for the started transfer to show through the synchronizer
        // out_count is free outside SEND and returns to 0 here.
        CORE_START: begin
          if (out_count == 3'd2) begin
            out_count <= 3'd0;
            state <= CORE_RUN;
          end else begin
            out_count <= out_count + 3'd1;
          end
        end
        SEND: begin
          out_valid <= 1'b1;
          out_data <= frame[8*out_count +: 8];
          if (out_count == 3'd6) begin
            out_count <= 3'd0;
            state <= IDLE;
          end else begin
            out_count <= out_count + 3'd1;
          end
        end
        default: ;
      endcase

      // Fill in the response
      if (finish) begin
        frame[7] <= 1'b1;
        frame[13:12] <= finish_status;
        frame[31:24] <= finish_data[31:24];
        frame[39:32] <= finish_data[23:16];
        frame[47:40] <= finish_data[15:8];
        frame[55:48] <= finish_data[7:0];
        set_refused <= finish_status == STATUS_REFUSED;
        set_bad <= finish_status == STATUS_BAD;
        state <= SEND;
      end
    end
  end

endmodule
