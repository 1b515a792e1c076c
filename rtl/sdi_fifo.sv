// Dual-clock FIFO from playout to the HD-SDI output, with the SDI time and underrun counters.
module sdi_fifo (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        sdi_clk,
  input  logic        sdi_rst_n,
  input  logic        scan_en,

  input  logic        wr_valid,
  input  logic [19:0] wr_data,
  output logic        wr_full,
  output logic [9:0]  level,

  output logic [31:0] sdi_time,
  output logic [31:0] underruns,

  output logic [19:0] sdi_out_data,
  output logic        sdi_out_valid
);

  localparam logic [19:0] FILL_WORD  = 20'h10200;   // Y 0x040, C 0x200
  localparam logic [9:0]  START_FILL = 10'd256;
  localparam logic [9:0]  DEPTH      = 10'd512;

  // CORE SIDE

  logic        write;
  logic [9:0]  wr_ptr;
  logic [9:0]  wr_ptr_next;
  logic [9:0]  wr_gray;
  logic [9:0]  rd_ptr_core;
  logic [9:0]  rd_ptr;
  logic [9:0]  rd_gray;
  logic        pin_enable;
  logic [8:0]  pin_addr;
  logic [19:0] pin_data;

  assign write       = wr_valid & ~wr_full;
  assign wr_ptr_next = wr_ptr + {9'd0, write};

  // Pin registers beside the macro
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pin_enable <= 1'b0;
      pin_addr   <= '0;
      pin_data   <= '0;
    end else begin
      pin_enable <= write;
      if (write) begin
        pin_addr <= wr_ptr[8:0];
        pin_data <= wr_data;
      end
    end
  end

  // The Gray pointer trails wr_ptr by one cycle, so it only counts words that the
  // macro has already stored when the SDI side first sees them.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      wr_ptr  <= '0;
      wr_gray <= '0;
      level   <= '0;
    end else begin
      wr_ptr  <= wr_ptr_next;
      wr_gray <= wr_ptr ^ (wr_ptr >> 1);
      level   <= wr_ptr_next - rd_ptr_core;
    end
  end

  assign wr_full = (level == DEPTH);

  gray_sync #(
    .WIDTH (10)
  ) u_rd_ptr_sync (
    .clk    (core_clk),
    .rst_n  (core_rst_n),
    .gray   (rd_gray),
    .binary (rd_ptr_core)
  );

  // STORAGE

  logic        rd_enable;
  logic [31:0] rd_data;

  sram_512x32_2p u_sram (
    .wr_clk    (core_clk),
    .wr_enable (pin_enable),
    .wr_addr   (pin_addr),
    .wr_data   ({12'd0, pin_data}),
    .rd_clk    (sdi_clk),
    .rd_enable (rd_enable),
    .rd_addr   (rd_ptr[8:0]),
    .rd_data   (rd_data)
  );

  // SDI SIDE

  logic [9:0]  wr_ptr_sdi;
  logic [9:0]  sdi_level;
  logic        running;
  logic        empty;
  logic        underrun;
  logic        read_pending;

  gray_sync #(
    .WIDTH (10)
  ) u_wr_ptr_sync (
    .clk    (sdi_clk),
    .rst_n  (sdi_rst_n),
    .gray   (wr_gray),
    .binary (wr_ptr_sdi)
  );

  assign sdi_level = wr_ptr_sdi - rd_ptr;
  assign empty     = (wr_ptr_sdi == rd_ptr);
  assign rd_enable = running & ~empty;
  assign underrun  = running & empty;

  always_ff @(posedge sdi_clk or negedge sdi_rst_n) begin
    if (!sdi_rst_n) begin
      running <= 1'b0;
    end else if (running) begin
      running <= ~empty;
    end else begin
      running <= (sdi_level >= START_FILL);
    end
  end

  // Read pointer
  always_ff @(posedge sdi_clk or negedge sdi_rst_n) begin
    if (!sdi_rst_n) begin
      rd_ptr  <= '0;
      rd_gray <= '0;
    end else begin
      rd_ptr  <= rd_ptr + {9'd0, rd_enable};
      rd_gray <= rd_ptr ^ (rd_ptr >> 1);
    end
  end

  // Output register, one cycle behind the macro read
  always_ff @(posedge sdi_clk or negedge sdi_rst_n) begin
    if (!sdi_rst_n) begin
      read_pending  <= 1'b0;
      sdi_out_data  <= FILL_WORD;
      sdi_out_valid <= 1'b0;
    end else begin
      read_pending  <= rd_enable;
      sdi_out_data  <= read_pending ? rd_data[19:0] : FILL_WORD;
      sdi_out_valid <= read_pending;
    end
  end

  // SDI COUNTERS

  logic [31:0] time_count;
  logic [31:0] time_count_next;
  logic [31:0] time_gray;

  assign time_count_next = time_count + 32'd1;

  always_ff @(posedge sdi_clk or negedge sdi_rst_n) begin
    if (!sdi_rst_n) begin
      time_count <= '0;
      time_gray  <= '0;
    end else begin
      time_count <= time_count_next;
      time_gray  <= time_count_next ^ (time_count_next >> 1);
    end
  end

  // Underruns are rare, so their counter sits behind a clock gate.
  logic        underrun_clk;
  logic [31:0] underrun_count;
  logic [31:0] underrun_count_next;
  logic [31:0] underrun_gray;

  clock_gate u_underrun_gate (
    .clk         (sdi_clk),
    .enable      (underrun | ~sdi_rst_n),   // open in reset to load the reset values
    .test_enable (scan_en),
    .gclk        (underrun_clk)
  );

  assign underrun_count_next = underrun_count + 32'd1;

  always_ff @(posedge underrun_clk or negedge sdi_rst_n) begin
    if (!sdi_rst_n) begin
      underrun_count <= '0;
      underrun_gray  <= '0;
    end else begin
      underrun_count <= underrun_count_next;
      underrun_gray  <= underrun_count_next ^ (underrun_count_next >> 1);
    end
  end

  // INTO CORE_CLK

  gray_sync #(
    .WIDTH (32)
  ) u_time_sync (
    .clk    (core_clk),
    .rst_n  (core_rst_n),
    .gray   (time_gray),
    .binary (sdi_time)
  );

  gray_sync #(
    .WIDTH (32)
  ) u_underrun_sync (
    .clk    (core_clk),
    .rst_n  (core_rst_n),
    .gray   (underrun_gray),
    .binary (underruns)
  );

  // CHECKS

  level_bound : assert property (@(posedge core_clk) level <= DEPTH);

  sdi_level_bound : assert property (@(posedge sdi_clk) sdi_level <= DEPTH);

endmodule
