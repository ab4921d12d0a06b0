// Scan shift testbench
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 17;
  localparam int MAX_CYCLES = 16384;
  localparam time PERIOD = 40ns;

  logic              core_clk = 1'b0;
  logic              ring_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  wire  [7:0]        ring_out_data;
  wire               ring_out_valid;
  wire  [31:0]       ifc_ul_data;
  wire               ifc_ul_valid;
  wire               ul_s_axis_tready;
  wire  [31:0]       dl_m_axis_tdata;
  wire  [1:0]        dl_m_axis_tdest;
  wire               dl_m_axis_tvalid;

  // Keep both resets released so that every cell takes its scan input alone
  senlis_ifmux dut (
    .core_clk         (core_clk),
    .core_rst_n       (1'b1),
    .ring_clk         (ring_clk),
    .ring_rst_n       (1'b1),
    .ring_in_data     (8'h00),
    .ring_in_valid    (1'b0),
    .ring_out_data    (ring_out_data),
    .ring_out_valid   (ring_out_valid),
    .ifc_ul_data      (ifc_ul_data),
    .ifc_ul_valid     (ifc_ul_valid),
    .ifc_dl_data      (32'h0),
    .ifc_dl_valid     (1'b0),
    .ul_s_axis_tdata  (32'h0),
    .ul_s_axis_tdest  (2'd0),
    .ul_s_axis_tvalid (1'b0),
    .ul_s_axis_tready (ul_s_axis_tready),
    .dl_m_axis_tdata  (dl_m_axis_tdata),
    .dl_m_axis_tdest  (dl_m_axis_tdest),
    .dl_m_axis_tvalid (dl_m_axis_tvalid),
    .dl_m_axis_tready (1'b0),
    .test_mode        (1'b1),
    .scan_en          (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // Run both shift clocks at 25 MHz, in phase
  always #(PERIOD / 2) core_clk = !core_clk;
  always #(PERIOD / 2) ring_clk = !ring_clk;

  // Read the flip-flop outputs of every chain, a task generated from the traced netlist
  `include "scan_probe.svh"

  logic [CHAINS-1:0] stimulus [MAX_CYCLES];
  string stimulus_file;
  string response_file;
  string probe_file;
  int cycles;
  int probe_cycle;
  int response;
  int probe;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("response=%s", response_file) ||
        !$value$plusargs("probe=%s", probe_file) || !$value$plusargs("cycles=%d", cycles) ||
        !$value$plusargs("probe_cycle=%d", probe_cycle)) begin
      $fatal(1, "scan_shift_tb: needs +stimulus, +response, +probe, +cycles and +probe_cycle");
    end
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "scan_shift_tb: %0d cycles exceed the limit of %0d", cycles, MAX_CYCLES);
    end
    $readmemb(stimulus_file, stimulus, 0, cycles - 1);
    response = $fopen(response_file, "w");
    probe = $fopen(probe_file, "w");
    if (response == 0 || probe == 0) begin
      $fatal(1, "scan_shift_tb: cannot open the output files");
    end

    // Sample and drive a quarter period ahead of each rising edge
    #(PERIOD / 4);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      $fdisplay(response, "%b", scan_out);
      if (cycle == probe_cycle) begin
        probe_cells(probe);
      end
      scan_in = stimulus[cycle];
      if (cycle % 256 == 0) begin
        $display("scan_shift_tb: cycle %0d of %0d at %0t", cycle, cycles, $time);
        $fflush();
      end
      #(PERIOD);
    end

    $fclose(response);
    $fclose(probe);
    $display("scan_shift_tb: done after %0d cycles", cycles);
    $finish;
  end

endmodule
