// Reset X check testbench
`timescale 1ns/1ps

module xcheck_tb;

  localparam realtime CORE_PERIOD = 13.02ns;
  localparam realtime RING_PERIOD = 80ns;
  localparam realtime RING_OFFSET = 3.7ns;
  localparam int CORE_RESET_EDGES = 32;
  localparam int RING_RESET_EDGES = 8;
  // Both synchronizers release on the second rising edge of their clock
  localparam int SETTLE_EDGES = 2;
  localparam int RUN_CYCLES = 600;
  localparam int CONTROLS = 4;
  localparam int IN_RESET = 0;
  localparam int RELEASED = 1;

  logic        core_clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        core_rst_n;
  logic        ring_rst_n;
  wire  [7:0]  ring_out_data;
  wire         ring_out_valid;
  wire  [31:0] ifc_ul_data;
  wire         ifc_ul_valid;
  wire         ul_s_axis_tready;
  wire  [31:0] dl_m_axis_tdata;
  wire  [1:0]  dl_m_axis_tdest;
  wire         dl_m_axis_tvalid;
  wire  [16:0] scan_out;
  logic        sink_ready;

  // Hold the inputs idle in functional mode
  senlis_ifmux dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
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
    .dl_m_axis_tready (sink_ready),
    .test_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          (17'h0),
    .scan_out         (scan_out)
  );

  // Run both clocks, the ring clock started late to keep the domains apart
  always #(CORE_PERIOD / 2) core_clk = !core_clk;

  initial begin
    #(RING_OFFSET);
    forever #(RING_PERIOD / 2) ring_clk = !ring_clk;
  end

  // Count rising edges of each clock
  int core_edges = 0;
  int ring_edges = 0;
  int core_release = -1;
  int ring_release = -1;

  always @(posedge core_clk) core_edges++;
  always @(posedge ring_clk) ring_edges++;

  // Assert both resets at once and release each on its own clock
  initial begin
    if (!$value$plusargs("sink_ready=%b", sink_ready)) begin
      sink_ready = 1'b0;
    end
    $display("xcheck_tb: dl_m_axis_tready held at %b", sink_ready);
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    fork
      begin
        repeat (CORE_RESET_EDGES) @(posedge core_clk);
        #(CORE_PERIOD / 3);
        core_rst_n = 1'b1;
        core_release = core_edges;
        $display("xcheck_tb: core_rst_n released at %0t, after %0d core edges", $realtime, core_edges);
      end
      begin
        repeat (RING_RESET_EDGES) @(posedge ring_clk);
        #(RING_PERIOD / 3);
        ring_rst_n = 1'b1;
        ring_release = ring_edges;
        $display("xcheck_tb: ring_rst_n released at %0t, after %0d ring edges", $realtime, ring_edges);
      end
    join
  end

  string names [CONTROLS] = '{"ul_s_axis_tready", "ifc_ul_valid", "dl_m_axis_tvalid", "ring_out_valid"};
  string clocks [CONTROLS] = '{"core_clk", "core_clk", "core_clk", "ring_clk"};
  int checked [CONTROLS][2];
  int unknown [CONTROLS][2];
  realtime first_unknown [CONTROLS];
  string data_names [4] = '{"ifc_ul_data", "dl_m_axis_tdata", "dl_m_axis_tdest", "ring_out_data"};
  int data_unknown [4] = '{0, 0, 0, 0};
  int ready_rise = -1;

  initial begin
    foreach (first_unknown[i]) first_unknown[i] = -1;
  end

  function automatic int phase_of(int edges, int release_edge);
    return (release_edge >= 0 && edges >= release_edge + SETTLE_EDGES) ? RELEASED : IN_RESET;
  endfunction

  task automatic sample(int index, logic value, int phase);
    checked[index][phase]++;
    if ($isunknown(value)) begin
      unknown[index][phase]++;
      if (first_unknown[index] < 0) begin
        first_unknown[index] = $realtime;
        $display("xcheck_tb: %s is %b at %0t", names[index], value, $realtime);
      end
    end
  endtask

  // Sample in mid-cycle once the reset has reached the registers
  always @(negedge core_clk) begin
    if (core_edges >= SETTLE_EDGES) begin
      sample(0, ul_s_axis_tready, phase_of(core_edges, core_release));
      sample(1, ifc_ul_valid, phase_of(core_edges, core_release));
      sample(2, dl_m_axis_tvalid, phase_of(core_edges, core_release));
      if (phase_of(core_edges, core_release) == RELEASED) begin
        data_unknown[0] += $isunknown(ifc_ul_data);
        data_unknown[1] += $isunknown(dl_m_axis_tdata);
        data_unknown[2] += $isunknown(dl_m_axis_tdest);
      end
      if (ready_rise < 0 && core_release >= 0 && ul_s_axis_tready === 1'b1) begin
        ready_rise = core_edges - core_release;
      end
    end
  end

  always @(negedge ring_clk) begin
    if (ring_edges >= SETTLE_EDGES) begin
      sample(3, ring_out_valid, phase_of(ring_edges, ring_release));
      if (phase_of(ring_edges, ring_release) == RELEASED) begin
        data_unknown[3] += $isunknown(ring_out_data);
      end
    end
  end

  // Run past both releases, then report
  initial begin
    wait (core_release >= 0 && ring_release >= 0);
    for (int cycle = 1; cycle <= RUN_CYCLES; cycle++) begin
      @(posedge core_clk);
      if (cycle % 100 == 0) begin
        $display("xcheck_tb: %0d core cycles after both releases", cycle);
        $fflush();
      end
    end
    @(negedge core_clk);

    $display("xcheck_tb: %-18s %-9s %9s %9s %9s %9s", "output", "clock", "reset", "unknown", "released", "unknown");
    for (int i = 0; i < CONTROLS; i++) begin
      $display("xcheck_tb: %-18s %-9s %9d %9d %9d %9d", names[i], clocks[i], checked[i][IN_RESET],
               unknown[i][IN_RESET], checked[i][RELEASED], unknown[i][RELEASED]);
    end
    $display("xcheck_tb: ul_s_axis_tready first 1 at core edge %0d after the release", ready_rise);
    for (int i = 0; i < 4; i++) begin
      $display("xcheck_tb: %s unknown in %0d released cycles (data, not judged)", data_names[i], data_unknown[i]);
    end
    for (int i = 0; i < CONTROLS; i++) begin
      if (checked[i][IN_RESET] == 0 || checked[i][RELEASED] == 0 || unknown[i][IN_RESET] + unknown[i][RELEASED] != 0) begin
        $display("xcheck_tb: FAIL");
        $finish;
      end
    end
    $display("xcheck_tb: PASS");
    $finish;
  end

endmodule
