// Gray-coded multi-bit synchronizer that returns the binary value in the receiving domain.
module gray_sync #(
  parameter int WIDTH = 10
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] gray,     // flop output in the sending domain, one bit changes at a time
  output logic [WIDTH-1:0] binary
);

  logic [WIDTH-1:0] gray_sync_q;
  logic [WIDTH-1:0] binary_next;

  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    sync_bit u_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (gray[i]),
      .q     (gray_sync_q[i])
    );
  end

  // Suffix XOR in log2(WIDTH) levels rather than one long chain.
  always_comb begin
    binary_next = gray_sync_q;
    for (int shift = 1; shift < WIDTH; shift = shift * 2) begin
      binary_next = binary_next ^ (binary_next >> shift);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      binary <= '0;
    end else begin
      binary <= binary_next;
    end
  end

endmodule
