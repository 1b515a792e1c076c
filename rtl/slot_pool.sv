// Free, landing, held, bound and played store slots for media and FEC.
module slot_pool (
  input  logic              clk,
  input  logic              rst_n,

  input  logic [1:0]        rec_valid,
  input  logic [1:0]        rec_fec,

  input  logic [1:0]        drop_valid,          // held slot whose record was not kept
  input  logic [1:0]        drop_fec,
  input  logic [1:0][6:0]   drop_slot,
  input  logic [1:0]        fec_land_valid,      // accepted FEC datagram has landed
  input  logic [1:0][4:0]   fec_land_slot,
  input  logic              finish_valid,        // completion taken by the loop
  input  logic              finish_record,       // a received copy, its slot still held
  input  logic              finish_keep,         // packet complete in the window
  input  logic [6:0]        finish_slot,
  input  logic              claim_pop,           // recovery claim granted on claim_slot
  input  logic              resync_decided,
  input  logic              release_valid,
  input  logic [6:0]        release_slot,
  input  logic              retire_valid,
  input  logic [4:0]        retire_slot,
  input  logic [31:0]       fec_bound,           // FEC table entries visible to recovery
  input  logic [67:0]       media_in_use,
  input  logic [31:0]       fec_in_use,

  output logic [1:0]        land_media_valid,
  output logic [1:0][6:0]   land_media_slot,
  output logic [1:0]        land_fec_valid,
  output logic [1:0][4:0]   land_fec_slot,
  output logic              claim_free,          // claim_slot is free
  output logic              claim_block,         // no claim this cycle, the candidate is busy or stale
  output logic [6:0]        claim_slot,
  output logic              media_unbound        // no media slot bound, none about to be
);

  import iprx_pkg::*;

  // DECODERS
  function automatic logic [MEDIA_SLOTS-1:0] media_bit(input logic [6:0] slot);
    for (int index = 0; index < MEDIA_SLOTS; index++) begin
      media_bit[index] = slot == 7'(index);
    end
  endfunction

  function automatic logic [FEC_SLOTS-1:0] fec_bit(input logic [4:0] slot);
    for (int index = 0; index < FEC_SLOTS; index++) begin
      fec_bit[index] = slot == 5'(index);
    end
  endfunction

  // RESYNC
  // A local copy of the decision, so that the clear fans out from here and not
  // from the loop. Keep stops synthesis from merging it with the other units'.
  logic resync_apply;

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resync_apply <= 1'b0;
    end else begin
      resync_apply <= resync_decided;
    end
  end

  // EVENTS
  // Everything the loop and the paths report is registered first and applied
  // to the masks a cycle later, so no mask bit sees the loop's decision logic.
  logic [1:0]      media_record;        // record of this kind, its landing slot is used up
  logic [1:0]      fec_record;
  logic [1:0]      media_arrive;        // the landing slot holds the recorded copy
  logic [1:0]      fec_arrive;
  logic [1:0]      drop_media_q;
  logic [1:0]      drop_fec_q;
  logic [1:0][6:0] drop_slot_q;
  logic [1:0]      fec_land_q;
  logic [1:0][4:0] fec_land_slot_q;
  logic            finish_q;
  logic            finish_record_q;
  logic            finish_keep_q;
  logic [6:0]      finish_slot_q;
  logic            claim_q;
  logic [6:0]      claim_slot_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      media_record    <= '0;
      fec_record      <= '0;
      media_arrive    <= '0;
      fec_arrive      <= '0;
      drop_media_q    <= '0;
      drop_fec_q      <= '0;
      drop_slot_q     <= '0;
      fec_land_q      <= '0;
      fec_land_slot_q <= '0;
      finish_q        <= 1'b0;
      finish_record_q <= 1'b0;
      finish_keep_q   <= 1'b0;
      finish_slot_q   <= '0;
      claim_q         <= 1'b0;
      claim_slot_q    <= '0;
    end else begin
      media_record    <= rec_valid & ~rec_fec;
      fec_record      <= rec_valid & rec_fec;
      media_arrive    <= rec_valid & ~rec_fec & land_media_valid;
      fec_arrive      <= rec_valid & rec_fec & land_fec_valid;
      drop_media_q    <= drop_valid & ~drop_fec;
      drop_fec_q      <= drop_valid & drop_fec;
      drop_slot_q     <= drop_slot;
      fec_land_q      <= fec_land_valid;
      fec_land_slot_q <= fec_land_slot;
      finish_q        <= finish_valid;
      finish_record_q <= finish_record;
      finish_keep_q   <= finish_keep;
      finish_slot_q   <= finish_slot;
      claim_q         <= claim_pop;
      claim_slot_q    <= claim_slot;
    end
  end

  // STATE
  logic [MEDIA_SLOTS-1:0] media_free;
  logic [MEDIA_SLOTS-1:0] media_held;
  logic [MEDIA_SLOTS-1:0] media_played;
  logic [MEDIA_SLOTS-1:0] media_bound;
  logic [FEC_SLOTS-1:0]   fec_free;
  logic [FEC_SLOTS-1:0]   fec_held;
  logic [FEC_SLOTS-1:0]   fec_retired;

  // CANDIDATES
  // The lowest and highest free slots are searched a cycle ahead. A candidate
  // is stale in the cycle after any pop, because the search did not see it.
  // A granted claim is left out of the search while it is applied.
  logic [MEDIA_SLOTS-1:0] media_claiming;
  logic [MEDIA_SLOTS-1:0] media_search;
  logic                   media_low_found;
  logic [6:0]             media_low;
  logic                   media_high_found;
  logic [6:0]             media_high;
  logic                   fec_low_found;
  logic [4:0]             fec_low;
  logic                   fec_high_found;
  logic [4:0]             fec_high;

  assign media_claiming = claim_q ? media_bit(claim_slot_q) : '0;
  assign media_search   = media_free & ~media_claiming;

  slot_search #(
    .WIDTH   (MEDIA_SLOTS),
    .HIGHEST (1'b0)
  ) u_media_low (
    .mask  (media_search),
    .found (media_low_found),
    .index (media_low)
  );

  slot_search #(
    .WIDTH   (MEDIA_SLOTS),
    .HIGHEST (1'b1)
  ) u_media_high (
    .mask  (media_search),
    .found (media_high_found),
    .index (media_high)
  );

  slot_search #(
    .WIDTH   (FEC_SLOTS),
    .HIGHEST (1'b0)
  ) u_fec_low (
    .mask  (fec_free),
    .found (fec_low_found),
    .index (fec_low)
  );

  slot_search #(
    .WIDTH   (FEC_SLOTS),
    .HIGHEST (1'b1)
  ) u_fec_high (
    .mask  (fec_free),
    .found (fec_high_found),
    .index (fec_high)
  );

  logic       media_low_q;
  logic [6:0] media_low_slot;
  logic       media_high_q;
  logic [6:0] media_high_slot;
  logic       media_single;          // both candidates are the same slot
  logic       media_popped;
  logic       fec_low_q;
  logic [4:0] fec_low_slot;
  logic       fec_high_q;
  logic [4:0] fec_high_slot;
  logic       fec_single;
  logic       fec_popped;
  logic [1:0] media_give;
  logic [1:0] fec_give;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      media_low_q     <= 1'b0;
      media_low_slot  <= '0;
      media_high_q    <= 1'b0;
      media_high_slot <= '0;
      media_single    <= 1'b0;
      media_popped    <= 1'b0;
      fec_low_q       <= 1'b0;
      fec_low_slot    <= '0;
      fec_high_q      <= 1'b0;
      fec_high_slot   <= '0;
      fec_single      <= 1'b0;
      fec_popped      <= 1'b0;
    end else begin
      media_low_q     <= media_low_found;
      media_low_slot  <= media_low;
      media_high_q    <= media_high_found;
      media_high_slot <= media_high;
      media_single    <= media_low == media_high;
      media_popped    <= |media_give;
      fec_low_q       <= fec_low_found;
      fec_low_slot    <= fec_low;
      fec_high_q      <= fec_high_found;
      fec_high_slot   <= fec_high;
      fec_single      <= fec_low == fec_high;
      fec_popped      <= |fec_give;
    end
  end

  // LANDING REFILL
  // A record hands its landing slot over to the held mask and the path gets a
  // fresh slot, both in the cycle after the record. The held slot returns to
  // the free mask only after its data has landed, so no other frame can be
  // given a slot that the store still writes. A takes the lowest free slot,
  // B the highest.
  logic [1:0] media_need;
  logic [1:0] fec_need;
  logic       media_ready;
  logic       fec_ready;

  assign media_need  = media_record | ~land_media_valid;
  assign fec_need    = fec_record | ~land_fec_valid;
  assign media_ready = ~media_popped & ~claim_q;
  assign fec_ready   = ~fec_popped;

  assign media_give[0] = media_need[0] & media_ready & media_low_q;
  assign media_give[1] = media_need[1] & media_ready & media_high_q & ~(media_give[0] & media_single);
  assign fec_give[0]   = fec_need[0] & fec_ready & fec_low_q;
  assign fec_give[1]   = fec_need[1] & fec_ready & fec_high_q & ~(fec_give[0] & fec_single);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      land_media_valid <= 2'b11;
      land_media_slot  <= {7'd1, 7'd0};
      land_fec_valid   <= 2'b11;
      land_fec_slot    <= {5'd1, 5'd0};
    end else begin
      if (media_need[0]) begin
        land_media_valid[0] <= media_give[0];
        land_media_slot[0]  <= media_low_slot;
      end
      if (media_need[1]) begin
        land_media_valid[1] <= media_give[1];
        land_media_slot[1]  <= media_high_slot;
      end
      if (fec_need[0]) begin
        land_fec_valid[0] <= fec_give[0];
        land_fec_slot[0]  <= fec_low_slot;
      end
      if (fec_need[1]) begin
        land_fec_valid[1] <= fec_give[1];
        land_fec_slot[1]  <= fec_high_slot;
      end
    end
  end

  // CLAIM POP
  // Landing refills own the candidates when they need them, so a claim is held
  // back for that cycle instead of racing them for the same slot. The granted
  // slot moves from free to bound one cycle after the grant.
  assign claim_free  = media_low_q;
  assign claim_block = ~media_ready | (media_low_q & (media_need[0] | (media_need[1] & media_single)));
  assign claim_slot  = media_low_slot;

  // MASK TERMS
  logic [MEDIA_SLOTS-1:0] media_pop;
  logic [MEDIA_SLOTS-1:0] media_hold;
  logic [MEDIA_SLOTS-1:0] media_drop;
  logic [MEDIA_SLOTS-1:0] media_finish;
  logic [MEDIA_SLOTS-1:0] media_unhold;
  logic [MEDIA_SLOTS-1:0] media_bind;
  logic [MEDIA_SLOTS-1:0] media_release;
  logic [MEDIA_SLOTS-1:0] media_finish_release;
  logic [MEDIA_SLOTS-1:0] media_bound_next;
  logic [FEC_SLOTS-1:0]   fec_pop;
  logic [FEC_SLOTS-1:0]   fec_hold;
  logic [FEC_SLOTS-1:0]   fec_drop;
  logic [FEC_SLOTS-1:0]   fec_land;
  logic [FEC_SLOTS-1:0]   fec_retire;

  always_comb begin
    media_pop  = '0;
    media_hold = '0;
    media_drop = '0;
    fec_pop    = '0;
    fec_hold   = '0;
    fec_drop   = '0;
    fec_land   = '0;

    if (media_give[0]) begin
      media_pop = media_pop | media_bit(media_low_slot);
    end
    if (media_give[1]) begin
      media_pop = media_pop | media_bit(media_high_slot);
    end
    if (fec_give[0]) begin
      fec_pop = fec_pop | fec_bit(fec_low_slot);
    end
    if (fec_give[1]) begin
      fec_pop = fec_pop | fec_bit(fec_high_slot);
    end

    for (int path = 0; path < 2; path++) begin
      if (media_arrive[path]) begin
        media_hold = media_hold | media_bit(land_media_slot[path]);
      end
      if (fec_arrive[path]) begin
        fec_hold = fec_hold | fec_bit(land_fec_slot[path]);
      end
      if (drop_media_q[path]) begin
        media_drop = media_drop | media_bit(drop_slot_q[path]);
      end
      if (drop_fec_q[path]) begin
        fec_drop = fec_drop | fec_bit(drop_slot_q[path][4:0]);
      end
      if (fec_land_q[path]) begin
        fec_land = fec_land | fec_bit(fec_land_slot_q[path]);
      end
    end
  end

  // A completion of a received copy moves its held slot on; one of a rebuild
  // finds its slot bound. Releases of slots that are not bound are dropped,
  // which covers the stale ones that playout sends with resync.
  assign media_finish         = finish_q ? media_bit(finish_slot_q) : '0;
  assign media_unhold         = finish_record_q ? media_finish : '0;
  assign media_bind           = (finish_record_q && finish_keep_q) ? media_finish : '0;
  assign media_finish_release = !finish_keep_q ? media_finish & (finish_record_q ? media_held : media_bound) : '0;
  assign media_release        = release_valid ? media_bound & media_bit(release_slot) : '0;
  assign fec_retire           = retire_valid ? fec_bound & fec_bit(retire_slot) : '0;

  assign media_bound_next = (media_bound & ~media_release & ~media_finish_release) | media_bind | media_claiming;

  // The bound mask is tested empty a cycle ahead. Binds still on their way count as bound.
  logic none_bound;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      none_bound <= 1'b1;
    end else begin
      none_bound <= resync_apply | ~|media_bound_next;
    end
  end

  assign media_unbound = none_bound & ~(finish_q & finish_record_q & finish_keep_q) & ~claim_q;

  // REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      media_free   <= {{(MEDIA_SLOTS - 2){1'b1}}, 2'b00};
      media_held   <= '0;
      media_played <= '0;
      media_bound  <= '0;
      fec_free     <= {{(FEC_SLOTS - 2){1'b1}}, 2'b00};
      fec_held     <= '0;
      fec_retired  <= '0;
    end else begin
      media_held <= (media_held | media_hold) & ~media_drop & ~media_unhold;
      fec_held   <= (fec_held | fec_hold) & ~fec_drop & ~fec_land;

      // Every slot is free, landing, held, bound or played, so a resync frees
      // all played and bound slots and leaves landing and held ones alone. A
      // landed FEC datagram meets a cleared table, so it is freed too.
      if (resync_apply) begin
        media_free   <= (media_free & ~media_pop) | media_played | media_bound | media_drop | media_unhold;
        media_played <= '0;
        media_bound  <= '0;
        fec_free     <= (fec_free & ~fec_pop) | fec_retired | fec_bound | fec_drop | fec_land;
        fec_retired  <= '0;
      end else begin
        media_free   <= (media_free & ~media_pop & ~media_claiming) | (media_played & ~media_in_use) | media_drop;
        media_played <= (media_played & media_in_use) | media_release | media_finish_release;
        media_bound  <= media_bound_next;
        fec_free     <= (fec_free & ~fec_pop) | (fec_retired & ~fec_in_use) | fec_drop;
        fec_retired  <= (fec_retired & fec_in_use) | fec_retire;
      end
    end
  end

  // CHECKS
  logic [MEDIA_SLOTS-1:0] media_landing;
  logic [FEC_SLOTS-1:0]   fec_landing;

  always_comb begin
    media_landing = '0;
    fec_landing   = '0;
    for (int path = 0; path < 2; path++) begin
      if (land_media_valid[path]) begin
        media_landing = media_landing | media_bit(land_media_slot[path]);
      end
      if (land_fec_valid[path]) begin
        fec_landing = fec_landing | fec_bit(land_fec_slot[path]);
      end
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) (media_free & (media_held | media_bound | media_played | media_landing)) == '0);
  assert property (@(posedge clk) disable iff (!rst_n) (media_held & (media_bound | media_played | media_landing)) == '0);
  assert property (@(posedge clk) disable iff (!rst_n) (media_bound & (media_played | media_landing)) == '0);
  assert property (@(posedge clk) disable iff (!rst_n) (media_played & media_landing) == '0);
  assert property (@(posedge clk) disable iff (!rst_n) (fec_free & (fec_held | fec_bound | fec_retired | fec_landing)) == '0);
  assert property (@(posedge clk) disable iff (!rst_n) (fec_held & (fec_bound | fec_retired | fec_landing)) == '0);
  assert property (@(posedge clk) disable iff (!rst_n) ((fec_bound | fec_retired) & fec_landing) == '0);
  assert property (@(posedge clk) disable iff (!rst_n) (media_drop & ~media_held) == '0);
  assert property (@(posedge clk) disable iff (!rst_n) (fec_drop & ~fec_held) == '0);
  assert property (@(posedge clk) disable iff (!rst_n) (fec_land & ~fec_held) == '0);
  assert property (@(posedge clk) disable iff (!rst_n) (media_claiming & ~media_free) == '0);
  assert property (@(posedge clk) disable iff (!rst_n) (media_pop & ~media_free) == '0);
  assert property (@(posedge clk) disable iff (!rst_n) (fec_pop & ~fec_free) == '0);
  assert property (@(posedge clk) disable iff (!rst_n) (media_pop & media_claiming) == '0);
  assert property (@(posedge clk) disable iff (!rst_n) !(finish_q && finish_record_q) || media_held[finish_slot_q]);
  assert property (@(posedge clk) disable iff (!rst_n) !(resync_apply && (finish_q || claim_q)));
  assert property (@(posedge clk) disable iff (!rst_n) !(claim_pop && (claim_block || !claim_free)));
  assert property (@(posedge clk) disable iff (!rst_n) none_bound == (media_bound == '0));

  // Playout never gives up a packet whose claiming copy has yet to land, so
  // such a copy always finds its packet kept.
  assert property (@(posedge clk) disable iff (!rst_n) !(finish_q && finish_record_q && !finish_keep_q));

endmodule
