// Lowest or highest set bit of a slot mask, found by a balanced tree.
module slot_search #(
  parameter int WIDTH   = 68,
  parameter bit HIGHEST = 1'b0
) (
  input  logic [WIDTH-1:0]         mask,
  output logic                     found,
  output logic [$clog2(WIDTH)-1:0] index
);

  localparam int BITS = $clog2(WIDTH);
  localparam int SIZE = 1 << BITS;

  // NODES
  // Level l holds SIZE >> l nodes; a node's index uses its low l bits.
  logic [BITS:0][SIZE-1:0]           any;
  logic [BITS:0][SIZE-1:0][BITS-1:0] position;

  assign any[0]      = SIZE'(mask);
  assign position[0] = '0;

  for (genvar level = 0; level < BITS; level++) begin : g_level
    for (genvar node = 0; node < SIZE; node++) begin : g_node
      if (node < (SIZE >> (level + 1))) begin : g_used
        logic low_any;
        logic high_any;
        logic pick_high;

        assign low_any  = any[level][2 * node];
        assign high_any = any[level][2 * node + 1];

        if (HIGHEST) begin : g_high
          assign pick_high = high_any;
        end else begin : g_low
          assign pick_high = ~low_any;
        end

        assign any[level + 1][node] = low_any | high_any;

        for (genvar bit_index = 0; bit_index < BITS; bit_index++) begin : g_bit
          if (bit_index < level) begin : g_lower
            assign position[level + 1][node][bit_index] = pick_high ? position[level][2 * node + 1][bit_index]
                                                                    : position[level][2 * node][bit_index];
          end else if (bit_index == level) begin : g_select
            assign position[level + 1][node][bit_index] = pick_high;
          end else begin : g_upper
            assign position[level + 1][node][bit_index] = 1'b0;
          end
        end
      end else begin : g_unused
        assign any[level + 1][node]      = 1'b0;
        assign position[level + 1][node] = '0;
      end
    end
  end

  assign found = any[BITS][0];
  assign index = position[BITS][0];

endmodule
