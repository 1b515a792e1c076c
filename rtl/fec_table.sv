// Kind and SNBase of the FEC datagram held in each FEC slot, with the duplicate match.
module fec_table (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              accept_valid,
  input  logic [4:0]        accept_slot,
  input  logic              accept_row,
  input  logic [15:0]       accept_snbase,
  input  logic              retire_valid,
  input  logic [4:0]        retire_slot,
  input  logic [1:0]        land_valid,
  input  logic [1:0][4:0]   land_slot,
  input  logic              resync_decided,

  input  logic              match_row,
  input  logic [15:0]       match_snbase,
  output logic              match,

  output logic [31:0]       fec_valid,
  output logic [31:0]       fec_row,
  output logic [31:0][15:0] fec_snbase
);

  // RESYNC
  // A local copy of the decision; keep stops synthesis from merging it with
  // the other units' copies.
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
  // Acceptances and landings are registered and written a cycle later.
  logic        accept_q;
  logic [4:0]  accept_slot_q;
  logic        accept_row_q;
  logic [15:0] accept_snbase_q;
  logic [1:0]  land_q;
  logic [1:0][4:0] land_slot_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accept_q        <= 1'b0;
      accept_slot_q   <= '0;
      accept_row_q    <= 1'b0;
      accept_snbase_q <= '0;
      land_q          <= '0;
      land_slot_q     <= '0;
    end else begin
      accept_q        <= accept_valid;
      accept_slot_q   <= accept_slot;
      accept_row_q    <= accept_row;
      accept_snbase_q <= accept_snbase;
      land_q          <= land_valid;
      land_slot_q     <= land_slot;
    end
  end

  // VALID BITS
  // An entry takes part in the duplicate match from its acceptance on, and is
  // shown to recovery once its datagram has landed in the store. Landed
  // entries are always accepted, so the landed bits are fec_valid.
  logic [31:0] accepted;
  logic [31:0] landed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accepted <= '0;
      landed   <= '0;
    end else if (resync_apply) begin
      accepted <= '0;
      landed   <= '0;
    end else begin
      for (int slot = 0; slot < 32; slot++) begin
        if (accept_q && accept_slot_q == slot[4:0]) begin
          accepted[slot] <= 1'b1;
          landed[slot]   <= 1'b0;
        end else if (retire_valid && retire_slot == slot[4:0]) begin
          accepted[slot] <= 1'b0;
          landed[slot]   <= 1'b0;
        end else if ((land_q[0] && land_slot_q[0] == slot[4:0]) || (land_q[1] && land_slot_q[1] == slot[4:0])) begin
          landed[slot] <= 1'b1;
        end
      end
    end
  end

  assign fec_valid = landed;

  // ENTRIES
  // Each entry has its own clock gate because it is written once per FEC datagram.
  for (genvar slot = 0; slot < 32; slot++) begin : g_entry
    logic        write;
    logic        gclk;
    logic        row;
    logic [15:0] snbase;

    assign write = accept_q & (accept_slot_q == slot);

    clock_gate u_gate (
      .clk         (clk),
      .enable      ((write) | ~rst_n),
      .test_enable (scan_en),
      .gclk        (gclk)
    );

    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        row    <= 1'b0;
        snbase <= '0;
      end else begin
        row    <= accept_row_q;
        snbase <= accept_snbase_q;
      end
    end

    assign fec_row[slot]    = row;
    assign fec_snbase[slot] = snbase;
  end

  // DUPLICATE MATCH
  // The entry accepted in the last cycle is not written yet, so it is
  // compared from its registers.
  logic [31:0] hit;
  logic        pending_hit;

  for (genvar slot = 0; slot < 32; slot++) begin : g_match
    assign hit[slot] = accepted[slot] & (fec_row[slot] == match_row) & (fec_snbase[slot] == match_snbase);
  end

  assign pending_hit = accept_q & (accept_row_q == match_row) & (accept_snbase_q == match_snbase);
  assign match       = (|hit) | pending_hit;

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_n) (landed & ~accepted) == '0);
  assert property (@(posedge clk) disable iff (!rst_n) !(accept_q && resync_apply));

endmodule
