// Slot store: six media and three FEC SRAM banks shared by the path writes, the recovery write and the readers.
module store #(
  parameter int READERS = 3
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic [1:0]               pw_valid,
  input  logic [1:0]               pw_mark,
  input  logic [1:0]               pw_fec,
  input  logic [1:0][6:0]          pw_slot,
  input  logic [1:0][7:0]          pw_word,
  input  logic [1:0][63:0]         pw_data,
  output logic [1:0]               pw_mark_done,

  input  logic                     rw_valid,
  input  logic [6:0]               rw_slot,
  input  logic [7:0]               rw_word,
  input  logic [63:0]              rw_data,
  output logic                     rw_grant,

  input  logic [READERS-1:0]       rd_valid,
  input  logic [READERS-1:0]       rd_fec,
  input  logic [READERS-1:0][6:0]  rd_slot,
  input  logic [READERS-1:0][7:0]  rd_word,
  output logic [READERS-1:0]       ret_valid,
  output logic [READERS-1:0]       ret_miss,
  output logic [READERS-1:0][63:0] ret_data
);

  localparam int BANKS = iprx_pkg::MEDIA_BANKS + iprx_pkg::FEC_BANKS;

  typedef struct packed {
    logic        mark;
    logic        data_valid;
    logic [8:0]  bank;
    logic [10:0] row;
    logic [63:0] data;
  } write_entry_t;

  // PATH QUEUES
  // Bank and row are worked out before an entry is queued, so a queue head
  // requests its bank straight from flops.
  write_entry_t [1:0]       path_entry;
  write_entry_t [1:0]       head;
  logic [1:0]               head_valid;
  logic [1:0][3:0]          level;
  logic [1:0]               push;
  logic [1:0]               pop;
  logic [1:0][BANKS-1:0]    head_request;
  logic [1:0]               path_granted;
  logic                     path_b_first;
  logic [1:0][10:0]         head_row;
  logic [1:0][63:0]         head_data;

  for (genvar p = 0; p < 2; p++) begin : g_path
    logic [8:0]  bank;
    logic [10:0] row;

    store_map u_map (
      .fec  (pw_fec[p]),
      .slot (pw_slot[p]),
      .word (pw_word[p]),
      .bank (bank),
      .row  (row)
    );

    assign path_entry[p].mark       = pw_mark[p];
    assign path_entry[p].data_valid = pw_valid[p];
    assign path_entry[p].bank       = bank;
    assign path_entry[p].row        = row;
    assign path_entry[p].data       = pw_data[p];
    assign push[p]                  = pw_valid[p] | pw_mark[p];

    store_fifo #(
      .WIDTH ($bits(write_entry_t))
    ) u_fifo (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .push       (push[p]),
      .push_entry (path_entry[p]),
      .pop        (pop[p]),
      .head_valid (head_valid[p]),
      .head       (head[p]),
      .level      (level[p])
    );

    assign head_request[p] = {BANKS{head_valid[p] & head[p].data_valid}} & head[p].bank;
    assign head_row[p]     = head[p].row;
    assign head_data[p]    = head[p].data;

    // A head without data retires at once
    assign pop[p] = head_valid[p] & (~head[p].data_valid | path_granted[p]);
  end

  assign path_b_first = level[1] > level[0];

  // MARKS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      pw_mark_done <= '0;
    else
      pw_mark_done <= pop & {head[1].mark, head[0].mark};
  end

  // REQUEST MAPPING
  logic [8:0]                    write_bank;
  logic [10:0]                   write_row;
  logic [READERS-1:0][8:0]       read_bank;
  logic [READERS-1:0][10:0]      read_row;

  store_map u_write_map (
    .fec  (1'b0),
    .slot (rw_slot),
    .word (rw_word),
    .bank (write_bank),
    .row  (write_row)
  );

  for (genvar i = 0; i < READERS; i++) begin : g_read_map
    store_map u_map (
      .fec  (rd_fec[i]),
      .slot (rd_slot[i]),
      .word (rd_word[i]),
      .bank (read_bank[i]),
      .row  (read_row[i])
    );
  end

  // BANKS
  logic [BANKS-1:0][1:0]         bank_path_grant;
  logic [BANKS-1:0]              bank_write_grant;
  logic [BANKS-1:0][READERS-1:0] bank_read_grant;
  logic [BANKS-1:0][63:0]        bank_dout;

  for (genvar k = 0; k < BANKS; k++) begin : g_bank
    logic [1:0]         path_request;
    logic [READERS-1:0] read_request;

    assign path_request = {head_request[1][k], head_request[0][k]};

    for (genvar i = 0; i < READERS; i++) begin : g_request
      assign read_request[i] = rd_valid[i] & read_bank[i][k];
    end

    store_bank #(
      .READERS (READERS)
    ) u_bank (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .path_request  (path_request),
      .path_b_first  (path_b_first),
      .path_row      (head_row),
      .path_data     (head_data),
      .path_grant    (bank_path_grant[k]),
      .write_request (rw_valid & write_bank[k]),
      .write_row     (write_row),
      .write_data    (rw_data),
      .write_grant   (bank_write_grant[k]),
      .read_request  (read_request),
      .read_row      (read_row),
      .read_grant    (bank_read_grant[k]),
      .dout          (bank_dout[k])
    );
  end

  logic [1:0][BANKS-1:0] path_grant_bank;

  always_comb begin
    for (int p = 0; p < 2; p++)
      for (int k = 0; k < BANKS; k++)
        path_grant_bank[p][k] = bank_path_grant[k][p];
  end

  assign path_granted[0] = |path_grant_bank[0];
  assign path_granted[1] = |path_grant_bank[1];

  assign rw_grant = |bank_write_grant;

  // READ PIPELINE
  // Each stage carries the request and the one-hot bank that granted it (all
  // zero for a refused read) down to the return register.
  logic [READERS-1:0][BANKS-1:0] read_select;
  logic [2:0][READERS-1:0]       stage_valid;
  logic [2:0][READERS-1:0][BANKS-1:0] stage_select;

  always_comb begin
    for (int i = 0; i < READERS; i++)
      for (int k = 0; k < BANKS; k++)
        read_select[i][k] = bank_read_grant[k][i];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid  <= '0;
      stage_select <= '0;
    end else begin
      stage_valid[0]  <= rd_valid;
      stage_select[0] <= read_select;
      stage_valid[1]  <= stage_valid[0];
      stage_select[1] <= stage_select[0];
      stage_valid[2]  <= stage_valid[1];
      stage_select[2] <= stage_select[1];
    end
  end

  // RETURN REGISTERS
  for (genvar i = 0; i < READERS; i++) begin : g_return
    logic [63:0] return_word;
    logic        return_gclk;
    logic [63:0] return_data;

    always_comb begin
      return_word = '0;
      for (int k = 0; k < BANKS; k++)
        return_word = return_word | ({64{stage_select[2][i][k]}} & bank_dout[k]);
    end

    clock_gate u_gate (
      .clk         (clk),
      .enable      ((stage_valid[2][i]) | ~rst_n),
      .test_enable (scan_en),
      .gclk        (return_gclk)
    );

    always_ff @(posedge return_gclk or negedge rst_n) begin
      if (!rst_n)
        return_data <= '0;
      else
        return_data <= return_word;
    end

    assign ret_data[i] = return_data;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        ret_valid[i] <= 1'b0;
        ret_miss[i]  <= 1'b0;
      end else begin
        ret_valid[i] <= stage_valid[2][i];
        ret_miss[i]  <= stage_valid[2][i] & ~(|stage_select[2][i]);
      end
    end

    // Two banks must never drive one return register
    one_return: assert property (@(posedge clk) disable iff (!rst_n) (stage_select[2][i] & (stage_select[2][i] - 1'b1)) == '0);
  end

  // CHECKS
  one_grant_a: assert property (@(posedge clk) disable iff (!rst_n) (path_grant_bank[0] & (path_grant_bank[0] - 1'b1)) == '0);
  one_grant_b: assert property (@(posedge clk) disable iff (!rst_n) (path_grant_bank[1] & (path_grant_bank[1] - 1'b1)) == '0);

endmodule
