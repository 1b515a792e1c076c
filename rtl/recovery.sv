// FEC recovery: a scheduler and a pool of contexts that rebuild lost packets in the store.
module recovery #(
  parameter int CONTEXTS = 2
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic                      cfg_fec_enable,
  input  logic                      window_active,
  input  logic [15:0]               base,
  input  logic [127:0]              claimed,
  input  logic [127:0]              complete,
  input  logic                      resync,
  input  logic [31:0]               fec_valid,
  input  logic [31:0]               fec_row,
  input  logic [31:0][15:0]         fec_snbase,

  output logic                      claim_valid,
  output logic [15:0]               claim_seq,
  input  logic                      claim_done,
  input  logic                      claim_granted,
  input  logic [6:0]                claim_slot,
  output logic                      complete_valid,
  output logic [15:0]               complete_seq,
  output logic [6:0]                complete_slot,
  output logic                      retire_valid,
  output logic [4:0]                retire_slot,
  output logic [67:0]               media_in_use,
  output logic [31:0]               fec_in_use,

  output logic [CONTEXTS-1:0]       map_rd_valid,
  output logic [CONTEXTS-1:0][15:0] map_rd_seq,
  input  logic [CONTEXTS-1:0]       map_ret_valid,
  input  logic [CONTEXTS-1:0]       map_ret_miss,
  input  logic [CONTEXTS-1:0]       map_ret_hit,
  input  logic [CONTEXTS-1:0][6:0]  map_ret_slot,

  output logic [CONTEXTS-1:0]       rd_valid,
  output logic [CONTEXTS-1:0]       rd_fec,
  output logic [CONTEXTS-1:0][6:0]  rd_slot,
  output logic [CONTEXTS-1:0][7:0]  rd_word,
  input  logic [CONTEXTS-1:0]       ret_valid,
  input  logic [CONTEXTS-1:0]       ret_miss,
  input  logic [CONTEXTS-1:0][63:0] ret_data,

  output logic                      rw_valid,
  output logic [6:0]                rw_slot,
  output logic [7:0]                rw_word,
  output logic [63:0]               rw_data,
  input  logic                      rw_grant,

  output logic                      ev_recovered,
  output logic [31:0]               rebuild_max_cycles
);

  localparam int INDEX_BITS = (CONTEXTS > 1) ? $clog2(CONTEXTS) : 1;

  // SCHEDULER
  logic [CONTEXTS-1:0] busy;
  logic                start;
  logic [15:0]         start_seq;
  logic [6:0]          start_slot;
  logic [4:0]          start_fec_slot;
  logic                start_row;
  logic [15:0]         start_snbase;
  logic [3:0]          start_target;

  recovery_scheduler u_scheduler (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .cfg_fec_enable (cfg_fec_enable),
    .window_active  (window_active),
    .base           (base),
    .claimed        (claimed),
    .complete       (complete),
    .resync         (resync),
    .fec_valid      (fec_valid),
    .fec_row        (fec_row),
    .fec_snbase     (fec_snbase),
    .fec_in_use     (fec_in_use),
    .context_free   (~&busy),
    .claim_valid    (claim_valid),
    .claim_seq      (claim_seq),
    .claim_done     (claim_done),
    .claim_granted  (claim_granted),
    .claim_slot     (claim_slot),
    .start          (start),
    .start_seq      (start_seq),
    .start_slot     (start_slot),
    .start_fec_slot (start_fec_slot),
    .start_row      (start_row),
    .start_snbase   (start_snbase),
    .start_target   (start_target),
    .retire_valid   (retire_valid),
    .retire_slot    (retire_slot)
  );

  // CONTEXT SELECT
  // A claim is raised only while a context is free, and only grants make a
  // context busy, so the lowest free context at the grant is always there.
  logic [CONTEXTS-1:0] start_context;

  always_comb begin
    logic found;
    found         = 1'b0;
    start_context = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (!found && !busy[c]) begin
        start_context[c] = start;
        found            = 1'b1;
      end
    end
  end

  // CONTEXTS
  logic [CONTEXTS-1:0]        wr_pending;
  logic [CONTEXTS-1:0][7:0]   wr_word;
  logic [CONTEXTS-1:0][63:0]  wr_data;
  logic [CONTEXTS-1:0]        wr_last;
  logic [CONTEXTS-1:0]        wr_take;
  logic [CONTEXTS-1:0]        wr_done;
  logic [CONTEXTS-1:0][6:0]   target_slot;
  logic [CONTEXTS-1:0]        done_request;
  logic [CONTEXTS-1:0]        done_recovered;
  logic [CONTEXTS-1:0][15:0]  done_seq;
  logic [CONTEXTS-1:0][15:0]  done_cycles;
  logic [CONTEXTS-1:0]        done_take;
  logic [CONTEXTS-1:0][67:0]  media_mask;
  logic [CONTEXTS-1:0][31:0]  fec_mask;

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_context
    recovery_context u_context (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .base           (base),
      .cancel         (resync),
      .start          (start_context[c]),
      .start_seq      (start_seq),
      .start_slot     (start_slot),
      .start_fec_slot (start_fec_slot),
      .start_row      (start_row),
      .start_snbase   (start_snbase),
      .start_target   (start_target),
      .busy           (busy[c]),
      .target_slot    (target_slot[c]),
      .map_rd_valid   (map_rd_valid[c]),
      .map_rd_seq     (map_rd_seq[c]),
      .map_ret_valid  (map_ret_valid[c]),
      .map_ret_miss   (map_ret_miss[c]),
      .map_ret_hit    (map_ret_hit[c]),
      .map_ret_slot   (map_ret_slot[c]),
      .rd_valid       (rd_valid[c]),
      .rd_fec         (rd_fec[c]),
      .rd_slot        (rd_slot[c]),
      .rd_word        (rd_word[c]),
      .ret_valid      (ret_valid[c]),
      .ret_miss       (ret_miss[c]),
      .ret_data       (ret_data[c]),
      .wr_pending     (wr_pending[c]),
      .wr_word        (wr_word[c]),
      .wr_data        (wr_data[c]),
      .wr_last        (wr_last[c]),
      .wr_take        (wr_take[c]),
      .wr_done        (wr_done[c]),
      .done_request   (done_request[c]),
      .done_recovered (done_recovered[c]),
      .done_seq       (done_seq[c]),
      .done_cycles    (done_cycles[c]),
      .done_take      (done_take[c]),
      .media_mask     (media_mask[c]),
      .fec_mask       (fec_mask[c])
    );
  end

  // WRITE ARBITER
  logic [INDEX_BITS-1:0] write_pick;
  logic [INDEX_BITS-1:0] write_last_q;
  logic                  write_any;
  logic                  accept;

  always_comb begin
    write_pick = '0;
    write_any  = 1'b0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (!write_any && wr_pending[c] && (c > int'(write_last_q))) begin
        write_pick = INDEX_BITS'(c);
        write_any  = 1'b1;
      end
    end
    for (int c = 0; c < CONTEXTS; c++) begin
      if (!write_any && wr_pending[c]) begin
        write_pick = INDEX_BITS'(c);
        write_any  = 1'b1;
      end
    end
  end

  // The port register takes a word only while it is empty, so the store's
  // rw_grant never reaches back into the contexts.
  logic                  write_clk;
  logic                  port_full_q;
  logic [INDEX_BITS-1:0] rw_context_q;
  logic                  rw_last_q;

  assign accept = write_any & ~port_full_q;

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      wr_take[c] = accept & (write_pick == INDEX_BITS'(c));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_last_q <= '0;
    end else if (accept) begin
      write_last_q <= write_pick;
    end
  end

  // WRITE PORT
  clock_gate u_write_gate (
    .clk         (clk),
    .enable      ((accept) | ~rst_n),
    .test_enable (scan_en),
    .gclk        (write_clk)
  );

  // A held word goes out as a one-cycle rw_valid in the cycle after the
  // store shows rw_grant.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rw_valid    <= 1'b0;
      port_full_q <= 1'b0;
    end else if (resync) begin
      rw_valid    <= 1'b0;
      port_full_q <= 1'b0;
    end else begin
      rw_valid    <= port_full_q & rw_grant;
      port_full_q <= port_full_q ? ~rw_grant : accept;
    end
  end

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      rw_slot      <= '0;
      rw_word      <= '0;
      rw_data      <= '0;
      rw_context_q <= '0;
      rw_last_q    <= 1'b0;
    end else begin
      rw_slot      <= target_slot[write_pick];
      rw_word      <= wr_word[write_pick];
      rw_data      <= wr_data[write_pick];
      rw_context_q <= write_pick;
      rw_last_q    <= wr_last[write_pick];
    end
  end

  // A word handed to the store is written, so the last one ends the rebuild.
  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      wr_done[c] = rw_valid & rw_last_q & (rw_context_q == INDEX_BITS'(c));
    end
  end

  // COMPLETION
  logic [INDEX_BITS-1:0] done_pick;
  logic                  done_any;
  logic                  sample_valid_q;
  logic [15:0]           sample_cycles_q;
  logic [15:0]           max_cycles_q;

  always_comb begin
    done_pick = '0;
    done_any  = 1'b0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (!done_any && done_request[c]) begin
        done_pick = INDEX_BITS'(c);
        done_any  = 1'b1;
      end
    end
  end

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      done_take[c] = done_any & (done_pick == INDEX_BITS'(c));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      complete_valid  <= 1'b0;
      complete_seq    <= '0;
      complete_slot   <= '0;
      ev_recovered    <= 1'b0;
      sample_valid_q  <= 1'b0;
      sample_cycles_q <= '0;
    end else begin
      complete_valid <= done_any & ~resync;
      ev_recovered   <= done_any & ~resync & done_recovered[done_pick];
      sample_valid_q <= done_any & ~resync & done_recovered[done_pick];
      if (done_any) begin
        complete_seq    <= done_seq[done_pick];
        complete_slot   <= target_slot[done_pick];
        sample_cycles_q <= done_cycles[done_pick];
      end
    end
  end

  // Longest rebuild, counted from the grant cycle to the complete_valid cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      max_cycles_q <= '0;
    end else if (sample_valid_q && (sample_cycles_q > max_cycles_q)) begin
      max_cycles_q <= sample_cycles_q;
    end
  end

  assign rebuild_max_cycles = {16'd0, max_cycles_q};

  // SLOTS IN USE
  logic [67:0] media_marks;
  logic [31:0] fec_marks;

  always_comb begin
    media_marks = '0;
    fec_marks   = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      media_marks = media_marks | media_mask[c];
      fec_marks   = fec_marks | fec_mask[c];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      media_in_use <= '0;
      fec_in_use   <= '0;
    end else begin
      media_in_use <= media_marks;
      fec_in_use   <= fec_marks;
    end
  end

  // CHECKS
  // Writes stay inside the writing context's target slot, and every slot a
  // context reads is marked in use.
  assert property (@(posedge clk) disable iff (!rst_n)
    !rw_valid || (busy[rw_context_q] && (rw_slot == target_slot[rw_context_q])));

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_check
    assert property (@(posedge clk) disable iff (!rst_n)
      !rd_valid[c] || rd_fec[c] || ((rd_slot[c] < 7'd68) && media_in_use[rd_slot[c]]));
    assert property (@(posedge clk) disable iff (!rst_n)
      !rd_valid[c] || !rd_fec[c] || ((rd_slot[c] < 7'd32) && fec_in_use[rd_slot[c][4:0]]));
  end

endmodule
