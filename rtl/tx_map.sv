// ============================================================================
// tx_map.sv  Square and cross QAM constellation encoder
// ============================================================================

module tx_map (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Tone labels (tx_trellis)
  input  logic        label_valid,
  input  logic        label_last,
  input  logic [11:0] label0,
  input  logic [11:0] label1,
  input  logic [3:0]  label_load0,
  input  logic [3:0]  label_load1,
  input  logic [10:0] label_gain0,
  input  logic [10:0] label_gain1,

  // Points (tx_gain), odd integers 2X+1 and 2Y+1, registered but for the
  // constant bit 0
  output logic        point_valid,
  output logic        point_last,
  output logic [6:0]  point_re0,
  output logic [6:0]  point_im0,
  output logic [6:0]  point_re1,
  output logic [6:0]  point_im1,
  output logic [10:0] point_gain0,
  output logic [10:0] point_gain1
);

  // Returns {X, Y}, each a 6-bit two's complement integer
  function automatic logic [11:0] constellation(input logic [11:0] label, input logic [3:0] load);
    logic [5:0] odd_bits;
    logic [5:0] even_bits;
    logic [2:0] x_width;
    logic [2:0] y_width;
    logic [5:0] x_value;
    logic [5:0] y_value;
    logic [5:0] low_mask;
    logic       block_even;
    logic       block_sign;
    logic       outer_row;

    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      odd_bits[bit_index]  = label[2 * bit_index + 1];
      even_bits[bit_index] = label[2 * bit_index];
    end

    // Axis values, sign-extended from their own widths
    x_width = load[3:1];
    y_width = x_width + {2'd0, load[0]};
    x_value = '0;
    y_value = '0;
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      if (x_width != 3'd0) begin
        x_value[bit_index] = (bit_index < x_width) ? odd_bits[bit_index] : odd_bits[x_width - 3'd1];
      end
      y_value[bit_index] = (bit_index < y_width) ? even_bits[bit_index] : even_bits[y_width - 3'd1];
    end

    // Cross fold
    // For an odd load of 5 or more, x_width is n and Y bits n to n-2 hold
    // the block row. Rows 3 and -4 move. The moved point keeps its X and Y
    // bits below n-1, and the bits above come from the sign and the lowest
    // bit of its block column.
    if (load[0] && (load > 4'd4)) begin
      outer_row  = (y_value[x_width] != y_value[x_width - 3'd1]) & (y_value[x_width - 3'd1] == y_value[x_width - 3'd2]);
      low_mask   = (6'd1 << (x_width - 3'd1)) - 6'd1;
      block_even = ~x_value[x_width - 3'd2];
      block_sign = x_value[x_width - 3'd1];
      if (outer_row) begin
        x_value = (x_value & low_mask) | (~low_mask & {6{~block_even}});
        x_value[x_width - 3'd1] = block_even;
        y_value = (y_value & low_mask) | (~low_mask & {6{block_sign}});
      end
    end

    return {x_value, y_value};
  endfunction

  logic [11:0] coordinates0;
  logic [11:0] coordinates1;
  logic        point_clk;
  logic [5:0]  half_re0;
  logic [5:0]  half_im0;
  logic [5:0]  half_re1;
  logic [5:0]  half_im1;

  assign coordinates0 = constellation(label0, label_load0);
  assign coordinates1 = constellation(label1, label_load1);

  // Point register
  clock_gate u_point_gate (
    .clock       (clk),
    .enable      (label_valid),
    .test_enable (scan_en),
    .gated_clock (point_clk)
  );

  always_ff @(posedge point_clk or negedge rst_n) begin
    if (!rst_n) begin
      point_last  <= 1'b0;
      half_re0    <= '0;
      half_im0    <= '0;
      half_re1    <= '0;
      half_im1    <= '0;
      point_gain0 <= '0;
      point_gain1 <= '0;
    end else begin
      point_last  <= label_last;
      half_re0    <= coordinates0[11:6];
      half_im0    <= coordinates0[5:0];
      half_re1    <= coordinates1[11:6];
      half_im1    <= coordinates1[5:0];
      point_gain0 <= label_gain0;
      point_gain1 <= label_gain1;
    end
  end

  assign point_re0 = {half_re0, 1'b1};
  assign point_im0 = {half_im0, 1'b1};
  assign point_re1 = {half_re1, 1'b1};
  assign point_im1 = {half_im1, 1'b1};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      point_valid <= 1'b0;
    end else begin
      point_valid <= label_valid;
    end
  end

endmodule
