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
  input  logic              claim_pop,           // recovery claim granted
  input  logic              resync,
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
  output logic              claim_free,          // a media slot can be popped for a claim
  output logic              claim_block,         // landing takes the free slots this cycle
  output logic [6:0]        claim_slot,
  output logic              media_unbound        // no media slot bound once this cycle's release is done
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

  // STATE
  logic [MEDIA_SLOTS-1:0] media_free;
  logic [MEDIA_SLOTS-1:0] media_held;
  logic [MEDIA_SLOTS-1:0] media_played;
  logic [MEDIA_SLOTS-1:0] media_bound;
  logic [FEC_SLOTS-1:0]   fec_free;
  logic [FEC_SLOTS-1:0]   fec_held;
  logic [FEC_SLOTS-1:0]   fec_retired;

  // SEARCH
  logic       media_low_found;
  logic [6:0] media_low;
  logic       media_high_found;
  logic [6:0] media_high;
  logic       fec_low_found;
  logic [4:0] fec_low;
  logic       fec_high_found;
  logic [4:0] fec_high;

  slot_search #(
    .WIDTH   (MEDIA_SLOTS),
    .HIGHEST (1'b0)
  ) u_media_low (
    .mask  (media_free),
    .found (media_low_found),
    .index (media_low)
  );

  slot_search #(
    .WIDTH   (MEDIA_SLOTS),
    .HIGHEST (1'b1)
  ) u_media_high (
    .mask  (media_free),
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

  // LANDING REFILL
  // A record hands its landing slot over to the held mask at once and the
  // path gets a fresh slot in the same edge. The held slot returns to the free
  // mask only after its data has landed, so no other frame can be given a
  // slot that the store still writes. A takes the lowest free slot, B the highest.
  logic [1:0] media_need;
  logic [1:0] media_give;
  logic [1:0] fec_need;
  logic [1:0] fec_give;
  logic       media_single;
  logic       fec_single;

  assign media_need   = (rec_valid & ~rec_fec) | ~land_media_valid;
  assign fec_need     = (rec_valid & rec_fec) | ~land_fec_valid;
  assign media_single = media_low == media_high;
  assign fec_single   = fec_low == fec_high;

  assign media_give[0] = media_need[0] & media_low_found;
  assign media_give[1] = media_need[1] & media_high_found & ~(media_give[0] & media_single);
  assign fec_give[0]   = fec_need[0] & fec_low_found;
  assign fec_give[1]   = fec_need[1] & fec_high_found & ~(fec_give[0] & fec_single);

  logic [1:0]      land_media_valid_next;
  logic [1:0][6:0] land_media_slot_next;
  logic [1:0]      land_fec_valid_next;
  logic [1:0][4:0] land_fec_slot_next;

  always_comb begin
    land_media_valid_next = land_media_valid;
    land_media_slot_next  = land_media_slot;
    land_fec_valid_next   = land_fec_valid;
    land_fec_slot_next    = land_fec_slot;

    if (media_need[0]) begin
      land_media_valid_next[0] = media_give[0];
      land_media_slot_next[0]  = media_low;
    end
    if (media_need[1]) begin
      land_media_valid_next[1] = media_give[1];
      land_media_slot_next[1]  = media_high;
    end
    if (fec_need[0]) begin
      land_fec_valid_next[0] = fec_give[0];
      land_fec_slot_next[0]  = fec_low;
    end
    if (fec_need[1]) begin
      land_fec_valid_next[1] = fec_give[1];
      land_fec_slot_next[1]  = fec_high;
    end
  end

  // CLAIM POP
  // Landing refills own the search results when they need them, so a claim
  // is held back for that cycle instead of racing them for the same slot.
  assign claim_free  = media_low_found;
  assign claim_block = media_low_found & (media_need[0] | media_need[1]);
  assign claim_slot  = media_low;

  // MASK TERMS
  logic [MEDIA_SLOTS-1:0] media_pop;
  logic [MEDIA_SLOTS-1:0] media_arrive;
  logic [MEDIA_SLOTS-1:0] media_drop;
  logic [MEDIA_SLOTS-1:0] media_finish;
  logic [MEDIA_SLOTS-1:0] media_bind;
  logic [MEDIA_SLOTS-1:0] media_release;
  logic [MEDIA_SLOTS-1:0] media_finish_release;
  logic [FEC_SLOTS-1:0]   fec_pop;
  logic [FEC_SLOTS-1:0]   fec_arrive;
  logic [FEC_SLOTS-1:0]   fec_drop;
  logic [FEC_SLOTS-1:0]   fec_land;
  logic [FEC_SLOTS-1:0]   fec_retire;

  always_comb begin
    media_pop    = '0;
    media_arrive = '0;
    media_drop   = '0;
    fec_pop      = '0;
    fec_arrive   = '0;
    fec_drop     = '0;
    fec_land     = '0;

    if (media_give[0]) begin
      media_pop = media_pop | media_bit(media_low);
    end
    if (media_give[1]) begin
      media_pop = media_pop | media_bit(media_high);
    end
    if (claim_pop) begin
      media_pop = media_pop | media_bit(media_low);
    end
    if (fec_give[0]) begin
      fec_pop = fec_pop | fec_bit(fec_low);
    end
    if (fec_give[1]) begin
      fec_pop = fec_pop | fec_bit(fec_high);
    end

    for (int path = 0; path < 2; path++) begin
      if (rec_valid[path] && !rec_fec[path] && land_media_valid[path]) begin
        media_arrive = media_arrive | media_bit(land_media_slot[path]);
      end
      if (rec_valid[path] && rec_fec[path] && land_fec_valid[path]) begin
        fec_arrive = fec_arrive | fec_bit(land_fec_slot[path]);
      end
      if (drop_valid[path] && !drop_fec[path]) begin
        media_drop = media_drop | media_bit(drop_slot[path]);
      end
      if (drop_valid[path] && drop_fec[path]) begin
        fec_drop = fec_drop | fec_bit(drop_slot[path][4:0]);
      end
      if (fec_land_valid[path]) begin
        fec_land = fec_land | fec_bit(fec_land_slot[path]);
      end
    end
  end

  // A completion of a received copy moves its held slot on; one of a rebuild
  // finds its slot bound. Releases of slots that are not bound are dropped.
  assign media_finish         = finish_valid ? media_bit(finish_slot) : '0;
  assign media_bind           = (finish_record && finish_keep) ? media_finish : '0;
  assign media_finish_release = !finish_keep ? media_finish & (finish_record ? media_held : media_bound) : '0;
  assign media_release        = release_valid ? media_bound & media_bit(release_slot) : '0;
  assign fec_retire           = retire_valid ? fec_bound & fec_bit(retire_slot) : '0;

  assign media_unbound = ~|(media_bound & ~media_release);

  // REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      land_media_valid <= 2'b11;
      land_media_slot  <= {7'd1, 7'd0};
      land_fec_valid   <= 2'b11;
      land_fec_slot    <= {5'd1, 5'd0};
      media_free       <= {{(MEDIA_SLOTS - 2){1'b1}}, 2'b00};
      media_held       <= '0;
      media_played     <= '0;
      media_bound      <= '0;
      fec_free         <= {{(FEC_SLOTS - 2){1'b1}}, 2'b00};
      fec_held         <= '0;
      fec_retired      <= '0;
    end else begin
      land_media_valid <= land_media_valid_next;
      land_media_slot  <= land_media_slot_next;
      land_fec_valid   <= land_fec_valid_next;
      land_fec_slot    <= land_fec_slot_next;

      media_held <= (media_held | media_arrive) & ~media_drop & ~(finish_record ? media_finish : '0);
      fec_held   <= (fec_held | fec_arrive) & ~fec_drop & ~fec_land;

      // Every slot is free, landing, held, bound or played, so a resync frees
      // all played and bound slots and leaves landing and held ones alone.
      if (resync) begin
        media_free   <= (media_free & ~media_pop) | media_played | media_bound | media_drop;
        media_played <= '0;
        media_bound  <= '0;
        fec_free     <= (fec_free & ~fec_pop) | fec_retired | fec_bound | fec_drop;
        fec_retired  <= '0;
      end else begin
        media_free   <= (media_free & ~media_pop) | (media_played & ~media_in_use) | media_drop;
        media_played <= (media_played & media_in_use) | media_release | media_finish_release;
        media_bound  <= (media_bound & ~media_release & ~media_finish_release) | media_bind
                        | (claim_pop ? media_bit(media_low) : '0);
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
  assert property (@(posedge clk) disable iff (!rst_n) !(finish_valid && finish_record) || media_held[finish_slot]);

endmodule
