// Bank and row of one word of a media or FEC slot.
module store_map (
  input  logic        fec,
  input  logic [6:0]  slot,
  input  logic [7:0]  word,
  output logic [8:0]  bank,   // one-hot, media banks 0 to 5, then FEC banks 0 to 2
  output logic [10:0] row
);

  logic [6:0]  slot_used;
  logic [2:0]  slot_residue;
  logic [2:0]  word_residue;
  logic [2:0]  residue;
  logic        parity;
  logic [6:0]  word_third;
  logic [10:0] media_row;
  logic [10:0] fec_row;

  // Residues mod 3 are one-hot. Every power of 4 is 1 mod 3, so a residue is the
  // sum of the base-4 digits.
  function automatic logic [2:0] digit_residue(input logic [1:0] digit);
    case (digit)
      2'd1:    return 3'b010;
      2'd2:    return 3'b100;
      default: return 3'b001;
    endcase
  endfunction

  function automatic logic [2:0] residue_sum(input logic [2:0] a, input logic [2:0] b);
    logic [2:0] sum;
    sum[0] = (a[0] & b[0]) | (a[1] & b[2]) | (a[2] & b[1]);
    sum[1] = (a[0] & b[1]) | (a[1] & b[0]) | (a[2] & b[2]);
    sum[2] = (a[0] & b[2]) | (a[1] & b[1]) | (a[2] & b[0]);
    return sum;
  endfunction

  // FEC slots are 5 bits wide
  assign slot_used = {slot[6:5] & {2{~fec}}, slot[4:0]};

  // BANK
  assign slot_residue = residue_sum(residue_sum(digit_residue(slot_used[1:0]), digit_residue(slot_used[3:2])),
                                    residue_sum(digit_residue(slot_used[5:4]), digit_residue({1'b0, slot_used[6]})));
  assign word_residue = residue_sum(residue_sum(digit_residue(word[1:0]), digit_residue(word[3:2])),
                                    residue_sum(digit_residue(word[5:4]), digit_residue(word[7:6])));
  assign residue      = residue_sum(slot_residue, word_residue);
  assign parity       = slot_used[0] ^ word[0];

  // Media bank b is the one with b mod 2 = parity and b mod 3 = residue.
  assign bank[0] = ~fec & ~parity & residue[0];
  assign bank[1] = ~fec &  parity & residue[1];
  assign bank[2] = ~fec & ~parity & residue[2];
  assign bank[3] = ~fec &  parity & residue[0];
  assign bank[4] = ~fec & ~parity & residue[1];
  assign bank[5] = ~fec &  parity & residue[2];
  assign bank[8:6] = {3{fec}} & residue;

  // ROW
  // Word div 3 comes from a constant table, which maps to a few gate levels
  // instead of a carry chain.
  function automatic logic [255:0][6:0] third_table();
    logic [255:0][6:0] table_value;
    for (int i = 0; i < 256; i++)
      table_value[i] = 7'(i / 3);
    return table_value;
  endfunction

  localparam logic [255:0][6:0] THIRD = third_table();

  assign word_third = THIRD[word];

  assign media_row = 11'({slot_used, 5'b0}) - 11'({slot_used, 1'b0}) + 11'(word_third[6:1]);
  assign fec_row   = {slot_used[4:0], word_third[5:0]};
  assign row       = fec ? fec_row : media_row;

endmodule
