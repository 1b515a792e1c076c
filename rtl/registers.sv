// Control and status registers of iprx, reached from the ring node through a req/ack handshake.
module registers (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        reg_req,
  input  logic [11:0] reg_addr,
  input  logic        reg_write,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        cfg_enable,
  output logic        cfg_fec_enable,
  output logic        cfg_cr_enable,
  output logic        cfg_cr_path,
  output logic        cfg_resync,
  output logic [15:0] cfg_media_port,
  output logic [31:0] cfg_format,
  output logic [6:0]  cfg_playout_delay,
  output logic [7:0]  cfg_resync_count,
  output logic [23:0] cfg_cr_nominal,
  output logic [4:0]  cfg_kp_shift,
  output logic [4:0]  cfg_ki_shift,
  output logic [9:0]  cfg_low_water,

  input  logic [1:0]  rec_valid,
  input  logic [1:0]  ev_ignored,
  input  logic [1:0]  ev_no_slot,
  input  logic        ev_duplicate,
  input  logic        ev_late,
  input  logic        ev_beyond,
  input  logic        ev_frame_error,
  input  logic        ev_header_error,
  input  logic        ev_resync,
  input  logic        ev_fec_accepted,
  input  logic        ev_fec_dropped,
  input  logic        ev_recovered,
  input  logic        ev_filled,
  input  logic        ev_played_a,
  input  logic        ev_played_b,
  input  logic        ev_played_recovered,
  input  logic        ev_slot_error,

  input  logic        window_active,
  input  logic        playing,
  input  logic [15:0] base,
  input  logic [31:0] underruns,
  input  logic [31:0] path_skew,
  input  logic [23:0] path_skew_max,
  input  logic [31:0] rebuild_max_cycles,
  input  logic [31:0] phase_error,
  input  logic [23:0] freq_word,
  input  logic [31:0] playout_timestamp
);

  localparam logic [31:0] ID_VALUE = 32'h49505258;   // "IPRX"

  // Register addresses
  localparam logic [11:0] ADDR_ID                 = 12'h000;
  localparam logic [11:0] ADDR_CONTROL            = 12'h001;
  localparam logic [11:0] ADDR_MEDIA_PORT         = 12'h002;
  localparam logic [11:0] ADDR_FORMAT             = 12'h003;
  localparam logic [11:0] ADDR_PLAYOUT_DELAY      = 12'h004;
  localparam logic [11:0] ADDR_RESYNC_COUNT       = 12'h005;
  localparam logic [11:0] ADDR_CR_NOMINAL         = 12'h006;
  localparam logic [11:0] ADDR_CR_GAIN            = 12'h007;
  localparam logic [11:0] ADDR_LOW_WATER          = 12'h008;
  localparam logic [7:0]  ADDR_COUNTER_PAGE       = 8'h01;     // 0x010 to 0x01F
  localparam logic [11:0] ADDR_UNDERRUNS          = 12'h020;
  localparam logic [11:0] ADDR_PATH_SKEW          = 12'h021;
  localparam logic [11:0] ADDR_PATH_SKEW_MAX      = 12'h022;
  localparam logic [11:0] ADDR_REBUILD_MAX_CYCLES = 12'h023;
  localparam logic [11:0] ADDR_PHASE_ERROR        = 12'h024;
  localparam logic [11:0] ADDR_FREQ_WORD          = 12'h025;
  localparam logic [11:0] ADDR_PLAYOUT_TIMESTAMP  = 12'h026;
  localparam logic [11:0] ADDR_SLOT_ERRORS        = 12'h027;
  localparam logic [11:0] ADDR_STATUS             = 12'h028;
  localparam logic [11:0] ADDR_IGNORED_FRAMES     = 12'h029;

  // Counter numbers; 0 to 15 sit at 0x010 + n
  localparam int FRAMES_A         = 0;
  localparam int FRAMES_B         = 1;
  localparam int DUPLICATES       = 2;
  localparam int LATE_DROPS       = 3;
  localparam int BEYOND_DROPS     = 4;
  localparam int FRAME_ERRORS     = 5;
  localparam int HEADER_ERRORS    = 6;
  localparam int NO_SLOT_DISCARDS = 7;
  localparam int RESYNCS          = 8;
  localparam int RECOVERED        = 9;
  localparam int FILLED           = 10;
  localparam int PLAYED_A         = 11;
  localparam int PLAYED_B         = 12;
  localparam int PLAYED_RECOVERED = 13;
  localparam int FEC_ACCEPTED     = 14;
  localparam int FEC_DROPPED      = 15;
  localparam int SLOT_ERRORS      = 16;
  localparam int IGNORED_FRAMES   = 17;
  localparam int COUNTERS         = 18;

  // HANDSHAKE

  logic req_seen;
  logic access;
  logic write_access;

  sync_bit u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (reg_req),
    .q     (req_seen)
  );

  // The ack follows the synchronized request, so the access runs in the one cycle
  // where the request is seen and the ack is still low.
  assign access       = req_seen & ~reg_ack;
  assign write_access = access & reg_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_ack    <= 1'b0;
      cfg_resync <= 1'b0;
    end else begin
      reg_ack    <= req_seen;
      cfg_resync <= write_access & (reg_addr == ADDR_CONTROL) & reg_wdata[4];
    end
  end

  // EVENT COUNTERS

  logic [COUNTERS-1:0][1:0]  counter_step;
  logic [COUNTERS-1:0][31:0] counter;

  always_comb begin
    counter_step                   = '0;
    counter_step[FRAMES_A]         = {1'b0, rec_valid[0]};
    counter_step[FRAMES_B]         = {1'b0, rec_valid[1]};
    counter_step[DUPLICATES]       = {1'b0, ev_duplicate};
    counter_step[LATE_DROPS]       = {1'b0, ev_late};
    counter_step[BEYOND_DROPS]     = {1'b0, ev_beyond};
    counter_step[FRAME_ERRORS]     = {1'b0, ev_frame_error};
    counter_step[HEADER_ERRORS]    = {1'b0, ev_header_error};
    counter_step[NO_SLOT_DISCARDS] = {1'b0, ev_no_slot[0]} + {1'b0, ev_no_slot[1]};
    counter_step[RESYNCS]          = {1'b0, ev_resync};
    counter_step[RECOVERED]        = {1'b0, ev_recovered};
    counter_step[FILLED]           = {1'b0, ev_filled};
    counter_step[PLAYED_A]         = {1'b0, ev_played_a};
    counter_step[PLAYED_B]         = {1'b0, ev_played_b};
    counter_step[PLAYED_RECOVERED] = {1'b0, ev_played_recovered};
    counter_step[FEC_ACCEPTED]     = {1'b0, ev_fec_accepted};
    counter_step[FEC_DROPPED]      = {1'b0, ev_fec_dropped};
    counter_step[SLOT_ERRORS]      = {1'b0, ev_slot_error};
    counter_step[IGNORED_FRAMES]   = {1'b0, ev_ignored[0]} + {1'b0, ev_ignored[1]};
  end

  // Each counter runs on its own gated clock, because events come once per packet at most.
  // The gates also open during reset, so that simulators that start without a
  // reset edge still load the reset values.
  for (genvar n = 0; n < COUNTERS; n++) begin : g_counter
    logic        counter_clk;
    logic [31:0] count;

    clock_gate u_gate (
      .clk         (clk),
      .enable      ((|counter_step[n]) | ~rst_n),
      .test_enable (scan_en),
      .gclk        (counter_clk)
    );

    always_ff @(posedge counter_clk or negedge rst_n) begin
      if (!rst_n) begin
        count <= '0;
      end else begin
        count <= count + {30'd0, counter_step[n]};
      end
    end

    assign counter[n] = count;
  end

  // CONFIGURATION

  logic        access_clk;
  logic [31:0] read_value;

  // Configuration and read data change only on an access.
  clock_gate u_access_gate (
    .clk         (clk),
    .enable      (access | ~rst_n),
    .test_enable (scan_en),
    .gclk        (access_clk)
  );

  always_ff @(posedge access_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_enable        <= 1'b1;
      cfg_fec_enable    <= 1'b1;
      cfg_cr_enable     <= 1'b0;
      cfg_cr_path       <= 1'b0;
      cfg_media_port    <= 16'd20000;
      cfg_format        <= 32'd0;
      cfg_playout_delay <= 7'd56;
      cfg_resync_count  <= 8'd8;
      cfg_cr_nominal    <= 24'h800000;
      cfg_kp_shift      <= 5'd0;
      cfg_ki_shift      <= 5'd18;
      cfg_low_water     <= 10'd128;
      reg_rdata         <= 32'd0;
    end else begin
      reg_rdata <= read_value;
      if (write_access) begin
        case (reg_addr)
          ADDR_CONTROL: begin
            cfg_enable     <= reg_wdata[0];
            cfg_fec_enable <= reg_wdata[1];
            cfg_cr_enable  <= reg_wdata[2];
            cfg_cr_path    <= reg_wdata[3];
          end
          ADDR_MEDIA_PORT:    cfg_media_port    <= reg_wdata[15:0];
          ADDR_FORMAT:        cfg_format        <= reg_wdata;
          ADDR_PLAYOUT_DELAY: cfg_playout_delay <= reg_wdata[6:0];
          ADDR_RESYNC_COUNT:  cfg_resync_count  <= reg_wdata[7:0];
          ADDR_CR_NOMINAL:    cfg_cr_nominal    <= reg_wdata[23:0];
          ADDR_CR_GAIN: begin
            cfg_kp_shift <= reg_wdata[4:0];
            cfg_ki_shift <= reg_wdata[12:8];
          end
          ADDR_LOW_WATER:     cfg_low_water     <= reg_wdata[9:0];
          default: ;
        endcase
      end
    end
  end

  // READ MUX

  always_comb begin
    read_value = 32'd0;
    if (reg_addr[11:4] == ADDR_COUNTER_PAGE) begin
      read_value = counter[reg_addr[3:0]];
    end else begin
      case (reg_addr)
        ADDR_ID:                 read_value = ID_VALUE;
        ADDR_CONTROL:            read_value = {28'd0, cfg_cr_path, cfg_cr_enable, cfg_fec_enable, cfg_enable};
        ADDR_MEDIA_PORT:         read_value = {16'd0, cfg_media_port};
        ADDR_FORMAT:             read_value = cfg_format;
        ADDR_PLAYOUT_DELAY:      read_value = {25'd0, cfg_playout_delay};
        ADDR_RESYNC_COUNT:       read_value = {24'd0, cfg_resync_count};
        ADDR_CR_NOMINAL:         read_value = {8'd0, cfg_cr_nominal};
        ADDR_CR_GAIN:            read_value = {19'd0, cfg_ki_shift, 3'd0, cfg_kp_shift};
        ADDR_LOW_WATER:          read_value = {22'd0, cfg_low_water};
        ADDR_UNDERRUNS:          read_value = underruns;
        ADDR_PATH_SKEW:          read_value = path_skew;
        ADDR_PATH_SKEW_MAX:      read_value = {8'd0, path_skew_max};
        ADDR_REBUILD_MAX_CYCLES: read_value = rebuild_max_cycles;
        ADDR_PHASE_ERROR:        read_value = phase_error;
        ADDR_FREQ_WORD:          read_value = {8'd0, freq_word};
        ADDR_PLAYOUT_TIMESTAMP:  read_value = playout_timestamp;
        ADDR_SLOT_ERRORS:        read_value = counter[SLOT_ERRORS];
        ADDR_STATUS:             read_value = {window_active, playing, 14'd0, base};
        ADDR_IGNORED_FRAMES:     read_value = counter[IGNORED_FRAMES];
        default:                 read_value = 32'd0;
      endcase
    end
  end

endmodule
