// Eight-entry write queue of one receive path.
module store_fifo #(
  parameter int WIDTH = 86
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_entry,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head,
  output logic [3:0]       level
);

  localparam int DEPTH = 8;

  logic [2:0]                  write_pointer;
  logic [2:0]                  read_pointer;
  logic [DEPTH-1:0]            entry_load;
  logic [DEPTH-1:0]            entry_gclk;
  logic [DEPTH-1:0][WIDTH-1:0] entry;

  // STORAGE
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    assign entry_load[i] = push & (write_pointer == 3'(i));

    clock_gate u_gate (
      .clk         (clk),
      .enable      ((entry_load[i]) | ~rst_n),
      .test_enable (scan_en),
      .gclk        (entry_gclk[i])
    );

    logic [WIDTH-1:0] value;

    always_ff @(posedge entry_gclk[i] or negedge rst_n) begin
      if (!rst_n)
        value <= '0;
      else
        value <= push_entry;
    end

    assign entry[i] = value;
  end

  assign head       = entry[read_pointer];
  assign head_valid = level != 4'd0;

  // POINTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      level         <= '0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 3'd1;
      if (pop)
        read_pointer <= read_pointer + 3'd1;
      if (push && !pop)
        level <= level + 4'd1;
      else if (pop && !push)
        level <= level - 4'd1;
    end
  end

  // CHECKS
  no_overflow: assert property (@(posedge clk) disable iff (!rst_n) !(push && !pop && level == 4'(DEPTH)));
  no_underflow: assert property (@(posedge clk) disable iff (!rst_n) !(pop && !head_valid));

endmodule
