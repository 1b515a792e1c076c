module miter_112 (
  input logic             clk,
  input logic             arst_n,
  input logic             sdi_up,
  input logic             enable_written,
  input logic             cfg_path,
  input logic [23:0]      cfg_nominal,
  input logic [4:0]       cfg_kp_shift,
  input logic [4:0]       cfg_ki_shift,
  input logic [1:0]       rec_valid,
  input logic [1:0]       rec_fec,
  input logic [1:0]       rec_frame_ok,
  input logic [1:0][31:0] rec_timestamp,
  input logic [31:0]      sdi_time,
  output logic            differ
);

  logic        rst_n;
  logic        cfg_enable;
  logic [23:0] freq_word_kept;
  logic [23:0] freq_word_lost;
  logic        freq_update_kept;
  logic        freq_update_lost;
  logic [31:0] phase_error_kept;
  logic [31:0] phase_error_lost;

  // core_rst_sync_n in rtl/iprx.sv
  reset_sync u_reset (
    .clk       (clk),
    .arst_n    (arst_n),
    .test_mode (1'b0),
    .rst_n     (rst_n)
  );

  // CONTROL.cr_enable, cleared by the same reset and written at any edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      cfg_enable <= 1'b0;
    else
      cfg_enable <= enable_written;
  end

  clock_recovery u_kept (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .sdi_up        (sdi_up),
    .cfg_enable    (cfg_enable),
    .cfg_path      (cfg_path),
    .cfg_nominal   (cfg_nominal),
    .cfg_kp_shift  (cfg_kp_shift),
    .cfg_ki_shift  (cfg_ki_shift),
    .rec_valid     (rec_valid),
    .rec_fec       (rec_fec),
    .rec_frame_ok  (rec_frame_ok),
    .rec_timestamp (rec_timestamp),
    .sdi_time      (sdi_time),
    .freq_word     (freq_word_kept),
    .freq_update   (freq_update_kept),
    .phase_error   (phase_error_kept)
  );

  clock_recovery_lost u_lost (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .sdi_up        (sdi_up),
    .cfg_enable    (cfg_enable),
    .cfg_path      (cfg_path),
    .cfg_nominal   (cfg_nominal),
    .cfg_kp_shift  (cfg_kp_shift),
    .cfg_ki_shift  (cfg_ki_shift),
    .rec_valid     (rec_valid),
    .rec_fec       (rec_fec),
    .rec_frame_ok  (rec_frame_ok),
    .rec_timestamp (rec_timestamp),
    .sdi_time      (sdi_time),
    .freq_word     (freq_word_lost),
    .freq_update   (freq_update_lost),
    .phase_error   (phase_error_lost)
  );

  assign differ = (freq_word_kept != freq_word_lost) | (freq_update_kept != freq_update_lost)
                | (phase_error_kept != phase_error_lost);

endmodule
