// ============================================================================
// tx_trellis.sv  Wei 16-state 4D encoder and tone labels
// ============================================================================

module tx_trellis (
  input  logic        clk,
  input  logic        rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  // No register group here is large enough for a clock gate
  input  logic        scan_en,
  /* verilator lint_on UNUSEDSIGNAL */

  // Pair bundle (tx_unpack), data bit 0 first
  input  logic        pair_valid,
  input  logic        pair_terminate,
  input  logic        pair_last,
  input  logic [22:0] pair_data,
  input  logic [3:0]  pair_load0,
  input  logic [3:0]  pair_load1,
  input  logic [10:0] pair_gain0,
  input  logic [10:0] pair_gain1,

  // Tone labels (tx_map), combinational from the pair bundle
  // Label bits at and above the tone's load are not defined.
  output logic        label_valid,
  output logic        label_last,
  output logic [11:0] label0,
  output logic [11:0] label1,
  output logic [3:0]  label_load0,
  output logic [3:0]  label_load1,
  output logic [10:0] label_gain0,
  output logic [10:0] label_gain1
);

  logic [3:0] state;
  logic       u0;
  logic       u1;
  logic       u2;
  logic       u3;
  logic       one_bit0;
  logic       one_bit1;
  logic [1:0] lead_bits;
  logic [3:0] upper_bits0;
  logic [4:0] upper_start1;
  logic [3:0] next_state;

  assign one_bit0 = (pair_load0 == 4'd1);
  assign one_bit1 = (pair_load1 == 4'd1);

  // Encoder inputs
  assign u0 = state[0];

  always_comb begin
    if (pair_terminate && !pair_last) begin
      u1 = state[1] ^ state[2];
      u2 = state[0] ^ state[1];
    end else if (pair_terminate) begin
      u1 = state[2] ^ state[3];
      u2 = state[3];
    end else begin
      u1 = pair_data[0];
      u2 = (one_bit0 & one_bit1) ? u0 : pair_data[1];
    end
  end

  // Third input and data bits ahead of the upper label bits
  always_comb begin
    if (one_bit0) begin
      u3        = u1;
      lead_bits = pair_terminate ? 2'd0 : (one_bit1 ? 2'd1 : 2'd2);
    end else if (one_bit1) begin
      u3        = u0 ^ u1 ^ u2;
      lead_bits = pair_terminate ? 2'd0 : 2'd2;
    end else begin
      u3        = pair_terminate ? pair_data[0] : pair_data[2];
      lead_bits = pair_terminate ? 2'd1 : 2'd3;
    end
  end

  // Labels
  assign upper_bits0  = one_bit0 ? 4'd0 : pair_load0 - 4'd2;
  assign upper_start1 = {3'd0, lead_bits} + {1'b0, upper_bits0};

  assign label0[0]     = u3;
  assign label0[1]     = u1 ^ u3;
  assign label0[11:2]  = pair_data[{3'd0, lead_bits} +: 10];
  assign label1[0]     = u2 ^ u3;
  assign label1[1]     = u0 ^ u1 ^ u2 ^ u3;
  assign label1[11:2]  = pair_data[upper_start1 +: 10];

  assign label_valid = pair_valid;
  assign label_last  = pair_last;
  assign label_load0 = pair_load0;
  assign label_load1 = pair_load1;
  assign label_gain0 = pair_gain0;
  assign label_gain1 = pair_gain1;

  // State update
  assign next_state[0] = state[0] ^ state[1] ^ u2;
  assign next_state[1] = state[2] ^ u1 ^ u2;
  assign next_state[2] = state[3] ^ u2;
  assign next_state[3] = state[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= '0;
    end else if (pair_valid) begin
      state <= next_state;
    end
  end

  // Assertions
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      assert (!(pair_valid && pair_last && (next_state != 4'd0)));
    end
  end

endmodule
