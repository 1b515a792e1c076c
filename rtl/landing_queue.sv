// Decided records of one path that wait for their data to land in the store.
module landing_queue #(
  parameter int DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        push,
  input  logic        push_slot_valid,
  input  logic        push_fec,
  input  logic        push_keep,       // media claim or FEC accept
  input  logic [6:0]  push_slot,
  input  logic [15:0] push_seq,
  input  logic        landed,          // rec_landed of this path
  input  logic        cancel,          // resync: entries held so far are given up
  input  logic        pop,

  output logic        head_ready,      // head is decided and landed
  output logic        head_slot_valid,
  output logic        head_fec,
  output logic        head_keep,
  output logic        head_cancelled,
  output logic [6:0]  head_slot,
  output logic [15:0] head_seq,
  output logic        next_loop,       // next cycle's head is likely a landed media claim
  output logic [15:0] next_seq,
  output logic        claims_waiting   // a media claim still waits for its data
);

  localparam int COUNT_BITS = $clog2(DEPTH + 2);

  // ENTRIES
  logic [DEPTH-1:0]       valid;
  logic [DEPTH-1:0]       slot_valid;
  logic [DEPTH-1:0]       fec;
  logic [DEPTH-1:0]       keep;
  logic [DEPTH-1:0]       cancelled;
  logic [DEPTH-1:0][6:0]  slot;
  logic [DEPTH-1:0][15:0] seq;
  logic [COUNT_BITS-1:0]  landed_count;  // landings not yet matched to a popped entry

  logic [DEPTH-1:0]       valid_next;
  logic [DEPTH-1:0]       slot_valid_next;
  logic [DEPTH-1:0]       fec_next;
  logic [DEPTH-1:0]       keep_next;
  logic [DEPTH-1:0]       cancelled_next;
  logic [DEPTH-1:0][6:0]  slot_next;
  logic [DEPTH-1:0][15:0] seq_next;
  logic [COUNT_BITS-1:0]  landed_count_next;

  always_comb begin
    logic placed;

    valid_next      = valid;
    slot_valid_next = slot_valid;
    fec_next        = fec;
    keep_next       = keep;
    cancelled_next  = cancelled;
    slot_next       = slot;
    seq_next        = seq;

    if (pop) begin
      for (int entry = 0; entry < DEPTH - 1; entry++) begin
        valid_next[entry]      = valid[entry + 1];
        slot_valid_next[entry] = slot_valid[entry + 1];
        fec_next[entry]        = fec[entry + 1];
        keep_next[entry]       = keep[entry + 1];
        cancelled_next[entry]  = cancelled[entry + 1];
        slot_next[entry]       = slot[entry + 1];
        seq_next[entry]        = seq[entry + 1];
      end
      valid_next[DEPTH - 1] = 1'b0;
    end

    if (cancel) begin
      cancelled_next = '1;
    end

    placed = 1'b0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (push && !placed && !valid_next[entry]) begin
        valid_next[entry]      = 1'b1;
        slot_valid_next[entry] = push_slot_valid;
        fec_next[entry]        = push_fec;
        keep_next[entry]       = push_keep;
        cancelled_next[entry]  = 1'b0;
        slot_next[entry]       = push_slot;
        seq_next[entry]        = push_seq;
        placed                 = 1'b1;
      end
    end

    landed_count_next = landed_count + COUNT_BITS'(landed) - COUNT_BITS'(pop);
  end

  // Entry data only moves on a push, pop or cancel.
  logic entry_clk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      ((push | pop | cancel) | ~rst_n),
    .test_enable (scan_en),
    .gclk        (entry_clk)
  );

  always_ff @(posedge entry_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= '0;
      fec        <= '0;
      keep       <= '0;
      cancelled  <= '0;
      slot       <= '0;
      seq        <= '0;
    end else begin
      slot_valid <= slot_valid_next;
      fec        <= fec_next;
      keep       <= keep_next;
      cancelled  <= cancelled_next;
      slot       <= slot_next;
      seq        <= seq_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid        <= '0;
      landed_count <= '0;
    end else begin
      valid        <= valid_next;
      landed_count <= landed_count_next;
    end
  end

  // HEAD
  assign head_ready      = valid[0] & (landed_count != '0);
  assign head_slot_valid = slot_valid[0];
  assign head_fec        = fec[0];
  assign head_keep       = keep[0];
  assign head_cancelled  = cancelled[0];
  assign head_slot       = slot[0];
  assign head_seq        = seq[0];

  // The look-ahead leaves out this cycle's push and cancel, which come late in
  // the cycle. The merge checks the head again before it takes it.
  logic after_pop;

  assign after_pop = pop ? valid[1] & slot_valid[1] & ~fec[1] & keep[1] & ~cancelled[1]
                         : valid[0] & slot_valid[0] & ~fec[0] & keep[0] & ~cancelled[0];
  assign next_loop = after_pop & (landed_count_next != '0);
  assign next_seq  = pop ? seq[1] : seq[0];

  assign claims_waiting = |(valid & slot_valid & ~fec & keep & ~cancelled);

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_n) !(push && valid[DEPTH - 1] && !pop));
  assert property (@(posedge clk) disable iff (!rst_n) !pop || head_ready);
  assert property (@(posedge clk) disable iff (!rst_n) landed_count <= COUNT_BITS'(DEPTH + 1));

endmodule
