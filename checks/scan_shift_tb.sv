// ============================================================================
// scan_shift_tb.sv  Scan flush through all eight chains
// ============================================================================
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS     = 8;
  localparam int  MAX_CYCLES = 65536;
  localparam real HALF_CYCLE = 20.0;

  logic              core_clk;
  logic              apb_clk;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  int   length   [CHAINS];
  logic inverted [CHAINS];
  logic pattern  [CHAINS][MAX_CYCLES];

  // ==========================================================================
  // Design in shift mode
  // ==========================================================================

  // In test_mode the reset pins act directly, so both are held high.
  crediton_tcm u_dut (
    .core_clk     (core_clk),
    .apb_clk      (apb_clk),
    .core_rst_n   (1'b1),
    .apb_rst_n    (1'b1),
    .fft_data     (56'd0),
    .fft_last     (1'b0),
    .fft_valid    (1'b0),
    .fft_ready    (),
    .ifft_data    (),
    .ifft_last    (),
    .ifft_valid   (),
    .ifft_ready   (1'b0),
    .frm_tx_data  (32'd0),
    .frm_tx_last  (1'b0),
    .frm_tx_valid (1'b0),
    .frm_tx_ready (),
    .frm_rx_data  (),
    .frm_rx_last  (),
    .frm_rx_valid (),
    .frm_rx_ready (1'b0),
    .apb_paddr    (16'd0),
    .apb_psel     (1'b0),
    .apb_penable  (1'b0),
    .apb_pwrite   (1'b0),
    .apb_pwdata   (32'd0),
    .apb_prdata   (),
    .apb_pready   (),
    .apb_pslverr  (),
    .scan_en      (1'b1),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Both clocks at 40 ns, in phase
  initial begin
    core_clk = 1'b0;
    apb_clk  = 1'b0;
    forever begin
      #(HALF_CYCLE);
      core_clk = ~core_clk;
      apb_clk  = ~apb_clk;
    end
  end

  // ==========================================================================
  // Flush
  // ==========================================================================

  int   cycles;
  int   longest;
  int   wrong    [CHAINS];
  int   compared [CHAINS];
  int   failures;
  logic expected;
  logic [31:0] lfsr [CHAINS];

  initial begin
    scan_in  = '0;
    failures = 0;

    // Lengths and inversions from the trace
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        $display("SCAN FAIL: no length for chain %0d", chain);
        $finish;
      end
      length[chain] = value;
      if (!$value$plusargs($sformatf("inverted%0d=%%d", chain), value)) begin
        value = 0;
      end
      inverted[chain] = value[0];
      if (length[chain] < 1 || length[chain] > MAX_CYCLES / 2 - 64) begin
        $display("SCAN FAIL: chain %0d length %0d out of range", chain, length[chain]);
        $finish;
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
      lfsr[chain]     = 32'hACE1_0000 + 32'(chain * 977 + 1);
      wrong[chain]    = 0;
      compared[chain] = 0;
    end

    // Every bit passes every flop of its chain and is compared at the end.
    // The output is compared only once the first bit shifted in can have
    // arrived, and the chain's start state is never looked at.
    cycles = 2 * longest + 64;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          expected = pattern[chain][cycle - length[chain]] ^ inverted[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            if (wrong[chain] < 4) begin
              $display("chain %0d cycle %0d: scan_out is %b, expected %b (bit %0d shifted in)",
                       chain, cycle, scan_out[chain], expected, cycle - length[chain]);
            end
            wrong[chain]++;
          end
        end
        lfsr[chain]            = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        pattern[chain][cycle]  = lfsr[chain][0];
        scan_in[chain]         = lfsr[chain][0];
      end
    end

    // Summary
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d  %5d flops  %5d bits compared  %5d wrong", chain, length[chain],
               compared[chain], wrong[chain]);
      if (wrong[chain] > 0 || compared[chain] < length[chain] + 64) begin
        failures++;
      end
    end
    if (failures > 0) begin
      $display("SCAN FAIL: %0d chains", failures);
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
