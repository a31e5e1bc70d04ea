// ============================================================================
// core_reset.sv  Core reset sequencer with SRAM quiet phase
// ============================================================================

module core_reset (
  input  logic clk,
  input  logic core_rst_n,
  input  logic test_mode,
  output logic rst_n,
  output logic mem_quiet,
  output logic in_reset
);

  logic pin_sync;
  logic pin_late;
  logic quiet_q;
  logic in_reset_q;

  // Pin synchronizer
  // The pin is sampled rather than used as an asynchronous reset, so the
  // SRAM enables can be forced low one edge before the logic enters reset.
  sync_2ff u_pin (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (core_rst_n),
    .q     (pin_sync)
  );

  // Quiet and reset phases
  always_ff @(posedge clk) begin
    pin_late   <= pin_sync;
    quiet_q    <= ~pin_sync & ~pin_late;
    in_reset_q <= ~pin_sync & quiet_q;
  end

  assign in_reset  = in_reset_q;
  assign rst_n     = test_mode ? core_rst_n : ~in_reset_q;
  assign mem_quiet = test_mode ? ~core_rst_n : quiet_q;

endmodule
