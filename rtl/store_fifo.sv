// Write queue with its oldest entry held in a head register.
module store_fifo #(
  parameter int WIDTH = 86,
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_entry,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head,
  output logic [3:0]       level,        // entries held, head included
  output logic [3:0]       level_next
);

  localparam int SPARE = DEPTH - 1;      // entries behind the head

  logic                        head_load;
  logic                        from_spare;
  logic                        bypass;
  logic                        spare_write;
  logic [SPARE-1:0]            write_select;
  logic [SPARE-1:0]            read_select;
  logic [SPARE-1:0]            entry_gclk;
  logic [SPARE-1:0][WIDTH-1:0] entry;
  logic [WIDTH-1:0]            spare_head;
  logic                        head_gclk;

  // The head is empty exactly when the queue is, so the spare entries are
  // in use only while the level is above one.
  assign head_load   = pop | ~head_valid;
  assign from_spare  = head_load & (level > 4'd1);
  assign bypass      = head_load & (level <= 4'd1) & push;
  assign spare_write = push & ~bypass;
  assign level_next  = level + {3'd0, push} - {3'd0, pop};

  // SPARE ENTRIES
  for (genvar i = 0; i < SPARE; i++) begin : g_entry
    logic [WIDTH-1:0] value;

    clock_gate u_gate (
      .clk         (clk),
      .enable      ((spare_write & write_select[i]) | ~rst_n),
      .test_enable (scan_en),
      .gclk        (entry_gclk[i])
    );

    always_ff @(posedge entry_gclk[i] or negedge rst_n) begin
      if (!rst_n)
        value <= '0;
      else
        value <= push_entry;
    end

    assign entry[i] = value;
  end

  always_comb begin
    spare_head = '0;
    for (int i = 0; i < SPARE; i++)
      spare_head = spare_head | ({WIDTH{read_select[i]}} & entry[i]);
  end

  // HEAD
  clock_gate u_head_gate (
    .clk         (clk),
    .enable      ((from_spare | bypass) | ~rst_n),
    .test_enable (scan_en),
    .gclk        (head_gclk)
  );

  always_ff @(posedge head_gclk or negedge rst_n) begin
    if (!rst_n)
      head <= '0;
    else
      head <= from_spare ? spare_head : push_entry;
  end

  // POINTERS
  // One-hot pointers rotate over any depth and select without a decoder.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_select <= SPARE'(1);
      read_select  <= SPARE'(1);
      level        <= '0;
      head_valid   <= 1'b0;
    end else begin
      if (spare_write)
        write_select <= {write_select[SPARE-2:0], write_select[SPARE-1]};
      if (from_spare)
        read_select <= {read_select[SPARE-2:0], read_select[SPARE-1]};
      level      <= level_next;
      head_valid <= level_next != 4'd0;
    end
  end

  // CHECKS
  no_overflow: assert property (@(posedge clk) disable iff (!rst_n) !(push && !pop && level == 4'(DEPTH)));
  no_underflow: assert property (@(posedge clk) disable iff (!rst_n) !(pop && !head_valid));
  head_held: assert property (@(posedge clk) disable iff (!rst_n) head_valid == (level != 4'd0));

endmodule
