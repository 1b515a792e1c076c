`timescale 1ns / 1ps

module scan_shift_tb;

  logic       clock = 1'b0;
  logic       reset_n = 1'b0;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

  `include "chains.svh"

  // SHIFT CLOCK
  // All three clock ports take the same 25 MHz clock, in phase.
  always #20 clock = ~clock;

  // PATTERN
  // A single one at a different place in each chain, then 0011 repeated, then zeros.
  function automatic logic pattern(int chain, int index);
    if (index < 0 || index >= PATTERN_BITS)
      return 1'b0;
    if (index < 32)
      return index == 4 + 3 * chain;
    return index[1];
  endfunction

  int compared [8];
  int wrong [8];
  int first_bit [8];
  int first_cycle [8];
  logic first_expected [8];
  logic first_got [8];
  logic expected;

  initial begin
    for (int chain = 0; chain < 8; chain++) begin
      compared[chain] = 0;
      wrong[chain] = 0;
    end

    // RESET PULSE
    repeat (4) @(negedge clock);
    reset_n = 1'b1;
    repeat (4) @(negedge clock);

    // SHIFT
    // Sample each scan output and drive the next bit at the falling edge, so
    // that cycle s compares pattern bit s - length.
    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      @(negedge clock);
      #1;
      for (int chain = 0; chain < 8; chain++) begin
        if (length(chain) >= 0 && cycle >= length(chain)) begin
          expected = pattern(chain, cycle - length(chain)) ^ inverted(chain);
          compared[chain]++;
          if ($isunknown(scan_out[chain]) || scan_out[chain] !== expected) begin
            if (wrong[chain] == 0) begin
              first_bit[chain] = cycle - length(chain);
              first_cycle[chain] = cycle;
              first_expected[chain] = expected;
              first_got[chain] = scan_out[chain];
            end
            wrong[chain]++;
          end
        end
        scan_in[chain] = pattern(chain, cycle);
      end
    end

    for (int chain = 0; chain < 8; chain++) begin
      if (wrong[chain] == 0)
        $display("chain %0d: compared %0d bits, 0 wrong", chain, compared[chain]);
      else
        $display("chain %0d: compared %0d bits, %0d wrong, first wrong bit %0d at cycle %0d: expected %b, got %b",
                 chain, compared[chain], wrong[chain], first_bit[chain], first_cycle[chain],
                 first_expected[chain], first_got[chain]);
    end
    $display("scan_shift_tb: done");
    $finish;
  end

endmodule
