// ============================================================================
// xprop_tb.sv  Stream outputs in reset, known control outputs after it
// ============================================================================
`timescale 1ns/1ps

module xprop_tb;

  localparam real CORE_HALF     = 4.255;
  localparam real APB_HALF      = 10.0;
  localparam real APB_PHASE     = 3.1;
  localparam real RESET_LENGTH  = 200.0;
  localparam int  PREADY_LIMIT  = 200;
  localparam int  TAIL_CYCLES   = 300;
  localparam int  SHOWN         = 8;

  logic        core_clk;
  logic        apb_clk;
  logic        core_rst_n;
  logic        apb_rst_n;

  wire         fft_ready;
  wire  [47:0] ifft_data;
  wire         ifft_last;
  wire         ifft_valid;
  wire         frm_tx_ready;
  wire  [31:0] frm_rx_data;
  wire         frm_rx_last;
  wire         frm_rx_valid;
  logic [15:0] apb_paddr;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [31:0] apb_pwdata;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire  [7:0]  scan_out;

  // ==========================================================================
  // Design in functional mode, neighbours idle
  // ==========================================================================

  crediton_tcm u_dut (
    .core_clk     (core_clk),
    .apb_clk      (apb_clk),
    .core_rst_n   (core_rst_n),
    .apb_rst_n    (apb_rst_n),
    .fft_data     (56'd0),
    .fft_last     (1'b0),
    .fft_valid    (1'b0),
    .fft_ready    (fft_ready),
    .ifft_data    (ifft_data),
    .ifft_last    (ifft_last),
    .ifft_valid   (ifft_valid),
    .ifft_ready   (1'b1),
    .frm_tx_data  (32'd0),
    .frm_tx_last  (1'b0),
    .frm_tx_valid (1'b0),
    .frm_tx_ready (frm_tx_ready),
    .frm_rx_data  (frm_rx_data),
    .frm_rx_last  (frm_rx_last),
    .frm_rx_valid (frm_rx_valid),
    .frm_rx_ready (1'b1),
    .apb_paddr    (apb_paddr),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (8'd0),
    .scan_out     (scan_out)
  );

  // Clocks, asynchronous to each other
  initial begin
    core_clk = 1'b0;
    forever #(CORE_HALF) core_clk = ~core_clk;
  end

  initial begin
    apb_clk = 1'b0;
    #(APB_PHASE);
    forever #(APB_HALF) apb_clk = ~apb_clk;
  end

  // ==========================================================================
  // Unknown outputs
  // ==========================================================================

  logic       checking;
  int         unknown [9];
  int         shown;
  string      names   [9];

  initial begin
    names = '{"fft_ready", "ifft_valid", "ifft_last", "frm_tx_ready", "frm_rx_valid",
              "frm_rx_last", "apb_pready", "apb_pslverr", "apb_prdata"};
    foreach (unknown[index]) begin
      unknown[index] = 0;
    end
    shown    = 0;
    checking = 1'b0;
  end

  task automatic sample(input string where);
    logic [8:0] bad;
    bad[0] = $isunknown(fft_ready);
    bad[1] = $isunknown(ifft_valid);
    bad[2] = $isunknown(ifft_last);
    bad[3] = $isunknown(frm_tx_ready);
    bad[4] = $isunknown(frm_rx_valid);
    bad[5] = $isunknown(frm_rx_last);
    bad[6] = $isunknown(apb_pready);
    bad[7] = $isunknown(apb_pslverr);
    bad[8] = (apb_pready === 1'b1) && $isunknown(apb_prdata);
    for (int index = 0; index < 9; index++) begin
      if (bad[index]) begin
        unknown[index]++;
        if (shown < SHOWN) begin
          $display("%0.3f ns (%s): %s is unknown", $realtime, where, names[index]);
          shown++;
        end
      end
    end
  endtask

  // Both domains are sampled away from every edge of their own clock.
  always @(negedge core_clk) begin
    if (checking) begin
      sample("core_clk low");
    end
  end

  always @(negedge apb_clk) begin
    if (checking) begin
      sample("apb_clk low");
    end
  end

  // ==========================================================================
  // Stream outputs in reset
  // ==========================================================================
  // From the fifth core_clk edge after core_rst_n falls until the release,
  // the readies and valids are low and the data and last outputs are zero
  // (Crediton-TCM Interface, section 3.6). core_rst_n is low from time zero,
  // so the edges are counted from there. An unknown bit is a miss too.

  int reset_edges;
  int reset_samples;
  int reset_misses;

  initial begin
    reset_edges   = 0;
    reset_samples = 0;
    reset_misses  = 0;
  end

  task automatic expect_zero(input string name, input logic [63:0] value, input int width);
    logic [63:0] mask;
    mask = (64'd1 << width) - 64'd1;
    if ((value & mask) !== 64'd0) begin
      reset_misses++;
      if (shown < SHOWN) begin
        $display("%0.3f ns (core in reset): %s is %0h in reset, expected 0", $realtime, name, value & mask);
        shown++;
      end
    end
  endtask

  always @(posedge core_clk) begin
    if (core_rst_n === 1'b0) begin
      reset_edges++;
    end
  end

  always @(negedge core_clk) begin
    if (core_rst_n === 1'b0 && reset_edges >= 5) begin
      reset_samples++;
      expect_zero("fft_ready", 64'(fft_ready), 1);
      expect_zero("frm_tx_ready", 64'(frm_tx_ready), 1);
      expect_zero("ifft_valid", 64'(ifft_valid), 1);
      expect_zero("ifft_last", 64'(ifft_last), 1);
      expect_zero("ifft_data", 64'(ifft_data), 48);
      expect_zero("frm_rx_valid", 64'(frm_rx_valid), 1);
      expect_zero("frm_rx_last", 64'(frm_rx_last), 1);
      expect_zero("frm_rx_data", 64'(frm_rx_data), 32);
    end
  end

  // ==========================================================================
  // Control-port accesses
  // ==========================================================================

  int failures;

  task automatic access(input logic [15:0] address, input logic write, input logic [31:0] data);
    int waited;
    @(negedge apb_clk);
    apb_paddr   = address;
    apb_pwrite  = write;
    apb_pwdata  = data;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    waited = 0;
    do begin
      @(posedge apb_clk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < PREADY_LIMIT);
    if (apb_pready !== 1'b1) begin
      $display("%0.3f ns: access to 0x%04h not completed in %0d apb_clk cycles", $realtime, address, PREADY_LIMIT);
      failures++;
    end else begin
      $display("%0.3f ns: %s 0x%04h in %0d cycles, prdata 0x%08h, pslverr %b", $realtime,
               write ? "write" : "read ", address, waited, apb_prdata, apb_pslverr);
    end
    @(negedge apb_clk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  int total;

  initial begin
    apb_paddr   = '0;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_pwdata  = '0;
    failures    = 0;

    // Both resets at the minimum length from an unknown start
    core_rst_n = 1'b0;
    apb_rst_n  = 1'b0;
    #(RESET_LENGTH);
    core_rst_n = 1'b1;
    apb_rst_n  = 1'b1;
    checking   = 1'b1;
    sample("release");

    // The first access starts in the first apb_clk cycle after the release.
    // Registers, one address outside the map, and a tone-map word that is
    // written before it is read, since memory contents are never reset.
    access(16'h0004, 1'b0, 32'd0);
    access(16'h0000, 1'b0, 32'd0);
    access(16'h0008, 1'b0, 32'd0);
    access(16'h000C, 1'b0, 32'd0);
    access(16'hF000, 1'b0, 32'd0);
    access(16'h100C, 1'b1, 32'hA5C3_5A3C);
    access(16'h100C, 1'b0, 32'd0);
    repeat (TAIL_CYCLES) @(negedge core_clk);

    // Verdict
    total = 0;
    foreach (unknown[index]) begin
      $display("%-13s %6d unknown samples", names[index], unknown[index]);
      total += unknown[index];
    end
    $display("%-13s %6d samples in reset, %0d outputs off their reset value", "in reset", reset_samples,
             reset_misses);
    if (total > 0 || failures > 0 || reset_misses > 0 || reset_samples == 0) begin
      $display("XPROP FAIL: %0d unknown samples, %0d outputs off their reset value in %0d samples in reset, %0d accesses not completed",
               total, reset_misses, reset_samples, failures);
    end else begin
      $display("XPROP PASS");
    end
    $finish;
  end

endmodule
