// Reset synchronizer

module reset_sync #(
  // 0: assert at once, release on the second edge. 1: assert and release on clock edges only, the
  // assertion two or three edges after the input falls and the release on the third edge after it rises.
  parameter bit SYNC_ASSERT = 1'b0
) (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic released;

  if (SYNC_ASSERT) begin : g_sync_assert
    logic seen;
    logic [1:0] stage;

    // The first stage holds a reset however short; the two after it have no reset of their own, so
    // the output changes only on clock edges
    always_ff @(posedge clk or negedge rst_in_n) begin
      if (!rst_in_n) begin
        seen <= 1'b0;
      end else begin
        seen <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      stage <= {stage[0], seen};
    end

    assign released = stage[1];
  end else begin : g_async_assert
    // Assert at once, release on the second edge
    sync_cell #(
      .STAGES (2)
    ) u_release (
      .clk   (clk),
      .rst_n (rst_in_n),
      .d     (1'b1),
      .q     (released)
    );
  end

  // Take the reset straight from the port in test mode
  assign rst_out_n = test_mode ? rst_in_n : released;

endmodule
