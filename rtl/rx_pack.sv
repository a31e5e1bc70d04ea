// ============================================================================
// rx_pack.sv  Receive data bits into framer words
// ============================================================================

module rx_pack (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        bits_valid,
  output logic        bits_ready,
  input  logic [22:0] bits_data,
  input  logic [4:0]  bits_count,
  input  logic        bits_last,

  output logic [31:0] frm_rx_data,
  output logic        frm_rx_last,
  output logic        frm_rx_valid,
  input  logic        frm_rx_ready,

  output logic        rx_symbol_done
);

  // --------------------------------------------------------------------------
  // Bit buffer
  // --------------------------------------------------------------------------

  // Two word halves are used in turn, head holding the older word, and fill
  // counts bits from the start of head. fill is at most 32 whenever bits are
  // taken, so a pair and the padding of a closing pair always fit. Sending a
  // word only flips head, which keeps frm_rx_ready off the data path. A half
  // without live bits is cleared as it is written.
  logic [31:0] half [2];
  logic        head;
  logic [6:0]  fill;
  logic        last_head;
  logic        last_other;
  logic [8:0]  pair;

  logic        take;
  logic        closing;
  logic [63:0] placed;
  logic        head_live;
  logic        other_live;
  logic [31:0] merged_head;
  logic [31:0] merged_other;
  logic [6:0]  merged_fill;
  logic [6:0]  total_fill;
  logic        mark_head;
  logic        mark_other;
  logic [8:0]  pair_next;
  logic        defer;
  logic        out_free;
  logic        emit;
  logic [6:0]  fill_next;

  assign take        = bits_valid & bits_ready;
  assign closing     = take & bits_last;
  assign placed      = take ? 64'(bits_data) << fill[5:0] : 64'd0;
  assign head_live   = fill != 7'd0;
  assign other_live  = fill > 7'd32;
  assign merged_fill = fill + (take ? 7'(bits_count) : 7'd0);

  assign merged_head  = (half[head] & {32{head_live}}) | placed[31:0];
  assign merged_other = (half[~head] & {32{other_live}}) | placed[63:32];

  // closing pair pads up to the next word boundary
  always_comb begin
    total_fill = merged_fill;
    if (closing)
      total_fill = (merged_fill > 7'd32) ? 7'd64 : 7'd32;
  end

  assign mark_head  = last_head | (closing & (total_fill == 7'd32));
  assign mark_other = last_other | (closing & (total_fill == 7'd64));
  assign pair_next  = closing ? 9'd0 : pair + {8'd0, take};

  // Pairs 510 and 511 can carry no bits, so a word that fills exactly after
  // pair 509 or 510 may be the final one. It waits for pair 511 to know.
  assign defer = pair_next >= 9'd510;

  assign out_free  = ~frm_rx_valid | frm_rx_ready;
  assign emit      = out_free & ((total_fill > 7'd32) | mark_head | ((total_fill == 7'd32) & ~defer));
  assign fill_next = emit ? total_fill - 7'd32 : total_fill;

  logic clk_half;
  logic clk_out;

  clock_gate u_gate_half (.clock(clk), .enable(take), .test_enable(scan_en), .gated_clock(clk_half));
  clock_gate u_gate_out  (.clock(clk), .enable(emit), .test_enable(scan_en), .gated_clock(clk_out));

  always_ff @(posedge clk_half or negedge rst_n) begin
    if (!rst_n) begin
      half[0] <= 32'd0;
      half[1] <= 32'd0;
    end else begin
      half[0] <= head ? merged_other : merged_head;
      half[1] <= head ? merged_head : merged_other;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head       <= 1'b0;
      fill       <= 7'd0;
      last_head  <= 1'b0;
      last_other <= 1'b0;
      pair       <= 9'd0;
      bits_ready <= 1'b0;
    end else begin
      head       <= head ^ emit;
      fill       <= fill_next;
      last_head  <= emit ? mark_other : mark_head;
      last_other <= emit ? 1'b0 : mark_other;
      pair       <= pair_next;
      bits_ready <= fill_next <= 7'd32;
    end
  end

  // --------------------------------------------------------------------------
  // Framer port
  // --------------------------------------------------------------------------

  always_ff @(posedge clk_out or negedge rst_n) begin
    if (!rst_n) begin
      frm_rx_data <= 32'd0;
      frm_rx_last <= 1'b0;
    end else begin
      frm_rx_data <= merged_head;
      frm_rx_last <= mark_head;
    end
  end

  // symbol count pulse one cycle after the final transfer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frm_rx_valid   <= 1'b0;
      rx_symbol_done <= 1'b0;
    end else begin
      frm_rx_valid   <= emit | (frm_rx_valid & ~frm_rx_ready);
      rx_symbol_done <= frm_rx_valid & frm_rx_ready & frm_rx_last;
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // Only the assertions sample rst_n on the clock
  /* verilator lint_off SYNCASYNCNET */

  // no bits above the count
  assert property (@(posedge clk) disable iff (!rst_n) !take || (bits_count <= 5'd23 && (bits_data >> bits_count) == 23'd0));

  // the closing flag agrees with the pair count
  assert property (@(posedge clk) disable iff (!rst_n) !take || bits_last == (pair == 9'd511));

  /* verilator lint_on SYNCASYNCNET */

endmodule
