// Sequence map, descriptor and arrival log SRAMs with their read ports.
module merge_tables #(
  parameter int READERS = 3
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic                     write_valid,        // claim: map, descriptor and log
  input  logic                     log_read_valid,     // duplicate: log only
  input  logic [15:0]              loop_seq,
  input  logic [6:0]               write_slot,
  input  logic [31:0]              write_descriptor,
  input  logic [31:0]              write_log,
  output logic                     log_ret_valid,
  output logic [31:0]              log_ret_data,

  input  logic [READERS-1:0]       map_rd_valid,
  input  logic [READERS-1:0][15:0] map_rd_seq,
  output logic [READERS-1:0]       map_ret_valid,
  output logic [READERS-1:0]       map_ret_miss,
  output logic [READERS-1:0]       map_ret_hit,
  output logic [READERS-1:0][6:0]  map_ret_slot,

  input  logic                     desc_rd_valid,
  input  logic [6:0]               desc_rd_slot,
  output logic                     desc_ret_valid,
  output logic                     desc_ret_miss,
  output logic [31:0]              desc_ret_data
);

  localparam int PICK_BITS = (READERS > 1) ? $clog2(READERS) : 1;

  // MAP ARBITRATION
  // Round robin from the reader after the last one granted; the loop's own write wins.
  logic [PICK_BITS-1:0] map_last;
  logic [READERS-1:0]   map_grant;

  always_comb begin
    logic                 found;
    logic [PICK_BITS:0]   candidate;

    map_grant = '0;
    found     = 1'b0;
    for (int step = 1; step <= READERS; step++) begin
      candidate = {1'b0, map_last} + (PICK_BITS + 1)'(step);
      if (candidate >= (PICK_BITS + 1)'(READERS)) begin
        candidate = candidate - (PICK_BITS + 1)'(READERS);
      end
      if (!found && map_rd_valid[candidate[PICK_BITS-1:0]]) begin
        map_grant[candidate[PICK_BITS-1:0]] = 1'b1;
        found                = 1'b1;
      end
    end
    if (write_valid) begin
      map_grant = '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_last <= PICK_BITS'(READERS - 1);
    end else begin
      for (int reader = 0; reader < READERS; reader++) begin
        if (map_grant[reader]) begin
          map_last <= PICK_BITS'(reader);
        end
      end
    end
  end

  // MAP PINS
  logic        map_enable;
  logic        map_write;
  logic [7:0]  map_addr;
  logic [15:0] map_wdata;
  logic [15:0] map_rdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_enable <= 1'b0;
      map_write  <= 1'b0;
      map_addr   <= '0;
      map_wdata  <= '0;
    end else begin
      map_enable <= write_valid | (|map_grant);
      map_write  <= write_valid;
      if (write_valid) begin
        map_addr  <= loop_seq[7:0];
        map_wdata <= {1'b1, loop_seq[15:8], write_slot};
      end else begin
        for (int reader = 0; reader < READERS; reader++) begin
          if (map_grant[reader]) begin
            map_addr <= map_rd_seq[reader][7:0];
          end
        end
      end
    end
  end

  sram_256x16 u_map (
    .clk    (clk),
    .enable (map_enable),
    .write  (map_write),
    .addr   (map_addr),
    .wdata  (map_wdata),
    .rdata  (map_rdata)
  );

  // MAP RETURN
  logic [2:0][READERS-1:0]       map_stage_valid;
  logic [2:0][READERS-1:0]       map_stage_grant;
  logic [2:0][7:0]               map_stage_tag;    // tag of the granted request
  logic [15:0]                   map_capture;
  logic                          map_capture_enable;
  logic                          map_capture_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_stage_valid <= '0;
      map_stage_grant <= '0;
      map_stage_tag   <= '0;
    end else begin
      map_stage_valid[0] <= map_rd_valid;
      map_stage_grant[0] <= map_grant;
      for (int reader = 0; reader < READERS; reader++) begin
        if (map_grant[reader]) begin
          map_stage_tag[0] <= map_rd_seq[reader][15:8];
        end
      end
      map_stage_valid[2:1] <= map_stage_valid[1:0];
      map_stage_grant[2:1] <= map_stage_grant[1:0];
      map_stage_tag[2:1]   <= map_stage_tag[1:0];
    end
  end

  assign map_capture_enable = |map_stage_grant[1];

  clock_gate u_map_capture_gate (
    .clk         (clk),
    .enable      ((map_capture_enable) | ~rst_n),
    .test_enable (scan_en),
    .gclk        (map_capture_clk)
  );

  always_ff @(posedge map_capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      map_capture <= '0;
    end else begin
      map_capture <= map_rdata;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_ret_valid <= '0;
      map_ret_miss  <= '0;
      map_ret_hit   <= '0;
      map_ret_slot  <= '0;
    end else begin
      map_ret_valid <= map_stage_valid[2];
      map_ret_miss  <= map_stage_valid[2] & ~map_stage_grant[2];
      for (int reader = 0; reader < READERS; reader++) begin
        map_ret_hit[reader]  <= map_stage_grant[2][reader] & map_capture[15]
                                & (map_capture[14:7] == map_stage_tag[2]);
        map_ret_slot[reader] <= map_stage_grant[2][reader] ? map_capture[6:0] : 7'd0;
      end
    end
  end

  // DESCRIPTOR PINS
  logic        desc_grant;
  logic        desc_enable;
  logic        desc_write;
  logic [7:0]  desc_addr;
  logic [31:0] desc_wdata;
  logic [31:0] desc_rdata;

  assign desc_grant = desc_rd_valid & ~write_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_enable <= 1'b0;
      desc_write  <= 1'b0;
      desc_addr   <= '0;
      desc_wdata  <= '0;
    end else begin
      desc_enable <= write_valid | desc_rd_valid;
      desc_write  <= write_valid;
      desc_addr   <= {1'b0, write_valid ? write_slot : desc_rd_slot};
      if (write_valid) begin
        desc_wdata <= write_descriptor;
      end
    end
  end

  sram_256x32 u_descriptor (
    .clk    (clk),
    .enable (desc_enable),
    .write  (desc_write),
    .addr   (desc_addr),
    .wdata  (desc_wdata),
    .rdata  (desc_rdata)
  );

  // DESCRIPTOR RETURN
  logic [2:0]  desc_stage_valid;
  logic [2:0]  desc_stage_grant;
  logic [31:0] desc_capture;
  logic        desc_capture_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_stage_valid <= '0;
      desc_stage_grant <= '0;
    end else begin
      desc_stage_valid <= {desc_stage_valid[1:0], desc_rd_valid};
      desc_stage_grant <= {desc_stage_grant[1:0], desc_grant};
    end
  end

  clock_gate u_desc_capture_gate (
    .clk         (clk),
    .enable      ((desc_stage_grant[1]) | ~rst_n),
    .test_enable (scan_en),
    .gclk        (desc_capture_clk)
  );

  always_ff @(posedge desc_capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_capture <= '0;
    end else begin
      desc_capture <= desc_rdata;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_ret_valid <= 1'b0;
      desc_ret_miss  <= 1'b0;
      desc_ret_data  <= '0;
    end else begin
      desc_ret_valid <= desc_stage_valid[2];
      desc_ret_miss  <= desc_stage_valid[2] & ~desc_stage_grant[2];
      desc_ret_data  <= desc_stage_grant[2] ? desc_capture : 32'd0;
    end
  end

  // ARRIVAL LOG
  logic        log_enable;
  logic        log_write;
  logic [7:0]  log_addr;
  logic [31:0] log_wdata;
  logic [31:0] log_rdata;
  logic [1:0]  log_stage;
  logic        log_capture_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      log_enable <= 1'b0;
      log_write  <= 1'b0;
      log_addr   <= '0;
      log_wdata  <= '0;
      log_stage  <= '0;
    end else begin
      log_enable <= write_valid | log_read_valid;
      log_write  <= write_valid;
      if (write_valid || log_read_valid) begin
        log_addr <= loop_seq[7:0];
      end
      if (write_valid) begin
        log_wdata <= write_log;
      end
      log_stage <= {log_stage[0], log_read_valid};
    end
  end

  sram_256x32 u_log (
    .clk    (clk),
    .enable (log_enable),
    .write  (log_write),
    .addr   (log_addr),
    .wdata  (log_wdata),
    .rdata  (log_rdata)
  );

  clock_gate u_log_capture_gate (
    .clk         (clk),
    .enable      ((log_stage[1]) | ~rst_n),
    .test_enable (scan_en),
    .gclk        (log_capture_clk)
  );

  always_ff @(posedge log_capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      log_ret_data <= '0;
    end else begin
      log_ret_data <= log_rdata;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      log_ret_valid <= 1'b0;
    end else begin
      log_ret_valid <= log_stage[1];
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_n) !(write_valid && log_read_valid));

endmodule
