// Pair of flops, one without reset, that shows whether the conversion keeps unknown start values.
module x_probe (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic free_q,
  output logic reset_q
);

  always_ff @(posedge clk) begin
    free_q <= free_q ^ d;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_q <= 1'b0;
    end else begin
      reset_q <= reset_q ^ d;
    end
  end

endmodule
