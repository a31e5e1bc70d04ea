// ============================================================================
// rx_reslice.sv  Uncoded bit recovery from delayed tone bins
// ============================================================================

module rx_reslice (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        step_valid,
  input  logic [8:0]  step_pair,
  input  logic [2:0]  step_subset,
  input  logic [15:0] step_side,
  output logic        step_ready,

  input  logic        delay_even,
  input  logic        reslice_hold,
  output logic        delay_dp_req,
  output logic [7:0]  delay_dp_addr,
  input  logic [47:0] delay_rdata,

  output logic        bits_valid,
  input  logic        bits_ready,
  output logic [22:0] bits_data,
  output logic [4:0]  bits_count,
  output logic        bits_last
);

  // --------------------------------------------------------------------------
  // Step queue
  // --------------------------------------------------------------------------

  // Steps arrive in pair order from pair 0 after reset, so the pair of the
  // queue head and the next delay-buffer word are counted rather than
  // stored. Six entries cover the read latency at one step per cycle.
  localparam int DEPTH = 6;

  logic [11:0] queue [DEPTH];
  logic [2:0]  queue_write;
  logic [2:0]  queue_read;
  logic [2:0]  queue_count;
  logic [2:0]  queue_count_next;
  logic        push;
  logic        push_even;
  logic        consume;
  logic [DEPTH-1:0] clk_entry;

  assign push             = step_valid & step_ready;
  assign push_even        = push & ~step_pair[0];
  assign queue_count_next = queue_count + 3'(push) - 3'(consume);

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    clock_gate u_gate_entry (
      .clock(clk), .enable(push && queue_write == 3'(i)), .test_enable(scan_en), .gated_clock(clk_entry[i])
    );

    logic [11:0] entry;

    // subset, its choice bit, effective loads
    always_ff @(posedge clk_entry[i] or negedge rst_n) begin
      if (!rst_n)
        entry <= 12'd0;
      else
        entry <= {step_subset, step_side[4'd8 + 4'(step_subset)], step_side[7:0]};
    end

    assign queue[i] = entry;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= 3'd0;
      queue_read  <= 3'd0;
      queue_count <= 3'd0;
      step_ready  <= 1'b0;
    end else begin
      if (push)
        queue_write <= (queue_write == 3'(DEPTH - 1)) ? 3'd0 : queue_write + 3'd1;
      if (consume)
        queue_read <= (queue_read == 3'(DEPTH - 1)) ? 3'd0 : queue_read + 3'd1;
      queue_count <= queue_count_next;
      step_ready  <= queue_count_next != 3'(DEPTH);
    end
  end

  // --------------------------------------------------------------------------
  // Delay-buffer reads
  // --------------------------------------------------------------------------

  // Every even step owes one word read. A read goes out on an odd cycle
  // only when a word slot is sure to be free as its data returns, so a
  // stall behind never loses a read that was issued.
  logic [1:0]  reads_owed;
  logic [7:0]  read_word;
  logic        read_sent;
  logic        read_back;
  logic [1:0]  word_count;
  logic        word_write;
  logic        word_read;
  logic        word_pop;
  logic [2:0]  slots_taken;
  logic [47:0] word_slot [2];
  logic [1:0]  clk_slot;

  assign slots_taken = 3'(word_count) + 3'(read_sent) + 3'(read_back) - 3'(word_pop);

  assign delay_dp_req  = (reads_owed != 2'd0) & ~delay_even & ~reslice_hold & (slots_taken < 3'd2);
  assign delay_dp_addr = read_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reads_owed <= 2'd0;
      read_word  <= 8'd0;
      read_sent  <= 1'b0;
      read_back  <= 1'b0;
      word_count <= 2'd0;
      word_write <= 1'b0;
      word_read  <= 1'b0;
    end else begin
      reads_owed <= reads_owed + 2'(push_even) - 2'(delay_dp_req);
      read_word  <= read_word + 8'(delay_dp_req);
      read_sent  <= delay_dp_req;
      read_back  <= read_sent;
      word_count <= word_count + 2'(read_back) - 2'(word_pop);
      word_write <= word_write ^ read_back;
      word_read  <= word_read ^ word_pop;
    end
  end

  // macro output straight into the slot
  for (genvar i = 0; i < 2; i++) begin : g_slot
    clock_gate u_gate_slot (
      .clock(clk), .enable(read_back && word_write == 1'(i)), .test_enable(scan_en), .gated_clock(clk_slot[i])
    );

    logic [47:0] slot;

    always_ff @(posedge clk_slot[i] or negedge rst_n) begin
      if (!rst_n)
        slot <= 48'd0;
      else
        slot <= delay_rdata;
    end

    assign word_slot[i] = slot;
  end

  // --------------------------------------------------------------------------
  // Axis slicer
  // --------------------------------------------------------------------------

  // Largest index (point = 2 index + 1) on an axis. A one-bit tone's X axis
  // is sliced as a one-bit axis, because its label bits are never data.
  function automatic logic [5:0] axis_high(input logic [3:0] load, input logic y_axis);
    case (load)
      4'd3:    return y_axis ? 6'd1 : 6'd0;
      4'd4:    return 6'd1;
      4'd5:    return 6'd2;
      4'd6:    return 6'd3;
      4'd7:    return 6'd5;
      4'd8:    return 6'd7;
      4'd9:    return 6'd11;
      4'd10:   return 6'd15;
      4'd11:   return 6'd23;
      4'd12:   return 6'd31;
      default: return 6'd0;
    endcase
  endfunction

  function automatic logic [5:0] slice(input logic [5:0] bin, input logic beta, input logic [3:0] load, input logic y_axis);
    logic signed [6:0] index;
    logic signed [6:0] high;
    logic signed [6:0] low;
    high  = 7'(signed'(axis_high(load, y_axis)));
    low   = ~high;
    index = 7'(signed'(bin)) - 7'(bin[0] ^ beta);
    if (index > high)
      index = high - 7'(high[0] ^ beta);
    else if (index < low)
      index = low + 7'(low[0] ^ beta);
    return index[5:0];
  endfunction

  // --------------------------------------------------------------------------
  // Slice stage
  // --------------------------------------------------------------------------

  logic [8:0]  slice_pair;
  logic [11:0] head;
  logic [47:0] word;
  logic [23:0] pair_bins;
  logic        head_u0;
  logic        head_u1;
  logic        head_u2;
  logic        head_u3;
  logic [3:0]  head_x;
  logic [3:0]  head_y;

  logic        sliced_valid;
  logic        sliced_free;
  logic        out_free;
  logic        clk_sliced;
  logic [5:0]  sliced_x0;
  logic [5:0]  sliced_y0;
  logic [5:0]  sliced_x1;
  logic [5:0]  sliced_y1;
  logic [3:0]  sliced_load_x;
  logic [3:0]  sliced_load_y;
  logic [2:0]  sliced_u;
  logic        sliced_ending;
  logic        sliced_last;

  assign head      = queue[queue_read];
  assign word      = word_slot[word_read];
  assign pair_bins = slice_pair[0] ? word[47:24] : word[23:0];

  assign {head_u2, head_u1, head_u0, head_u3, head_y, head_x} = head;

  assign out_free    = ~bits_valid | bits_ready;
  assign sliced_free = ~sliced_valid | out_free;
  assign consume     = (queue_count != 3'd0) & (word_count != 2'd0) & sliced_free;
  assign word_pop    = consume & slice_pair[0];

  clock_gate u_gate_sliced (.clock(clk), .enable(consume), .test_enable(scan_en), .gated_clock(clk_sliced));

  // X takes coset bit 1 and Y bit 0, from v on the first tone and w on the
  // second
  always_ff @(posedge clk_sliced or negedge rst_n) begin
    if (!rst_n) begin
      sliced_x0     <= 6'd0;
      sliced_y0     <= 6'd0;
      sliced_x1     <= 6'd0;
      sliced_y1     <= 6'd0;
      sliced_load_x <= 4'd0;
      sliced_load_y <= 4'd0;
      sliced_u      <= 3'd0;
      sliced_ending <= 1'b0;
      sliced_last   <= 1'b0;
    end else begin
      sliced_x0     <= slice(pair_bins[5:0],   head_u1 ^ head_u3,                     head_x, 1'b0);
      sliced_y0     <= slice(pair_bins[11:6],  head_u3,                               head_x, 1'b1);
      sliced_x1     <= slice(pair_bins[17:12], head_u0 ^ head_u1 ^ head_u2 ^ head_u3, head_y, 1'b0);
      sliced_y1     <= slice(pair_bins[23:18], head_u2 ^ head_u3,                     head_y, 1'b1);
      sliced_load_x <= head_x;
      sliced_load_y <= head_y;
      sliced_u      <= {head_u3, head_u2, head_u1};
      sliced_ending <= slice_pair >= 9'd510;
      sliced_last   <= slice_pair == 9'd511;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slice_pair   <= 9'd0;
      sliced_valid <= 1'b0;
    end else begin
      slice_pair   <= slice_pair + 9'(consume);
      sliced_valid <= consume | (sliced_valid & ~out_free);
    end
  end

  // --------------------------------------------------------------------------
  // Demap and bit extraction
  // --------------------------------------------------------------------------

  // Label bits 2 and up of one tone, masked to its load. A point in a side
  // column of a cross goes back to the row it was folded from. Corner points
  // need no case of their own, because moving them two blocks towards the
  // X axis changes neither the sign of Y nor the bit that picks the row.
  function automatic logic [9:0] tone_data(input logic [3:0] load, input logic [5:0] x_index, input logic [5:0] y_index);
    int          half;
    logic        folded;
    logic        side;
    logic        top;
    logic [5:0]  x_label;
    logic [5:0]  y_label;
    logic [11:0] label;
    half    = int'(load) / 2;
    folded  = load[0] && load >= 4'd5;
    side    = 1'b0;
    top     = 1'b0;
    x_label = x_index;
    y_label = y_index;
    for (int i = 0; i < 5; i++) begin
      if (i >= half - 1)
        side = side | (x_index[i] ^ x_index[5]);
      if (i == half - 2)
        top = y_index[i];
    end
    if (folded && side) begin
      for (int i = 0; i < 6; i++) begin
        if (i == half - 1)
          x_label[i] = y_index[5];
        else if (i == half - 2)
          x_label[i] = x_index[5];
        if (i == half)
          y_label[i] = ~top;
        else if (i == half - 1 || i == half - 2)
          y_label[i] = top;
      end
    end
    for (int i = 0; i < 6; i++) begin
      label[2*i]   = y_label[i];
      label[2*i+1] = x_label[i];
    end
    label = label & 12'((13'd1 << load) - 13'd1);
    return label[11:2];
  endfunction

  logic [9:0]  data_v;
  logic [9:0]  data_w;
  logic        wide_x;
  logic        wide_y;
  logic [2:0]  uncoded;
  logic [1:0]  uncoded_count;
  logic [3:0]  count_v;
  logic [3:0]  count_w;

  assign data_v  = tone_data(sliced_load_x, sliced_x0, sliced_y0);
  assign data_w  = tone_data(sliced_load_y, sliced_x1, sliced_y1);
  assign wide_x  = sliced_load_x >= 4'd2;
  assign wide_y  = sliced_load_y >= 4'd2;
  assign count_v = wide_x ? sliced_load_x - 4'd2 : 4'd0;
  assign count_w = wide_y ? sliced_load_y - 4'd2 : 4'd0;

  // u1, u2, u3 in that order, as far as they are data
  always_comb begin
    if (sliced_ending) begin
      uncoded       = {2'b00, sliced_u[2] & wide_x & wide_y};
      uncoded_count = {1'b0, wide_x & wide_y};
    end else if (wide_x & wide_y) begin
      uncoded       = sliced_u;
      uncoded_count = 2'd3;
    end else if (wide_x | wide_y) begin
      uncoded       = {1'b0, sliced_u[1:0]};
      uncoded_count = 2'd2;
    end else begin
      uncoded       = {2'b00, sliced_u[0]};
      uncoded_count = 2'd1;
    end
  end

  logic clk_out;

  clock_gate u_gate_out (.clock(clk), .enable(sliced_valid & out_free), .test_enable(scan_en), .gated_clock(clk_out));

  always_ff @(posedge clk_out or negedge rst_n) begin
    if (!rst_n) begin
      bits_data  <= 23'd0;
      bits_count <= 5'd0;
      bits_last  <= 1'b0;
    end else begin
      bits_data  <= 23'(uncoded)
                  | (23'(data_v) << uncoded_count)
                  | (23'(data_w) << (5'(uncoded_count) + 5'(count_v)));
      bits_count <= 5'(uncoded_count) + 5'(count_v) + 5'(count_w);
      bits_last  <= sliced_last;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      bits_valid <= 1'b0;
    else
      bits_valid <= sliced_valid | (bits_valid & ~bits_ready);
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // Only the assertions sample rst_n on the clock
  /* verilator lint_off SYNCASYNCNET */

  // steps come in pair order
  assert property (@(posedge clk) disable iff (!rst_n) !push || step_pair == slice_pair + 9'(queue_count));

  // returning read data always finds a free slot
  assert property (@(posedge clk) disable iff (!rst_n) !read_back || word_count != 2'd2);

  /* verilator lint_on SYNCASYNCNET */

endmodule
