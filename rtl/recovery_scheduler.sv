// FEC table walker that retires spent entries and claims the missing member of ready rows and columns.
module recovery_scheduler (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              cfg_fec_enable,
  input  logic              window_active,
  input  logic [15:0]       base,
  input  logic [127:0]      claimed,
  input  logic [127:0]      complete,
  input  logic              resync,

  input  logic [31:0]       fec_valid,
  input  logic [31:0]       fec_row,
  input  logic [31:0][15:0] fec_snbase,
  input  logic [31:0]       fec_in_use,
  input  logic              context_free,

  output logic              claim_valid,
  output logic [15:0]       claim_seq,
  input  logic              claim_done,
  input  logic              claim_granted,
  input  logic [6:0]        claim_slot,

  output logic              start,
  output logic [15:0]       start_seq,
  output logic [6:0]        start_slot,
  output logic [4:0]        start_fec_slot,
  output logic              start_row,
  output logic [15:0]       start_snbase,
  output logic [3:0]        start_target,

  output logic              retire_valid,
  output logic [4:0]        retire_slot
);

  localparam logic [6:0] ROW_REACH    = 7'd118;   // SNBase - base for the whole row in [base + 1, base + 127]
  localparam logic [6:0] COLUMN_REACH = 7'd87;

  logic        entry_valid_q;
  logic        rotate_valid_q;
  logic        member_valid_q;
  logic        pipe_clk;
  logic        pipe_enable;

  // CLOCK GATE
  // The pipeline only moves data while the FEC table holds an entry.
  assign pipe_enable = (|fec_valid) | entry_valid_q | rotate_valid_q | member_valid_q;

  clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      ((pipe_enable) | ~rst_n),
    .test_enable (scan_en),
    .gclk        (pipe_clk)
  );

  // VISIT
  logic [4:0] visit_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      visit_q <= '0;
    end else begin
      visit_q <= visit_q + 5'd1;
    end
  end

  // ENTRY
  logic        entry_row_q;
  logic [15:0] entry_snbase_q;
  logic [4:0]  entry_slot_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid_q <= 1'b0;
    end else begin
      entry_valid_q <= fec_valid[visit_q] & ~resync;
    end
  end

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_row_q    <= 1'b0;
      entry_snbase_q <= '0;
      entry_slot_q   <= '0;
    end else begin
      entry_row_q    <= fec_row[visit_q];
      entry_snbase_q <= fec_snbase[visit_q];
      entry_slot_q   <= visit_q;
    end
  end

  // COARSE ROTATE
  // Bit k of the rotated maps is the bit of SNBase + k. Only the bits that
  // a row or column can reach are kept, so each stage is narrower.
  logic [103:0] claimed_64;
  logic [103:0] complete_64;
  logic [71:0]  claimed_32;
  logic [71:0]  complete_32;
  logic [55:0]  claimed_16;
  logic [55:0]  complete_16;

  always_comb begin
    for (int i = 0; i < 104; i++) begin
      claimed_64[i]  = entry_snbase_q[6] ? claimed[(i + 64) % 128] : claimed[i];
      complete_64[i] = entry_snbase_q[6] ? complete[(i + 64) % 128] : complete[i];
    end
    for (int i = 0; i < 72; i++) begin
      claimed_32[i]  = entry_snbase_q[5] ? claimed_64[i + 32] : claimed_64[i];
      complete_32[i] = entry_snbase_q[5] ? complete_64[i + 32] : complete_64[i];
    end
    for (int i = 0; i < 56; i++) begin
      claimed_16[i]  = entry_snbase_q[4] ? claimed_32[i + 16] : claimed_32[i];
      complete_16[i] = entry_snbase_q[4] ? complete_32[i + 16] : complete_32[i];
    end
  end

  logic        rotate_row_q;
  logic [15:0] rotate_snbase_q;
  logic [4:0]  rotate_slot_q;
  logic [15:0] rotate_distance_q;
  logic [55:0] rotate_claimed_q;
  logic [55:0] rotate_complete_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotate_valid_q <= 1'b0;
    end else begin
      rotate_valid_q <= entry_valid_q & ~resync;
    end
  end

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      rotate_row_q      <= 1'b0;
      rotate_snbase_q   <= '0;
      rotate_slot_q     <= '0;
      rotate_distance_q <= '0;
      rotate_claimed_q  <= '0;
      rotate_complete_q <= '0;
    end else begin
      rotate_row_q      <= entry_row_q;
      rotate_snbase_q   <= entry_snbase_q;
      rotate_slot_q     <= entry_slot_q;
      rotate_distance_q <= entry_snbase_q - base;
      rotate_claimed_q  <= claimed_16;
      rotate_complete_q <= complete_16;
    end
  end

  // FINE ROTATE
  logic [47:0] claimed_8;
  logic [47:0] complete_8;
  logic [43:0] claimed_4;
  logic [43:0] complete_4;
  logic [41:0] claimed_2;
  logic [41:0] complete_2;

  always_comb begin
    for (int i = 0; i < 48; i++) begin
      claimed_8[i]  = rotate_snbase_q[3] ? rotate_claimed_q[i + 8] : rotate_claimed_q[i];
      complete_8[i] = rotate_snbase_q[3] ? rotate_complete_q[i + 8] : rotate_complete_q[i];
    end
    for (int i = 0; i < 44; i++) begin
      claimed_4[i]  = rotate_snbase_q[2] ? claimed_8[i + 4] : claimed_8[i];
      complete_4[i] = rotate_snbase_q[2] ? complete_8[i + 4] : complete_8[i];
    end
    for (int i = 0; i < 42; i++) begin
      claimed_2[i]  = rotate_snbase_q[1] ? claimed_4[i + 2] : claimed_4[i];
      complete_2[i] = rotate_snbase_q[1] ? complete_4[i + 2] : complete_4[i];
    end
  end

  // MEMBER BITS
  // A column has five members, the unused positions read as claimed and complete.
  logic [9:0]  member_claimed;
  logic [9:0]  member_complete;
  logic        in_reach;
  logic [15:0] last_distance;

  always_comb begin
    member_claimed  = '1;
    member_complete = '1;
    if (rotate_row_q) begin
      for (int k = 0; k < 10; k++) begin
        member_claimed[k]  = rotate_snbase_q[0] ? claimed_2[k + 1] : claimed_2[k];
        member_complete[k] = rotate_snbase_q[0] ? complete_2[k + 1] : complete_2[k];
      end
    end else begin
      for (int k = 0; k < 5; k++) begin
        member_claimed[k]  = rotate_snbase_q[0] ? claimed_2[10 * k + 1] : claimed_2[10 * k];
        member_complete[k] = rotate_snbase_q[0] ? complete_2[10 * k + 1] : complete_2[10 * k];
      end
    end
  end

  assign in_reach = (rotate_distance_q[15:7] == 9'd0)
                  & (rotate_distance_q[6:0] != 7'd0)
                  & (rotate_distance_q[6:0] <= (rotate_row_q ? ROW_REACH : COLUMN_REACH));

  assign last_distance = rotate_distance_q + (rotate_row_q ? 16'd9 : 16'd40);

  logic        member_row_q;
  logic [15:0] member_snbase_q;
  logic [4:0]  member_slot_q;
  logic        member_in_reach_q;
  logic        member_behind_q;
  logic [9:0]  member_claimed_q;
  logic [9:0]  member_complete_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      member_valid_q <= 1'b0;
    end else begin
      member_valid_q <= rotate_valid_q & ~resync;
    end
  end

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      member_row_q      <= 1'b0;
      member_snbase_q   <= '0;
      member_slot_q     <= '0;
      member_in_reach_q <= 1'b0;
      member_behind_q   <= 1'b0;
      member_claimed_q  <= '0;
      member_complete_q <= '0;
    end else begin
      member_row_q      <= rotate_row_q;
      member_snbase_q   <= rotate_snbase_q;
      member_slot_q     <= rotate_slot_q;
      member_in_reach_q <= in_reach;
      member_behind_q   <= (last_distance >= 16'h8000);
      member_claimed_q  <= member_claimed;
      member_complete_q <= member_complete;
    end
  end

  // READY AND RETIRE
  logic [9:0] missing;
  logic       single_missing;
  logic       others_complete;
  logic       ready;
  logic       retire;
  logic [3:0] target;
  logic [5:0] target_offset;

  assign missing         = ~member_claimed_q;
  assign single_missing  = (missing != 10'd0) & ((missing & (missing - 10'd1)) == 10'd0);
  assign others_complete = &(member_complete_q | missing);

  assign ready = member_valid_q & member_in_reach_q & single_missing & others_complete
               & window_active & cfg_fec_enable & ~resync;

  assign retire = member_valid_q & member_behind_q & window_active & ~fec_in_use[member_slot_q] & ~resync;

  always_comb begin
    target = 4'd0;
    for (int k = 9; k >= 0; k--) begin
      if (missing[k]) begin
        target = 4'(k);
      end
    end
  end

  always_comb begin
    if (member_row_q) begin
      target_offset = {2'b00, target};
    end else begin
      case (target)
        4'd1:    target_offset = 6'd10;
        4'd2:    target_offset = 6'd20;
        4'd3:    target_offset = 6'd30;
        4'd4:    target_offset = 6'd40;
        default: target_offset = 6'd0;
      endcase
    end
  end

  logic        ready_q;
  logic        ready_row_q;
  logic [15:0] ready_snbase_q;
  logic [4:0]  ready_slot_q;
  logic [3:0]  ready_target_q;
  logic [5:0]  ready_offset_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q      <= 1'b0;
      retire_valid <= 1'b0;
      retire_slot  <= '0;
    end else begin
      ready_q      <= ready;
      retire_valid <= retire;
      retire_slot  <= member_slot_q;
    end
  end

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_row_q    <= 1'b0;
      ready_snbase_q <= '0;
      ready_slot_q   <= '0;
      ready_target_q <= '0;
      ready_offset_q <= '0;
    end else begin
      ready_row_q    <= member_row_q;
      ready_snbase_q <= member_snbase_q;
      ready_slot_q   <= member_slot_q;
      ready_target_q <= target;
      ready_offset_q <= target_offset;
    end
  end

  // CLAIM
  // The claim fields follow the ready stage while no claim is held, so only
  // claim_valid sees resync and claim_done. A grant starts a context one
  // cycle later, and no claim is raised while that start is on its way.
  logic        raise;
  logic        claim_clk;
  logic        grant_q;
  logic [6:0]  grant_slot_q;
  logic        claim_row_q;
  logic [15:0] claim_snbase_q;
  logic [4:0]  claim_fec_slot_q;
  logic [3:0]  claim_target_q;

  assign raise = ready_q & ~claim_valid & ~grant_q & context_free & ~resync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      claim_valid <= 1'b0;
    end else if (resync) begin
      claim_valid <= 1'b0;
    end else if (claim_valid) begin
      claim_valid <= ~claim_done;
    end else begin
      claim_valid <= raise;
    end
  end

  clock_gate u_claim_gate (
    .clk         (clk),
    .enable      ((ready_q & ~claim_valid) | ~rst_n),
    .test_enable (scan_en),
    .gclk        (claim_clk)
  );

  always_ff @(posedge claim_clk or negedge rst_n) begin
    if (!rst_n) begin
      claim_seq        <= '0;
      claim_row_q      <= 1'b0;
      claim_snbase_q   <= '0;
      claim_fec_slot_q <= '0;
      claim_target_q   <= '0;
    end else begin
      claim_seq        <= ready_snbase_q + {10'd0, ready_offset_q};
      claim_row_q      <= ready_row_q;
      claim_snbase_q   <= ready_snbase_q;
      claim_fec_slot_q <= ready_slot_q;
      claim_target_q   <= ready_target_q;
    end
  end

  // GRANT
  // A claim_done in the resync cycle is ignored because the resync hands
  // every slot back to the free masks, the granted one included. So is a
  // grant still on its way to a context.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_q      <= 1'b0;
      grant_slot_q <= '0;
    end else begin
      grant_q      <= claim_valid & claim_done & claim_granted & ~resync;
      grant_slot_q <= claim_slot;
    end
  end

  assign start          = grant_q & ~resync;
  assign start_seq      = claim_seq;
  assign start_slot     = grant_slot_q;
  assign start_fec_slot = claim_fec_slot_q;
  assign start_row      = claim_row_q;
  assign start_snbase   = claim_snbase_q;
  assign start_target   = claim_target_q;

endmodule
