// ============================================================================
// address_decode.sv  Control-port address map
// ============================================================================

module address_decode (
  input  logic [15:2] address,
  output logic        id,
  output logic        control,
  output logic        status,
  output logic        symbols,
  output logic        txmap,
  output logic        rxmap,
  output logic        feq,
  output logic        delay,
  output logic [3:0]  surv
);

  logic registers;

  // Registers, byte offsets 0x0 to 0xC
  assign registers = (address[15:4] == 12'h000);
  assign id        = registers & (address[3:2] == 2'd0);
  assign control   = registers & (address[3:2] == 2'd1);
  assign status    = registers & (address[3:2] == 2'd2);
  assign symbols   = registers & (address[3:2] == 2'd3);

  // Memory windows
  assign txmap = (address[15:11] == 5'b00010);
  assign rxmap = (address[15:11] == 5'b00100);
  assign feq   = (address[15:12] == 4'b0100);
  assign delay = (address[15:11] == 5'b01100);

  for (genvar bank = 0; bank < 4; bank++) begin : g_surv
    assign surv[bank] = (address[15:11] == 5'b10000) & (address[10:9] == bank[1:0]);
  end

endmodule
