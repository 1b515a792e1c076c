// One store bank: arbiter, SRAM pin registers, the 2048x64 macro and its output register.
module store_bank #(
  parameter int READERS = 3
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic [1:0]               path_request,   // registered queue heads
  input  logic                     path_b_first,   // path B holds more entries than A
  input  logic [1:0][10:0]         path_row,
  input  logic [1:0][63:0]         path_data,
  output logic [1:0]               path_grant,

  input  logic                     write_request,  // registered recovery queue head
  input  logic [10:0]              write_row,
  input  logic [63:0]              write_data,
  output logic                     write_grant,

  input  logic [READERS-1:0]       read_request,
  input  logic [READERS-1:0][10:0] read_row,

  output logic [READERS-1:0]       read_taken,     // dout belongs to this reader
  output logic [63:0]              dout
);

  logic               path_busy;
  logic               read_open;
  logic [READERS-1:0] read_grant;
  logic [READERS-1:0] read_mask;       // readers after the last one served
  logic [READERS-1:0] read_upper;
  logic [READERS-1:0] read_pick;
  logic [READERS-1:0] read_before;
  logic [READERS-1:0] grant_before;
  logic               access;
  logic               store_write;
  logic [10:0]        row;
  logic [63:0]        data;

  logic               pin_gclk;
  logic               data_gclk;
  logic               capture_gclk;
  logic               pin_enable;
  logic               pin_write;
  logic [10:0]        pin_row;
  logic [63:0]        pin_data;
  logic               read_done;
  logic [63:0]        sram_rdata;

  // ARBITER
  // The queue heads and the recovery head are flops, and the queues work out
  // the same write grants for their own pops, so no grant travels back.
  assign path_grant[0] = path_request[0] & ~(path_request[1] & path_b_first);
  assign path_grant[1] = path_request[1] & ~(path_request[0] & ~path_b_first);
  assign path_busy     = |path_request;
  assign write_grant   = write_request & ~path_busy;
  assign read_open     = ~path_busy & ~write_request;

  assign read_upper = read_request & read_mask;
  assign read_pick  = (|read_upper) ? read_upper : read_request;

  always_comb begin
    read_before = '0;
    for (int i = 1; i < READERS; i++)
      read_before[i] = read_before[i-1] | read_pick[i-1];
  end

  assign read_grant = read_pick & ~read_before & {READERS{read_open}};

  always_comb begin
    grant_before = '0;
    for (int i = 1; i < READERS; i++)
      grant_before[i] = grant_before[i-1] | read_grant[i-1];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      read_mask <= '1;
    else if (|read_grant)
      read_mask <= grant_before;
  end

  // ACCESS SELECT
  assign access      = path_busy | write_request | (|read_request);
  assign store_write = path_busy | write_request;

  always_comb begin
    row = ({11{path_grant[0]}} & path_row[0])
        | ({11{path_grant[1]}} & path_row[1])
        | ({11{write_grant}} & write_row);
    for (int i = 0; i < READERS; i++)
      row = row | ({11{read_grant[i]}} & read_row[i]);
  end

  assign data = path_grant[0] ? path_data[0] : (path_grant[1] ? path_data[1] : write_data);

  // PIN REGISTERS
  clock_gate u_pin_gate (
    .clk         (clk),
    .enable      ((access) | ~rst_n),
    .test_enable (scan_en),
    .gclk        (pin_gclk)
  );

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      ((store_write) | ~rst_n),
    .test_enable (scan_en),
    .gclk        (data_gclk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      pin_enable <= 1'b0;
    else
      pin_enable <= access;
  end

  always_ff @(posedge pin_gclk or negedge rst_n) begin
    if (!rst_n) begin
      pin_write <= 1'b0;
      pin_row   <= '0;
    end else begin
      pin_write <= store_write;
      pin_row   <= row;
    end
  end

  always_ff @(posedge data_gclk or negedge rst_n) begin
    if (!rst_n)
      pin_data <= '0;
    else
      pin_data <= data;
  end

  // SRAM
  sram_2048x64 u_sram (
    .clk    (clk),
    .enable (pin_enable),
    .write  (pin_write),
    .addr   (pin_row),
    .wdata  (pin_data),
    .rdata  (sram_rdata)
  );

  // OUTPUT REGISTER
  // Nothing may sit between the macro output and this register, because the
  // clock-to-output of the macro takes most of the period. It is placed beside
  // the macro and clocked only in the cycle after a read.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      read_done <= 1'b0;
    else
      read_done <= pin_enable & ~pin_write;
  end

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      ((read_done) | ~rst_n),
    .test_enable (scan_en),
    .gclk        (capture_gclk)
  );

  always_ff @(posedge capture_gclk or negedge rst_n) begin
    if (!rst_n)
      dout <= '0;
    else
      dout <= sram_rdata;
  end

  // READ OWNER
  // The granted reader follows its word down to the output register.
  logic [2:0][READERS-1:0] owner;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      owner <= '0;
    else
      owner <= {owner[1:0], read_grant};
  end

  assign read_taken = owner[2];

  // CHECKS
  logic [READERS+2:0] grants;

  assign grants = {path_grant, write_grant, read_grant};

  one_grant: assert property (@(posedge clk) disable iff (!rst_n) (grants & (grants - 1'b1)) == '0);

endmodule
