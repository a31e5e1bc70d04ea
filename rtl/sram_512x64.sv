// ============================================================================
// sram_512x64.sv  Registered wrapper of the 512x64 FEQ SRAM
// ============================================================================

module sram_512x64 (
  input  logic        clk,
  input  logic        mem_quiet,
  input  logic        scan_en,
  input  logic        req,
  input  logic        write,
  input  logic [8:0]  addr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,
  output logic [63:0] rdata
);

  logic        load_clk;
  logic        men_q;
  logic        write_q;
  logic [8:0]  addr_q;
  logic [63:0] wdata_q;
  logic [63:0] wmask_q;

  // Enable register
  always_ff @(posedge clk) begin
    men_q <= req & ~mem_quiet;
  end

  // Address and data registers
  clock_gate u_load_gate (
    .clock       (clk),
    .enable      (req),
    .test_enable (scan_en),
    .gated_clock (load_clk)
  );

  always_ff @(posedge load_clk) begin
    write_q <= write;
    addr_q  <= addr;
    wdata_q <= wdata;
    wmask_q <= wmask;
  end

  // Macro
  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men_q & ~scan_en),
    .A_WEN       (write_q),
    .A_REN       (~write_q),
    .A_ADDR      (addr_q),
    .A_DIN       (wdata_q),
    .A_DLY       (1'b1),
    .A_DOUT      (rdata),
    .A_BM        (wmask_q),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ('0),
    .A_BIST_DIN  ('0),
    .A_BIST_BM   ('0)
  );

endmodule
