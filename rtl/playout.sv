// Plays the packets at base out of the store as a stream of 20-bit SDI words.
module playout (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [6:0]  cfg_playout_delay,
  input  logic [9:0]  cfg_low_water,

  input  logic        window_active,
  input  logic [15:0] base,
  input  logic        base_claimed,
  input  logic        base_complete,
  input  logic [6:0]  head_offset,
  input  logic        resync,
  input  logic        claims_landing,      // a media claim waits for its data
  input  logic        media_full,

  input  logic [1:0]       rec_valid,
  input  logic [1:0]       rec_fec,
  input  logic [1:0][15:0] rec_seq,

  output logic        advance,
  output logic        release_valid,
  output logic [6:0]  release_slot,

  output logic        map_rd_valid,
  output logic [15:0] map_rd_seq,
  input  logic        map_ret_valid,
  input  logic        map_ret_miss,
  input  logic        map_ret_hit,
  input  logic [6:0]  map_ret_slot,

  output logic        desc_rd_valid,
  output logic [6:0]  desc_rd_slot,
  input  logic        desc_ret_valid,
  input  logic        desc_ret_miss,
  input  logic [31:0] desc_ret_data,

  output logic        rd_valid,
  output logic [6:0]  rd_slot,
  output logic [7:0]  rd_word,
  input  logic        ret_valid,
  input  logic        ret_miss,
  input  logic [63:0] ret_data,

  output logic        fifo_wr_valid,
  output logic [19:0] fifo_wr_data,
  input  logic        fifo_wr_full,
  input  logic [9:0]  fifo_level,

  output logic        ev_filled,
  output logic        ev_played_a,
  output logic        ev_played_b,
  output logic        ev_played_recovered,
  output logic        ev_slot_error,
  output logic        playing,
  output logic [31:0] playout_timestamp
);

  localparam int         LATENCY        = 4;     // read request to return
  localparam int         ROB_DEPTH      = 8;
  localparam logic [7:0] TIMESTAMP_WORD = 8'd1;
  localparam logic [7:0] FIRST_WORD     = 8'(iprx_pkg::PAYLOAD_FIRST);
  localparam logic [7:0] LAST_WORD      = 8'(iprx_pkg::PAYLOAD_FIRST + iprx_pkg::PAYLOAD_WORDS - 1);
  localparam logic [7:0] PACKET_READS   = 8'(iprx_pkg::PAYLOAD_WORDS + 1);
  localparam logic [7:0] FILL_WORDS     = 8'(iprx_pkg::PAYLOAD_WORDS);
  localparam logic [6:0] SPAN_OFFSET    = 7'(iprx_pkg::MEDIA_SLOTS - 3);   // window spans the whole store

  // RETURN TRACKING
  // Every read port answers exactly LATENCY cycles after the request, so a
  // shift line beside each port says which request a return belongs to. A
  // resync clears the live bits, and returns of older requests are dropped.
  logic [LATENCY:1]      map_line_valid;
  logic [LATENCY:1]      map_line_live;
  logic [LATENCY:1]      desc_line_valid;
  logic [LATENCY:1]      desc_line_live;
  logic [LATENCY:1]      read_line_valid;
  logic [LATENCY:1]      read_line_live;
  logic [LATENCY:1]      read_line_stamp;
  logic [LATENCY:1][2:0] read_line_entry;
  logic [LATENCY:1][7:0] read_line_word;

  logic       rd_stamp;         // request is the timestamp word
  logic [2:0] rd_entry;         // reorder entry of a payload request

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_line_valid  <= '0;
      map_line_live   <= '0;
      desc_line_valid <= '0;
      desc_line_live  <= '0;
      read_line_valid <= '0;
      read_line_live  <= '0;
      read_line_stamp <= '0;
      read_line_entry <= '0;
      read_line_word  <= '0;
    end else begin
      map_line_valid  <= {map_line_valid[LATENCY-1:1], map_rd_valid};
      desc_line_valid <= {desc_line_valid[LATENCY-1:1], desc_rd_valid};
      read_line_valid <= {read_line_valid[LATENCY-1:1], rd_valid};
      read_line_stamp <= {read_line_stamp[LATENCY-1:1], rd_stamp};
      read_line_entry <= {read_line_entry[LATENCY-1:1], rd_entry};
      read_line_word  <= {read_line_word[LATENCY-1:1], rd_word};
      if (resync) begin
        map_line_live  <= '0;
        desc_line_live <= '0;
        read_line_live <= '0;
      end else begin
        map_line_live  <= {map_line_live[LATENCY-1:1], map_rd_valid};
        desc_line_live <= {desc_line_live[LATENCY-1:1], desc_rd_valid};
        read_line_live <= {read_line_live[LATENCY-1:1], rd_valid};
      end
    end
  end

  logic map_back;
  logic desc_back;
  logic read_back;
  logic read_retry;
  logic read_good;

  assign map_back   = map_ret_valid & map_line_live[LATENCY] & ~resync;
  assign desc_back  = desc_ret_valid & desc_line_live[LATENCY] & ~resync;
  assign read_back  = ret_valid & read_line_live[LATENCY] & ~resync;
  assign read_retry = read_back & ret_miss;
  assign read_good  = read_back & ~ret_miss;

  // STORE FULL
  // The store counts as full once no media slot has been free for eight
  // cycles. That leaves out the stale cycles around a pop, and the few cycles
  // after an SDI reset before the resync frees the store.
  logic       full_q;
  logic [2:0] full_cycles;          // up to 7
  logic       store_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      full_q      <= 1'b0;
      full_cycles <= 3'd0;
      store_full  <= 1'b0;
    end else begin
      full_q <= media_full;
      if (!full_q || resync) begin
        full_cycles <= 3'd0;
      end else if (full_cycles != 3'd7) begin
        full_cycles <= full_cycles + 3'd1;
      end
      store_full <= (full_cycles == 3'd7) & full_q & ~resync;
    end
  end

  // LANDING HOLD
  // A copy of base claims in the loop one to three cycles after its rec_valid,
  // and base_claimed shows the claim two cycles later. A give-up decided in
  // between would still reach the loop after the claim, so the packet at base
  // is held from the copy's rec_valid on, which is taken straight from the
  // path flops for that reason. Base can move once before the claim, so the
  // older arrivals are matched with base and base + 1. Once the claim shows,
  // the hold lasts while any claim has yet to land.
  logic [1:0]      arrival;         // media record in the previous cycle
  logic [1:0][6:0] arrival_index;
  logic [1:0]      base_now;
  logic [1:0]      base_last;
  logic [1:0]      base_near;
  logic [1:0][6:0] near_offset;
  logic [2:0]      near_history;
  logic            landing_q;
  logic            landing_hold;

  for (genvar path = 0; path < 2; path++) begin : g_arrival
    assign base_now[path]    = rec_valid[path] & ~rec_fec[path] & (rec_seq[path][6:0] == base[6:0]);
    assign base_last[path]   = arrival[path] & (arrival_index[path] == base[6:0]);
    assign near_offset[path] = arrival_index[path] - base[6:0];
    assign base_near[path]   = arrival[path] & (near_offset[path][6:1] == 6'd0);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrival       <= 2'b00;
      arrival_index <= '0;
      near_history  <= 3'd0;
      landing_q     <= 1'b0;
    end else begin
      arrival       <= rec_valid & ~rec_fec;
      arrival_index <= {rec_seq[1][6:0], rec_seq[0][6:0]};
      near_history  <= {near_history[1:0], |base_near};
      landing_q     <= claims_landing;
    end
  end

  assign landing_hold = (|base_now) | (|base_last) | (|near_history) | (base_claimed & landing_q);

  // FRONT
  // The front finds the slot of the packet at base and advances base, one
  // packet ahead of the reads.
  typedef enum logic [1:0] {
    FRONT_WAIT,
    FRONT_LOOK,
    FRONT_MAP
  } front_state_t;

  front_state_t front_state;
  logic         settle;         // base may not have moved yet
  logic         issue_free;     // reads of the current packet are all issued
  logic         next_valid;
  logic         next_fill;
  logic [6:0]   next_slot;
  logic [15:0]  next_seq;
  logic         next_take;

  logic look_ready;
  logic look_play;
  logic look_fill;
  logic map_found;
  logic map_lost;

  // A packet that is not complete is also given up once the window spans the
  // whole store, so that playout does not go on with every slot taken.
  assign look_ready = (front_state == FRONT_LOOK) & ~advance & ~settle & ~next_valid
                    & issue_free & window_active & ~resync;
  assign look_play  = look_ready & base_complete;
  assign look_fill  = look_ready & ~base_complete & ~landing_hold
                    & ((fifo_level < cfg_low_water) | (head_offset >= SPAN_OFFSET) | store_full);
  assign map_found  = (front_state == FRONT_MAP) & map_back & ~map_ret_miss & map_ret_hit;
  assign map_lost   = (front_state == FRONT_MAP) & map_back & ~map_ret_miss & ~map_ret_hit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      front_state  <= FRONT_WAIT;
      settle       <= 1'b0;
      advance      <= 1'b0;
      ev_filled    <= 1'b0;
      map_rd_valid <= 1'b0;
      map_rd_seq   <= 16'd0;
      next_valid   <= 1'b0;
      next_fill    <= 1'b0;
      next_slot    <= 7'd0;
      next_seq     <= 16'd0;
    end else begin
      settle       <= advance;
      advance      <= look_fill | map_found | map_lost;
      ev_filled    <= look_fill;
      map_rd_valid <= look_play | ((front_state == FRONT_MAP) & map_back & map_ret_miss);
      if (look_play) begin
        map_rd_seq <= base;
      end

      if (next_take) begin
        next_valid <= 1'b0;
      end
      if (look_fill | map_lost) begin
        next_valid <= 1'b1;
        next_fill  <= 1'b1;
        next_seq   <= base;
      end
      if (map_found) begin
        next_valid <= 1'b1;
        next_fill  <= 1'b0;
        next_slot  <= map_ret_slot;
        next_seq   <= map_rd_seq;
      end

      case (front_state)
        FRONT_WAIT: begin
          if (window_active & (((head_offset >= cfg_playout_delay) & base_complete) | store_full)) begin
            front_state <= FRONT_LOOK;
          end
        end
        FRONT_LOOK: begin
          if (look_play) begin
            front_state <= FRONT_MAP;
          end else if (~window_active & ~advance & ~settle) begin
            front_state <= FRONT_WAIT;
          end
        end
        FRONT_MAP: begin
          if (map_found | map_lost) begin
            front_state <= FRONT_LOOK;
          end
        end
        default: front_state <= FRONT_WAIT;
      endcase

      if (resync) begin
        front_state  <= FRONT_WAIT;
        advance      <= 1'b0;
        ev_filled    <= 1'b0;
        map_rd_valid <= 1'b0;
        next_valid   <= 1'b0;
      end
    end
  end

  assign playing = front_state != FRONT_WAIT;

  // ISSUER
  typedef enum logic [1:0] {
    ISSUE_IDLE,
    ISSUE_READ,
    ISSUE_DRAIN,
    ISSUE_FILL
  } issue_state_t;

  issue_state_t issue_state;
  logic [6:0]   packet_slot;
  logic [15:0]  packet_seq;
  logic [7:0]   next_word;
  logic [7:0]   good_count;
  logic [7:0]   fill_left;
  logic         desc_done;

  logic [3:0]   alloc_ptr;
  logic [3:0]   consume_ptr;
  logic [3:0]   rob_count;
  logic         rob_space;
  logic         issue_new;
  logic         issue_payload;
  logic         fill_write;
  logic         packet_done;

  assign issue_free    = (issue_state == ISSUE_IDLE) | (issue_state == ISSUE_DRAIN);
  assign next_take     = (issue_state == ISSUE_IDLE) & next_valid & ~resync;
  assign rob_count     = alloc_ptr - consume_ptr;
  assign rob_space     = rob_count != 4'(ROB_DEPTH);
  assign issue_payload = (issue_state == ISSUE_READ) & (next_word != TIMESTAMP_WORD) & rob_space;
  assign issue_new     = ~read_retry & ~resync & (issue_payload
                       | ((issue_state == ISSUE_READ) & (next_word == TIMESTAMP_WORD)));
  assign fill_write    = (issue_state == ISSUE_FILL) & rob_space & ~resync;
  assign packet_done   = (issue_state == ISSUE_DRAIN) & (good_count == PACKET_READS) & desc_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_state   <= ISSUE_IDLE;
      packet_slot   <= 7'd0;
      packet_seq    <= 16'd0;
      next_word     <= 8'd0;
      good_count    <= 8'd0;
      fill_left     <= 8'd0;
      desc_done     <= 1'b0;
      alloc_ptr     <= 4'd0;
      release_valid <= 1'b0;
      release_slot  <= 7'd0;
      rd_valid      <= 1'b0;
      rd_slot       <= 7'd0;
      rd_word       <= 8'd0;
      rd_stamp      <= 1'b0;
      rd_entry      <= 3'd0;
      desc_rd_valid <= 1'b0;
      desc_rd_slot  <= 7'd0;
    end else begin
      release_valid <= packet_done;
      release_slot  <= packet_slot;

      // Store reads, repeats first
      rd_valid <= read_retry | issue_new;
      rd_slot  <= packet_slot;
      if (read_retry) begin
        rd_word  <= read_line_word[LATENCY];
        rd_stamp <= read_line_stamp[LATENCY];
        rd_entry <= read_line_entry[LATENCY];
      end else begin
        rd_word  <= next_word;
        rd_stamp <= next_word == TIMESTAMP_WORD;
        rd_entry <= alloc_ptr[2:0];
      end
      if (issue_new) begin
        next_word <= (next_word == TIMESTAMP_WORD) ? FIRST_WORD : next_word + 8'd1;
      end
      if (issue_payload & ~read_retry) begin
        alloc_ptr <= alloc_ptr + 4'd1;
      end
      if (read_good) begin
        good_count <= good_count + 8'd1;
      end

      // Descriptor
      desc_rd_valid <= (next_take & ~next_fill) | (desc_back & desc_ret_miss);
      if (next_take) begin
        desc_rd_slot <= next_slot;
      end
      if (desc_back & ~desc_ret_miss) begin
        desc_done <= 1'b1;
      end

      // Zero words of a packet given up
      if (fill_write) begin
        alloc_ptr <= alloc_ptr + 4'd1;
        fill_left <= fill_left - 8'd1;
      end

      case (issue_state)
        ISSUE_IDLE: begin
          if (next_take) begin
            packet_slot <= next_slot;
            packet_seq  <= next_seq;
            next_word   <= TIMESTAMP_WORD;
            good_count  <= 8'd0;
            fill_left   <= FILL_WORDS;
            desc_done   <= 1'b0;
            issue_state <= next_fill ? ISSUE_FILL : ISSUE_READ;
          end
        end
        ISSUE_READ: begin
          if (issue_new & (next_word == LAST_WORD)) begin
            issue_state <= ISSUE_DRAIN;
          end
        end
        ISSUE_DRAIN: begin
          if (packet_done) begin
            issue_state <= ISSUE_IDLE;
          end
        end
        ISSUE_FILL: begin
          if (fill_write & (fill_left == 8'd1)) begin
            issue_state <= ISSUE_IDLE;
          end
        end
        default: issue_state <= ISSUE_IDLE;
      endcase

      // The merge frees every slot on a resync, so nothing is released.
      if (resync) begin
        issue_state   <= ISSUE_IDLE;
        alloc_ptr     <= 4'd0;
        release_valid <= 1'b0;
        rd_valid      <= 1'b0;
        desc_rd_valid <= 1'b0;
      end
    end
  end

  // DESCRIPTOR CHECK
  logic [1:0] origin;

  assign origin = desc_ret_data[17:16];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_played_a         <= 1'b0;
      ev_played_b         <= 1'b0;
      ev_played_recovered <= 1'b0;
      ev_slot_error       <= 1'b0;
      playout_timestamp   <= 32'd0;
    end else begin
      ev_played_a         <= desc_back & ~desc_ret_miss & (origin == 2'd0);
      ev_played_b         <= desc_back & ~desc_ret_miss & (origin == 2'd1);
      ev_played_recovered <= desc_back & ~desc_ret_miss & (origin == 2'd2);
      ev_slot_error       <= (desc_back & ~desc_ret_miss & (desc_ret_data[15:0] != packet_seq))
                           | (map_lost & ~resync);
      if (read_good & read_line_stamp[LATENCY]) begin
        playout_timestamp <= {ret_data[7:0], ret_data[15:8], ret_data[23:16], ret_data[31:24]};
      end
    end
  end

  // REORDER BUFFER
  logic [ROB_DEPTH-1:0]       rob_valid;
  logic [ROB_DEPTH-1:0][63:0] rob_data;
  logic                       rob_write;
  logic [2:0]                 rob_write_entry;
  logic [63:0]                rob_write_data;
  logic                       head_valid;
  logic [63:0]                head_data;
  logic                       head_take;

  assign rob_write       = (read_good & ~read_line_stamp[LATENCY]) | fill_write;
  assign rob_write_entry = fill_write ? alloc_ptr[2:0] : read_line_entry[LATENCY];
  assign rob_write_data  = fill_write ? 64'd0 : ret_data;
  assign head_valid      = rob_valid[consume_ptr[2:0]];
  assign head_data       = rob_data[consume_ptr[2:0]];

  for (genvar e = 0; e < ROB_DEPTH; e++) begin : g_rob
    logic        entry_clk;
    logic [63:0] entry_data;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      ((rob_write & (rob_write_entry == 3'(e))) | ~rst_n),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_data <= 64'd0;
      end else begin
        entry_data <= rob_write_data;
      end
    end

    assign rob_data[e] = entry_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rob_valid   <= '0;
      consume_ptr <= 4'd0;
    end else if (resync) begin
      rob_valid   <= '0;
      consume_ptr <= 4'd0;
    end else begin
      for (int e = 0; e < ROB_DEPTH; e++) begin
        if (head_take & (consume_ptr[2:0] == 3'(e))) begin
          rob_valid[e] <= 1'b0;
        end
        if (rob_write & (rob_write_entry == 3'(e))) begin
          rob_valid[e] <= 1'b1;
        end
      end
      if (head_take) begin
        consume_ptr <= consume_ptr + 4'd1;
      end
    end
  end

  // GEARBOX
  // The bit stream takes byte 0 of a word first, MSB first. Both 64 and 20
  // are multiples of 4, so the fill level is kept in nibbles (0 to 21) and
  // the gearbox shifts in steps of 4 bits.
  logic [83:0] gear;
  logic [4:0]  gear_level;
  logic [4:0]  level_mid;
  logic        gear_out;
  logic [63:0] head_stream;
  logic [83:0] gear_shifted;
  logic [83:0] gear_insert;
  logic        gear_clk;

  logic [1:0]  out_count;
  logic [19:0] out_second;
  logic [1:0]  out_left;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      head_stream[63 - 8*b -: 8] = head_data[8*b +: 8];
    end
  end

  // Two output words decouple the gearbox from fifo_wr_full, which would
  // otherwise select all 84 gearbox bits late in the cycle.
  assign gear_out     = (gear_level >= 5'd5) & (out_count != 2'd2) & ~resync;
  assign level_mid    = gear_out ? gear_level - 5'd5 : gear_level;
  assign head_take    = head_valid & (level_mid <= 5'd5) & ~resync;
  assign gear_shifted = gear_out ? {gear[63:0], 20'd0} : gear;
  assign gear_insert  = {head_stream, 20'd0} >> {level_mid, 2'b00};

  clock_gate u_gear_gate (
    .clk         (clk),
    .enable      ((gear_out | head_take | resync) | ~rst_n),
    .test_enable (scan_en),
    .gclk        (gear_clk)
  );

  always_ff @(posedge gear_clk or negedge rst_n) begin
    if (!rst_n) begin
      gear       <= 84'd0;
      gear_level <= 5'd0;
    end else if (resync) begin
      gear       <= 84'd0;
      gear_level <= 5'd0;
    end else begin
      gear       <= gear_shifted | (head_take ? gear_insert : 84'd0);
      gear_level <= level_mid + (head_take ? 5'd16 : 5'd0);
    end
  end

  // OUTPUT WORDS
  assign fifo_wr_valid = (out_count != 2'd0) & ~fifo_wr_full;
  assign out_left      = out_count - {1'b0, fifo_wr_valid};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_count    <= 2'd0;
      fifo_wr_data <= 20'd0;
      out_second   <= 20'd0;
    end else if (resync) begin
      out_count    <= 2'd0;
    end else begin
      out_count <= out_left + {1'b0, gear_out};
      if (fifo_wr_valid) begin
        fifo_wr_data <= out_second;
      end
      if (gear_out & (out_left == 2'd0)) begin
        fifo_wr_data <= gear[83:64];
      end
      if (gear_out & (out_left != 2'd0)) begin
        out_second <= gear[83:64];
      end
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_n) ret_valid == read_line_valid[LATENCY]);
  assert property (@(posedge clk) disable iff (!rst_n) map_ret_valid == map_line_valid[LATENCY]);
  assert property (@(posedge clk) disable iff (!rst_n) desc_ret_valid == desc_line_valid[LATENCY]);
  assert property (@(posedge clk) disable iff (!rst_n) !rob_write || !rob_valid[rob_write_entry]);

endmodule
