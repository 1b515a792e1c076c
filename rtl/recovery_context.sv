// One rebuild context: member lookup, XOR accumulation and hand-off of the rebuilt words.
module recovery_context (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [15:0] base,
  input  logic        cancel,

  input  logic        start,
  input  logic [15:0] start_seq,
  input  logic [6:0]  start_slot,
  input  logic [4:0]  start_fec_slot,
  input  logic        start_row,
  input  logic [15:0] start_snbase,
  input  logic [3:0]  start_target,
  output logic        busy,
  output logic [6:0]  target_slot,

  output logic        map_rd_valid,
  output logic [15:0] map_rd_seq,
  input  logic        map_ret_valid,
  input  logic        map_ret_miss,
  input  logic        map_ret_hit,
  input  logic [6:0]  map_ret_slot,

  output logic        rd_valid,
  output logic        rd_fec,
  output logic [6:0]  rd_slot,
  output logic [7:0]  rd_word,
  input  logic        ret_valid,
  input  logic        ret_miss,
  input  logic [63:0] ret_data,

  output logic        wr_pending,
  output logic [7:0]  wr_word,
  output logic [63:0] wr_data,
  output logic        wr_last,
  input  logic        wr_take,
  input  logic        wr_done,

  output logic        done_request,
  output logic        done_recovered,
  output logic [15:0] done_seq,
  output logic [15:0] done_cycles,
  input  logic        done_take,

  output logic [67:0] media_mask,
  output logic [31:0] fec_mask
);

  import iprx_pkg::*;

  typedef enum logic [2:0] {
    IDLE,
    LOOKUP,
    REBUILD,
    FINISH,
    HOLD
  } state_t;

  localparam logic [1:0] SOURCE_FEC    = 2'd0;   // FEC word that protects the issue word
  localparam logic [1:0] SOURCE_SSRC   = 2'd1;   // FEC word 1, for the SSRC of word 1
  localparam logic [1:0] SOURCE_MEMBER = 2'd2;

  localparam logic [1:0] SHAPE_WHOLE   = 2'd0;
  localparam logic [1:0] SHAPE_LOW     = 2'd1;   // bytes 0 to 3
  localparam logic [1:0] SHAPE_HIGH    = 2'd2;   // bytes 4 to 7
  localparam logic [1:0] SHAPE_LENGTH  = 2'd3;   // FEC word 2 moved onto word 0

  localparam logic [7:0] LAST_WORD     = 8'(MEDIA_WORDS - 1);
  localparam logic [7:0] END_WORD      = 8'(MEDIA_WORDS);

  state_t state_q;
  logic   datapath_clk;
  logic   datapath_enable;

  // CLOCK GATE
  // HOLD waits on base alone, so the datapath clock stops there too.
  assign datapath_enable = start | (state_q == LOOKUP) | (state_q == REBUILD) | (state_q == FINISH);

  clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      ((datapath_enable) | ~rst_n),
    .test_enable (scan_en),
    .gclk        (datapath_clk)
  );

  // JOB
  logic [15:0] seq_q;
  logic [15:0] snbase_q;
  logic [6:0]  slot_q;
  logic [4:0]  fec_slot_q;
  logic        row_q;
  logic [3:0]  target_q;

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_q      <= '0;
      snbase_q   <= '0;
      slot_q     <= '0;
      fec_slot_q <= '0;
      row_q      <= 1'b0;
      target_q   <= '0;
    end else if (start) begin
      seq_q      <= start_seq;
      snbase_q   <= start_snbase;
      slot_q     <= start_slot;
      fec_slot_q <= start_fec_slot;
      row_q      <= start_row;
      target_q   <= start_target;
    end
  end

  assign target_slot = slot_q;

  // MEMBERS
  logic [3:0] member_count;
  logic [3:0] first_member;

  assign member_count = row_q ? 4'd10 : 4'd5;
  assign first_member = (target_q == 4'd0) ? 4'd1 : 4'd0;

  // Next member in list order, stepping over the target.
  function automatic logic [3:0] following(input logic [3:0] member, input logic [3:0] target);
    logic [3:0] next;
    next = member + 4'd1;
    if (next == target) begin
      next = next + 4'd1;
    end
    return next;
  endfunction

  function automatic logic [15:0] member_seq(input logic [15:0] snbase, input logic row, input logic [3:0] member);
    logic [5:0] offset;
    if (row) begin
      offset = {2'b00, member};
    end else begin
      case (member)
        4'd1:    offset = 6'd10;
        4'd2:    offset = 6'd20;
        4'd3:    offset = 6'd30;
        4'd4:    offset = 6'd40;
        default: offset = 6'd0;
      endcase
    end
    return snbase + {10'd0, offset};
  endfunction

  // STATE
  logic        map_lost;
  logic        lookup_done;
  logic [15:0] target_distance;
  logic        behind;
  logic        aborted_q;
  logic        marking_q;

  assign target_distance = seq_q - base;
  assign behind          = (target_distance >= 16'h8000);
  assign busy            = (state_q != IDLE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
    end else if (cancel) begin
      state_q <= IDLE;
    end else begin
      case (state_q)
        IDLE: begin
          if (start) begin
            state_q <= LOOKUP;
          end
        end
        LOOKUP: begin
          if (map_lost) begin
            state_q <= HOLD;
          end else if (lookup_done) begin
            state_q <= REBUILD;
          end
        end
        REBUILD: begin
          if (wr_done) begin
            state_q <= FINISH;
          end
        end
        FINISH: begin
          if (done_take) begin
            state_q <= IDLE;
          end
        end
        HOLD: begin
          if (behind) begin
            state_q <= FINISH;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // A member missing from the map means the bitmaps and the map disagree.
  // The rebuild is then dropped. The slot goes back through complete_valid
  // only once the target is behind base, so that the merge releases it
  // instead of marking half-written data complete.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aborted_q <= 1'b0;
      marking_q <= 1'b0;
    end else if (cancel) begin
      aborted_q <= 1'b0;
      marking_q <= 1'b0;
    end else if (start) begin
      aborted_q <= 1'b0;
      marking_q <= 1'b1;
    end else if (map_lost) begin
      aborted_q <= 1'b1;
      marking_q <= 1'b0;
    end else if (done_take) begin
      marking_q <= 1'b0;
    end
  end

  // MAP LOOKUP
  logic             map_return;
  logic             map_retry;
  logic             map_found;
  logic             map_issue;
  logic [3:0]       map_next_member;
  logic [3:0]       map_member_q;
  logic [3:0]       map_pipe_valid_q;
  logic [3:0][3:0]  map_pipe_member_q;
  logic [3:0]       lookup_member_q;
  logic             lookup_issued_q;
  logic [3:0]       lookup_remaining_q;

  assign map_return      = (state_q == LOOKUP) & map_pipe_valid_q[3] & map_ret_valid;
  assign map_retry       = map_return & map_ret_miss;
  assign map_found       = map_return & ~map_ret_miss & map_ret_hit;
  assign map_lost        = map_return & ~map_ret_miss & ~map_ret_hit;
  assign map_issue       = (state_q == LOOKUP) & ~lookup_issued_q & ~map_retry;
  assign map_next_member = map_retry ? map_pipe_member_q[3] : lookup_member_q;
  assign lookup_done     = (lookup_remaining_q == 4'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_rd_valid       <= 1'b0;
      map_pipe_valid_q   <= '0;
      lookup_remaining_q <= '0;
    end else if (cancel | map_lost) begin
      map_rd_valid       <= 1'b0;
      map_pipe_valid_q   <= '0;
      lookup_remaining_q <= '0;
    end else begin
      map_rd_valid     <= map_retry | map_issue;
      map_pipe_valid_q <= {map_pipe_valid_q[2:0], map_rd_valid};
      if (start) begin
        lookup_remaining_q <= start_row ? 4'd9 : 4'd4;
      end else if (map_found) begin
        lookup_remaining_q <= lookup_remaining_q - 4'd1;
      end
    end
  end

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      map_rd_seq        <= '0;
      map_member_q      <= '0;
      map_pipe_member_q <= '0;
      lookup_member_q   <= '0;
      lookup_issued_q   <= 1'b0;
    end else begin
      map_pipe_member_q <= {map_pipe_member_q[2:0], map_member_q};
      if (map_retry | map_issue) begin
        map_rd_seq   <= member_seq(snbase_q, row_q, map_next_member);
        map_member_q <= map_next_member;
      end
      if (start) begin
        lookup_member_q <= (start_target == 4'd0) ? 4'd1 : 4'd0;
        lookup_issued_q <= 1'b0;
      end else if (map_issue) begin
        if (following(lookup_member_q, target_q) >= member_count) begin
          lookup_issued_q <= 1'b1;
        end else begin
          lookup_member_q <= following(lookup_member_q, target_q);
        end
      end
    end
  end

  // MEMBER SLOTS AND MARKS
  logic [9:0][6:0] member_slot_q;
  logic [67:0]     media_mask_q;

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      member_slot_q <= '0;
      media_mask_q  <= '0;
    end else begin
      if (map_found) begin
        for (int m = 0; m < 10; m++) begin
          if (map_pipe_member_q[3] == 4'(m)) begin
            member_slot_q[m] <= map_ret_slot;
          end
        end
      end
      if (cancel | map_lost | done_take) begin
        media_mask_q <= '0;
      end else if (start) begin
        for (int s = 0; s < MEDIA_SLOTS; s++) begin
          media_mask_q[s] <= (start_slot == 7'(s));
        end
      end else if (map_found) begin
        for (int s = 0; s < MEDIA_SLOTS; s++) begin
          if (map_ret_slot == 7'(s)) begin
            media_mask_q[s] <= 1'b1;
          end
        end
      end
    end
  end

  assign media_mask = media_mask_q;

  always_comb begin
    for (int f = 0; f < FEC_SLOTS; f++) begin
      fec_mask[f] = marking_q & (fec_slot_q == 5'(f));
    end
  end

  // READ SEQUENCE
  // Each media word takes the FEC word first, then the other members in
  // list order. Word w goes to accumulator w[0], so the reads of the next
  // word are issued while the last returns of this one are outstanding.
  logic [7:0]  issue_word_q;
  logic [1:0]  issue_source_q;
  logic [3:0]  issue_member_q;
  logic        issue_fec;
  logic [6:0]  issue_slot;
  logic [7:0]  issue_store_word;
  logic [1:0]  issue_shape;
  logic        issue_open;
  logic        read_issue;
  logic [1:0]  acc_busy_q;
  logic [1:0]  acc_free;
  logic [7:0]  oldest_q;

  always_comb begin
    issue_fec        = 1'b1;
    issue_slot       = {2'b00, fec_slot_q};
    issue_store_word = issue_word_q + 8'd2;
    issue_shape      = SHAPE_WHOLE;
    case (issue_source_q)
      SOURCE_FEC: begin
        if (issue_word_q == 8'd0) begin
          issue_store_word = 8'd2;
          issue_shape      = SHAPE_LENGTH;
        end else if (issue_word_q == 8'd1) begin
          issue_store_word = 8'd3;
          issue_shape      = SHAPE_LOW;
        end
      end
      SOURCE_SSRC: begin
        issue_store_word = 8'd1;
        issue_shape      = SHAPE_HIGH;
      end
      default: begin
        issue_fec        = 1'b0;
        issue_slot       = '0;
        issue_store_word = issue_word_q;
        issue_shape      = (issue_word_q == 8'd1) ? SHAPE_LOW : SHAPE_WHOLE;
        for (int m = 0; m < 10; m++) begin
          if (issue_member_q == 4'(m)) begin
            issue_slot = member_slot_q[m];
          end
        end
      end
    endcase
  end

  // READ PORT
  logic [1:0]       read_shape_q;
  logic             read_acc_q;
  logic [3:0]       read_pipe_valid_q;
  logic [3:0]       read_pipe_fec_q;
  logic [3:0][6:0]  read_pipe_slot_q;
  logic [3:0][7:0]  read_pipe_word_q;
  logic [3:0][1:0]  read_pipe_shape_q;
  logic [3:0]       read_pipe_acc_q;
  logic             read_return;
  logic             read_retry;
  logic             read_data;

  assign read_return = (state_q == REBUILD) & read_pipe_valid_q[3] & ret_valid;
  assign read_retry  = read_return & ret_miss;
  assign read_data   = read_return & ~ret_miss;

  // An accumulator handed over in this cycle can take the first read of its next word.
  assign acc_free    = ~acc_busy_q | ({oldest_q[0], ~oldest_q[0]} & {2{wr_take}});
  assign issue_open  = (state_q == REBUILD) & (issue_word_q != END_WORD)
                     & ~((issue_source_q == SOURCE_FEC) & ~acc_free[issue_word_q[0]]);
  assign read_issue  = issue_open & ~read_retry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_valid          <= 1'b0;
      read_pipe_valid_q <= '0;
    end else if (cancel) begin
      rd_valid          <= 1'b0;
      read_pipe_valid_q <= '0;
    end else begin
      rd_valid          <= read_retry | read_issue;
      read_pipe_valid_q <= {read_pipe_valid_q[2:0], rd_valid};
    end
  end

  // A refused read goes out again in the next cycle, ahead of the sequence.
  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_fec           <= 1'b0;
      rd_slot          <= '0;
      rd_word          <= '0;
      read_shape_q      <= '0;
      read_acc_q       <= 1'b0;
      read_pipe_fec_q  <= '0;
      read_pipe_slot_q <= '0;
      read_pipe_word_q <= '0;
      read_pipe_shape_q <= '0;
      read_pipe_acc_q  <= '0;
    end else begin
      if (read_retry) begin
        rd_fec      <= read_pipe_fec_q[3];
        rd_slot     <= read_pipe_slot_q[3];
        rd_word     <= read_pipe_word_q[3];
        read_shape_q <= read_pipe_shape_q[3];
        read_acc_q  <= read_pipe_acc_q[3];
      end else if (read_issue) begin
        rd_fec      <= issue_fec;
        rd_slot     <= issue_slot;
        rd_word     <= issue_store_word;
        read_shape_q <= issue_shape;
        read_acc_q  <= issue_word_q[0];
      end
      read_pipe_fec_q  <= {read_pipe_fec_q[2:0], rd_fec};
      read_pipe_slot_q <= {read_pipe_slot_q[2:0], rd_slot};
      read_pipe_word_q <= {read_pipe_word_q[2:0], rd_word};
      read_pipe_shape_q <= {read_pipe_shape_q[2:0], read_shape_q};
      read_pipe_acc_q  <= {read_pipe_acc_q[2:0], read_acc_q};
    end
  end

  // SEQUENCE STEP
  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_word_q   <= '0;
      issue_source_q <= SOURCE_FEC;
      issue_member_q <= '0;
    end else if (start) begin
      issue_word_q   <= '0;
      issue_source_q <= SOURCE_FEC;
      issue_member_q <= '0;
    end else if (read_issue) begin
      case (issue_source_q)
        SOURCE_FEC: begin
          issue_source_q <= (issue_word_q == 8'd1) ? SOURCE_SSRC : SOURCE_MEMBER;
          issue_member_q <= first_member;
        end
        SOURCE_SSRC: begin
          issue_source_q <= SOURCE_MEMBER;
          issue_member_q <= first_member;
        end
        default: begin
          if (following(issue_member_q, target_q) >= member_count) begin
            issue_word_q   <= issue_word_q + 8'd1;
            issue_source_q <= SOURCE_FEC;
          end else begin
            issue_member_q <= following(issue_member_q, target_q);
          end
        end
      endcase
    end
  end

  // ACCUMULATE
  logic [63:0]      shaped;
  logic [1:0][63:0] acc_q;
  logic [1:0][3:0]  acc_count_q;
  logic [3:0]       oldest_needs;
  logic [63:0]      oldest_acc;

  always_comb begin
    case (read_pipe_shape_q[3])
      SHAPE_LOW:    shaped = {32'd0, ret_data[31:0]};
      SHAPE_HIGH:   shaped = {ret_data[63:32], 32'd0};
      SHAPE_LENGTH: shaped = {16'd0, ret_data[39:32], 24'd0, ret_data[31:16]};
      default:      shaped = ret_data;
    endcase
  end

  // Word 1 takes one read more, for the SSRC.
  assign oldest_needs = member_count + {3'd0, (oldest_q == 8'd1)};
  assign oldest_acc   = acc_q[oldest_q[0]];

  assign wr_pending = (state_q == REBUILD) & (oldest_q != END_WORD)
                    & acc_busy_q[oldest_q[0]] & (acc_count_q[oldest_q[0]] == oldest_needs);
  assign wr_word    = oldest_q;
  assign wr_last    = (oldest_q == LAST_WORD);

  // Word 0 keeps the recovered length and RTP byte 1, the rest is fixed.
  always_comb begin
    if (oldest_q == 8'd0) begin
      wr_data = {seq_q[7:0], seq_q[15:8], oldest_acc[47:40], 8'h80, 16'h0000, oldest_acc[15:0]};
    end else begin
      wr_data = oldest_acc;
    end
  end

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_q       <= '0;
      acc_count_q <= '0;
      acc_busy_q  <= '0;
      oldest_q    <= '0;
    end else if (start) begin
      acc_q       <= '0;
      acc_count_q <= '0;
      acc_busy_q  <= '0;
      oldest_q    <= '0;
    end else begin
      if (read_data) begin
        acc_q[read_pipe_acc_q[3]]       <= acc_q[read_pipe_acc_q[3]] ^ shaped;
        acc_count_q[read_pipe_acc_q[3]] <= acc_count_q[read_pipe_acc_q[3]] + 4'd1;
      end
      if (wr_take) begin
        acc_q[oldest_q[0]]       <= '0;
        acc_count_q[oldest_q[0]] <= '0;
        acc_busy_q[oldest_q[0]]  <= 1'b0;
        oldest_q                 <= oldest_q + 8'd1;
      end
      if (read_issue & (issue_source_q == SOURCE_FEC)) begin
        acc_busy_q[issue_word_q[0]] <= 1'b1;
      end
    end
  end

  // COMPLETION
  // Counts from the claim_done cycle, one before start, to the complete_valid cycle.
  logic [15:0] cycles_q;

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      cycles_q <= '0;
    end else if (start) begin
      cycles_q <= 16'd3;
    end else if (cycles_q != 16'hFFFF) begin
      cycles_q <= cycles_q + 16'd1;
    end
  end

  assign done_request   = (state_q == FINISH);
  assign done_recovered = ~aborted_q;
  assign done_seq       = seq_q;
  assign done_cycles    = cycles_q;

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_n) !read_pipe_valid_q[3] || ret_valid);
  assert property (@(posedge clk) disable iff (!rst_n) !map_pipe_valid_q[3] || map_ret_valid);
  assert property (@(posedge clk) disable iff (!rst_n) !wr_take || wr_pending);
  assert property (@(posedge clk) disable iff (!rst_n) !start || (state_q == IDLE));

endmodule
