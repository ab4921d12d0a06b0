// Configuration transfer and core control

module config_sync #(
  parameter int CARRIERS = 4
) (
  // ring side
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,
  input  logic                   xfer_rst_n,
  input  logic                   xfer_start,
  input  logic [1:0]             xfer_kind,
  input  logic                   xfer_write,
  input  logic [11:0]            xfer_addr,
  input  logic [31:0]            xfer_wdata,
  input  logic [CARRIERS-1:0]    staged_ul_enable,
  input  logic [CARRIERS-1:0]    staged_dl_enable,
  input  logic [3:0]             staged_ul_page,
  input  logic [3:0]             staged_dl_page,
  input  logic [4:0]             staged_lms_mu,
  input  logic [3:0]             staged_lms_passes,
  input  logic [CARRIERS*32-1:0] staged_ul_nco,
  input  logic [CARRIERS*32-1:0] staged_dl_nco,
  output logic                   xfer_busy,
  output logic                   xfer_done,
  output logic [1:0]             xfer_status,
  output logic [31:0]            xfer_rdata,

  // core side
  input  logic                   core_clk,
  input  logic                   rst_n,
  output logic                   core_ready,
  output logic                   clearing,
  output logic [7:0]             clear_addr,

  // applied values
  output logic [CARRIERS-1:0]    ul_enable,
  output logic [3:0]             ul_page,
  output logic [CARRIERS*32-1:0] ul_nco_word,
  output logic [CARRIERS-1:0]    ul_restart,
  output logic                   ul_apply,
  output logic [CARRIERS-1:0]    dl_enable,
  output logic [3:0]             dl_page,
  output logic [CARRIERS*32-1:0] dl_nco_word,
  output logic [CARRIERS-1:0]    dl_restart,
  output logic                   dl_apply,
  output logic [255:0]           eq_taps,
  output logic [255:0]           eq_shadow,
  output logic [4:0]             lms_mu,
  output logic [3:0]             lms_passes,

  // timing and events from the units
  input  logic                   ul_run,
  input  logic                   ul_frame_start,
  input  logic [15:0]            ul_frame,
  input  logic                   dl_run,
  input  logic                   dl_block_start,
  input  logic [15:0]            dl_block,
  input  logic                   ul_underrun_evt,
  input  logic                   ul_order_evt,
  input  logic                   dl_grid_evt,
  input  logic                   dl_overflow_evt,
  input  logic                   capture_done_evt,
  input  logic                   capture_busy,
  input  logic                   train_done_evt,
  input  logic                   train_busy,
  input  logic                   tap_we,
  input  logic [2:0]             tap_index,
  input  logic [31:0]            tap_data,

  // core bus
  output logic                   bus_we,
  output logic [11:0]            bus_addr,
  output logic [31:0]            bus_wdata,
  output logic                   ul_coef_req,
  input  logic                   ul_coef_ack,
  input  logic [31:0]            ul_coef_rdata,
  output logic                   dl_coef_req,
  input  logic                   dl_coef_ack,
  input  logic [31:0]            dl_coef_rdata,
  output logic                   pilot_wr_req,
  input  logic                   pilot_wr_ack,
  output logic                   pilot_rd_req,
  input  logic                   pilot_rd_ack,
  input  logic [31:0]            pilot_rd_rdata,
  output logic                   capture_req,
  input  logic                   capture_ack,
  input  logic [15:0]            capture_k,
  output logic                   train_req,
  input  logic                   train_ack
);

  localparam logic [1:0] KIND_ACCESS = 2'd0;
  localparam logic [1:0] KIND_APPLY = 2'd1;
  localparam logic [1:0] KIND_CAPTURE = 2'd2;

  localparam logic [1:0] STATUS_DONE = 2'd0;
  localparam logic [1:0] STATUS_REFUSED = 2'd1;
  localparam logic [1:0] STATUS_BAD = 2'd2;

  localparam logic [255:0] FLAT_TAPS = {192'd0, 32'h4000_0000, 32'd0};

  typedef enum logic [3:0] {
    TARGET_BAD,
    TARGET_READ,
    TARGET_STATUS,
    TARGET_SHADOW,
    TARGET_UL_COEF,
    TARGET_DL_COEF,
    TARGET_PILOT_READ,
    TARGET_PILOT_WRITE,
    TARGET_APPLY,
    TARGET_CAPTURE,
    TARGET_TRAIN
  } target_t;

  typedef enum logic [2:0] {
    RELEASE,
    IDLE,
    EXECUTE,
    BUS,
    APPLY
  } state_t;

  logic                   start_seen;
  logic                   request;
  logic                   finishing;
  logic                   ack_synced;
  logic [1:0]             held_kind;
  logic                   held_write;
  logic [11:0]            held_addr;
  logic [31:0]            held_wdata;
  logic [CARRIERS-1:0]    snap_ul_enable;
  logic [CARRIERS-1:0]    snap_dl_enable;
  logic [3:0]             snap_ul_page;
  logic [3:0]             snap_dl_page;
  logic [4:0]             snap_lms_mu;
  logic [3:0]             snap_lms_passes;
  logic [CARRIERS*32-1:0] snap_ul_nco;
  logic [CARRIERS*32-1:0] snap_dl_nco;

  logic                   core_ack;
  logic [1:0]             resp_status;
  logic [31:0]            resp_data;

  sync_cell #(
    .STAGES (2)
  ) u_ack_sync (
    .clk   (ring_clk),
    .rst_n (xfer_rst_n),
    .d     (core_ack),
    .q     (ack_synced)
  );

  // Run the ring half of the handshake
  // The transfer's registers are on xfer_rst_n, which changes only on ring_clk edges. Those that
  // take data from the node and the staged registers, which a ring reset clears at any moment, load
  // at the start edge; request rises one edge later from start_seen, which the ring reset clears.
  // A ring reset at or after the start edge either clears start_seen before request samples it, or
  // comes after the data are held, so request never rises on data that the reset was clearing.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      start_seen <= 1'b0;
    end else begin
      start_seen <= xfer_start && !xfer_busy;
    end
  end

  assign xfer_busy = start_seen || request || finishing;

  always_ff @(posedge ring_clk or negedge xfer_rst_n) begin
    if (!xfer_rst_n) begin
      request <= 1'b0;
      finishing <= 1'b0;
      xfer_done <= 1'b0;
      xfer_status <= STATUS_DONE;
      xfer_rdata <= '0;
      held_kind <= KIND_ACCESS;
      held_write <= 1'b0;
      held_addr <= '0;
      held_wdata <= '0;
    end else begin
      xfer_done <= 1'b0;
      if (xfer_start && !xfer_busy) begin
        held_kind <= xfer_kind;
        held_write <= xfer_write;
        held_addr <= xfer_addr;
        held_wdata <= xfer_wdata;
      end
      if (start_seen) begin
        request <= 1'b1;
      end
      if (request && ack_synced) begin
        request <= 1'b0;
        finishing <= 1'b1;
        xfer_done <= 1'b1;
        xfer_status <= resp_status;
        xfer_rdata <= resp_data;
      end
      if (finishing && !ack_synced) begin
        finishing <= 1'b0;
      end
    end
  end

  // Snapshot the staged set for an apply
  always_ff @(posedge ring_clk or negedge xfer_rst_n) begin
    if (!xfer_rst_n) begin
      snap_ul_enable <= '0;
      snap_dl_enable <= '0;
      snap_ul_page <= 4'd0;
      snap_dl_page <= 4'd0;
      snap_lms_mu <= 5'd6;
      snap_lms_passes <= 4'd0;
      snap_ul_nco <= '0;
      snap_dl_nco <= '0;
    end else if (xfer_start && !xfer_busy && xfer_kind == KIND_APPLY) begin
      snap_ul_enable <= staged_ul_enable;
      snap_dl_enable <= staged_dl_enable;
      snap_ul_page <= staged_ul_page;
      snap_dl_page <= staged_dl_page;
      snap_lms_mu <= staged_lms_mu;
      snap_lms_passes <= staged_lms_passes;
      snap_ul_nco <= staged_ul_nco;
      snap_dl_nco <= staged_dl_nco;
    end
  end

  state_t                 state;
  target_t                target;
  target_t                decoded;
  logic                   request_synced;
  logic [6:0]             sticky;
  logic [31:0]            status_value;
  logic [31:0]            read_value;
  logic [3:0]             ul_enable_field;
  logic [3:0]             dl_enable_field;
  logic                   status_clear;
  logic                   shadow_write;
  logic                   apply_start;
  logic                   ul_pending;
  logic                   dl_pending;
  logic                   ul_take;
  logic                   dl_take;
  logic [CARRIERS-1:0]    ul_restart_next;
  logic [CARRIERS-1:0]    dl_restart_next;
  logic [15:0]            ul_frame_at;
  logic [15:0]            dl_block_at;
  logic                   bus_ack;
  logic [31:0]            bus_rdata;
  logic [255:0]           trained_taps;

  // Reset the request synchronizer to high
  // A core reset shorter than a ring cycle can end before the ring side enters it, with the request
  // still high. The core then waits in RELEASE until the ring side drops the request, and never
  // takes up a request that the reset cut or rewrites the response that the ring side may be taking.
  sync_cell #(
    .STAGES      (2),
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk   (core_clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_synced)
  );

  // Clear the histories after reset
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing <= 1'b0;
      core_ready <= 1'b0;
      clear_addr <= 8'd0;
    end else if (clearing) begin
      clear_addr <= clear_addr + 8'd1;
      if (clear_addr == 8'hFF) begin
        clearing <= 1'b0;
        core_ready <= 1'b1;
      end
    end else if (!core_ready) begin
      clearing <= 1'b1;
    end
  end

  // Decode the held request
  always_comb begin
    decoded = TARGET_BAD;
    case (held_kind)
      KIND_ACCESS: begin
        casez (held_addr)
          12'h100: decoded = held_write ? TARGET_STATUS : TARGET_READ;
          12'h101,
          12'h110,
          12'h111,
          12'h112,
          12'b0001_0010_?0??,
          12'b0001_0100_1???: decoded = held_write ? TARGET_BAD : TARGET_READ;
          12'b0001_0100_0???: decoded = held_write ? TARGET_SHADOW : TARGET_READ;
          12'b010?_????_????: decoded = TARGET_UL_COEF;
          12'b011?_????_????: decoded = TARGET_DL_COEF;
          12'h8??: decoded = held_write ? TARGET_BAD : TARGET_PILOT_READ;
          12'h9??: decoded = held_write ? TARGET_PILOT_WRITE : TARGET_PILOT_READ;
          default: decoded = TARGET_BAD;
        endcase
      end
      KIND_APPLY: decoded = TARGET_APPLY;
      KIND_CAPTURE: decoded = TARGET_CAPTURE;
      default: decoded = TARGET_TRAIN;
    endcase
  end

  // Widen the enables to their register fields
  always_comb begin
    ul_enable_field = '0;
    dl_enable_field = '0;
    ul_enable_field[CARRIERS-1:0] = ul_enable;
    dl_enable_field[CARRIERS-1:0] = dl_enable;
  end

  assign status_value = {21'd0, clearing, train_busy, capture_busy, 1'b0, sticky};

  // Read the core registers
  always_comb begin
    read_value = '0;
    casez (held_addr[7:0])
      8'h00: read_value = status_value;
      8'h01: read_value = {dl_block, ul_frame};
      8'h10: read_value = {20'd0, dl_enable_field, 4'd0, ul_enable_field};
      8'h11: read_value = {20'd0, dl_page, 4'd0, ul_page};
      8'h12: read_value = {20'd0, lms_passes, 3'd0, lms_mu};
      8'b0100_0???: read_value = eq_shadow[32*held_addr[2:0] +: 32];
      8'b0100_1???: read_value = eq_taps[32*held_addr[2:0] +: 32];
      default: begin
        for (int c = 0; c < CARRIERS; c++) begin
          if (held_addr[1:0] == 2'(c)) begin
            read_value = held_addr[3] ? dl_nco_word[32*c +: 32] : ul_nco_word[32*c +: 32];
          end
        end
      end
    endcase
  end

  // Collect the answer of the bus target
  always_comb begin
    bus_ack = (ul_coef_req && ul_coef_ack) || (dl_coef_req && dl_coef_ack) || (pilot_wr_req && pilot_wr_ack)
           || (pilot_rd_req && pilot_rd_ack) || (capture_req && capture_ack) || (train_req && train_ack);
    case (target)
      TARGET_UL_COEF: bus_rdata = held_write ? held_wdata : ul_coef_rdata;
      TARGET_DL_COEF: bus_rdata = held_write ? held_wdata : dl_coef_rdata;
      TARGET_PILOT_READ: bus_rdata = pilot_rd_rdata;
      TARGET_CAPTURE: bus_rdata = {16'd0, capture_k};
      default: bus_rdata = held_wdata;
    endcase
  end

  assign status_clear = state == EXECUTE && core_ready && target == TARGET_STATUS;
  assign shadow_write = state == EXECUTE && core_ready && target == TARGET_SHADOW && !train_busy;
  assign apply_start = state == EXECUTE && core_ready && target == TARGET_APPLY;

  // Run the core half of the handshake
  // The reset state waits for the request to be low, so a request cut by a core reset is never taken up.
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= RELEASE;
      target <= TARGET_BAD;
      core_ack <= 1'b0;
      bus_we <= 1'b0;
      bus_addr <= '0;
      bus_wdata <= '0;
      ul_coef_req <= 1'b0;
      dl_coef_req <= 1'b0;
      pilot_wr_req <= 1'b0;
      pilot_rd_req <= 1'b0;
      capture_req <= 1'b0;
      train_req <= 1'b0;
    end else begin
      case (state)
        RELEASE: begin
          if (!request_synced) begin
            core_ack <= 1'b0;
            state <= IDLE;
          end
        end
        IDLE: begin
          if (request_synced) begin
            target <= decoded;
            bus_we <= held_write;
            bus_addr <= held_addr;
            bus_wdata <= held_wdata;
            state <= EXECUTE;
          end
        end
        EXECUTE: begin
          core_ack <= 1'b1;
          state <= RELEASE;
          if (core_ready) begin
            case (target)
              TARGET_UL_COEF: begin
                ul_coef_req <= 1'b1;
                core_ack <= 1'b0;
                state <= BUS;
              end
              TARGET_DL_COEF: begin
                dl_coef_req <= 1'b1;
                core_ack <= 1'b0;
                state <= BUS;
              end
              TARGET_PILOT_READ,
              TARGET_PILOT_WRITE,
              TARGET_CAPTURE,
              TARGET_TRAIN: begin
                if (!capture_busy && !train_busy) begin
                  pilot_rd_req <= target == TARGET_PILOT_READ;
                  pilot_wr_req <= target == TARGET_PILOT_WRITE;
                  capture_req <= target == TARGET_CAPTURE;
                  train_req <= target == TARGET_TRAIN;
                  core_ack <= 1'b0;
                  state <= BUS;
                end
              end
              TARGET_APPLY: begin
                core_ack <= 1'b0;
                state <= APPLY;
              end
              default: ;
            endcase
          end
        end
        BUS: begin
          if (bus_ack) begin
            ul_coef_req <= 1'b0;
            dl_coef_req <= 1'b0;
            pilot_wr_req <= 1'b0;
            pilot_rd_req <= 1'b0;
            capture_req <= 1'b0;
            train_req <= 1'b0;
            core_ack <= 1'b1;
            state <= RELEASE;
          end
        end
        APPLY: begin
          if (!ul_pending && !dl_pending) begin
            core_ack <= 1'b1;
            state <= RELEASE;
          end
        end
        default: begin
          state <= RELEASE;
        end
      endcase
    end
  end

  // Write the response
  // The response has no reset. The ring half enters a core reset two or three ring edges after this
  // half and can take the response in that window, so the response keeps the answer already given.
  always_ff @(posedge core_clk) begin
    case (state)
      EXECUTE: begin
        resp_status <= STATUS_DONE;
        resp_data <= held_wdata;
        if (!core_ready) begin
          resp_status <= STATUS_REFUSED;
        end else begin
          case (target)
            TARGET_READ: begin
              resp_data <= read_value;
            end
            TARGET_STATUS: begin
              resp_data <= status_value;
            end
            TARGET_SHADOW: begin
              if (train_busy) begin
                resp_status <= STATUS_REFUSED;
              end
            end
            TARGET_UL_COEF,
            TARGET_DL_COEF,
            TARGET_APPLY: ;
            TARGET_PILOT_READ,
            TARGET_PILOT_WRITE,
            TARGET_CAPTURE,
            TARGET_TRAIN: begin
              if (capture_busy || train_busy) begin
                resp_status <= STATUS_REFUSED;
              end
            end
            default: begin
              resp_status <= STATUS_BAD;
            end
          endcase
        end
      end
      BUS: begin
        if (bus_ack) begin
          resp_data <= bus_rdata;
        end
      end
      APPLY: begin
        if (!ul_pending && !dl_pending) begin
          resp_data <= {dl_block_at, ul_frame_at};
        end
      end
      default: ;
    endcase
  end

  // Keep the sticky status bits, a new event winning over a clear
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      sticky <= 7'd1;
    end else begin
      sticky <= (sticky & ~(status_clear ? held_wdata[6:0] : 7'd0))
              | {train_done_evt, capture_done_evt, dl_overflow_evt, dl_grid_evt, ul_order_evt, ul_underrun_evt, 1'b0};
    end
  end

  // Find the carriers whose phase restarts
  always_comb begin
    for (int c = 0; c < CARRIERS; c++) begin
      ul_restart_next[c] = (snap_ul_enable[c] && !ul_enable[c]) || snap_ul_nco[32*c +: 32] != ul_nco_word[32*c +: 32];
      dl_restart_next[c] = (snap_dl_enable[c] && !dl_enable[c]) || snap_dl_nco[32*c +: 32] != dl_nco_word[32*c +: 32];
    end
  end

  assign ul_take = ul_pending && (ul_frame_start || !ul_run);
  assign dl_take = dl_pending && (dl_block_start || !dl_run);

  // Apply the uplink part at a frame start
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      ul_pending <= 1'b0;
      ul_apply <= 1'b0;
      ul_restart <= '0;
      ul_enable <= '0;
      ul_page <= 4'd0;
      ul_nco_word <= '0;
      ul_frame_at <= 16'd0;
    end else begin
      ul_apply <= ul_take;
      ul_restart <= ul_take ? ul_restart_next : '0;
      if (apply_start) begin
        ul_pending <= 1'b1;
      end
      if (ul_take) begin
        ul_pending <= 1'b0;
        ul_enable <= snap_ul_enable;
        ul_page <= snap_ul_page;
        ul_nco_word <= snap_ul_nco;
        ul_frame_at <= ul_run ? ul_frame : 16'd0;
      end
    end
  end

  // Apply the downlink part at a block start
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      dl_pending <= 1'b0;
      dl_apply <= 1'b0;
      dl_restart <= '0;
      dl_enable <= '0;
      dl_page <= 4'd0;
      dl_nco_word <= '0;
      lms_mu <= 5'd6;
      lms_passes <= 4'd0;
      eq_taps <= FLAT_TAPS;
      dl_block_at <= 16'd0;
    end else begin
      dl_apply <= dl_take;
      dl_restart <= dl_take ? dl_restart_next : '0;
      if (apply_start) begin
        dl_pending <= 1'b1;
      end
      if (dl_take) begin
        dl_pending <= 1'b0;
        dl_enable <= snap_dl_enable;
        dl_page <= snap_dl_page;
        dl_nco_word <= snap_dl_nco;
        lms_mu <= snap_lms_mu;
        lms_passes <= snap_lms_passes;
        eq_taps <= eq_shadow;
        dl_block_at <= dl_run ? dl_block : 16'd0;
      end
    end
  end

  // Write the shadow taps
  // A train's eight taps are gathered in trained_taps and enter the shadow set together when the
  // train ends, so that an apply always takes eight taps of one set. Shadow writes from the ring are
  // refused while a train runs.
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      trained_taps <= FLAT_TAPS;
    end else begin
      for (int tap = 0; tap < 8; tap++) begin
        if (tap_we && tap_index == 3'(tap)) begin
          trained_taps[32*tap +: 32] <= tap_data;
        end
      end
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      eq_shadow <= FLAT_TAPS;
    end else if (train_done_evt) begin
      eq_shadow <= trained_taps;
    end else begin
      for (int tap = 0; tap < 8; tap++) begin
        if (shadow_write && held_addr[2:0] == 3'(tap)) begin
          eq_shadow[32*tap +: 32] <= held_wdata;
        end
      end
    end
  end

endmodule
