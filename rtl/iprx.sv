// IP-to-SDI receiver: ST 2022-6 merge, ST 2022-5 recovery and HD-SDI playout.
module iprx #(
  parameter int CONTEXTS = 1   // chosen from the trial synthesis; 1 to 4 are supported
) (
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic [63:0] mac_a_tdata,
  input  logic [7:0]  mac_a_tkeep,
  input  logic        mac_a_tlast,
  input  logic        mac_a_tuser,
  input  logic        mac_a_tvalid,
  output logic        mac_a_tready,

  input  logic [63:0] mac_b_tdata,
  input  logic [7:0]  mac_b_tkeep,
  input  logic        mac_b_tlast,
  input  logic        mac_b_tuser,
  input  logic        mac_b_tvalid,
  output logic        mac_b_tready,

  input  logic        sdi_clk,
  input  logic        sdi_rst_n,
  output logic [19:0] sdi_out_data,
  output logic        sdi_out_valid,

  output logic [23:0] freq_word,
  output logic        freq_update,

  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [15:0] ring_in_data,
  input  logic        ring_in_valid,
  output logic [15:0] ring_out_data,
  output logic        ring_out_valid,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int READERS = CONTEXTS + 1;   // store and map readers: contexts, then playout
  localparam int PLAYOUT = CONTEXTS;

  // RESETS
  logic core_rst_sync_n;
  logic fifo_core_rst_n;
  logic fifo_sdi_rst_n;
  logic ring_rst_sync_n;
  logic ring_core_up;
  logic fifo_arst_n;
  logic ring_core_arst_n;

  assign fifo_arst_n      = core_rst_n & sdi_rst_n;
  assign ring_core_arst_n = core_rst_n & ring_rst_n;

  reset_sync u_core_reset (
    .clk        (core_clk),
    .arst_n     (core_rst_n),
    .test_mode  (test_mode),
    .rst_n      (core_rst_sync_n)
  );

  // Core side of the SDI FIFO, playout and the SDI-reset resync see either reset.
  reset_sync u_fifo_core_reset (
    .clk        (core_clk),
    .arst_n     (fifo_arst_n),
    .test_mode  (test_mode),
    .rst_n      (fifo_core_rst_n)
  );

  reset_sync u_fifo_sdi_reset (
    .clk        (sdi_clk),
    .arst_n     (fifo_arst_n),
    .test_mode  (test_mode),
    .rst_n      (fifo_sdi_rst_n)
  );

  reset_sync u_ring_reset (
    .clk        (ring_clk),
    .arst_n     (ring_rst_n),
    .test_mode  (test_mode),
    .rst_n      (ring_rst_sync_n)
  );

  // Low from the moment the core reset asserts until the ring domain sees it released.
  reset_sync u_ring_core_reset (
    .clk        (ring_clk),
    .arst_n     (ring_core_arst_n),
    .test_mode  (test_mode),
    .rst_n      (ring_core_up)
  );

  // CONFIGURATION
  logic        cfg_enable;
  logic        cfg_fec_enable;
  logic        cfg_cr_enable;
  logic        cfg_cr_path;
  logic        cfg_resync;
  logic [15:0] cfg_media_port;
  logic [31:0] cfg_format;
  logic [6:0]  cfg_playout_delay;
  logic [7:0]  cfg_resync_count;
  logic [23:0] cfg_cr_nominal;
  logic [4:0]  cfg_kp_shift;
  logic [4:0]  cfg_ki_shift;
  logic [9:0]  cfg_low_water;

  // PATHS
  logic [1:0]        land_media_valid;
  logic [1:0][6:0]   land_media_slot;
  logic [1:0]        land_fec_valid;
  logic [1:0][4:0]   land_fec_slot;

  logic [1:0]        pw_valid;
  logic [1:0]        pw_mark;
  logic [1:0]        pw_fec;
  logic [1:0][6:0]   pw_slot;
  logic [1:0][7:0]   pw_word;
  logic [1:0][63:0]  pw_data;
  logic [1:0]        pw_mark_done;

  logic [1:0]        rec_valid;
  logic [1:0]        rec_fec;
  logic [1:0]        rec_row;
  logic [1:0]        rec_frame_ok;
  logic [1:0]        rec_header_ok;
  logic [1:0][6:0]   rec_slot;
  logic [1:0][15:0]  rec_seq;
  logic [1:0][31:0]  rec_timestamp;
  logic [1:0]        rec_landed;

  logic [1:0]        ev_ignored;
  logic [1:0]        ev_no_slot;

  rx_path u_rx_a (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .scan_en          (scan_en),
    .s_tdata          (mac_a_tdata),
    .s_tkeep          (mac_a_tkeep),
    .s_tlast          (mac_a_tlast),
    .s_tuser          (mac_a_tuser),
    .s_tvalid         (mac_a_tvalid),
    .s_tready         (mac_a_tready),
    .cfg_enable       (cfg_enable),
    .cfg_fec_enable   (cfg_fec_enable),
    .cfg_media_port   (cfg_media_port),
    .cfg_format       (cfg_format),
    .land_media_valid (land_media_valid[0]),
    .land_media_slot  (land_media_slot[0]),
    .land_fec_valid   (land_fec_valid[0]),
    .land_fec_slot    (land_fec_slot[0]),
    .wr_valid         (pw_valid[0]),
    .wr_mark          (pw_mark[0]),
    .wr_fec           (pw_fec[0]),
    .wr_slot          (pw_slot[0]),
    .wr_word          (pw_word[0]),
    .wr_data          (pw_data[0]),
    .wr_mark_done     (pw_mark_done[0]),
    .rec_valid        (rec_valid[0]),
    .rec_fec          (rec_fec[0]),
    .rec_row          (rec_row[0]),
    .rec_frame_ok     (rec_frame_ok[0]),
    .rec_header_ok    (rec_header_ok[0]),
    .rec_slot         (rec_slot[0]),
    .rec_seq          (rec_seq[0]),
    .rec_timestamp    (rec_timestamp[0]),
    .rec_landed       (rec_landed[0]),
    .ev_ignored       (ev_ignored[0]),
    .ev_no_slot       (ev_no_slot[0])
  );

  rx_path u_rx_b (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .scan_en          (scan_en),
    .s_tdata          (mac_b_tdata),
    .s_tkeep          (mac_b_tkeep),
    .s_tlast          (mac_b_tlast),
    .s_tuser          (mac_b_tuser),
    .s_tvalid         (mac_b_tvalid),
    .s_tready         (mac_b_tready),
    .cfg_enable       (cfg_enable),
    .cfg_fec_enable   (cfg_fec_enable),
    .cfg_media_port   (cfg_media_port),
    .cfg_format       (cfg_format),
    .land_media_valid (land_media_valid[1]),
    .land_media_slot  (land_media_slot[1]),
    .land_fec_valid   (land_fec_valid[1]),
    .land_fec_slot    (land_fec_slot[1]),
    .wr_valid         (pw_valid[1]),
    .wr_mark          (pw_mark[1]),
    .wr_fec           (pw_fec[1]),
    .wr_slot          (pw_slot[1]),
    .wr_word          (pw_word[1]),
    .wr_data          (pw_data[1]),
    .wr_mark_done     (pw_mark_done[1]),
    .rec_valid        (rec_valid[1]),
    .rec_fec          (rec_fec[1]),
    .rec_row          (rec_row[1]),
    .rec_frame_ok     (rec_frame_ok[1]),
    .rec_header_ok    (rec_header_ok[1]),
    .rec_slot         (rec_slot[1]),
    .rec_seq          (rec_seq[1]),
    .rec_timestamp    (rec_timestamp[1]),
    .rec_landed       (rec_landed[1]),
    .ev_ignored       (ev_ignored[1]),
    .ev_no_slot       (ev_no_slot[1])
  );

  // MERGE
  logic              window_active;
  logic [15:0]       base;
  logic              base_claimed;
  logic              base_complete;
  logic [127:0]      claimed;
  logic [127:0]      complete;
  logic [6:0]        head_offset;
  logic              claims_landing;
  logic              media_full;
  logic              resync;
  logic [31:0]       fec_valid;
  logic [31:0]       fec_row;
  logic [31:0][15:0] fec_snbase;

  logic              claim_valid;
  logic [15:0]       claim_seq;
  logic              claim_done;
  logic              claim_granted;
  logic [6:0]        claim_slot;
  logic              complete_valid;
  logic [15:0]       complete_seq;
  logic [6:0]        complete_slot;
  logic              retire_valid;
  logic [4:0]        retire_slot;
  logic [67:0]       media_in_use;
  logic [31:0]       fec_in_use;

  logic              advance;
  logic              release_valid;
  logic [6:0]        release_slot;

  logic [READERS-1:0]       map_rd_valid;
  logic [READERS-1:0][15:0] map_rd_seq;
  logic [READERS-1:0]       map_ret_valid;
  logic [READERS-1:0]       map_ret_miss;
  logic [READERS-1:0]       map_ret_hit;
  logic [READERS-1:0][6:0]  map_ret_slot;

  logic              desc_rd_valid;
  logic [6:0]        desc_rd_slot;
  logic              desc_ret_valid;
  logic              desc_ret_miss;
  logic [31:0]       desc_ret_data;

  logic              ev_duplicate;
  logic              ev_late;
  logic              ev_beyond;
  logic              ev_frame_error;
  logic              ev_header_error;
  logic              ev_resync;
  logic              ev_fec_accepted;
  logic              ev_fec_dropped;
  logic [31:0]       path_skew;
  logic [23:0]       path_skew_max;

  merge #(
    .READERS (READERS)
  ) u_merge (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .scan_en          (scan_en),
    .sdi_up           (fifo_core_rst_n),
    .cfg_enable       (cfg_enable),
    .cfg_fec_enable   (cfg_fec_enable),
    .cfg_resync_count (cfg_resync_count),
    .cfg_resync       (cfg_resync),
    .rec_valid        (rec_valid),
    .rec_fec          (rec_fec),
    .rec_row          (rec_row),
    .rec_frame_ok     (rec_frame_ok),
    .rec_header_ok    (rec_header_ok),
    .rec_slot         (rec_slot),
    .rec_seq          (rec_seq),
    .rec_landed       (rec_landed),
    .land_media_valid (land_media_valid),
    .land_media_slot  (land_media_slot),
    .land_fec_valid   (land_fec_valid),
    .land_fec_slot    (land_fec_slot),
    .window_active    (window_active),
    .base             (base),
    .base_claimed     (base_claimed),
    .base_complete    (base_complete),
    .claimed          (claimed),
    .complete         (complete),
    .head_offset      (head_offset),
    .claims_landing   (claims_landing),
    .media_full       (media_full),
    .resync           (resync),
    .fec_valid        (fec_valid),
    .fec_row          (fec_row),
    .fec_snbase       (fec_snbase),
    .claim_valid      (claim_valid),
    .claim_seq        (claim_seq),
    .claim_done       (claim_done),
    .claim_granted    (claim_granted),
    .claim_slot       (claim_slot),
    .complete_valid   (complete_valid),
    .complete_seq     (complete_seq),
    .complete_slot    (complete_slot),
    .retire_valid     (retire_valid),
    .retire_slot      (retire_slot),
    .media_in_use     (media_in_use),
    .fec_in_use       (fec_in_use),
    .advance          (advance),
    .release_valid    (release_valid),
    .release_slot     (release_slot),
    .map_rd_valid     (map_rd_valid),
    .map_rd_seq       (map_rd_seq),
    .map_ret_valid    (map_ret_valid),
    .map_ret_miss     (map_ret_miss),
    .map_ret_hit      (map_ret_hit),
    .map_ret_slot     (map_ret_slot),
    .desc_rd_valid    (desc_rd_valid),
    .desc_rd_slot     (desc_rd_slot),
    .desc_ret_valid   (desc_ret_valid),
    .desc_ret_miss    (desc_ret_miss),
    .desc_ret_data    (desc_ret_data),
    .ev_duplicate     (ev_duplicate),
    .ev_late          (ev_late),
    .ev_beyond        (ev_beyond),
    .ev_frame_error   (ev_frame_error),
    .ev_header_error  (ev_header_error),
    .ev_resync        (ev_resync),
    .ev_fec_accepted  (ev_fec_accepted),
    .ev_fec_dropped   (ev_fec_dropped),
    .path_skew        (path_skew),
    .path_skew_max    (path_skew_max)
  );

  // STORE
  logic [READERS-1:0]       rd_valid;
  logic [READERS-1:0]       rd_fec;
  logic [READERS-1:0][6:0]  rd_slot;
  logic [READERS-1:0][7:0]  rd_word;
  logic [READERS-1:0]       ret_valid;
  logic [READERS-1:0]       ret_miss;
  logic [READERS-1:0][63:0] ret_data;

  logic              rw_valid;
  logic [6:0]        rw_slot;
  logic [7:0]        rw_word;
  logic [63:0]       rw_data;
  logic              rw_grant;

  store #(
    .READERS (READERS)
  ) u_store (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .scan_en      (scan_en),
    .pw_valid     (pw_valid),
    .pw_mark      (pw_mark),
    .pw_fec       (pw_fec),
    .pw_slot      (pw_slot),
    .pw_word      (pw_word),
    .pw_data      (pw_data),
    .pw_mark_done (pw_mark_done),
    .rw_valid     (rw_valid),
    .rw_slot      (rw_slot),
    .rw_word      (rw_word),
    .rw_data      (rw_data),
    .rw_grant     (rw_grant),
    .rd_valid     (rd_valid),
    .rd_fec       (rd_fec),
    .rd_slot      (rd_slot),
    .rd_word      (rd_word),
    .ret_valid    (ret_valid),
    .ret_miss     (ret_miss),
    .ret_data     (ret_data)
  );

  // RECOVERY
  logic        ev_recovered;
  logic [31:0] rebuild_max_cycles;

  recovery #(
    .CONTEXTS (CONTEXTS)
  ) u_recovery (
    .clk                (core_clk),
    .rst_n              (core_rst_sync_n),
    .scan_en            (scan_en),
    .cfg_fec_enable     (cfg_fec_enable),
    .window_active      (window_active),
    .base               (base),
    .claimed            (claimed),
    .complete           (complete),
    .resync             (resync),
    .fec_valid          (fec_valid),
    .fec_row            (fec_row),
    .fec_snbase         (fec_snbase),
    .claim_valid        (claim_valid),
    .claim_seq          (claim_seq),
    .claim_done         (claim_done),
    .claim_granted      (claim_granted),
    .claim_slot         (claim_slot),
    .complete_valid     (complete_valid),
    .complete_seq       (complete_seq),
    .complete_slot      (complete_slot),
    .retire_valid       (retire_valid),
    .retire_slot        (retire_slot),
    .media_in_use       (media_in_use),
    .fec_in_use         (fec_in_use),
    .map_rd_valid       (map_rd_valid[CONTEXTS-1:0]),
    .map_rd_seq         (map_rd_seq[CONTEXTS-1:0]),
    .map_ret_valid      (map_ret_valid[CONTEXTS-1:0]),
    .map_ret_miss       (map_ret_miss[CONTEXTS-1:0]),
    .map_ret_hit        (map_ret_hit[CONTEXTS-1:0]),
    .map_ret_slot       (map_ret_slot[CONTEXTS-1:0]),
    .rd_valid           (rd_valid[CONTEXTS-1:0]),
    .rd_fec             (rd_fec[CONTEXTS-1:0]),
    .rd_slot            (rd_slot[CONTEXTS-1:0]),
    .rd_word            (rd_word[CONTEXTS-1:0]),
    .ret_valid          (ret_valid[CONTEXTS-1:0]),
    .ret_miss           (ret_miss[CONTEXTS-1:0]),
    .ret_data           (ret_data[CONTEXTS-1:0]),
    .rw_valid           (rw_valid),
    .rw_slot            (rw_slot),
    .rw_word            (rw_word),
    .rw_data            (rw_data),
    .rw_grant           (rw_grant),
    .ev_recovered       (ev_recovered),
    .rebuild_max_cycles (rebuild_max_cycles)
  );

  // PLAYOUT
  logic        fifo_wr_valid;
  logic [19:0] fifo_wr_data;
  logic        fifo_wr_full;
  logic [9:0]  fifo_level;
  logic        ev_filled;
  logic        ev_played_a;
  logic        ev_played_b;
  logic        ev_played_recovered;
  logic        ev_slot_error;
  logic        playing;
  logic [31:0] playout_timestamp;

  assign rd_fec[PLAYOUT] = 1'b0;

  playout u_playout (
    .clk                 (core_clk),
    .rst_n               (fifo_core_rst_n),
    .scan_en             (scan_en),
    .cfg_playout_delay   (cfg_playout_delay),
    .cfg_low_water       (cfg_low_water),
    .window_active       (window_active),
    .base                (base),
    .base_claimed        (base_claimed),
    .base_complete       (base_complete),
    .head_offset         (head_offset),
    .resync              (resync),
    .claims_landing      (claims_landing),
    .media_full          (media_full),
    .rec_valid           (rec_valid),
    .rec_fec             (rec_fec),
    .rec_seq             (rec_seq),
    .advance             (advance),
    .release_valid       (release_valid),
    .release_slot        (release_slot),
    .map_rd_valid        (map_rd_valid[PLAYOUT]),
    .map_rd_seq          (map_rd_seq[PLAYOUT]),
    .map_ret_valid       (map_ret_valid[PLAYOUT]),
    .map_ret_miss        (map_ret_miss[PLAYOUT]),
    .map_ret_hit         (map_ret_hit[PLAYOUT]),
    .map_ret_slot        (map_ret_slot[PLAYOUT]),
    .desc_rd_valid       (desc_rd_valid),
    .desc_rd_slot        (desc_rd_slot),
    .desc_ret_valid      (desc_ret_valid),
    .desc_ret_miss       (desc_ret_miss),
    .desc_ret_data       (desc_ret_data),
    .rd_valid            (rd_valid[PLAYOUT]),
    .rd_slot             (rd_slot[PLAYOUT]),
    .rd_word             (rd_word[PLAYOUT]),
    .ret_valid           (ret_valid[PLAYOUT]),
    .ret_miss            (ret_miss[PLAYOUT]),
    .ret_data            (ret_data[PLAYOUT]),
    .fifo_wr_valid       (fifo_wr_valid),
    .fifo_wr_data        (fifo_wr_data),
    .fifo_wr_full        (fifo_wr_full),
    .fifo_level          (fifo_level),
    .ev_filled           (ev_filled),
    .ev_played_a         (ev_played_a),
    .ev_played_b         (ev_played_b),
    .ev_played_recovered (ev_played_recovered),
    .ev_slot_error       (ev_slot_error),
    .playing             (playing),
    .playout_timestamp   (playout_timestamp)
  );

  // SDI FIFO
  logic [31:0] sdi_time;
  logic [31:0] underruns;

  sdi_fifo u_sdi_fifo (
    .core_clk      (core_clk),
    .core_rst_n    (fifo_core_rst_n),
    .sdi_clk       (sdi_clk),
    .sdi_rst_n     (fifo_sdi_rst_n),
    .scan_en       (scan_en),
    .wr_valid      (fifo_wr_valid),
    .wr_data       (fifo_wr_data),
    .wr_full       (fifo_wr_full),
    .level         (fifo_level),
    .sdi_time      (sdi_time),
    .underruns     (underruns),
    .sdi_out_data  (sdi_out_data),
    .sdi_out_valid (sdi_out_valid)
  );

  // CLOCK RECOVERY
  logic [31:0] phase_error;

  clock_recovery u_clock_recovery (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .scan_en       (scan_en),
    .sdi_up        (fifo_core_rst_n),
    .cfg_enable    (cfg_cr_enable),
    .cfg_path      (cfg_cr_path),
    .cfg_nominal   (cfg_cr_nominal),
    .cfg_kp_shift  (cfg_kp_shift),
    .cfg_ki_shift  (cfg_ki_shift),
    .rec_valid     (rec_valid),
    .rec_fec       (rec_fec),
    .rec_frame_ok  (rec_frame_ok),
    .rec_timestamp (rec_timestamp),
    .sdi_time      (sdi_time),
    .freq_word     (freq_word),
    .freq_update   (freq_update),
    .phase_error   (phase_error)
  );

  // REGISTER RING
  logic        reg_req;
  logic [11:0] reg_addr;
  logic        reg_write;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  ring_node u_ring_node (
    .clk            (ring_clk),
    .rst_n          (ring_rst_sync_n),
    .core_up        (ring_core_up),
    .scan_en        (scan_en),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .reg_req        (reg_req),
    .reg_addr       (reg_addr),
    .reg_write      (reg_write),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata)
  );

  registers u_registers (
    .clk                 (core_clk),
    .rst_n               (core_rst_sync_n),
    .scan_en             (scan_en),
    .reg_req             (reg_req),
    .reg_addr            (reg_addr),
    .reg_write           (reg_write),
    .reg_wdata           (reg_wdata),
    .reg_ack             (reg_ack),
    .reg_rdata           (reg_rdata),
    .cfg_enable          (cfg_enable),
    .cfg_fec_enable      (cfg_fec_enable),
    .cfg_cr_enable       (cfg_cr_enable),
    .cfg_cr_path         (cfg_cr_path),
    .cfg_resync          (cfg_resync),
    .cfg_media_port      (cfg_media_port),
    .cfg_format          (cfg_format),
    .cfg_playout_delay   (cfg_playout_delay),
    .cfg_resync_count    (cfg_resync_count),
    .cfg_cr_nominal      (cfg_cr_nominal),
    .cfg_kp_shift        (cfg_kp_shift),
    .cfg_ki_shift        (cfg_ki_shift),
    .cfg_low_water       (cfg_low_water),
    .rec_valid           (rec_valid),
    .ev_ignored          (ev_ignored),
    .ev_no_slot          (ev_no_slot),
    .ev_duplicate        (ev_duplicate),
    .ev_late             (ev_late),
    .ev_beyond           (ev_beyond),
    .ev_frame_error      (ev_frame_error),
    .ev_header_error     (ev_header_error),
    .ev_resync           (ev_resync),
    .ev_fec_accepted     (ev_fec_accepted),
    .ev_fec_dropped      (ev_fec_dropped),
    .ev_recovered        (ev_recovered),
    .ev_filled           (ev_filled),
    .ev_played_a         (ev_played_a),
    .ev_played_b         (ev_played_b),
    .ev_played_recovered (ev_played_recovered),
    .ev_slot_error       (ev_slot_error),
    .window_active       (window_active),
    .playing             (playing),
    .base                (base),
    .underruns           (underruns),
    .path_skew           (path_skew),
    .path_skew_max       (path_skew_max),
    .rebuild_max_cycles  (rebuild_max_cycles),
    .phase_error         (phase_error),
    .freq_word           (freq_word),
    .playout_timestamp   (playout_timestamp)
  );

  // SCAN
  // Chains are stitched after placement; until then the outputs are driven low.
  assign scan_out = 8'h00;

endmodule
