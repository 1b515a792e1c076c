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
  output logic                     rw_grant,       // room for a write in the next cycle

  input  logic [READERS-1:0]       rd_valid,
  input  logic [READERS-1:0]       rd_fec,
  input  logic [READERS-1:0][6:0]  rd_slot,
  input  logic [READERS-1:0][7:0]  rd_word,
  output logic [READERS-1:0]       ret_valid,
  output logic [READERS-1:0]       ret_miss,
  output logic [READERS-1:0][63:0] ret_data
);

  localparam int BANKS          = iprx_pkg::MEDIA_BANKS + iprx_pkg::FEC_BANKS;
  localparam int RECOVERY_DEPTH = 4;   // accepted recovery writes, input register included

  typedef struct packed {
    logic        mark;
    logic        data_valid;
    logic [8:0]  bank;
    logic [10:0] row;
    logic [63:0] data;
  } path_entry_t;

  typedef struct packed {
    logic [8:0]  bank;
    logic [10:0] row;
    logic [63:0] data;
  } write_entry_t;

  // PATH QUEUES
  // Each path entry is registered at the port, mapped to its bank and row,
  // and queued. Both queues sit together, and each works out its own pop
  // from the two head registers exactly as the banks grant them.
  path_entry_t [1:0]       path_entry;
  path_entry_t [1:0]       head;
  logic [1:0]              head_valid;
  logic [1:0][3:0]         level;
  logic [1:0][3:0]         level_next;
  logic [1:0]              push;
  logic [1:0]              pop;
  logic [1:0][BANKS-1:0]   head_request;
  logic                    head_collide;
  logic                    b_first;
  logic [1:0][10:0]        head_row;
  logic [1:0][63:0]        head_data;

  for (genvar p = 0; p < 2; p++) begin : g_path
    logic        in_gclk;
    logic        in_valid;
    logic        in_mark;
    logic        in_fec;
    logic [6:0]  in_slot;
    logic [7:0]  in_word;
    logic [63:0] in_data;
    logic [8:0]  bank;
    logic [10:0] row;

    // INPUT REGISTER
    clock_gate u_in_gate (
      .clk         (clk),
      .enable      ((pw_valid[p] | pw_mark[p]) | ~rst_n),
      .test_enable (scan_en),
      .gclk        (in_gclk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        push[p] <= 1'b0;
      else
        push[p] <= pw_valid[p] | pw_mark[p];
    end

    always_ff @(posedge in_gclk or negedge rst_n) begin
      if (!rst_n) begin
        in_valid <= 1'b0;
        in_mark  <= 1'b0;
        in_fec   <= 1'b0;
        in_slot  <= '0;
        in_word  <= '0;
        in_data  <= '0;
      end else begin
        in_valid <= pw_valid[p];
        in_mark  <= pw_mark[p];
        in_fec   <= pw_fec[p];
        in_slot  <= pw_slot[p];
        in_word  <= pw_word[p];
        in_data  <= pw_data[p];
      end
    end

    store_map u_map (
      .fec  (in_fec),
      .slot (in_slot),
      .word (in_word),
      .bank (bank),
      .row  (row)
    );

    assign path_entry[p].mark       = in_mark;
    assign path_entry[p].data_valid = in_valid;
    assign path_entry[p].bank       = bank & {9{in_valid}};
    assign path_entry[p].row        = row;
    assign path_entry[p].data       = in_data;

    store_fifo #(
      .WIDTH ($bits(path_entry_t)),
      .DEPTH (8)
    ) u_fifo (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .push       (push[p]),
      .push_entry (path_entry[p]),
      .pop        (pop[p]),
      .head_valid (head_valid[p]),
      .head       (head[p]),
      .level      (level[p]),
      .level_next (level_next[p])
    );

    assign head_request[p] = {BANKS{head_valid[p]}} & head[p].bank;
    assign head_row[p]     = head[p].row;
    assign head_data[p]    = head[p].data;
  end

  // A head without data retires at once. Of two heads for one bank the path
  // with more entries waiting goes first, A on a tie.
  assign head_collide = |(head_request[0] & head_request[1]);
  assign pop[0]       = head_valid[0] & ~(head_collide & b_first);
  assign pop[1]       = head_valid[1] & ~(head_collide & ~b_first);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      b_first <= 1'b0;
    else
      b_first <= level_next[1] > level_next[0];
  end

  // MARKS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      pw_mark_done <= '0;
    else
      pw_mark_done <= pop & {head[1].mark, head[0].mark};
  end

  // RECOVERY WRITE QUEUE
  // rw_grant promises room for a write in the next cycle. It counts the
  // write that the last grant may still bring, so the queue never fills.
  logic                  write_in_gclk;
  logic                  write_push;
  logic [6:0]            write_in_slot;
  logic [7:0]            write_in_word;
  logic [63:0]           write_in_data;
  logic [8:0]            write_in_bank;
  logic [10:0]           write_in_row;
  write_entry_t          write_entry;
  write_entry_t          write_head;
  logic                  write_head_valid;
  logic [3:0]            write_level;
  logic [3:0]            write_level_next;
  logic                  write_pop;
  logic [BANKS-1:0]      write_request;
  logic [2:0]            write_count;
  logic [2:0]            write_count_next;

  clock_gate u_write_in_gate (
    .clk         (clk),
    .enable      ((rw_valid) | ~rst_n),
    .test_enable (scan_en),
    .gclk        (write_in_gclk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      write_push <= 1'b0;
    else
      write_push <= rw_valid;
  end

  always_ff @(posedge write_in_gclk or negedge rst_n) begin
    if (!rst_n) begin
      write_in_slot <= '0;
      write_in_word <= '0;
      write_in_data <= '0;
    end else begin
      write_in_slot <= rw_slot;
      write_in_word <= rw_word;
      write_in_data <= rw_data;
    end
  end

  store_map u_write_map (
    .fec  (1'b0),
    .slot (write_in_slot),
    .word (write_in_word),
    .bank (write_in_bank),
    .row  (write_in_row)
  );

  assign write_entry.bank = write_in_bank;
  assign write_entry.row  = write_in_row;
  assign write_entry.data = write_in_data;

  store_fifo #(
    .WIDTH ($bits(write_entry_t)),
    .DEPTH (RECOVERY_DEPTH)
  ) u_write_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (write_push),
    .push_entry (write_entry),
    .pop        (write_pop),
    .head_valid (write_head_valid),
    .head       (write_head),
    .level      (write_level),
    .level_next (write_level_next)
  );

  assign write_request    = {BANKS{write_head_valid}} & write_head.bank;
  assign write_pop        = write_head_valid & ~(|(write_request & (head_request[0] | head_request[1])));
  assign write_count_next = write_count + {2'd0, rw_valid} - {2'd0, write_pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_count <= '0;
      rw_grant    <= 1'b0;
    end else begin
      write_count <= write_count_next;
      rw_grant    <= (write_count_next + {2'd0, rw_grant}) < 3'(RECOVERY_DEPTH);
    end
  end

  // READ REQUESTS
  logic [READERS-1:0][8:0]  read_bank;
  logic [READERS-1:0][10:0] read_row;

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
  logic [BANKS-1:0][READERS-1:0] bank_read_taken;
  logic [BANKS-1:0][63:0]        bank_dout;

  for (genvar k = 0; k < BANKS; k++) begin : g_bank
    logic [READERS-1:0] read_request;

    for (genvar i = 0; i < READERS; i++) begin : g_request
      assign read_request[i] = rd_valid[i] & read_bank[i][k];
    end

    store_bank #(
      .READERS (READERS)
    ) u_bank (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .path_request  ({head_request[1][k], head_request[0][k]}),
      .path_b_first  (b_first),
      .path_row      (head_row),
      .path_data     (head_data),
      .path_grant    (bank_path_grant[k]),
      .write_request (write_request[k]),
      .write_row     (write_head.row),
      .write_data    (write_head.data),
      .write_grant   (bank_write_grant[k]),
      .read_request  (read_request),
      .read_row      (read_row),
      .read_taken    (bank_read_taken[k]),
      .dout          (bank_dout[k])
    );
  end

  // READ PIPELINE
  logic [2:0][READERS-1:0] stage_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      stage_valid <= '0;
    else
      stage_valid <= {stage_valid[1:0], rd_valid};
  end

  // RETURN REGISTERS
  for (genvar i = 0; i < READERS; i++) begin : g_return
    logic [BANKS-1:0] taken;
    logic [63:0]      return_word;
    logic             return_gclk;
    logic [63:0]      return_data;

    always_comb begin
      return_word = '0;
      for (int k = 0; k < BANKS; k++) begin
        taken[k]    = bank_read_taken[k][i];
        return_word = return_word | ({64{taken[k]}} & bank_dout[k]);
      end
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
        ret_miss[i]  <= stage_valid[2][i] & ~(|taken);
      end
    end

    // Two banks must never drive one return register
    one_return: assert property (@(posedge clk) disable iff (!rst_n) (taken & (taken - 1'b1)) == '0);
    taken_valid: assert property (@(posedge clk) disable iff (!rst_n) !(|taken) || stage_valid[2][i]);
  end

  // CHECKS
  logic [1:0][BANKS-1:0] path_grant_bank;

  always_comb begin
    for (int p = 0; p < 2; p++)
      for (int k = 0; k < BANKS; k++)
        path_grant_bank[p][k] = bank_path_grant[k][p];
  end

  fuller_first: assert property (@(posedge clk) disable iff (!rst_n) b_first == (level[1] > level[0]));

  // The banks and the queues must agree on every write grant
  grant_a: assert property (@(posedge clk) disable iff (!rst_n) (|path_grant_bank[0]) == (pop[0] & head[0].data_valid));
  grant_b: assert property (@(posedge clk) disable iff (!rst_n) (|path_grant_bank[1]) == (pop[1] & head[1].data_valid));
  one_grant_a: assert property (@(posedge clk) disable iff (!rst_n) (path_grant_bank[0] & (path_grant_bank[0] - 1'b1)) == '0);
  one_grant_b: assert property (@(posedge clk) disable iff (!rst_n) (path_grant_bank[1] & (path_grant_bank[1] - 1'b1)) == '0);
  grant_write: assert property (@(posedge clk) disable iff (!rst_n) (|bank_write_grant) == write_pop);

  // A recovery write without a grant would show here as an overflow
  write_room: assert property (@(posedge clk) disable iff (!rst_n) write_count <= 3'(RECOVERY_DEPTH));
  write_level_room: assert property (@(posedge clk) disable iff (!rst_n) write_level_next <= 4'(RECOVERY_DEPTH));
  write_count_match: assert property (@(posedge clk) disable iff (!rst_n) {1'b0, write_count} == {3'd0, write_push} + write_level);

endmodule
