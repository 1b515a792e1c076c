// Reset synchronizer: asserts at once, releases on the second clock edge.
module reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic stage;
  logic held;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stage <= 1'b0;
      held  <= 1'b0;
    end else begin
      stage <= 1'b1;
      held  <= stage;
    end
  end

  // Scan capture and shift need the raw reset, so test mode bypasses the flops.
  assign rst_n = test_mode ? arst_n : held;

endmodule
