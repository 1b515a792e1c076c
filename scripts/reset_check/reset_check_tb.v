`timescale 1ps/1ps

module reset_check_tb;

  // TIMING
  // The reset synchronizers release on the second rising edge after the port
  // rises and every output is registered once behind them, so outputs are
  // judged from the third rising edge of their own clock on.
  localparam integer SETTLE_EDGES = 3;
  localparam integer RING_RELEASE = 407300;
  localparam integer SDI_RELEASE  = 431900;
  localparam integer CORE_RELEASE = 452700;
  localparam integer RUN_END      = CORE_RELEASE + 400 * 11111;

  // CLOCKS
  reg core_clk = 1'b0;
  reg sdi_clk  = 1'b0;
  reg ring_clk = 1'b0;

  initial begin
    #1300;
    forever begin
      core_clk = 1'b1; #5556;
      core_clk = 1'b0; #5555;
    end
  end

  initial begin
    #2900;
    forever begin
      sdi_clk = 1'b1; #6734;
      sdi_clk = 1'b0; #6734;
    end
  end

  initial begin
    #7700;
    forever begin
      ring_clk = 1'b1; #20000;
      ring_clk = 1'b0; #20000;
    end
  end

  // IDLE INPUTS AND RESETS
  reg core_rst_n;
  reg sdi_rst_n;
  reg ring_rst_n;

  initial begin
    core_rst_n = 1'b0;
    sdi_rst_n  = 1'b0;
    ring_rst_n = 1'b0;
    #RING_RELEASE ring_rst_n = 1'b1;
    #(SDI_RELEASE - RING_RELEASE) sdi_rst_n = 1'b1;
    #(CORE_RELEASE - SDI_RELEASE) core_rst_n = 1'b1;
  end

  wire        mac_a_tready;
  wire        mac_b_tready;
  wire [19:0] sdi_out_data;
  wire        sdi_out_valid;
  wire [23:0] freq_word;
  wire        freq_update;
  wire [15:0] ring_out_data;
  wire        ring_out_valid;
  wire [7:0]  scan_out;

  iprx u_dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .mac_a_tdata    (64'd0),
    .mac_a_tkeep    (8'd0),
    .mac_a_tlast    (1'b0),
    .mac_a_tuser    (1'b0),
    .mac_a_tvalid   (1'b0),
    .mac_a_tready   (mac_a_tready),
    .mac_b_tdata    (64'd0),
    .mac_b_tkeep    (8'd0),
    .mac_b_tlast    (1'b0),
    .mac_b_tuser    (1'b0),
    .mac_b_tvalid   (1'b0),
    .mac_b_tready   (mac_b_tready),
    .sdi_clk        (sdi_clk),
    .sdi_rst_n      (sdi_rst_n),
    .sdi_out_data   (sdi_out_data),
    .sdi_out_valid  (sdi_out_valid),
    .freq_word      (freq_word),
    .freq_update    (freq_update),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (16'd0),
    .ring_in_valid  (1'b0),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

`ifdef X_PROBE
  wire probe_free;
  wire probe_reset;

  x_probe u_probe (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .d       (1'b0),
    .free_q  (probe_free),
    .reset_q (probe_reset)
  );
`endif

  // EDGE COUNTS
  // Counted while the domain's reset ports are high. The SDI side of the FIFO
  // is reset by either port, so its count starts when both are high.
  integer core_edges  = 0;
  integer reset_edges = 0;
  integer sdi_edges   = 0;
  integer ring_edges  = 0;

  always @(posedge core_clk) begin
    if (core_rst_n) begin
      core_edges = core_edges + 1;
    end else begin
      core_edges  = 0;
      reset_edges = reset_edges + 1;
    end
  end

  always @(posedge sdi_clk) begin
    sdi_edges = (core_rst_n & sdi_rst_n) ? sdi_edges + 1 : 0;
  end

  always @(posedge ring_clk) begin
    ring_edges = ring_rst_n ? ring_edges + 1 : 0;
  end

  // SAMPLES
  localparam integer ITEMS = 12;

  integer    sampled [0:ITEMS-1];
  integer    wrong   [0:ITEMS-1];
  time       first_wrong [0:ITEMS-1];
  reg [63:0] first_value [0:ITEMS-1];
  time       first_judged [0:ITEMS-1];
  time       last_unknown [0:ITEMS-1];

  integer item;
  initial begin
    for (item = 0; item < ITEMS; item = item + 1) begin
      sampled[item]      = 0;
      wrong[item]        = 0;
      first_wrong[item]  = 0;
      first_value[item]  = 64'd0;
      first_judged[item] = 0;
      last_unknown[item] = 0;
    end
  end

  task sample(input integer index, input judged, input known, input correct, input [63:0] value);
    begin
      if (!known) begin
        last_unknown[index] = $time;
      end
      if (judged) begin
        if (sampled[index] == 0) begin
          first_judged[index] = $time;
        end
        sampled[index] = sampled[index] + 1;
        if (!known || !correct) begin
          if (wrong[index] == 0) begin
            first_wrong[index] = $time;
            first_value[index] = value;
          end
          wrong[index] = wrong[index] + 1;
        end
      end
    end
  endtask

  // Outputs change on the rising edge, so they are sampled on the falling one.
  always @(negedge core_clk) begin
    sample(0, core_edges >= SETTLE_EDGES, ^mac_a_tready !== 1'bx, mac_a_tready === 1'b1, mac_a_tready);
    sample(1, core_edges >= SETTLE_EDGES, ^mac_b_tready !== 1'bx, mac_b_tready === 1'b1, mac_b_tready);
    sample(3, core_edges >= SETTLE_EDGES, ^freq_update !== 1'bx, freq_update === 1'b0, freq_update);
    sample(5, core_edges >= SETTLE_EDGES, ^scan_out !== 1'bx, scan_out === 8'h00, scan_out);
    sample(6, !core_rst_n && reset_edges >= 1, ^mac_a_tready !== 1'bx, mac_a_tready === 1'b0, mac_a_tready);
    sample(7, !core_rst_n && reset_edges >= 1, ^mac_b_tready !== 1'bx, mac_b_tready === 1'b0, mac_b_tready);
    sample(9, core_edges >= SETTLE_EDGES, ^freq_word !== 1'bx, freq_word === 24'h800000, freq_word);
`ifdef X_PROBE
    // The free flop must stay unknown. A conversion or simulator option that
    // starts registers at 0 would hide every missing reset.
    sample(11, core_edges >= SETTLE_EDGES, 1'b1, probe_free === 1'bx && probe_reset === 1'b0,
           {probe_free, probe_reset});
`endif
  end

  always @(negedge sdi_clk) begin
    sample(2, sdi_edges >= SETTLE_EDGES, ^sdi_out_valid !== 1'bx, sdi_out_valid === 1'b0, sdi_out_valid);
    sample(8, sdi_edges >= SETTLE_EDGES, ^sdi_out_data !== 1'bx, sdi_out_data === 20'h10200, sdi_out_data);
  end

  always @(negedge ring_clk) begin
    sample(4, ring_edges >= SETTLE_EDGES, ^ring_out_valid !== 1'bx, ring_out_valid === 1'b0, ring_out_valid);
    sample(10, ring_edges >= SETTLE_EDGES, ^ring_out_data !== 1'bx, 1'b1, ring_out_data);
  end

  // VERDICT
  integer failures = 0;

  task verdict(input integer index, input [8*24-1:0] name, input [8*32-1:0] expected, input judge);
    begin
      if (sampled[index] == 0) begin
        $display("%-5s %-22s no cycle sampled", "FAIL", name);
        failures = failures + 1;
      end else if (wrong[index] != 0) begin
        $display("%-5s %-22s 'h%0h at %0.1f ns, %0d of %0d cycles wrong (expected %0s)",
                 judge ? "FAIL" : "INFO", name, first_value[index], first_wrong[index] / 1000.0,
                 wrong[index], sampled[index], expected);
        if (judge) begin
          failures = failures + 1;
        end
      end else if (last_unknown[index] == 0) begin
        $display("%-5s %-22s %0s in %0d of %0d cycles from %0.1f ns, known at every sample",
                 judge ? "PASS" : "INFO", name, expected, sampled[index], sampled[index],
                 first_judged[index] / 1000.0);
      end else begin
        $display("%-5s %-22s %0s in %0d of %0d cycles from %0.1f ns, unknown until %0.1f ns",
                 judge ? "PASS" : "INFO", name, expected, sampled[index], sampled[index],
                 first_judged[index] / 1000.0, last_unknown[index] / 1000.0);
      end
    end
  endtask

  initial begin
    #RUN_END;
    verdict(6, "mac_a_tready in reset", "known and 0", 1'b1);
    verdict(7, "mac_b_tready in reset", "known and 0", 1'b1);
    verdict(0, "mac_a_tready", "known and 1", 1'b1);
    verdict(1, "mac_b_tready", "known and 1", 1'b1);
    verdict(2, "sdi_out_valid", "known and 0", 1'b1);
    verdict(3, "freq_update", "known and 0", 1'b1);
    verdict(4, "ring_out_valid", "known and 0", 1'b1);
    verdict(5, "scan_out", "known and 0", 1'b1);
    verdict(8, "sdi_out_data", "known and 'h10200", 1'b1);
    verdict(9, "freq_word", "known and 'h800000", 1'b1);
    verdict(10, "ring_out_data", "known", 1'b0);
`ifdef X_PROBE
    verdict(11, "x_probe", "free flop x, reset flop 0", 1'b1);
`endif
    $display("%-5s %-22s %0d failing, core %0d, SDI %0d and ring %0d cycles after release",
             failures ? "FAIL" : "PASS", "reset_check", failures, core_edges, sdi_edges, ring_edges);
    $finish;
  end

endmodule
