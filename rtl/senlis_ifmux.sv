// Senlis-IFMUX top level

module senlis_ifmux #(
  parameter int CARRIERS = 2
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,

  output logic [31:0] ifc_ul_data,
  output logic        ifc_ul_valid,
  input  logic [31:0] ifc_dl_data,
  input  logic        ifc_dl_valid,

  input  logic [31:0] ul_s_axis_tdata,
  input  logic [1:0]  ul_s_axis_tdest,
  input  logic        ul_s_axis_tvalid,
  output logic        ul_s_axis_tready,

  output logic [31:0] dl_m_axis_tdata,
  output logic [1:0]  dl_m_axis_tdest,
  output logic        dl_m_axis_tvalid,
  input  logic        dl_m_axis_tready,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [16:0] scan_in,
  output logic [16:0] scan_out
);

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  // synchronized resets
  logic                   core_rst_n_sync;
  logic                   ring_sync_rst_n;
  logic                   xfer_rst_n;

  // node to register file and transfer
  logic [1:0]             frame_op;
  logic [11:0]            frame_addr;
  logic [31:0]            frame_data;
  logic                   reg_req;
  logic                   reg_ack;
  logic [1:0]             reg_status;
  logic [31:0]            reg_rdata;
  logic                   reg_core;
  logic [1:0]             reg_kind;
  logic                   set_refused;
  logic                   set_dropped;
  logic                   set_bad;
  logic                   xfer_start;
  logic [1:0]             xfer_kind;
  logic                   xfer_busy;
  logic                   xfer_done;
  logic [1:0]             xfer_status;
  logic [31:0]            xfer_rdata;

  // staged set
  logic [CARRIERS-1:0]    staged_ul_enable;
  logic [CARRIERS-1:0]    staged_dl_enable;
  logic [3:0]             staged_ul_page;
  logic [3:0]             staged_dl_page;
  logic [4:0]             staged_lms_mu;
  logic [3:0]             staged_lms_passes;
  logic [CARRIERS*32-1:0] staged_ul_nco;
  logic [CARRIERS*32-1:0] staged_dl_nco;

  // control and status toward the units
  logic                   core_ready;
  logic                   clearing;
  logic [7:0]             clear_addr;
  logic [CARRIERS-1:0]    ul_enable;
  logic [3:0]             ul_page;
  logic [CARRIERS*32-1:0] ul_nco_word;
  logic [CARRIERS-1:0]    ul_restart;
  logic                   ul_apply;
  logic [CARRIERS-1:0]    dl_enable;
  logic [3:0]             dl_page;
  logic [CARRIERS*32-1:0] dl_nco_word;
  logic [CARRIERS-1:0]    dl_restart;
  logic                   dl_apply;
  logic [255:0]           eq_taps;
  logic [255:0]           eq_shadow;
  logic [4:0]             lms_mu;
  logic [3:0]             lms_passes;

  // core bus
  logic                   bus_we;
  logic [11:0]            bus_addr;
  logic [31:0]            bus_wdata;
  logic                   ul_coef_req;
  logic                   dl_coef_req;
  logic                   pilot_wr_req;
  logic                   pilot_rd_req;
  logic                   capture_req;
  logic                   train_req;

  // uplink status toward config_sync
  logic                    ul_run;
  logic                    ul_frame_start;
  logic [15:0]             ul_frame;
  logic                    ul_underrun_evt;
  logic                    ul_order_evt;
  logic                    ul_coef_ack;
  logic [31:0]             ul_coef_rdata;

  // ingress to filter and mixer
  logic [4:0]              ul_tau;
  logic [CARRIERS*32-1:0]  ul_sample;

  // filter to multiply array
  logic                    ul_mul_start;
  logic [2:0]              ul_mul_lane_valid;
  logic [5:0]              ul_mul_lane_acc;
  logic [47:0]             ul_mul_lane_coef;
  logic [CARRIERS*96-1:0]  ul_mul_lane_sample;
  logic [CARRIERS*128-1:0] ul_mul_result;

  // filter to mixer, mixer to oscillator
  logic [31:0]             ul_interp;
  logic                    ul_nco_req;
  logic [1:0]              ul_nco_req_carrier;
  logic                    ul_nco_req_restart;
  logic [CARRIERS*32-1:0]  ul_nco_use_word;
  logic [15:0]             ul_nco_cos;
  logic [15:0]             ul_nco_sin;

  // uplink memories
  logic                    ul_hist0_p0_en;
  logic                    ul_hist0_p0_we;
  logic [7:0]              ul_hist0_p0_addr;
  logic [31:0]             ul_hist0_p0_wdata;
  logic [31:0]             ul_hist0_p0_rdata;
  logic                    ul_hist0_p1_en;
  logic [7:0]              ul_hist0_p1_addr;
  logic [31:0]             ul_hist0_p1_rdata;
  logic                    ul_hist1_p0_en;
  logic                    ul_hist1_p0_we;
  logic [7:0]              ul_hist1_p0_addr;
  logic [31:0]             ul_hist1_p0_wdata;
  logic [31:0]             ul_hist1_p0_rdata;
  logic                    ul_hist1_p1_en;
  logic [7:0]              ul_hist1_p1_addr;
  logic [31:0]             ul_hist1_p1_rdata;
  logic                    ul_coef_p0_en;
  logic                    ul_coef_p0_we;
  logic [8:0]              ul_coef_p0_addr;
  logic [31:0]             ul_coef_p0_wdata;
  logic [31:0]             ul_coef_p0_rdata;
  logic                    ul_coef_p1_en;
  logic [8:0]              ul_coef_p1_addr;
  logic [31:0]             ul_coef_p1_rdata;

  logic                    dl_strobe;
  logic [31:0]             dl_data;
  logic [15:0]             dl_k;
  logic                    dl_run;
  logic                    dl_block_start;
  logic [15:0]             dl_block;
  logic                    dl_grid_evt;

  logic                    eq_launch;
  logic [2:0]              eq_steps;
  logic                    eq_valid;
  logic [31:0]             eq_data;

  logic                    dl_nco_req;
  logic [1:0]              dl_nco_req_carrier;
  logic                    dl_nco_req_restart;
  logic [CARRIERS*32-1:0]  dl_nco_req_word;
  logic [15:0]             dl_nco_cos;
  logic [15:0]             dl_nco_sin;

  logic                    mix_valid;
  logic [1:0]              mix_carrier;
  logic [15:0]             mix_k;
  logic [31:0]             mix_data;

  logic                    capture_ack;
  logic [15:0]             capture_k;
  logic                    capture_busy;
  logic                    capture_done_evt;
  logic                    pilot_wr_ack;
  logic                    train_ack;
  logic                    train_busy;
  logic                    train_done_evt;
  logic                    pilot_rd_ack;
  logic [31:0]             pilot_rd_rdata;
  logic                    tap_we;
  logic [2:0]              tap_index;
  logic [31:0]             tap_data;

  // Pilot memory ports of u_pilot
  logic                    pilot_p0_en;
  logic                    pilot_p0_we;
  logic [8:0]              pilot_p0_addr;
  logic [31:0]             pilot_p0_wdata;
  logic                    pilot_p1_en;
  logic [8:0]              pilot_p1_addr;
  logic [31:0]             pilot_p1_rdata;

  // downlink status toward config_sync
  logic                    dl_coef_ack;
  logic [31:0]             dl_coef_rdata;
  logic                    dl_overflow_evt;

  // filter to multiply array
  logic                    dl_mul_start;
  logic [2:0]              dl_mul_lane_valid;
  logic [5:0]              dl_mul_lane_acc;
  logic [47:0]             dl_mul_lane_coef;
  logic [CARRIERS*96-1:0]  dl_mul_lane_sample;
  logic [CARRIERS*128-1:0] dl_mul_result;

  // filter to egress
  logic                    blk_valid;
  logic [1:0]              blk_carrier;
  logic [15:0]             blk_m;
  logic [31:0]             blk_data;

  // downlink memories
  logic                    dl_hist0_p0_en;
  logic                    dl_hist0_p0_we;
  logic [7:0]              dl_hist0_p0_addr;
  logic [31:0]             dl_hist0_p0_wdata;
  logic [31:0]             dl_hist0_p0_rdata;
  logic                    dl_hist0_p1_en;
  logic [7:0]              dl_hist0_p1_addr;
  logic [31:0]             dl_hist0_p1_rdata;
  logic                    dl_hist1_p0_en;
  logic                    dl_hist1_p0_we;
  logic [7:0]              dl_hist1_p0_addr;
  logic [31:0]             dl_hist1_p0_wdata;
  logic [31:0]             dl_hist1_p0_rdata;
  logic                    dl_hist1_p1_en;
  logic [7:0]              dl_hist1_p1_addr;
  logic [31:0]             dl_hist1_p1_rdata;
  logic                    dl_coef_p0_en;
  logic                    dl_coef_p0_we;
  logic [8:0]              dl_coef_p0_addr;
  logic [31:0]             dl_coef_p0_wdata;
  logic [31:0]             dl_coef_p0_rdata;
  logic                    dl_coef_p1_en;
  logic [8:0]              dl_coef_p1_addr;
  logic [31:0]             dl_coef_p1_rdata;
  logic                    egress_p0_en;
  logic                    egress_p0_we;
  logic [8:0]              egress_p0_addr;
  logic [31:0]             egress_p0_wdata;
  logic                    egress_p1_en;
  logic [8:0]              egress_p1_addr;
  logic [31:0]             egress_p1_rdata;

  // Coarse clock gates
  // Open every gate while the core is in reset, so that each register behind a gate sees clock
  // edges with its reset asserted whatever the reset's history.
  logic clk_ul_filter;
  logic clk_dl_filter;
  logic clk_equalizer;
  logic clk_lms;
  logic clk_ul_nco;
  logic clk_dl_nco;

  clock_gate u_gate_ul_filter (
    .clk         (core_clk),
    .enable      (!core_rst_n_sync || clearing || ul_run || ul_coef_req),
    .test_enable (test_mode),
    .gclk        (clk_ul_filter)
  );

  clock_gate u_gate_dl_filter (
    .clk         (core_clk),
    .enable      (!core_rst_n_sync || clearing || dl_run || dl_coef_req),
    .test_enable (test_mode),
    .gclk        (clk_dl_filter)
  );

  clock_gate u_gate_equalizer (
    .clk         (core_clk),
    .enable      (!core_rst_n_sync || dl_run),
    .test_enable (test_mode),
    .gclk        (clk_equalizer)
  );

  clock_gate u_gate_lms (
    .clk         (core_clk),
    .enable      (!core_rst_n_sync || train_req || train_busy || pilot_rd_req),
    .test_enable (test_mode),
    .gclk        (clk_lms)
  );

  clock_gate u_gate_ul_nco (
    .clk         (core_clk),
    .enable      (!core_rst_n_sync || ul_run),
    .test_enable (test_mode),
    .gclk        (clk_ul_nco)
  );

  clock_gate u_gate_dl_nco (
    .clk         (core_clk),
    .enable      (!core_rst_n_sync || dl_run),
    .test_enable (test_mode),
    .gclk        (clk_dl_nco)
  );

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n_sync)
  );

  reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_in_n  (ring_rst_n),
    .test_mode (test_mode),
    .rst_out_n (ring_sync_rst_n)
  );

  // Reset the ring side of the transfer on the core reset, so a ring reset leaves it alone
  // The reset changes only on ring_clk edges, so the node, on the ring reset, reads the transfer's
  // registers on timed paths however the core reset falls against ring_clk.
  reset_sync #(
    .SYNC_ASSERT (1'b1)
  ) u_xfer_reset (
    .clk       (ring_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (xfer_rst_n)
  );

  ring_node u_ring_node (
    .clk            (ring_clk),
    .rst_n          (ring_sync_rst_n),
    .scan_en        (scan_en),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .frame_op       (frame_op),
    .frame_addr     (frame_addr),
    .frame_data     (frame_data),
    .reg_req        (reg_req),
    .reg_ack        (reg_ack),
    .reg_status     (reg_status),
    .reg_rdata      (reg_rdata),
    .reg_core       (reg_core),
    .reg_kind       (reg_kind),
    .set_refused    (set_refused),
    .set_dropped    (set_dropped),
    .set_bad        (set_bad),
    .xfer_start     (xfer_start),
    .xfer_kind      (xfer_kind),
    .xfer_busy      (xfer_busy),
    .xfer_done      (xfer_done),
    .xfer_status    (xfer_status),
    .xfer_rdata     (xfer_rdata)
  );

  ring_regs #(
    .CARRIERS (CARRIERS)
  ) u_ring_regs (
    .clk               (ring_clk),
    .rst_n             (ring_sync_rst_n),
    .reg_req           (reg_req),
    .frame_op          (frame_op),
    .frame_addr        (frame_addr),
    .frame_data        (frame_data),
    .reg_ack           (reg_ack),
    .reg_status        (reg_status),
    .reg_rdata         (reg_rdata),
    .reg_core          (reg_core),
    .reg_kind          (reg_kind),
    .set_refused       (set_refused),
    .set_dropped       (set_dropped),
    .set_bad           (set_bad),
    .staged_ul_enable  (staged_ul_enable),
    .staged_dl_enable  (staged_dl_enable),
    .staged_ul_page    (staged_ul_page),
    .staged_dl_page    (staged_dl_page),
    .staged_lms_mu     (staged_lms_mu),
    .staged_lms_passes (staged_lms_passes),
    .staged_ul_nco     (staged_ul_nco),
    .staged_dl_nco     (staged_dl_nco)
  );

  config_sync #(
    .CARRIERS (CARRIERS)
  ) u_config_sync (
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_sync_rst_n),
    .xfer_rst_n        (xfer_rst_n),
    .xfer_start        (xfer_start),
    .xfer_kind         (xfer_kind),
    .xfer_write        (frame_op[0]),
    .xfer_addr         (frame_addr),
    .xfer_wdata        (frame_data),
    .staged_ul_enable  (staged_ul_enable),
    .staged_dl_enable  (staged_dl_enable),
    .staged_ul_page    (staged_ul_page),
    .staged_dl_page    (staged_dl_page),
    .staged_lms_mu     (staged_lms_mu),
    .staged_lms_passes (staged_lms_passes),
    .staged_ul_nco     (staged_ul_nco),
    .staged_dl_nco     (staged_dl_nco),
    .xfer_busy         (xfer_busy),
    .xfer_done         (xfer_done),
    .xfer_status       (xfer_status),
    .xfer_rdata        (xfer_rdata),
    .core_clk          (core_clk),
    .rst_n             (core_rst_n_sync),
    .core_ready        (core_ready),
    .clearing          (clearing),
    .clear_addr        (clear_addr),
    .ul_enable         (ul_enable),
    .ul_page           (ul_page),
    .ul_nco_word       (ul_nco_word),
    .ul_restart        (ul_restart),
    .ul_apply          (ul_apply),
    .dl_enable         (dl_enable),
    .dl_page           (dl_page),
    .dl_nco_word       (dl_nco_word),
    .dl_restart        (dl_restart),
    .dl_apply          (dl_apply),
    .eq_taps           (eq_taps),
    .eq_shadow         (eq_shadow),
    .lms_mu            (lms_mu),
    .lms_passes        (lms_passes),
    .ul_run            (ul_run),
    .ul_frame_start    (ul_frame_start),
    .ul_frame          (ul_frame),
    .dl_run            (dl_run),
    .dl_block_start    (dl_block_start),
    .dl_block          (dl_block),
    .ul_underrun_evt   (ul_underrun_evt),
    .ul_order_evt      (ul_order_evt),
    .dl_grid_evt       (dl_grid_evt),
    .dl_overflow_evt   (dl_overflow_evt),
    .capture_done_evt  (capture_done_evt),
    .capture_busy      (capture_busy),
    .train_done_evt    (train_done_evt),
    .train_busy        (train_busy),
    .tap_we            (tap_we),
    .tap_index         (tap_index),
    .tap_data          (tap_data),
    .bus_we            (bus_we),
    .bus_addr          (bus_addr),
    .bus_wdata         (bus_wdata),
    .ul_coef_req       (ul_coef_req),
    .ul_coef_ack       (ul_coef_ack),
    .ul_coef_rdata     (ul_coef_rdata),
    .dl_coef_req       (dl_coef_req),
    .dl_coef_ack       (dl_coef_ack),
    .dl_coef_rdata     (dl_coef_rdata),
    .pilot_wr_req      (pilot_wr_req),
    .pilot_wr_ack      (pilot_wr_ack),
    .pilot_rd_req      (pilot_rd_req),
    .pilot_rd_ack      (pilot_rd_ack),
    .pilot_rd_rdata    (pilot_rd_rdata),
    .capture_req       (capture_req),
    .capture_ack       (capture_ack),
    .capture_k         (capture_k),
    .train_req         (train_req),
    .train_ack         (train_ack)
  );

  ul_ingress #(
    .CARRIERS (CARRIERS)
  ) u_ul_ingress (
    .clk              (core_clk),
    .rst_n            (core_rst_n_sync),
    .core_ready       (core_ready),
    .ul_enable        (ul_enable),
    .ul_s_axis_tdata  (ul_s_axis_tdata),
    .ul_s_axis_tdest  (ul_s_axis_tdest),
    .ul_s_axis_tvalid (ul_s_axis_tvalid),
    .ul_s_axis_tready (ul_s_axis_tready),
    .ul_run           (ul_run),
    .ul_frame_start   (ul_frame_start),
    .ul_frame         (ul_frame),
    .ul_tau           (ul_tau),
    .ul_sample        (ul_sample),
    .ul_underrun_evt  (ul_underrun_evt),
    .ul_order_evt     (ul_order_evt)
  );

  ul_filter #(
    .CARRIERS (CARRIERS)
  ) u_ul_filter (
    .clk               (clk_ul_filter),
    .rst_n             (core_rst_n_sync),
    .clearing          (clearing),
    .clear_addr        (clear_addr),
    .ul_run            (ul_run),
    .ul_tau            (ul_tau),
    .history_frame     (ul_frame[6:0]),
    .ul_page           (ul_page),
    .ul_sample         (ul_sample),
    .ul_coef_req       (ul_coef_req),
    .bus_we            (bus_we),
    .bus_addr          (bus_addr[8:0]),
    .bus_wdata         (bus_wdata),
    .ul_coef_ack       (ul_coef_ack),
    .ul_coef_rdata     (ul_coef_rdata),
    .ul_hist0_p0_en    (ul_hist0_p0_en),
    .ul_hist0_p0_we    (ul_hist0_p0_we),
    .ul_hist0_p0_addr  (ul_hist0_p0_addr),
    .ul_hist0_p0_wdata (ul_hist0_p0_wdata),
    .ul_hist0_p0_rdata (ul_hist0_p0_rdata),
    .ul_hist0_p1_en    (ul_hist0_p1_en),
    .ul_hist0_p1_addr  (ul_hist0_p1_addr),
    .ul_hist0_p1_rdata (ul_hist0_p1_rdata),
    .ul_hist1_p0_en    (ul_hist1_p0_en),
    .ul_hist1_p0_we    (ul_hist1_p0_we),
    .ul_hist1_p0_addr  (ul_hist1_p0_addr),
    .ul_hist1_p0_wdata (ul_hist1_p0_wdata),
    .ul_hist1_p0_rdata (ul_hist1_p0_rdata),
    .ul_hist1_p1_en    (ul_hist1_p1_en),
    .ul_hist1_p1_addr  (ul_hist1_p1_addr),
    .ul_hist1_p1_rdata (ul_hist1_p1_rdata),
    .ul_coef_p0_en     (ul_coef_p0_en),
    .ul_coef_p0_we     (ul_coef_p0_we),
    .ul_coef_p0_addr   (ul_coef_p0_addr),
    .ul_coef_p0_wdata  (ul_coef_p0_wdata),
    .ul_coef_p0_rdata  (ul_coef_p0_rdata),
    .ul_coef_p1_en     (ul_coef_p1_en),
    .ul_coef_p1_addr   (ul_coef_p1_addr),
    .ul_coef_p1_rdata  (ul_coef_p1_rdata),
    .mul_start         (ul_mul_start),
    .mul_lane_valid    (ul_mul_lane_valid),
    .mul_lane_acc      (ul_mul_lane_acc),
    .mul_lane_coef     (ul_mul_lane_coef),
    .mul_lane_sample   (ul_mul_lane_sample),
    .mul_result        (ul_mul_result),
    .ul_interp         (ul_interp)
  );

  mul_array #(
    .CARRIERS (CARRIERS)
  ) u_mul_ul (
    .clk         (clk_ul_filter),
    .rst_n       (core_rst_n_sync),
    .start       (ul_mul_start),
    .lane_valid  (ul_mul_lane_valid),
    .lane_acc    (ul_mul_lane_acc),
    .lane_coef   (ul_mul_lane_coef),
    .lane_sample (ul_mul_lane_sample),
    .result      (ul_mul_result)
  );

  nco #(
    .CARRIERS (CARRIERS)
  ) u_nco_ul (
    .clk         (clk_ul_nco),
    .rst_n       (core_rst_n_sync),
    .req         (ul_nco_req),
    .req_carrier (ul_nco_req_carrier),
    .req_restart (ul_nco_req_restart),
    .word        (ul_nco_use_word),
    .cos_out     (ul_nco_cos),
    .sin_out     (ul_nco_sin)
  );

  ul_mixer #(
    .CARRIERS (CARRIERS)
  ) u_ul_mixer (
    .clk             (core_clk),
    .rst_n           (core_rst_n_sync),
    .ul_run          (ul_run),
    .ul_tau          (ul_tau),
    .ul_enable       (ul_enable),
    .ul_nco_word     (ul_nco_word),
    .ul_restart      (ul_restart),
    .ul_apply        (ul_apply),
    .ul_interp       (ul_interp),
    .nco_req         (ul_nco_req),
    .nco_req_carrier (ul_nco_req_carrier),
    .nco_req_restart (ul_nco_req_restart),
    .nco_word        (ul_nco_use_word),
    .nco_cos         (ul_nco_cos),
    .nco_sin         (ul_nco_sin),
    .ifc_ul_data     (ifc_ul_data),
    .ifc_ul_valid    (ifc_ul_valid)
  );

  sram_256x32 u_ul_hist0 (
    .clk      (core_clk),
    .p0_en    (ul_hist0_p0_en),
    .p0_we    (ul_hist0_p0_we),
    .p0_addr  (ul_hist0_p0_addr),
    .p0_wdata (ul_hist0_p0_wdata),
    .p0_rdata (ul_hist0_p0_rdata),
    .p1_en    (ul_hist0_p1_en),
    .p1_addr  (ul_hist0_p1_addr),
    .p1_rdata (ul_hist0_p1_rdata)
  );

  sram_256x32 u_ul_hist1 (
    .clk      (core_clk),
    .p0_en    (ul_hist1_p0_en),
    .p0_we    (ul_hist1_p0_we),
    .p0_addr  (ul_hist1_p0_addr),
    .p0_wdata (ul_hist1_p0_wdata),
    .p0_rdata (ul_hist1_p0_rdata),
    .p1_en    (ul_hist1_p1_en),
    .p1_addr  (ul_hist1_p1_addr),
    .p1_rdata (ul_hist1_p1_rdata)
  );

  sram_512x32 u_ul_coef (
    .clk      (core_clk),
    .p0_en    (ul_coef_p0_en),
    .p0_we    (ul_coef_p0_we),
    .p0_addr  (ul_coef_p0_addr),
    .p0_wdata (ul_coef_p0_wdata),
    .p0_rdata (ul_coef_p0_rdata),
    .p1_en    (ul_coef_p1_en),
    .p1_addr  (ul_coef_p1_addr),
    .p1_rdata (ul_coef_p1_rdata)
  );

  dl_front u_dl_front (
    .clk            (core_clk),
    .rst_n          (core_rst_n_sync),
    .core_ready     (core_ready),
    .ifc_dl_data    (ifc_dl_data),
    .ifc_dl_valid   (ifc_dl_valid),
    .dl_strobe      (dl_strobe),
    .dl_data        (dl_data),
    .dl_k           (dl_k),
    .dl_run         (dl_run),
    .dl_block_start (dl_block_start),
    .dl_block       (dl_block),
    .dl_grid_evt    (dl_grid_evt)
  );

  dl_equalizer u_dl_equalizer (
    .clk       (clk_equalizer),
    .rst_n     (core_rst_n_sync),
    .dl_strobe (dl_strobe),
    .dl_data   (dl_data),
    .eq_taps   (eq_taps),
    .eq_launch (eq_launch),
    .eq_steps  (eq_steps),
    .eq_valid  (eq_valid),
    .eq_data   (eq_data)
  );

  dl_mixer #(
    .CARRIERS (CARRIERS)
  ) u_dl_mixer (
    .clk             (core_clk),
    .rst_n           (core_rst_n_sync),
    .dl_strobe       (dl_strobe),
    .dl_k            (dl_k),
    .eq_launch       (eq_launch),
    .eq_steps        (eq_steps),
    .eq_valid        (eq_valid),
    .eq_data         (eq_data),
    .dl_apply        (dl_apply),
    .dl_enable       (dl_enable),
    .dl_restart      (dl_restart),
    .dl_nco_word     (dl_nco_word),
    .nco_req         (dl_nco_req),
    .nco_req_carrier (dl_nco_req_carrier),
    .nco_req_restart (dl_nco_req_restart),
    .nco_word        (dl_nco_req_word),
    .nco_cos         (dl_nco_cos),
    .nco_sin         (dl_nco_sin),
    .mix_valid       (mix_valid),
    .mix_carrier     (mix_carrier),
    .mix_k           (mix_k),
    .mix_data        (mix_data)
  );

  nco #(
    .CARRIERS (CARRIERS)
  ) u_nco_dl (
    .clk         (clk_dl_nco),
    .rst_n       (core_rst_n_sync),
    .req         (dl_nco_req),
    .req_carrier (dl_nco_req_carrier),
    .req_restart (dl_nco_req_restart),
    .word        (dl_nco_req_word),
    .cos_out     (dl_nco_cos),
    .sin_out     (dl_nco_sin)
  );

  pilot_capture u_pilot_capture (
    .clk              (core_clk),
    .rst_n            (core_rst_n_sync),
    .dl_strobe        (dl_strobe),
    .dl_data          (dl_data),
    .dl_k             (dl_k),
    .capture_req      (capture_req),
    .capture_ack      (capture_ack),
    .capture_k        (capture_k),
    .capture_busy     (capture_busy),
    .capture_done_evt (capture_done_evt),
    .pilot_wr_req     (pilot_wr_req),
    .pilot_wr_ack     (pilot_wr_ack),
    .bus_addr         (bus_addr[7:0]),
    .bus_wdata        (bus_wdata),
    .pilot_p0_en      (pilot_p0_en),
    .pilot_p0_we      (pilot_p0_we),
    .pilot_p0_addr    (pilot_p0_addr),
    .pilot_p0_wdata   (pilot_p0_wdata)
  );

  lms_trainer u_lms_trainer (
    .clk            (clk_lms),
    .rst_n          (core_rst_n_sync),
    .train_req      (train_req),
    .train_ack      (train_ack),
    .train_busy     (train_busy),
    .train_done_evt (train_done_evt),
    .pilot_rd_req   (pilot_rd_req),
    .pilot_rd_ack   (pilot_rd_ack),
    .pilot_rd_rdata (pilot_rd_rdata),
    .bus_addr       (bus_addr[8:0]),
    .eq_shadow      (eq_shadow),
    .lms_mu         (lms_mu),
    .lms_passes     (lms_passes),
    .tap_we         (tap_we),
    .tap_index      (tap_index),
    .tap_data       (tap_data),
    .pilot_p1_en    (pilot_p1_en),
    .pilot_p1_addr  (pilot_p1_addr),
    .pilot_p1_rdata (pilot_p1_rdata)
  );

  dl_filter #(
    .CARRIERS (CARRIERS)
  ) u_dl_filter (
    .clk               (clk_dl_filter),
    .rst_n             (core_rst_n_sync),
    .dl_run            (dl_run),
    .dl_strobe         (dl_strobe),
    .dl_k              (dl_k),
    .mix_valid         (mix_valid),
    .mix_carrier       (mix_carrier),
    .mix_k             (mix_k),
    .mix_data          (mix_data),
    .dl_enable         (dl_enable),
    .dl_page           (dl_page),
    .clearing          (clearing),
    .clear_addr        (clear_addr),
    .dl_coef_req       (dl_coef_req),
    .bus_we            (bus_we),
    .bus_addr          (bus_addr[8:0]),
    .bus_wdata         (bus_wdata),
    .dl_coef_ack       (dl_coef_ack),
    .dl_coef_rdata     (dl_coef_rdata),
    .dl_hist0_p0_en    (dl_hist0_p0_en),
    .dl_hist0_p0_we    (dl_hist0_p0_we),
    .dl_hist0_p0_addr  (dl_hist0_p0_addr),
    .dl_hist0_p0_wdata (dl_hist0_p0_wdata),
    .dl_hist0_p0_rdata (dl_hist0_p0_rdata),
    .dl_hist0_p1_en    (dl_hist0_p1_en),
    .dl_hist0_p1_addr  (dl_hist0_p1_addr),
    .dl_hist0_p1_rdata (dl_hist0_p1_rdata),
    .dl_hist1_p0_en    (dl_hist1_p0_en),
    .dl_hist1_p0_we    (dl_hist1_p0_we),
    .dl_hist1_p0_addr  (dl_hist1_p0_addr),
    .dl_hist1_p0_wdata (dl_hist1_p0_wdata),
    .dl_hist1_p0_rdata (dl_hist1_p0_rdata),
    .dl_hist1_p1_en    (dl_hist1_p1_en),
    .dl_hist1_p1_addr  (dl_hist1_p1_addr),
    .dl_hist1_p1_rdata (dl_hist1_p1_rdata),
    .dl_coef_p0_en     (dl_coef_p0_en),
    .dl_coef_p0_we     (dl_coef_p0_we),
    .dl_coef_p0_addr   (dl_coef_p0_addr),
    .dl_coef_p0_wdata  (dl_coef_p0_wdata),
    .dl_coef_p0_rdata  (dl_coef_p0_rdata),
    .dl_coef_p1_en     (dl_coef_p1_en),
    .dl_coef_p1_addr   (dl_coef_p1_addr),
    .dl_coef_p1_rdata  (dl_coef_p1_rdata),
    .mul_start         (dl_mul_start),
    .mul_lane_valid    (dl_mul_lane_valid),
    .mul_lane_acc      (dl_mul_lane_acc),
    .mul_lane_coef     (dl_mul_lane_coef),
    .mul_lane_sample   (dl_mul_lane_sample),
    .mul_result        (dl_mul_result),
    .blk_valid         (blk_valid),
    .blk_carrier       (blk_carrier),
    .blk_m             (blk_m),
    .blk_data          (blk_data)
  );

  mul_array #(
    .CARRIERS (CARRIERS)
  ) u_mul_dl (
    .clk         (clk_dl_filter),
    .rst_n       (core_rst_n_sync),
    .start       (dl_mul_start),
    .lane_valid  (dl_mul_lane_valid),
    .lane_acc    (dl_mul_lane_acc),
    .lane_coef   (dl_mul_lane_coef),
    .lane_sample (dl_mul_lane_sample),
    .result      (dl_mul_result)
  );

  dl_egress #(
    .CARRIERS (CARRIERS)
  ) u_dl_egress (
    .clk              (core_clk),
    .rst_n            (core_rst_n_sync),
    .dl_strobe        (dl_strobe),
    .dl_k             (dl_k),
    .dl_enable        (dl_enable),
    .core_ready       (core_ready),
    .blk_valid        (blk_valid),
    .blk_carrier      (blk_carrier),
    .blk_m            (blk_m),
    .blk_data         (blk_data),
    .egress_p0_en     (egress_p0_en),
    .egress_p0_we     (egress_p0_we),
    .egress_p0_addr   (egress_p0_addr),
    .egress_p0_wdata  (egress_p0_wdata),
    .egress_p1_en     (egress_p1_en),
    .egress_p1_addr   (egress_p1_addr),
    .egress_p1_rdata  (egress_p1_rdata),
    .dl_m_axis_tdata  (dl_m_axis_tdata),
    .dl_m_axis_tdest  (dl_m_axis_tdest),
    .dl_m_axis_tvalid (dl_m_axis_tvalid),
    .dl_m_axis_tready (dl_m_axis_tready),
    .dl_overflow_evt  (dl_overflow_evt)
  );

  sram_256x32 u_dl_hist0 (
    .clk      (core_clk),
    .p0_en    (dl_hist0_p0_en),
    .p0_we    (dl_hist0_p0_we),
    .p0_addr  (dl_hist0_p0_addr),
    .p0_wdata (dl_hist0_p0_wdata),
    .p0_rdata (dl_hist0_p0_rdata),
    .p1_en    (dl_hist0_p1_en),
    .p1_addr  (dl_hist0_p1_addr),
    .p1_rdata (dl_hist0_p1_rdata)
  );

  sram_256x32 u_dl_hist1 (
    .clk      (core_clk),
    .p0_en    (dl_hist1_p0_en),
    .p0_we    (dl_hist1_p0_we),
    .p0_addr  (dl_hist1_p0_addr),
    .p0_wdata (dl_hist1_p0_wdata),
    .p0_rdata (dl_hist1_p0_rdata),
    .p1_en    (dl_hist1_p1_en),
    .p1_addr  (dl_hist1_p1_addr),
    .p1_rdata (dl_hist1_p1_rdata)
  );

  sram_512x32 u_dl_coef (
    .clk      (core_clk),
    .p0_en    (dl_coef_p0_en),
    .p0_we    (dl_coef_p0_we),
    .p0_addr  (dl_coef_p0_addr),
    .p0_wdata (dl_coef_p0_wdata),
    .p0_rdata (dl_coef_p0_rdata),
    .p1_en    (dl_coef_p1_en),
    .p1_addr  (dl_coef_p1_addr),
    .p1_rdata (dl_coef_p1_rdata)
  );

  sram_512x32 u_egress (
    .clk      (core_clk),
    .p0_en    (egress_p0_en),
    .p0_we    (egress_p0_we),
    .p0_addr  (egress_p0_addr),
    .p0_wdata (egress_p0_wdata),
    .p0_rdata (),
    .p1_en    (egress_p1_en),
    .p1_addr  (egress_p1_addr),
    .p1_rdata (egress_p1_rdata)
  );

  sram_512x32 u_pilot (
    .clk      (core_clk),
    .p0_en    (pilot_p0_en),
    .p0_we    (pilot_p0_we),
    .p0_addr  (pilot_p0_addr),
    .p0_wdata (pilot_p0_wdata),
    .p0_rdata (),
    .p1_en    (pilot_p1_en),
    .p1_addr  (pilot_p1_addr),
    .p1_rdata (pilot_p1_rdata)
  );

endmodule
