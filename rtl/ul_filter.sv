// Uplink interpolation filter

module ul_filter #(
  parameter int CARRIERS = 4
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    clearing,
  input  logic [7:0]              clear_addr,
  input  logic                    ul_run,
  input  logic [4:0]              ul_tau,
  input  logic [6:0]              history_frame,
  input  logic [3:0]              ul_page,
  input  logic [CARRIERS*32-1:0]  ul_sample,

  input  logic                    ul_coef_req,
  input  logic                    bus_we,
  input  logic [8:0]              bus_addr,
  input  logic [31:0]             bus_wdata,
  output logic                    ul_coef_ack,
  output logic [31:0]             ul_coef_rdata,

  output logic                    ul_hist0_p0_en,
  output logic                    ul_hist0_p0_we,
  output logic [7:0]              ul_hist0_p0_addr,
  output logic [31:0]             ul_hist0_p0_wdata,
  input  logic [31:0]             ul_hist0_p0_rdata,
  output logic                    ul_hist0_p1_en,
  output logic [7:0]              ul_hist0_p1_addr,
  input  logic [31:0]             ul_hist0_p1_rdata,
  output logic                    ul_hist1_p0_en,
  output logic                    ul_hist1_p0_we,
  output logic [7:0]              ul_hist1_p0_addr,
  output logic [31:0]             ul_hist1_p0_wdata,
  input  logic [31:0]             ul_hist1_p0_rdata,
  output logic                    ul_hist1_p1_en,
  output logic [7:0]              ul_hist1_p1_addr,
  input  logic [31:0]             ul_hist1_p1_rdata,
  output logic                    ul_coef_p0_en,
  output logic                    ul_coef_p0_we,
  output logic [8:0]              ul_coef_p0_addr,
  output logic [31:0]             ul_coef_p0_wdata,
  input  logic [31:0]             ul_coef_p0_rdata,
  output logic                    ul_coef_p1_en,
  output logic [8:0]              ul_coef_p1_addr,
  input  logic [31:0]             ul_coef_p1_rdata,

  output logic                    mul_start,
  output logic [2:0]              mul_lane_valid,
  output logic [5:0]              mul_lane_acc,
  output logic [47:0]             mul_lane_coef,
  output logic [CARRIERS*96-1:0]  mul_lane_sample,
  input  logic [CARRIERS*128-1:0] mul_result,

  output logic [31:0]             ul_interp
);

  localparam logic [1:0] SOURCE_NEWEST = 2'd0;
  localparam logic [1:0] SOURCE_NOW = 2'd1;
  localparam logic [1:0] SOURCE_PREVIOUS = 2'd2;

  // Give each carrier its history write cycle, clear of the port 0 reads
  function automatic logic [4:0] write_tau(input int carrier);
    case (carrier)
      0: write_tau = 5'd3;
      1: write_tau = 5'd7;
      2: write_tau = 5'd12;
      default: write_tau = 5'd19;
    endcase
  endfunction

  logic        sweep_begin;
  logic [3:0]  sweep_count;
  logic [3:0]  step;
  logic        sweep_active;
  logic [3:0]  sweep_page;
  logic [3:0]  page_now;
  logic [6:0]  sweep_frame;
  logic        coef_reading;
  logic        hist_reading;
  logic [4:0]  coef_word;
  logic [3:0]  tap;
  logic [6:0]  read_slot;

  logic [3:0]  product_cycle;
  logic [1:0]  lane_source [3];
  logic        coef_odd;
  logic [31:0] coef_word0;
  logic [31:0] coef_word1;

  logic [31:0] port_rdata [4];
  logic [31:0] history_now [CARRIERS];
  logic [31:0] history_previous [CARRIERS];

  logic        ring_issue;
  logic        ring_busy;
  logic        ring_read_pending;

  logic [31:0] hold [CARRIERS][4];
  logic [31:0] hold_source [CARRIERS][4];

  // Sequence the sweep
  assign sweep_begin = ul_run && ul_tau == 5'd16;
  assign step = sweep_begin ? 4'd0 : sweep_count;
  assign sweep_active = sweep_begin || sweep_count != 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_count <= 4'd0;
      sweep_page <= 4'd0;
      sweep_frame <= 7'd0;
    end else if (sweep_begin) begin
      sweep_count <= 4'd1;
      sweep_page <= ul_page;
      sweep_frame <= history_frame;
    end else if (sweep_count != 4'd0) begin
      sweep_count <= sweep_count + 4'd1;
    end
  end

  // Address coefficients
  assign page_now = sweep_begin ? ul_page : sweep_page;
  assign coef_reading = sweep_active && step <= 4'd13;
  assign coef_word = 5'((6'd3 * step) >> 1);

  // Address history
  assign hist_reading = sweep_active && step >= 4'd1 && step <= 4'd12 && step[1:0] != 2'd3;
  assign tap = 4'((6'd3 * step + 6'd3) >> 2);
  assign read_slot = sweep_frame - 7'(tap);

  // Serve ring access in free port 0 cycles
  assign ring_issue = ul_coef_req && !ring_busy && !coef_reading;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_busy <= 1'b0;
      ring_read_pending <= 1'b0;
      ul_coef_ack <= 1'b0;
    end else begin
      ring_busy <= (ring_busy && !ul_coef_ack) || ring_issue;
      ring_read_pending <= ring_issue && !bus_we;
      ul_coef_ack <= (ring_issue && bus_we) || ring_read_pending;
    end
  end

  // Drive coefficient ports
  always_comb begin
    ul_coef_p0_en = 1'b0;
    ul_coef_p0_we = 1'b0;
    ul_coef_p0_addr = {page_now, coef_word};
    ul_coef_p0_wdata = bus_wdata;
    if (coef_reading) begin
      ul_coef_p0_en = 1'b1;
    end else if (ring_issue) begin
      ul_coef_p0_en = 1'b1;
      ul_coef_p0_we = bus_we;
      ul_coef_p0_addr = bus_addr;
    end
    ul_coef_p1_en = sweep_active && step <= 4'd12;
    ul_coef_p1_addr = {page_now, coef_word + 5'd1};
  end

  // Drive history port 0, clear first
  always_comb begin
    ul_hist0_p0_en = clearing;
    ul_hist0_p0_we = clearing;
    ul_hist0_p0_addr = clearing ? clear_addr : {1'b1, read_slot};
    ul_hist0_p0_wdata = 32'd0;
    ul_hist1_p0_en = clearing;
    ul_hist1_p0_we = clearing;
    ul_hist1_p0_addr = clearing ? clear_addr : {1'b1, read_slot};
    ul_hist1_p0_wdata = 32'd0;
    if (!clearing) begin
      if (CARRIERS > 2) begin
        ul_hist0_p0_en = hist_reading;
      end
      if (CARRIERS > 3) begin
        ul_hist1_p0_en = hist_reading;
      end
      for (int c = 0; c < CARRIERS; c++) begin
        if (ul_run && ul_tau == write_tau(c)) begin
          if (c % 2 == 0) begin
            ul_hist0_p0_en = 1'b1;
            ul_hist0_p0_we = 1'b1;
            ul_hist0_p0_addr = {1'(c / 2), history_frame};
            ul_hist0_p0_wdata = ul_sample[32*c +: 32];
          end else begin
            ul_hist1_p0_en = 1'b1;
            ul_hist1_p0_we = 1'b1;
            ul_hist1_p0_addr = {1'(c / 2), history_frame};
            ul_hist1_p0_wdata = ul_sample[32*c +: 32];
          end
        end
      end
    end
  end

  // Drive history port 1
  assign ul_hist0_p1_en = hist_reading;
  assign ul_hist0_p1_addr = {1'b0, read_slot};
  assign ul_hist1_p1_en = hist_reading;
  assign ul_hist1_p1_addr = {1'b0, read_slot};

  // Capture read data
  assign port_rdata[0] = ul_hist0_p1_rdata;
  assign port_rdata[1] = ul_hist1_p1_rdata;
  assign port_rdata[2] = ul_hist0_p0_rdata;
  assign port_rdata[3] = ul_hist1_p0_rdata;

  always_ff @(posedge clk) begin
    coef_word0 <= ul_coef_p0_rdata;
    coef_word1 <= ul_coef_p1_rdata;
    for (int c = 0; c < CARRIERS; c++) begin
      history_now[c] <= port_rdata[c];
      history_previous[c] <= history_now[c];
    end
  end

  assign ul_coef_rdata = coef_word0;

  // Plan products of the next cycle
  assign product_cycle = step - 4'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mul_start <= 1'b0;
      mul_lane_valid <= 3'd0;
      mul_lane_acc <= 6'd0;
      coef_odd <= 1'b0;
      for (int l = 0; l < 3; l++) begin
        lane_source[l] <= SOURCE_NEWEST;
      end
    end else begin
      mul_start <= sweep_active && step == 4'd1;
      coef_odd <= product_cycle[0];
      for (int l = 0; l < 3; l++) begin
        logic [5:0] product;
        product = 6'd3 * 6'(product_cycle) + 6'(l);
        mul_lane_valid[l] <= sweep_active && step >= 4'd1 && step <= 4'd14 && product < 6'd40;
        mul_lane_acc[2*l +: 2] <= product[1:0];
        if (product[5:2] == 4'd0) begin
          lane_source[l] <= SOURCE_NEWEST;
        end else if ({product[5:2], 2'd0} >= 6'd3 * 6'(product_cycle)) begin
          lane_source[l] <= SOURCE_NOW;
        end else begin
          lane_source[l] <= SOURCE_PREVIOUS;
        end
      end
    end
  end

  // Feed lanes
  assign mul_lane_coef = coef_odd ? {coef_word1[15:0], coef_word1[31:16], coef_word0[15:0]}
                                  : {coef_word1[31:16], coef_word0[15:0], coef_word0[31:16]};

  always_comb begin
    for (int c = 0; c < CARRIERS; c++) begin
      for (int l = 0; l < 3; l++) begin
        case (lane_source[l])
          SOURCE_NEWEST: mul_lane_sample[96*c + 32*l +: 32] = ul_sample[32*c +: 32];
          SOURCE_NOW: mul_lane_sample[96*c + 32*l +: 32] = history_now[c];
          default: mul_lane_sample[96*c + 32*l +: 32] = history_previous[c];
        endcase
      end
    end
  end

  // Stage results for the late carriers
  // Carriers 2 and 3 still read the previous results when the next sweep
  // overwrites the accumulators, so they take a copy at the end of the frame.
  for (genvar c = 0; c < CARRIERS; c++) begin : stage
    if (c < 2) begin : direct
      for (genvar p = 0; p < 4; p++) begin : entry
        assign hold_source[c][p] = mul_result[128*c + 32*p +: 32];
      end
    end else begin : staged
      logic [31:0] pending [4];

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          for (int p = 0; p < 4; p++) begin
            pending[p] <= 32'd0;
          end
        end else if (ul_run && ul_tau == 5'd19) begin
          for (int p = 0; p < 4; p++) begin
            pending[p] <= mul_result[128*c + 32*p +: 32];
          end
        end
      end

      for (genvar p = 0; p < 4; p++) begin : entry
        assign hold_source[c][p] = pending[p];
      end
    end
  end

  // Hold results per carrier
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < CARRIERS; c++) begin
        for (int p = 0; p < 4; p++) begin
          hold[c][p] <= 32'd0;
        end
      end
    end else if (ul_run) begin
      for (int c = 0; c < CARRIERS; c++) begin
        if (ul_tau == 5'((33 + 6*c) % 20)) begin
          for (int p = 0; p < 4; p++) begin
            hold[c][p] <= hold_source[c][p];
          end
        end
      end
    end
  end

  // Hand samples to the mixer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ul_interp <= 32'd0;
    end else if (ul_run) begin
      for (int c = 0; c < CARRIERS; c++) begin
        for (int p = 0; p < 4; p++) begin
          if (ul_tau == 5'(5*((p + c + 3) % 4) + c + 1)) begin
            ul_interp <= hold[c][p];
          end
        end
      end
    end
  end

endmodule
