// ============================================================================
// rx_feq_sum.sv  Carry-save sum of two Booth products
// ============================================================================

module rx_feq_sum #(
  parameter bit SUBTRACT = 1'b0
) (
  input  logic [13:0] tone_a,
  input  logic [15:0] coef_a,
  input  logic [13:0] tone_b,
  input  logic [15:0] coef_b,
  output logic [30:0] sum,
  output logic [30:0] carry
);

  // --------------------------------------------------------------------------
  // Radix-4 Booth rows
  // --------------------------------------------------------------------------

  // Each row is returned as {negative, row + 2^16}. Adding 2^16 turns the
  // row's sign bit into an inverted plain bit, and the offsets of all
  // fourteen rows are taken back by the constant below. A zero digit may
  // come out as all ones plus one, which is still zero.
  function automatic logic [17:0] booth_row(input logic [2:0] window, input logic [15:0] coef, input logic flip);
    logic        one;
    logic        two;
    logic        negative;
    logic [16:0] magnitude;
    logic [16:0] row;
    one       = window[1] ^ window[0];
    two       = (window[2] & ~window[1] & ~window[0]) | (~window[2] & window[1] & window[0]);
    negative  = window[2] ^ flip;
    magnitude = one ? {coef[15], coef} : (two ? {coef, 1'b0} : 17'd0);
    row       = magnitude ^ {17{negative}};
    return {negative, ~row[16], row[15:0]};
  endfunction

  // 2^15 for rounding, minus 2^(16+2j) for every row j of both products
  localparam logic [30:0] OFFSET = 31'h5556_8000;

  logic [17:0] row_a [7];
  logic [17:0] row_b [7];
  logic [30:0] term  [16];

  for (genvar j = 0; j < 7; j++) begin : g_row
    if (j == 0) begin : g_first
      assign row_a[j] = booth_row({tone_a[1:0], 1'b0}, coef_a, 1'b0);
      assign row_b[j] = booth_row({tone_b[1:0], 1'b0}, coef_b, SUBTRACT);
      assign term[j]     = {14'd0, row_a[j][16:0]};
      assign term[7 + j] = {14'd0, row_b[j][16:0]};
    end else begin : g_next
      assign row_a[j] = booth_row(tone_a[2*j+1:2*j-1], coef_a, 1'b0);
      assign row_b[j] = booth_row(tone_b[2*j+1:2*j-1], coef_b, SUBTRACT);
      // the previous row's +1 sits in the two free bits below this row
      assign term[j]     = 31'({row_a[j][16:0], 1'b0, row_a[j-1][17]}) << (2 * j - 2);
      assign term[7 + j] = 31'({row_b[j][16:0], 1'b0, row_b[j-1][17]}) << (2 * j - 2);
    end
  end

  assign term[14] = OFFSET | (31'(row_a[6][17]) << 12);
  assign term[15] = 31'(row_b[6][17]) << 12;

  // --------------------------------------------------------------------------
  // Carry-save tree, 16 terms to 2
  // --------------------------------------------------------------------------

  function automatic logic [61:0] compress(input logic [30:0] a, input logic [30:0] b, input logic [30:0] c);
    logic [30:0] bit_sum;
    logic [29:0] bit_carry;
    bit_sum   = a ^ b ^ c;
    bit_carry = (a[29:0] & b[29:0]) | (a[29:0] & c[29:0]) | (b[29:0] & c[29:0]);
    return {bit_carry, 1'b0, bit_sum};
  endfunction

  logic [30:0] level1 [11];
  logic [30:0] level2 [8];
  logic [30:0] level3 [6];
  logic [30:0] level4 [4];
  logic [30:0] level5 [3];

  for (genvar i = 0; i < 5; i++) begin : g_level1
    assign {level1[2*i+1], level1[2*i]} = compress(term[3*i], term[3*i+1], term[3*i+2]);
  end
  assign level1[10] = term[15];

  for (genvar i = 0; i < 3; i++) begin : g_level2
    assign {level2[2*i+1], level2[2*i]} = compress(level1[3*i], level1[3*i+1], level1[3*i+2]);
  end
  assign level2[6] = level1[9];
  assign level2[7] = level1[10];

  for (genvar i = 0; i < 2; i++) begin : g_level3
    assign {level3[2*i+1], level3[2*i]} = compress(level2[3*i], level2[3*i+1], level2[3*i+2]);
  end
  assign level3[4] = level2[6];
  assign level3[5] = level2[7];

  for (genvar i = 0; i < 2; i++) begin : g_level4
    assign {level4[2*i+1], level4[2*i]} = compress(level3[3*i], level3[3*i+1], level3[3*i+2]);
  end

  assign {level5[1], level5[0]} = compress(level4[0], level4[1], level4[2]);
  assign level5[2] = level4[3];

  // sum + carry = tone_a coef_a +/- tone_b coef_b + 2^15, modulo 2^31
  assign {carry, sum} = compress(level5[0], level5[1], level5[2]);

endmodule
