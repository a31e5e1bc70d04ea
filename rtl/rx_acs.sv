// ============================================================================
// rx_acs.sv  16-state add-compare-select array
// ============================================================================

module rx_acs #(
  parameter int METRIC_WIDTH = 10
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic                      bm_valid,
  input  logic [8:0]                bm_pair,
  input  logic [8*METRIC_WIDTH-1:0] bm_metric,
  input  logic [15:0]               bm_side,

  // dec_best_state follows dec_valid of a step 32k+31 by two cycles and is
  // then held until two cycles after the next such step.
  output logic                      dec_valid,
  output logic [8:0]                dec_pair,
  output logic [31:0]               dec_decisions,
  output logic [15:0]               dec_side,
  output logic [3:0]                dec_best_state
);

  localparam int W     = METRIC_WIDTH;
  localparam int LIMIT = ((1 << (W - 1)) - 1) / 3;

  typedef logic [W-1:0] metric_t;

  // Modulo metric order
  function automatic logic is_less(input metric_t a, input metric_t b);
    metric_t difference;
    difference = a - b;
    return difference[W-1];
  endfunction

  // Metric with its index, ties to the earlier entry
  typedef struct packed {
    metric_t    metric;
    logic [3:0] index;
  } entry_t;

  function automatic entry_t better(input entry_t early, input entry_t later);
    return is_less(later.metric, early.metric) ? later : early;
  endfunction

  // Predecessor of t for inputs d = {u2, u1}
  function automatic logic [3:0] predecessor(input logic [3:0] t, input logic [1:0] d);
    return {t[2] ^ d[1], t[1] ^ d[0] ^ d[1], t[0] ^ t[3] ^ d[1], t[3]};
  endfunction

  // States other than 0 start at M, not 2M. From 2M a state reached only
  // through them can hold 3M after the first step while state 0 holds 0, and
  // second-step candidates 4M apart, beyond 2^(W-1), compare the wrong way.
  function automatic metric_t initial_metric(input int state);
    return (state == 0) ? metric_t'(0) : metric_t'(LIMIT);
  endfunction

  // --------------------------------------------------------------------------
  // Branch metrics and step clock
  // --------------------------------------------------------------------------

  metric_t branch [8];

  for (genvar k = 0; k < 8; k++) begin : g_branch
    assign branch[k] = bm_metric[W*k +: W];
  end

  logic step_clk;
  logic last_step;

  clock_gate u_step_gate (
    .clock       (clk),
    .enable      (bm_valid),
    .test_enable (scan_en),
    .gated_clock (step_clk)
  );

  assign last_step = bm_pair == 9'd511;

  // --------------------------------------------------------------------------
  // Add, compare, select
  // --------------------------------------------------------------------------

  metric_t     metric      [16];
  metric_t     next_metric [16];
  logic [31:0] decisions;

  for (genvar t = 0; t < 16; t++) begin : g_state
    entry_t candidate [4];
    entry_t winner;

    for (genvar d = 0; d < 4; d++) begin : g_candidate
      assign candidate[d] = {metric_t'(metric[predecessor(4'(t), 2'(d))] + branch[{2'(d), 1'(t >> 3)}]), 4'(d)};
    end

    assign winner                 = better(better(candidate[0], candidate[1]), better(candidate[2], candidate[3]));
    assign next_metric[t]         = winner.metric;
    assign decisions[2*t+1 -: 2] = winner.index[1:0];

    // Restart after pair 511
    always_ff @(posedge step_clk or negedge rst_n) begin
      if (!rst_n)
        metric[t] <= initial_metric(t);
      else if (last_step)
        metric[t] <= initial_metric(t);
      else
        metric[t] <= next_metric[t];
    end
  end

  // --------------------------------------------------------------------------
  // Decision output
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      dec_valid <= 1'b0;
    else
      dec_valid <= bm_valid;
  end

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_pair      <= 9'd0;
      dec_decisions <= 32'd0;
      dec_side      <= 16'd0;
    end else begin
      dec_pair      <= bm_pair;
      dec_decisions <= decisions;
      dec_side      <= bm_side;
    end
  end

  // --------------------------------------------------------------------------
  // Best-state search at block ends
  // --------------------------------------------------------------------------

  // Two tournament rounds per cycle
  logic   search_load;
  logic   search_valid;
  logic   search_clk;
  entry_t entries    [16];
  entry_t pairs      [8];
  entry_t quarters   [4];
  entry_t quarters_q [4];

  assign search_load = dec_valid & (dec_pair[4:0] == 5'd31);

  for (genvar t = 0; t < 16; t++) begin : g_entry
    assign entries[t] = {metric[t], 4'(t)};
  end

  for (genvar p = 0; p < 8; p++) begin : g_round_one
    assign pairs[p] = better(entries[2*p], entries[2*p+1]);
  end

  for (genvar q = 0; q < 4; q++) begin : g_round_two
    assign quarters[q] = better(pairs[2*q], pairs[2*q+1]);
  end

  clock_gate u_search_gate (
    .clock       (clk),
    .enable      (search_load),
    .test_enable (scan_en),
    .gated_clock (search_clk)
  );

  always_ff @(posedge search_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int q = 0; q < 4; q++)
        quarters_q[q] <= '0;
    end else begin
      for (int q = 0; q < 4; q++)
        quarters_q[q] <= quarters[q];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      search_valid <= 1'b0;
    else
      search_valid <= search_load;
  end

  // Only the index of the winner is kept
  /* verilator lint_off UNUSEDSIGNAL */
  entry_t best;
  /* verilator lint_on UNUSEDSIGNAL */

  assign best = better(better(quarters_q[0], quarters_q[1]), better(quarters_q[2], quarters_q[3]));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      dec_best_state <= 4'd0;
    else if (search_valid)
      dec_best_state <= best.index;
  end

  // --------------------------------------------------------------------------
  // Metric spread
  // --------------------------------------------------------------------------

  // Metrics within 2M of each other keep every set of competing candidates
  // within 3M, below 2^(W-1), so the modulo compare stays exact.
  function automatic logic is_close(input metric_t a, input metric_t b);
    metric_t difference;
    difference = a - b;
    return (difference <= metric_t'(2 * LIMIT)) || (difference >= metric_t'((1 << W) - 2 * LIMIT));
  endfunction

  // Only the assertions sample rst_n on the clock
  /* verilator lint_off SYNCASYNCNET */
  always @(posedge clk) begin
    if (rst_n) begin
      for (int i = 0; i < 16; i++) begin
        for (int j = i + 1; j < 16; j++)
          assert (is_close(metric[i], metric[j]));
      end
    end
  end
  /* verilator lint_on SYNCASYNCNET */

endmodule
