// Clock recovery loop that steers the video clock synthesizer from RTP timestamps.
module clock_recovery (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             sdi_up,

  input  logic             cfg_enable,
  input  logic             cfg_path,
  input  logic [23:0]      cfg_nominal,
  input  logic [4:0]       cfg_kp_shift,
  input  logic [4:0]       cfg_ki_shift,

  input  logic [1:0]       rec_valid,
  input  logic [1:0]       rec_fec,
  input  logic [1:0]       rec_frame_ok,
  input  logic [1:0][31:0] rec_timestamp,
  input  logic [31:0]      sdi_time,

  output logic [23:0]      freq_word,
  output logic             freq_update,
  output logic [31:0]      phase_error
);

  localparam int ERROR_BITS      = 40;
  localparam int INTEGRATOR_BITS = 48;
  localparam int SUM_BITS        = 50;
  localparam int STEPS           = 11;

  // Steps of one update, one a cycle through a single adder
  localparam int STEP_TIME      = 0;    // sum = 4 dT - 8 dts
  localparam int STEP_STAMP_2   = 1;    // sum -= 2 dts
  localparam int STEP_STAMP_1   = 2;    // sum -= dts
  localparam int STEP_ERROR_ADD = 3;    // sum += e
  localparam int STEP_ERROR     = 4;    // e = sat(sum)
  localparam int STEP_INT_ADD   = 5;    // sum = I + e
  localparam int STEP_INT       = 6;    // I = sat(sum)
  localparam int STEP_SHIFT     = 7;    // sum = e >>> kp, shifted = I >>> ki
  localparam int STEP_TERMS     = 8;    // sum += shifted
  localparam int STEP_NOMINAL   = 9;    // sum += nominal
  localparam int STEP_WORD      = 10;   // freq_word = sat(sum)

  // CONTROL

  // sdi_up is a reset synchronizer output, so it is registered before it
  // enters the data paths.
  logic             sdi_up_q;
  logic             loop_run;
  logic             packet_seen;
  logic             integrator_enable;
  logic             enable_q;
  logic             loop_clear;
  logic             nominal_reload;
  logic             have_reference;
  logic             take_reference;
  logic [STEPS-1:0] step;
  logic             step_0;
  logic             loop_active;
  logic             loop_clk;

  assign loop_run          = cfg_enable & sdi_up_q;
  assign packet_seen       = loop_run & rec_valid[cfg_path] & ~rec_fec[cfg_path] & rec_frame_ok[cfg_path];
  assign integrator_enable = loop_run;
  assign loop_clear        = enable_q & ~cfg_enable;
  assign nominal_reload    = ~cfg_enable & (freq_word != cfg_nominal);
  assign take_reference    = step_0 & ~have_reference;

  // step_0 is the cycle after a copy, with its differences in place. The
  // first copy after reset, enable or an SDI reset only becomes the reference.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sdi_up_q       <= 1'b0;
      step_0         <= 1'b0;
      step           <= '0;
      have_reference <= 1'b0;
      enable_q       <= 1'b0;
      freq_update    <= 1'b0;
    end else begin
      sdi_up_q <= sdi_up;
      step_0   <= packet_seen;
      step   <= {step[STEPS-2:0], step_0 & have_reference} & {STEPS{loop_run}};

      if (!loop_run) begin
        have_reference <= 1'b0;
      end else if (step_0) begin
        have_reference <= 1'b1;
      end

      enable_q    <= cfg_enable;
      freq_update <= step[STEP_WORD] | nominal_reload;
    end
  end

  // The loop registers change once per copy, so they run on a gated clock. The
  // gate also opens in reset, because simulators that start without a reset
  // edge would otherwise never load freq_word with 0x800000.
  assign loop_active = packet_seen | step_0 | (|step) | loop_clear | nominal_reload | ~rst_n;

  clock_gate u_loop_gate (
    .clk         (clk),
    .enable      (loop_active),
    .test_enable (scan_en),
    .gclk        (loop_clk)
  );

  // DIFFERENCES

  logic [31:0]        copy_stamp;
  logic [31:0]        last_time;
  logic [31:0]        last_stamp;
  logic signed [31:0] delta_time;
  logic signed [31:0] delta_stamp;

  assign copy_stamp = rec_timestamp[cfg_path];

  always_ff @(posedge loop_clk or negedge rst_n) begin
    if (!rst_n) begin
      last_time   <= '0;
      last_stamp  <= '0;
      delta_time  <= '0;
      delta_stamp <= '0;
    end else if (packet_seen) begin
      last_time   <= sdi_time;
      last_stamp  <= copy_stamp;
      // Both differences are taken backwards, so the adder forms 11 dts - 4 dT,
      // which is positive while the SDI clock runs slow.
      delta_time  <= last_time - sdi_time;
      delta_stamp <= last_stamp - copy_stamp;
    end
  end

  // SHARED ADDER

  logic signed [ERROR_BITS-1:0]      error;
  logic signed [INTEGRATOR_BITS-1:0] integrator;
  logic signed [INTEGRATOR_BITS-1:0] shifted_integrator;
  logic signed [SUM_BITS-1:0]        sum;
  logic signed [SUM_BITS-1:0]        operand_a;
  logic signed [SUM_BITS-1:0]        operand_b;
  logic                              subtract;
  logic signed [SUM_BITS-1:0]        sum_next;
  logic                              sum_load;
  logic signed [SUM_BITS-1:0]        stamp;

  assign stamp = SUM_BITS'(delta_stamp);

  // Steps are one-hot, so the operands are a plain AND-OR of the candidates.
  always_comb begin
    operand_a = ({SUM_BITS{step[STEP_TIME]}}     & (SUM_BITS'(delta_time) <<< 2))
              | ({SUM_BITS{step[STEP_INT_ADD]}}  & SUM_BITS'(integrator))
              | ({SUM_BITS{~step[STEP_TIME] & ~step[STEP_INT_ADD]}} & sum);
    operand_b = ({SUM_BITS{step[STEP_TIME]}}     & (stamp <<< 3))
              | ({SUM_BITS{step[STEP_STAMP_2]}}  & (stamp <<< 1))
              | ({SUM_BITS{step[STEP_STAMP_1]}}  & stamp)
              | ({SUM_BITS{step[STEP_ERROR_ADD] | step[STEP_INT_ADD]}} & SUM_BITS'(error))
              | ({SUM_BITS{step[STEP_TERMS]}}    & SUM_BITS'(shifted_integrator))
              | ({SUM_BITS{step[STEP_NOMINAL]}}  & $signed({{(SUM_BITS-24){1'b0}}, cfg_nominal}));
    subtract  = step[STEP_TIME] | step[STEP_STAMP_2] | step[STEP_STAMP_1];
    sum_next  = operand_a + (operand_b ^ {SUM_BITS{subtract}}) + SUM_BITS'(subtract);
  end

  assign sum_load = step[STEP_TIME] | step[STEP_STAMP_2] | step[STEP_STAMP_1] | step[STEP_ERROR_ADD]
                  | step[STEP_INT_ADD] | step[STEP_TERMS] | step[STEP_NOMINAL];

  always_ff @(posedge loop_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum                <= '0;
      shifted_integrator <= '0;
    end else begin
      if (step[STEP_SHIFT]) begin
        sum                <= SUM_BITS'(error >>> cfg_kp_shift);
        shifted_integrator <= integrator >>> cfg_ki_shift;
      end else if (sum_load) begin
        sum <= sum_next;
      end
    end
  end

  // SATURATION

  logic signed [ERROR_BITS-1:0]      error_next;
  logic signed [INTEGRATOR_BITS-1:0] integrator_next;
  logic [31:0]                       phase_error_next;
  logic [23:0]                       freq_word_next;

  always_comb begin
    if (sum[SUM_BITS-1:ERROR_BITS-1] != {(SUM_BITS-ERROR_BITS+1){sum[SUM_BITS-1]}}) begin
      error_next = {sum[SUM_BITS-1], {(ERROR_BITS-1){~sum[SUM_BITS-1]}}};
    end else begin
      error_next = sum[ERROR_BITS-1:0];
    end

    if (sum[SUM_BITS-1:INTEGRATOR_BITS-1] != {(SUM_BITS-INTEGRATOR_BITS+1){sum[SUM_BITS-1]}}) begin
      integrator_next = {sum[SUM_BITS-1], {(INTEGRATOR_BITS-1){~sum[SUM_BITS-1]}}};
    end else begin
      integrator_next = sum[INTEGRATOR_BITS-1:0];
    end

    if (error[ERROR_BITS-1:31] != {(ERROR_BITS-31){error[31]}}) begin
      phase_error_next = {error[ERROR_BITS-1], {31{~error[ERROR_BITS-1]}}};
    end else begin
      phase_error_next = error[31:0];
    end

    if (sum[SUM_BITS-1]) begin
      freq_word_next = 24'h000000;
    end else if (|sum[SUM_BITS-2:24]) begin
      freq_word_next = 24'hFFFFFF;
    end else begin
      freq_word_next = sum[23:0];
    end
  end

  // LOOP STATE

  always_ff @(posedge loop_clk or negedge rst_n) begin
    if (!rst_n) begin
      error       <= '0;
      integrator  <= '0;
      phase_error <= '0;
      freq_word   <= 24'h800000;
    end else begin
      if (loop_clear || take_reference) begin
        error       <= '0;
        phase_error <= '0;
      end else begin
        if (step[STEP_ERROR]) begin
          error <= error_next;
        end
        if (step[STEP_INT]) begin
          phase_error <= phase_error_next;
        end
      end

      if (loop_clear) begin
        integrator <= '0;
      end else if (step[STEP_INT] && integrator_enable) begin
        integrator <= integrator_next;
      end

      if (nominal_reload) begin
        freq_word <= cfg_nominal;
      end else if (step[STEP_WORD]) begin
        freq_word <= freq_word_next;
      end
    end
  end

  // CHECKS

  // Copies of one path arrive hundreds of cycles apart, so a copy never meets the previous one in the steps.
  copy_spacing : assert property (@(posedge clk) disable iff (!rst_n) !(packet_seen && (step_0 || (|step))));

  logic [STEPS:0] all_steps;

  assign all_steps = {step, step_0};

  steps_one_hot : assert property (@(posedge clk) disable iff (!rst_n) (all_steps & (all_steps - 1'b1)) == '0);

endmodule
