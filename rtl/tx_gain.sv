// ============================================================================
// tx_gain.sv  Fine-gain scaling and IFFT output stage
// ============================================================================

module tx_gain (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Pair issue (tx_unpack), for the credit count
  input  logic        pair_valid,

  // Points (tx_map)
  input  logic        point_valid,
  input  logic        point_last,
  input  logic [6:0]  point_re0,
  input  logic [6:0]  point_im0,
  input  logic [6:0]  point_re1,
  input  logic [6:0]  point_im1,
  input  logic [10:0] point_gain0,
  input  logic [10:0] point_gain1,

  // IFFT port
  output logic [47:0] ifft_data,
  output logic        ifft_last,
  output logic        ifft_valid,
  input  logic        ifft_ready,

  // Status, registered pulse one cycle after the transfer of pair 511
  output logic        tx_symbol_done,

  // Output stage credit (tx_unpack)
  output logic        tx_room,
  output logic        tx_drained
);

  // Every issued pair has a slot in the queue or the output register, so a
  // stall on ifft_ready never stops the point register. Three slots cover
  // the point register and the output register at one pair per cycle.
  localparam int         QUEUE_DEPTH  = 2;
  localparam logic [1:0] OUTPUT_SLOTS = 2'd3;

  // ==========================================================================
  // Scaling
  // ==========================================================================

  // The point is odd, so its radix-8 digits are d0 in {1, 3} with sign,
  // d1 in -4..4 and d2 in -1..1. Each product row is a multiple of the gain
  // selected and complemented, and the tone's triple gain is shared by its
  // two coordinates.
  function automatic logic [11:0] scale(input logic [6:1] point, input logic [10:0] gain, input logic [12:0] triple);
    logic [12:0] magnitude0;
    logic [13:0] magnitude1;
    logic [10:0] magnitude2;
    logic        negative0;
    logic        negative1;
    logic        negative2;
    logic [18:0] row0;
    logic [18:0] row1;
    logic [18:0] row2;
    /* verilator lint_off UNUSEDSIGNAL */
    // Bits 2:0 only carry into the rounded result
    logic [18:0] sum;
    /* verilator lint_on UNUSEDSIGNAL */

    // Digit 0
    negative0  = point[2];
    magnitude0 = (point[2] ^ point[1]) ? triple : {2'd0, gain};

    // Digit 1
    case (point[5:2])
      4'b0000, 4'b1111: magnitude1 = '0;
      4'b0001, 4'b0010, 4'b1101, 4'b1110: magnitude1 = {3'd0, gain};
      4'b0011, 4'b0100, 4'b1011, 4'b1100: magnitude1 = {2'd0, gain, 1'b0};
      4'b0101, 4'b0110, 4'b1001, 4'b1010: magnitude1 = {1'd0, triple};
      default: magnitude1 = {1'd0, gain, 2'd0};
    endcase
    negative1 = point[5] & (point[4:2] != 3'b111);

    // Digit 2
    magnitude2 = (point[6] ^ point[5]) ? gain : 11'd0;
    negative2  = point[6] & ~point[5];

    // Rows, rounding constant and complement corrections
    row0 = {6'd0, magnitude0} ^ {19{negative0}};
    row1 = ({5'd0, magnitude1} ^ {19{negative1}}) << 3;
    row2 = ({8'd0, magnitude2} ^ {19{negative2}}) << 6;
    sum  = row0 + row1 + row2 + 19'd4 + {18'd0, negative0} + {15'd0, negative1, 3'd0} + {12'd0, negative2, 6'd0};

    // Shift and saturation
    if (!sum[18] && (sum[17:14] != 4'b0000)) begin
      return 12'h7ff;
    end
    if (sum[18] && (sum[17:14] != 4'b1111)) begin
      return 12'h800;
    end
    return sum[14:3];
  endfunction

  logic [12:0] triple0;
  logic [12:0] triple1;
  logic [48:0] result;

  assign triple0 = {2'd0, point_gain0} + {1'd0, point_gain0, 1'b0};
  assign triple1 = {2'd0, point_gain1} + {1'd0, point_gain1, 1'b0};

  assign result = {point_last,
                   scale(point_im1[6:1], point_gain1, triple1),
                   scale(point_re1[6:1], point_gain1, triple1),
                   scale(point_im0[6:1], point_gain0, triple0),
                   scale(point_re0[6:1], point_gain0, triple0)};

  // ==========================================================================
  // Queue and output register
  // ==========================================================================

  logic [48:0] queue [QUEUE_DEPTH];
  logic [1:0]  queue_count;
  logic        write_slot;
  logic        read_slot;
  logic        output_free;
  logic        queue_pop;
  logic        queue_push;
  logic        output_load;
  logic        output_clk;
  logic        sent;

  assign output_free = ~ifft_valid | ifft_ready;
  assign queue_pop   = output_free & (queue_count != 2'd0);
  assign queue_push  = point_valid & ~(output_free & (queue_count == 2'd0));
  assign output_load = output_free & ((queue_count != 2'd0) | point_valid);
  assign sent        = ifft_valid & ifft_ready;

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_queue
    logic        entry_clk;
    logic [48:0] entry_value;

    clock_gate u_entry_gate (
      .clock       (clk),
      .enable      (queue_push & (write_slot == 1'(entry))),
      .test_enable (scan_en),
      .gated_clock (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_value <= '0;
      end else begin
        entry_value <= result;
      end
    end

    assign queue[entry] = entry_value;
  end

  clock_gate u_output_gate (
    .clock       (clk),
    .enable      (output_load),
    .test_enable (scan_en),
    .gated_clock (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      ifft_last <= 1'b0;
      ifft_data <= '0;
    end else if (queue_count != 2'd0) begin
      {ifft_last, ifft_data} <= queue[read_slot];
    end else begin
      {ifft_last, ifft_data} <= result;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ifft_valid     <= 1'b0;
      queue_count    <= '0;
      write_slot     <= '0;
      read_slot      <= '0;
      tx_symbol_done <= 1'b0;
    end else begin
      ifft_valid     <= ~output_free | output_load;
      queue_count    <= queue_count + {1'b0, queue_push} - {1'b0, queue_pop};
      tx_symbol_done <= sent & ifft_last;
      write_slot     <= write_slot ^ queue_push;
      read_slot      <= read_slot ^ queue_pop;
    end
  end

  // ==========================================================================
  // Credit count
  // ==========================================================================

  // Pairs issued and not yet sent
  logic [1:0] pending;

  assign tx_room    = (pending < OUTPUT_SLOTS);
  assign tx_drained = (pending == 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      pending <= pending + {1'b0, pair_valid} - {1'b0, sent};
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      assert (!(queue_push && !queue_pop && (queue_count == 2'(QUEUE_DEPTH))));
      assert (ifft_valid || (queue_count == 2'd0));
      assert (!(pair_valid && !tx_room));
      assert (!point_valid || (point_re0[0] && point_im0[0] && point_re1[0] && point_im1[0]));
    end
  end

endmodule
