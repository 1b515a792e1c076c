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
  input  logic        resync_decided,  // entries held at the resync are given up
  input  logic        loop_pop,        // the loop takes the head

  output logic        head_loop,       // head is a landed media claim for the loop
  output logic [6:0]  head_slot,
  output logic [15:0] head_seq,
  output logic        next_loop,       // next cycle's head is likely a landed media claim
  output logic [15:0] next_seq,
  output logic        drop_valid,      // head leaves and its slot is freed
  output logic        drop_fec,
  output logic [6:0]  drop_slot,
  output logic        fec_land_valid,  // head is an accepted FEC datagram that has landed
  output logic [4:0]  fec_land_slot,
  output logic        claims_waiting   // a media claim still waits for its data
);

  localparam int COUNT_BITS = $clog2(DEPTH + 2);
  localparam int INDEX_BITS = $clog2(DEPTH);

  // RESYNC
  // Local copy of the decision; keep stops synthesis from merging it with the
  // other units' copies.
  logic resync_apply;

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resync_apply <= 1'b0;
    end else begin
      resync_apply <= resync_decided;
    end
  end

  // ENTRIES
  // A ring of entries, so that a push writes one entry and a pop only moves
  // the read index.
  logic [DEPTH-1:0]       valid;
  logic [DEPTH-1:0]       slot_valid;
  logic [DEPTH-1:0]       fec;
  logic [DEPTH-1:0]       keep;
  logic [DEPTH-1:0]       cancelled;
  logic [DEPTH-1:0][6:0]  slot;
  logic [DEPTH-1:0][15:0] seq;
  logic [INDEX_BITS-1:0]  read_index;
  logic [INDEX_BITS-1:0]  write_index;
  logic [INDEX_BITS-1:0]  second_index;
  logic [COUNT_BITS-1:0]  landed_count;  // landings not yet matched to a popped entry
  logic [COUNT_BITS-1:0]  landed_count_next;
  logic                   pop;
  logic                   entry_clk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      ((push) | ~rst_n),
    .test_enable (scan_en),
    .gclk        (entry_clk)
  );

  always_ff @(posedge entry_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= '0;
      fec        <= '0;
      keep       <= '0;
      slot       <= '0;
      seq        <= '0;
    end else begin
      for (int entry = 0; entry < DEPTH; entry++) begin
        if (write_index == INDEX_BITS'(entry)) begin
          slot_valid[entry] <= push_slot_valid;
          fec[entry]        <= push_fec;
          keep[entry]       <= push_keep;
          slot[entry]       <= push_slot;
          seq[entry]        <= push_seq;
        end
      end
    end
  end

  assign landed_count_next = landed_count + COUNT_BITS'(landed) - COUNT_BITS'(pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid        <= '0;
      cancelled    <= '0;
      read_index   <= '0;
      write_index  <= '0;
      landed_count <= '0;
    end else begin
      for (int entry = 0; entry < DEPTH; entry++) begin
        if (push && write_index == INDEX_BITS'(entry)) begin
          valid[entry]     <= 1'b1;
          cancelled[entry] <= 1'b0;
        end else begin
          if (pop && read_index == INDEX_BITS'(entry)) begin
            valid[entry] <= 1'b0;
          end
          if (resync_apply) begin
            cancelled[entry] <= 1'b1;
          end
        end
      end
      if (push) begin
        write_index <= write_index + INDEX_BITS'(1);
      end
      if (pop) begin
        read_index <= read_index + INDEX_BITS'(1);
      end
      landed_count <= landed_count_next;
    end
  end

  // HEAD
  // Heads that need no loop operation leave at once. An accepted FEC datagram
  // becomes visible to recovery, anything else gives its slot back. In a
  // resync cycle the FEC table is cleared, so an accepted head is dropped too.
  logic head_ready;
  logic head_claim;
  logic head_direct;

  assign head_ready  = valid[read_index] & (landed_count != '0);
  assign head_claim  = slot_valid[read_index] & ~fec[read_index] & keep[read_index] & ~cancelled[read_index];
  assign head_loop   = head_ready & head_claim;
  assign head_direct = head_ready & ~head_claim;
  assign head_slot   = slot[read_index];
  assign head_seq    = seq[read_index];

  assign fec_land_valid = head_direct & slot_valid[read_index] & fec[read_index] & keep[read_index]
                          & ~cancelled[read_index] & ~resync_apply;
  assign fec_land_slot  = slot[read_index][4:0];
  assign drop_valid     = head_direct & slot_valid[read_index] & ~fec_land_valid;
  assign drop_fec       = fec[read_index];
  assign drop_slot      = slot[read_index];

  assign pop = head_direct | loop_pop;

  // The look-ahead leaves out this cycle's push and cancel, which come late in
  // the cycle. The merge checks the head again before it takes it.
  logic after_pop;

  assign second_index = read_index + INDEX_BITS'(1);
  assign after_pop    = pop ? valid[second_index] & slot_valid[second_index] & ~fec[second_index]
                              & keep[second_index] & ~cancelled[second_index]
                            : valid[read_index] & head_claim;
  assign next_loop    = after_pop & (landed_count_next != '0);
  assign next_seq     = pop ? seq[second_index] : seq[read_index];

  assign claims_waiting = |(valid & slot_valid & ~fec & keep & ~cancelled);

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_n) !(push && valid[write_index] && !(pop && read_index == write_index)));
  assert property (@(posedge clk) disable iff (!rst_n) !loop_pop || head_loop);
  assert property (@(posedge clk) disable iff (!rst_n) landed_count <= COUNT_BITS'(DEPTH + 1));
  assert property (@(posedge clk) disable iff (!rst_n) !(push && resync_apply));

endmodule
