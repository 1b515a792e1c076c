// Parses one MAC stream and writes its media and FEC datagrams into landing slots.
module rx_path (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [63:0] s_tdata,
  input  logic [7:0]  s_tkeep,
  input  logic        s_tlast,
  input  logic        s_tuser,
  input  logic        s_tvalid,
  output logic        s_tready,

  input  logic        cfg_enable,
  input  logic        cfg_fec_enable,
  input  logic [15:0] cfg_media_port,
  input  logic [31:0] cfg_format,

  input  logic        land_media_valid,
  input  logic [6:0]  land_media_slot,
  input  logic        land_fec_valid,
  input  logic [4:0]  land_fec_slot,

  output logic        wr_valid,
  output logic        wr_mark,
  output logic        wr_fec,
  output logic [6:0]  wr_slot,
  output logic [7:0]  wr_word,
  output logic [63:0] wr_data,
  input  logic        wr_mark_done,

  output logic        rec_valid,
  output logic        rec_fec,
  output logic        rec_row,
  output logic        rec_frame_ok,
  output logic        rec_header_ok,
  output logic [6:0]  rec_slot,
  output logic [15:0] rec_seq,
  output logic [31:0] rec_timestamp,
  output logic        rec_landed,

  output logic        ev_ignored,
  output logic        ev_no_slot
);

  localparam logic [7:0]  MEDIA_LAST_WORD = 8'(iprx_pkg::MEDIA_SLOT_WORDS - 1);
  localparam logic [7:0]  FEC_LAST_WORD   = 8'(iprx_pkg::FEC_SLOT_WORDS - 1);
  localparam logic [15:0] MEDIA_UDP_LEN   = 16'd1404;
  localparam logic [15:0] FEC_UDP_LEN     = 16'd1420;
  localparam logic [15:0] MEDIA_IP_LEN    = 16'd1424;
  localparam logic [15:0] FEC_IP_LEN      = 16'd1440;

  // INPUT REGISTER
  // The MAC signals are registered at the port before any logic, and the
  // frame is parsed from these flops one cycle later.
  logic        in_gclk;
  logic        in_valid;
  logic        in_ready;
  logic [63:0] in_data;
  logic [7:0]  in_keep;
  logic        in_last;
  logic        in_user;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_tready <= 1'b0;
      in_ready <= 1'b0;
      in_valid <= 1'b0;
    end else begin
      s_tready <= 1'b1;
      in_ready <= s_tready;
      in_valid <= s_tvalid;
    end
  end

  clock_gate u_in_gate (
    .clk         (clk),
    .enable      ((s_tvalid) | ~rst_n),
    .test_enable (scan_en),
    .gclk        (in_gclk)
  );

  always_ff @(posedge in_gclk or negedge rst_n) begin
    if (!rst_n) begin
      in_data <= 64'd0;
      in_keep <= 8'd0;
      in_last <= 1'b0;
      in_user <= 1'b0;
    end else begin
      in_data <= s_tdata;
      in_keep <= s_tkeep;
      in_last <= s_tlast;
      in_user <= s_tuser;
    end
  end

  // BEAT
  logic        beat;
  logic        last;
  logic [7:0]  keep;
  logic [63:0] data;
  logic [2:0]  last_byte;
  logic [7:0]  beat_index;      // position of the current beat in its frame

  assign beat = in_valid & in_ready;
  assign last = beat & in_last;
  assign keep = in_last ? in_keep : 8'hff;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      data[8*i +: 8] = in_data[8*i +: 8] & {8{keep[i]}};
    end
  end

  always_comb begin
    last_byte = 3'd0;
    for (int i = 1; i < 8; i++) begin
      if (in_keep[i]) begin
        last_byte = 3'(i);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_index <= 8'd0;
    end else if (beat) begin
      if (in_last) begin
        beat_index <= 8'd0;
      end else if (beat_index != 8'hff) begin
        beat_index <= beat_index + 8'd1;
      end
    end
  end

  // HEADER FIELDS
  logic        eth_ok;
  logic        proto_ok;
  logic [16:0] length_target;   // IPv4 total length + 13, the offset of the last byte
  logic        media_length_ok; // IPv4 total length covers a media datagram
  logic        fec_length_ok;
  logic [15:0] udp_length;
  logic        rtp_ok;
  logic [15:0] rtp_seq;
  logic [31:0] rtp_timestamp;
  logic [15:0] snbase;
  logic        format_ok;
  logic        fec_fields_ok;

  logic [15:0] udp_length_next;
  logic        rtp_ok_next;
  logic [15:0] rtp_seq_next;
  logic [31:0] rtp_timestamp_next;
  logic [15:0] snbase_next;
  logic        format_ok_next;
  logic        fec_fields_ok_next;

  logic        frame_fec;
  logic        frame_row;

  // Fields past the UDP port are cleared on beat 4, so that a frame which ends
  // early never carries values over from the previous one.
  always_comb begin
    udp_length_next    = udp_length;
    rtp_ok_next        = rtp_ok;
    rtp_seq_next       = rtp_seq;
    rtp_timestamp_next = rtp_timestamp;
    snbase_next        = snbase;
    format_ok_next     = format_ok;
    fec_fields_ok_next = fec_fields_ok;
    if (beat) begin
      case (beat_index)
        8'd4: begin
          udp_length_next    = {data[55:48], data[63:56]};
          rtp_ok_next        = 1'b0;
          rtp_seq_next       = 16'd0;
          rtp_timestamp_next = 32'd0;
          snbase_next        = 16'd0;
          format_ok_next     = 1'b0;
          fec_fields_ok_next = 1'b0;
        end
        8'd5: begin
          rtp_ok_next        = data[23:16] == 8'h80;
          rtp_seq_next       = {data[39:32], data[47:40]};
          rtp_timestamp_next = {data[55:48], data[63:56], 16'd0};
        end
        8'd6: begin
          rtp_timestamp_next = {rtp_timestamp[31:16], data[7:0], data[15:8]};
          snbase_next        = {data[55:48], data[63:56]};
        end
        8'd7: begin
          format_ok_next = {data[23:16], data[31:24], data[39:32], data[47:40]} == cfg_format;
        end
        8'd8: begin
          if (frame_row) begin
            fec_fields_ok_next = (data[31:24] == 8'd1) & (data[39:32] == 8'd10);
          end else begin
            fec_fields_ok_next = (data[31:24] == 8'd10) & (data[39:32] == 8'd5);
          end
        end
        default: ;
      endcase
    end
  end

  // FRAME DECISION
  logic [15:0] port;
  logic        port_media;
  logic        port_column;
  logic        port_row;
  logic        reaches_slot;
  logic        accept_now;
  logic        accepted;
  logic        writing;
  logic        cut;
  logic [6:0]  frame_slot;

  // A frame that ends before byte 38 is never accepted, so the port and the
  // earlier header checks can skip the keep mask.
  assign port         = {in_data[39:32], in_data[47:40]};
  assign port_media   = port == cfg_media_port;
  assign port_column  = port == cfg_media_port + 16'd2;
  assign port_row     = port == cfg_media_port + 16'd4;
  assign reaches_slot = ~in_last | (last_byte >= 3'd6);
  assign accept_now   = cfg_enable & eth_ok & proto_ok & reaches_slot
                      & (port_media | (cfg_fec_enable & (port_column | port_row)));

  // WORDS
  logic        word_beat;
  logic        short_beat;
  logic        primary;
  logic        short_index;
  logic [7:0]  word_index;
  logic [7:0]  primary_index;
  logic [63:0] primary_data;
  logic        first_word;
  logic        kind_fec;
  logic        kind_row;
  logic [7:0]  frame_last;
  logic        primary_cut;
  logic        has_tail;
  logic [7:0]  tail_index;
  logic        tail_cut;
  logic [15:0] hold;            // bytes 6 and 7 of the previous beat

  logic        land_valid_now;
  logic [6:0]  land_slot_now;
  logic        land_stale;
  logic        land_ok;
  logic        writing_now;
  logic        record_load;
  logic [2:0]  record_recent;   // rec_valid one to three cycles ago

  // A frame of 39 or 40 bytes ends on beat 4, and its only word is word 0.
  assign word_beat     = beat & accepted & (beat_index >= 8'd5);
  assign short_beat    = last & (beat_index == 8'd4) & accept_now;
  assign primary       = word_beat | short_beat;
  assign first_word    = short_beat | (word_beat & (beat_index == 8'd5));

  // The word datapath selects on the beat position alone. A word leaves on
  // beat 4 only for a short frame, and word 0 is never cut.
  assign short_index   = beat_index == 8'd4;
  assign word_index    = beat_index - 8'd5;
  assign primary_index = short_index ? 8'd0 : word_index;
  assign primary_data  = short_index ? {48'd0, data[63:48]} : {data[47:0], hold};

  assign kind_fec    = short_beat ? ~port_media : frame_fec;
  assign kind_row    = short_beat ? (~port_media & port_row) : frame_row;
  assign frame_last  = frame_fec ? FEC_LAST_WORD : MEDIA_LAST_WORD;
  assign primary_cut = ~short_index & (word_index > frame_last);
  assign has_tail    = word_beat & in_last & (last_byte >= 3'd6);
  assign tail_index  = beat_index - 8'd4;
  assign tail_cut    = tail_index > frame_last;

  // The merge replaces the landing slot of a record's kind by the fourth cycle
  // after rec_valid. Only a frame that ends on beat 4 can sample its slot
  // earlier than that, and such a frame is discarded so that it cannot
  // overwrite the copy just recorded.
  assign land_valid_now = kind_fec ? land_fec_valid : land_media_valid;
  assign land_slot_now  = kind_fec ? {2'd0, land_fec_slot} : land_media_slot;
  assign land_stale     = (rec_valid | (|record_recent)) & (rec_fec == kind_fec);
  assign land_ok        = land_valid_now & ~land_stale;
  assign writing_now    = first_word ? land_ok : writing;
  assign record_load    = last & primary & writing_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eth_ok        <= 1'b0;
      proto_ok      <= 1'b0;
      accepted      <= 1'b0;
      writing       <= 1'b0;
      cut           <= 1'b0;
      frame_fec     <= 1'b0;
      frame_row     <= 1'b0;
      frame_slot    <= 7'd0;
    end else if (beat) begin
      if (beat_index == 8'd1) begin
        eth_ok <= (in_data[39:32] == 8'h08) & (in_data[47:40] == 8'h00) & (in_data[55:48] == 8'h45);
      end
      if (beat_index == 8'd2) begin
        proto_ok <= in_data[63:56] == 8'd17;
      end
      if (beat_index == 8'd4) begin
        frame_fec <= ~port_media;
        frame_row <= ~port_media & port_row;
      end
      if (first_word) begin
        frame_slot <= land_slot_now;
      end
      if (primary & primary_cut) begin
        cut <= 1'b1;
      end
      if (in_last) begin
        accepted <= 1'b0;
        writing  <= 1'b0;
        cut      <= 1'b0;
      end else begin
        if (beat_index == 8'd4) begin
          accepted <= accept_now;
        end
        if (first_word) begin
          writing <= land_ok;
        end
      end
    end
  end

  // Header fields and the word datapath only move on a beat or a tail word.
  logic beat_clk;
  logic tail_pending;
  logic [7:0] tail_word;
  logic tail_write;

  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      ((beat | tail_pending) | ~rst_n),
    .test_enable (scan_en),
    .gclk        (beat_clk)
  );

  always_ff @(posedge beat_clk or negedge rst_n) begin
    if (!rst_n) begin
      length_target   <= 17'd0;
      media_length_ok <= 1'b0;
      fec_length_ok   <= 1'b0;
      udp_length      <= 16'd0;
      rtp_ok          <= 1'b0;
      rtp_seq         <= 16'd0;
      rtp_timestamp   <= 32'd0;
      snbase          <= 16'd0;
      format_ok       <= 1'b0;
      fec_fields_ok   <= 1'b0;
      hold            <= 16'd0;
    end else begin
      udp_length    <= udp_length_next;
      rtp_ok        <= rtp_ok_next;
      rtp_seq       <= rtp_seq_next;
      rtp_timestamp <= rtp_timestamp_next;
      snbase        <= snbase_next;
      format_ok     <= format_ok_next;
      fec_fields_ok <= fec_fields_ok_next;
      if (beat) begin
        hold <= data[63:48];
        if (beat_index == 8'd2) begin
          length_target   <= {1'b0, data[7:0], data[15:8]} + 17'd13;
          media_length_ok <= {data[7:0], data[15:8]} >= MEDIA_IP_LEN;
          fec_length_ok   <= {data[7:0], data[15:8]} >= FEC_IP_LEN;
        end
      end
    end
  end

  // WRITE ENTRIES
  // The tail word holds bytes 6 and 7 of a closing beat and leaves one cycle
  // after the word completed by that beat.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_pending <= 1'b0;
      tail_write   <= 1'b0;
      tail_word    <= 8'd0;
    end else begin
      tail_pending <= has_tail & writing_now;
      if (last) begin
        tail_write <= ~tail_cut;
        tail_word  <= tail_index;
      end
    end
  end

  logic mark_now;

  assign mark_now = (primary & writing_now) ? (last & ~has_tail) : tail_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
    end else if (primary & writing_now) begin
      wr_valid <= ~primary_cut;
    end else if (tail_pending) begin
      wr_valid <= tail_write;
    end else begin
      wr_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_mark <= 1'b0;
    end else begin
      wr_mark <= mark_now;
    end
  end

  // Word and data follow every beat, and wr_valid and wr_mark tell when
  // they count, so the wide registers need no load enable.
  always_ff @(posedge beat_clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_fec  <= 1'b0;
      wr_slot <= 7'd0;
      wr_word <= 8'd0;
      wr_data <= 64'd0;
    end else begin
      wr_word <= tail_pending ? tail_word : primary_index;
      wr_data <= tail_pending ? {48'd0, hold} : primary_data;
      if (primary & writing_now & first_word) begin
        wr_fec  <= kind_fec;
        wr_slot <= land_slot_now;
      end
    end
  end

  // RECORD
  logic        frame_ok_now;
  logic        header_ok_now;
  logic        udp_ok_now;
  logic        length_ok_now;
  logic        datagram_ok_now;
  logic        cut_now;
  logic        record_clk;

  // A total length below a whole datagram would leave the previous packet's
  // words in the slot, so such a copy fails frame_ok.
  assign length_ok_now   = length_target == {6'd0, beat_index, last_byte};
  assign datagram_ok_now = kind_fec ? fec_length_ok : media_length_ok;
  assign cut_now         = cut | (primary & primary_cut) | (has_tail & tail_cut);
  assign frame_ok_now    = ~in_user & length_ok_now & datagram_ok_now & ~cut_now;
  assign udp_ok_now      = udp_length_next == (kind_fec ? FEC_UDP_LEN : MEDIA_UDP_LEN);
  assign header_ok_now   = udp_ok_now & rtp_ok_next & (kind_fec ? fec_fields_ok_next : format_ok_next);

  clock_gate u_record_gate (
    .clk         (clk),
    .enable      ((record_load) | ~rst_n),
    .test_enable (scan_en),
    .gclk        (record_clk)
  );

  always_ff @(posedge record_clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_fec       <= 1'b0;
      rec_row       <= 1'b0;
      rec_frame_ok  <= 1'b0;
      rec_header_ok <= 1'b0;
      rec_slot      <= 7'd0;
      rec_seq       <= 16'd0;
      rec_timestamp <= 32'd0;
    end else begin
      rec_fec       <= kind_fec;
      rec_row       <= kind_row;
      rec_frame_ok  <= frame_ok_now;
      rec_header_ok <= header_ok_now;
      rec_slot      <= first_word ? land_slot_now : frame_slot;
      rec_seq       <= kind_fec ? snbase_next : rtp_seq_next;
      rec_timestamp <= rtp_timestamp_next;
    end
  end

  // The record goes out with the mark entry, which is one cycle after the
  // record loads when the frame ends with a tail word.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_valid     <= 1'b0;
      record_recent <= 3'd0;
    end else begin
      rec_valid     <= mark_now;
      record_recent <= {record_recent[1:0], rec_valid};
    end
  end

  // LANDED
  // The store answers marks in order and never in the cycle of the mark
  // entry, so every wr_mark_done belongs to a record already sent.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_landed <= 1'b0;
    end else begin
      rec_landed <= wr_mark_done;
    end
  end

  // EVENTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_ignored <= 1'b0;
      ev_no_slot <= 1'b0;
    end else begin
      ev_ignored <= last & ~primary;
      ev_no_slot <= first_word & ~land_ok;
    end
  end

  // CHECKS
  logic [3:0] marks_waiting;    // mark entries not yet answered

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marks_waiting <= 4'd0;
    end else if (wr_mark & ~wr_mark_done) begin
      marks_waiting <= marks_waiting + 4'd1;
    end else if (~wr_mark & wr_mark_done) begin
      marks_waiting <= marks_waiting - 4'd1;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) !tail_pending || !primary);
  assert property (@(posedge clk) disable iff (!rst_n) !wr_mark_done || (marks_waiting != 4'd0));
  assert property (@(posedge clk) disable iff (!rst_n) marks_waiting != 4'd15);

  // A frame of six beats or more reaches word 0 at least four cycles after
  // the previous record, in time for the merge's new landing slot.
  assert property (@(posedge clk) disable iff (!rst_n) !(first_word & land_stale) || short_beat);

endmodule
