// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic released;

  // Assert at once, release on the second edge
  sync_cell #(
    .STAGES (2)
  ) u_release (
    .clk   (clk),
    .rst_n (rst_in_n),
    .d     (1'b1),
    .q     (released)
  );

  // Take the reset straight from the port in test mode
  assign rst_out_n = test_mode ? rst_in_n : released;

endmodule
