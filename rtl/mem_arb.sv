// ============================================================================
// mem_arb.sv  Core side of the control port and memory arbiter
// ============================================================================

module mem_arb (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        mem_quiet,

  // Control-port request from the APB clock
  input  logic        req,
  input  logic [15:2] req_addr,
  input  logic        req_write,
  input  logic [31:0] req_wdata,
  output logic        ack,
  output logic [31:0] ack_rdata,

  // Datapath clients
  input  logic        txmap_dp_req,
  input  logic        txmap_dp_write,
  input  logic [8:0]  txmap_dp_addr,
  input  logic [31:0] txmap_dp_wdata,
  input  logic [31:0] txmap_dp_wmask,

  input  logic        rxmap_dp_req,
  input  logic        rxmap_dp_write,
  input  logic [8:0]  rxmap_dp_addr,
  input  logic [31:0] rxmap_dp_wdata,
  input  logic [31:0] rxmap_dp_wmask,

  input  logic        feq_dp_req,
  input  logic        feq_dp_write,
  input  logic [8:0]  feq_dp_addr,
  input  logic [63:0] feq_dp_wdata,
  input  logic [63:0] feq_dp_wmask,

  input  logic        delay_write_dp_req,
  input  logic [7:0]  delay_write_dp_addr,
  input  logic [47:0] delay_write_dp_wdata,
  input  logic [47:0] delay_write_dp_wmask,
  input  logic        delay_read_dp_req,
  input  logic [7:0]  delay_read_dp_addr,

  input  logic        surv0_dp_req,
  input  logic        surv0_dp_write,
  input  logic [5:0]  surv0_dp_addr,
  input  logic [63:0] surv0_dp_wdata,
  input  logic [63:0] surv0_dp_wmask,

  input  logic        surv1_dp_req,
  input  logic        surv1_dp_write,
  input  logic [5:0]  surv1_dp_addr,
  input  logic [63:0] surv1_dp_wdata,
  input  logic [63:0] surv1_dp_wmask,

  input  logic        surv2_dp_req,
  input  logic        surv2_dp_write,
  input  logic [5:0]  surv2_dp_addr,
  input  logic [63:0] surv2_dp_wdata,
  input  logic [63:0] surv2_dp_wmask,

  input  logic        surv3_dp_req,
  input  logic        surv3_dp_write,
  input  logic [5:0]  surv3_dp_addr,
  input  logic [63:0] surv3_dp_wdata,
  input  logic [63:0] surv3_dp_wmask,

  // SRAM wrappers
  output logic        txmap_req,
  output logic        txmap_write,
  output logic [8:0]  txmap_addr,
  output logic [31:0] txmap_wdata,
  output logic [31:0] txmap_wmask,
  input  logic [31:0] txmap_rdata,

  output logic        rxmap_req,
  output logic        rxmap_write,
  output logic [8:0]  rxmap_addr,
  output logic [31:0] rxmap_wdata,
  output logic [31:0] rxmap_wmask,
  input  logic [31:0] rxmap_rdata,

  output logic        feq_req,
  output logic        feq_write,
  output logic [8:0]  feq_addr,
  output logic [63:0] feq_wdata,
  output logic [63:0] feq_wmask,
  input  logic [63:0] feq_rdata,

  output logic        delay_req,
  output logic        delay_write,
  output logic [7:0]  delay_addr,
  output logic [47:0] delay_wdata,
  output logic [47:0] delay_wmask,
  input  logic [47:0] delay_rdata,

  output logic        surv0_req,
  output logic        surv0_write,
  output logic [5:0]  surv0_addr,
  output logic [63:0] surv0_wdata,
  output logic [63:0] surv0_wmask,
  input  logic [63:0] surv0_rdata,

  output logic        surv1_req,
  output logic        surv1_write,
  output logic [5:0]  surv1_addr,
  output logic [63:0] surv1_wdata,
  output logic [63:0] surv1_wmask,
  input  logic [63:0] surv1_rdata,

  output logic        surv2_req,
  output logic        surv2_write,
  output logic [5:0]  surv2_addr,
  output logic [63:0] surv2_wdata,
  output logic [63:0] surv2_wmask,
  input  logic [63:0] surv2_rdata,

  output logic        surv3_req,
  output logic        surv3_write,
  output logic [5:0]  surv3_addr,
  output logic [63:0] surv3_wdata,
  output logic [63:0] surv3_wmask,
  input  logic [63:0] surv3_rdata,

  // Datapath holds
  output logic        rx_front_hold,
  output logic        tx_issue_hold,
  output logic        reslice_hold,

  // Registers
  output logic        tx_enable,
  output logic        rx_enable,
  output logic        delay_even,
  input  logic        tx_map_invalid_set,
  input  logic        rx_map_invalid_set,
  input  logic        tx_last_error_set,
  input  logic        rx_last_error_set,
  input  logic        tx_busy,
  input  logic        rx_busy,
  input  logic        tx_symbol_done,
  input  logic        rx_symbol_done
);

  // Target index: memories 0 to 7, then the registers
  localparam int TXMAP   = 0;
  localparam int RXMAP   = 1;
  localparam int FEQ     = 2;
  localparam int DELAY   = 3;
  localparam int SURV0   = 4;
  localparam int CONTROL = 8;
  localparam int STATUS  = 9;
  localparam int SYMBOLS = 10;

  logic        req_sync;
  logic [10:0] target;
  logic        unused_id;
  logic [10:0] target_q;
  logic        half_q;
  logic        write_q;
  logic        pending_q;
  logic [2:0]  read_step_q;
  logic        ack_q;
  logic [7:0]  dp_busy;
  logic        start;
  logic        ready;
  logic        hold_ready;
  logic        hold_front;
  logic        hold_tx;
  logic        hold_reslice;
  logic        grant_any;
  logic        abort;
  logic [7:0]  grant;
  logic        register_grant;
  logic        finish_read;
  logic        finish;
  logic [31:0] ctrl_mask64_low;
  logic [63:0] ctrl_wdata64;
  logic [63:0] ctrl_wmask64;
  logic [31:0] read_half [8];
  logic [31:0] captured [8];
  logic [7:0]  capture_clk;
  logic [31:0] read_value;
  logic        ack_data_clk;
  logic        tx_enable_q;
  logic        rx_enable_q;
  logic [3:0]  status_q;
  logic [3:0]  status_clear;
  logic [15:0] tx_symbols_q;
  logic [15:0] rx_symbols_q;
  logic        delay_even_q;
  logic        waiting;
  logic [5:0]  wait_count;
  logic        wait_stall;

  // ==========================================================================
  // Request handshake
  // ==========================================================================

  sync_2ff u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_sync)
  );

  address_decode u_decode (
    .address (req_addr),
    .id      (unused_id),
    .control (target[CONTROL]),
    .status  (target[STATUS]),
    .symbols (target[SYMBOLS]),
    .txmap   (target[TXMAP]),
    .rxmap   (target[RXMAP]),
    .feq     (target[FEQ]),
    .delay   (target[DELAY]),
    .surv    (target[SURV0+3:SURV0])
  );

  assign dp_busy[TXMAP]           = txmap_dp_req;
  assign dp_busy[RXMAP]           = rxmap_dp_req;
  assign dp_busy[FEQ]             = feq_dp_req;
  assign dp_busy[DELAY]           = delay_write_dp_req | delay_read_dp_req;
  assign dp_busy[SURV0+3:SURV0]   = {surv3_dp_req, surv2_dp_req, surv1_dp_req, surv0_dp_req};

  // The held address and direction are sampled once, with the enable taken
  // straight from the synchronized request.
  assign start = req_sync & ~pending_q & ~(|read_step_q) & ~ack_q;

  // The datapath has priority, and no access starts while the SRAM enables
  // are forced low ahead of a core reset. Each memory's grant looks only at
  // its own datapath request, so no client's request reaches another
  // memory's input registers.
  assign ready          = pending_q & req_sync & ~mem_quiet;
  assign grant          = target_q[7:0] & ~dp_busy & {8{ready}};
  assign register_grant = ready & (|target_q[SYMBOLS:CONTROL]);
  assign grant_any      = (|grant) | register_grant;
  assign abort          = pending_q & ~req_sync;

  // Memory reads return two cycles after the grant and reach ack_rdata one
  // cycle later.
  assign finish_read = read_step_q[2] | (register_grant & ~write_q);
  assign finish      = finish_read | (grant_any & write_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      target_q    <= '0;
      half_q      <= 1'b0;
      write_q     <= 1'b0;
      pending_q   <= 1'b0;
      read_step_q <= '0;
      ack_q       <= 1'b0;
    end else begin
      if (start) begin
        target_q <= target;
        half_q   <= req_addr[2];
        write_q  <= req_write;
      end
      pending_q   <= start | (pending_q & ~grant_any & ~abort);
      read_step_q <= {read_step_q[1:0], grant_any & ~write_q & ~(|target_q[SYMBOLS:CONTROL])};
      ack_q       <= finish | (ack_q & req_sync);
    end
  end

  assign ack = ack_q;

  // ==========================================================================
  // Memory ports
  // ==========================================================================

  // A half-word write to a 64-bit or 48-bit word uses the bit mask.
  assign ctrl_mask64_low = {32{~half_q}};
  assign ctrl_wdata64    = {req_wdata, req_wdata};
  assign ctrl_wmask64    = {~ctrl_mask64_low, ctrl_mask64_low};

  assign txmap_req   = txmap_dp_req | grant[TXMAP];
  assign txmap_write = grant[TXMAP] ? write_q         : txmap_dp_write;
  assign txmap_addr  = grant[TXMAP] ? req_addr[10:2]  : txmap_dp_addr;
  assign txmap_wdata = grant[TXMAP] ? req_wdata       : txmap_dp_wdata;
  assign txmap_wmask = grant[TXMAP] ? '1              : txmap_dp_wmask;

  assign rxmap_req   = rxmap_dp_req | grant[RXMAP];
  assign rxmap_write = grant[RXMAP] ? write_q         : rxmap_dp_write;
  assign rxmap_addr  = grant[RXMAP] ? req_addr[10:2]  : rxmap_dp_addr;
  assign rxmap_wdata = grant[RXMAP] ? req_wdata       : rxmap_dp_wdata;
  assign rxmap_wmask = grant[RXMAP] ? '1              : rxmap_dp_wmask;

  assign feq_req     = feq_dp_req | grant[FEQ];
  assign feq_write   = grant[FEQ] ? write_q           : feq_dp_write;
  assign feq_addr    = grant[FEQ] ? req_addr[11:3]    : feq_dp_addr;
  assign feq_wdata   = grant[FEQ] ? ctrl_wdata64      : feq_dp_wdata;
  assign feq_wmask   = grant[FEQ] ? ctrl_wmask64      : feq_dp_wmask;

  // The delay buffer has a write client on even cycles and a read client on
  // odd cycles.
  assign delay_req   = dp_busy[DELAY] | grant[DELAY];
  assign delay_write = grant[DELAY] ? write_q : delay_write_dp_req;
  assign delay_addr  = grant[DELAY]      ? req_addr[10:3]
                     : delay_write_dp_req ? delay_write_dp_addr
                     :                      delay_read_dp_addr;
  assign delay_wdata = grant[DELAY] ? ctrl_wdata64[47:0] : delay_write_dp_wdata;
  assign delay_wmask = grant[DELAY] ? ctrl_wmask64[47:0] : delay_write_dp_wmask;

  assign surv0_req   = surv0_dp_req | grant[SURV0];
  assign surv0_write = grant[SURV0] ? write_q         : surv0_dp_write;
  assign surv0_addr  = grant[SURV0] ? req_addr[8:3]   : surv0_dp_addr;
  assign surv0_wdata = grant[SURV0] ? ctrl_wdata64    : surv0_dp_wdata;
  assign surv0_wmask = grant[SURV0] ? ctrl_wmask64    : surv0_dp_wmask;

  assign surv1_req   = surv1_dp_req | grant[SURV0+1];
  assign surv1_write = grant[SURV0+1] ? write_q       : surv1_dp_write;
  assign surv1_addr  = grant[SURV0+1] ? req_addr[8:3] : surv1_dp_addr;
  assign surv1_wdata = grant[SURV0+1] ? ctrl_wdata64  : surv1_dp_wdata;
  assign surv1_wmask = grant[SURV0+1] ? ctrl_wmask64  : surv1_dp_wmask;

  assign surv2_req   = surv2_dp_req | grant[SURV0+2];
  assign surv2_write = grant[SURV0+2] ? write_q       : surv2_dp_write;
  assign surv2_addr  = grant[SURV0+2] ? req_addr[8:3] : surv2_dp_addr;
  assign surv2_wdata = grant[SURV0+2] ? ctrl_wdata64  : surv2_dp_wdata;
  assign surv2_wmask = grant[SURV0+2] ? ctrl_wmask64  : surv2_dp_wmask;

  assign surv3_req   = surv3_dp_req | grant[SURV0+3];
  assign surv3_write = grant[SURV0+3] ? write_q       : surv3_dp_write;
  assign surv3_addr  = grant[SURV0+3] ? req_addr[8:3] : surv3_dp_addr;
  assign surv3_wdata = grant[SURV0+3] ? ctrl_wdata64  : surv3_dp_wdata;
  assign surv3_wmask = grant[SURV0+3] ? ctrl_wmask64  : surv3_dp_wmask;

  // ==========================================================================
  // Read capture
  // ==========================================================================

  // Each memory has its own capture register next to its macro, so a macro
  // output passes through no more than the half select. The upper half of a
  // delay-buffer word reads its 16 bits as zero-extended.
  assign read_half[TXMAP]   = txmap_rdata;
  assign read_half[RXMAP]   = rxmap_rdata;
  assign read_half[FEQ]     = half_q ? feq_rdata[63:32]          : feq_rdata[31:0];
  assign read_half[DELAY]   = half_q ? {16'h0, delay_rdata[47:32]} : delay_rdata[31:0];
  assign read_half[SURV0]   = half_q ? surv0_rdata[63:32]        : surv0_rdata[31:0];
  assign read_half[SURV0+1] = half_q ? surv1_rdata[63:32]        : surv1_rdata[31:0];
  assign read_half[SURV0+2] = half_q ? surv2_rdata[63:32]        : surv2_rdata[31:0];
  assign read_half[SURV0+3] = half_q ? surv3_rdata[63:32]        : surv3_rdata[31:0];

  for (genvar m = 0; m < 8; m++) begin : g_capture
    clock_gate u_gate (
      .clock       (clk),
      .enable      (read_step_q[1] & target_q[m]),
      .test_enable (scan_en),
      .gated_clock (capture_clk[m])
    );

    logic [31:0] held;

    always_ff @(posedge capture_clk[m]) begin
      held <= read_half[m];
    end

    assign captured[m] = held;
  end

  // Acknowledge data, held without reset until the next read finishes
  always_comb begin
    read_value = '0;
    for (int m = 0; m < 8; m++) begin
      read_value = read_value | (captured[m] & {32{target_q[m]}});
    end
    read_value = read_value | ({30'h0, rx_enable_q, tx_enable_q} & {32{target_q[CONTROL]}});
    read_value = read_value | ({22'h0, rx_busy, tx_busy, 4'h0, status_q} & {32{target_q[STATUS]}});
    read_value = read_value | ({rx_symbols_q, tx_symbols_q} & {32{target_q[SYMBOLS]}});
  end

  clock_gate u_ack_data_gate (
    .clock       (clk),
    .enable      (finish_read),
    .test_enable (scan_en),
    .gated_clock (ack_data_clk)
  );

  always_ff @(posedge ack_data_clk) begin
    ack_rdata <= read_value;
  end

  // ==========================================================================
  // Registers
  // ==========================================================================

  // A status bit set in the cycle of its clearing write stays set.
  assign status_clear = (register_grant & target_q[STATUS] & write_q) ? req_wdata[3:0] : 4'h0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_enable_q  <= 1'b0;
      rx_enable_q  <= 1'b0;
      status_q     <= '0;
      delay_even_q <= 1'b1;
    end else begin
      if (register_grant & target_q[CONTROL] & write_q) begin
        tx_enable_q <= req_wdata[0];
        rx_enable_q <= req_wdata[1];
      end
      status_q     <= (status_q & ~status_clear)
                    | {rx_last_error_set, tx_last_error_set, rx_map_invalid_set, tx_map_invalid_set};
      delay_even_q <= ~delay_even_q;
    end
  end

  assign tx_enable  = tx_enable_q;
  assign rx_enable  = rx_enable_q;
  assign delay_even = delay_even_q;

  // Symbol counters
  // These stay on the free-running clock. Behind a clock gate their reset
  // would act in simulation only on a falling rst_n, which a sequencer that
  // starts in reset never gives.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_symbols_q <= '0;
      rx_symbols_q <= '0;
    end else begin
      tx_symbols_q <= tx_symbols_q + {15'h0, tx_symbol_done};
      rx_symbols_q <= rx_symbols_q + {15'h0, rx_symbol_done};
    end
  end

  // ==========================================================================
  // Bounded wait
  // ==========================================================================

  // After 64 cycles of waiting the datapath client is held for one cycle.
  // A delay-buffer hold is placed on an odd cycle, where the re-slicer reads.
  assign waiting    = pending_q & req_sync & ~grant_any;
  assign wait_stall = target_q[DELAY] & ~delay_even_q;

  // Each hold looks only at the busy signal of its own memory, which is the
  // same function for the one-hot target and keeps every other client's
  // request out of the hold registers beside the clients.
  assign hold_ready   = pending_q & req_sync & (wait_count == 6'd63);
  assign hold_front   = hold_ready & ((target_q[RXMAP] & (mem_quiet | dp_busy[RXMAP]))
                                    | (target_q[FEQ] & (mem_quiet | dp_busy[FEQ])));
  assign hold_tx      = hold_ready & target_q[TXMAP] & (mem_quiet | dp_busy[TXMAP]);
  assign hold_reslice = hold_ready & target_q[DELAY] & (mem_quiet | dp_busy[DELAY]) & delay_even_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_count    <= '0;
      rx_front_hold <= 1'b0;
      tx_issue_hold <= 1'b0;
      reslice_hold  <= 1'b0;
    end else begin
      if (!waiting) begin
        wait_count <= '0;
      end else if (!((wait_count == 6'd63) & wait_stall)) begin
        wait_count <= wait_count + 6'd1;
      end
      rx_front_hold <= hold_front;
      tx_issue_hold <= hold_tx;
      reslice_hold  <= hold_reslice;
    end
  end

  // ==========================================================================
  // Invariants
  // ==========================================================================

  // Case equality keeps unknown start values in a four-state simulation
  // from failing the checks before the reset has acted.
  always @(posedge clk) begin
    assert (!(delay_write_dp_req === 1'b1 && delay_read_dp_req === 1'b1));
    assert (!(delay_write_dp_req === 1'b1 && delay_even_q === 1'b0));
    assert (!(delay_read_dp_req === 1'b1 && delay_even_q === 1'b1));
    assert (!(start === 1'b1 && (target == 11'd0 || (target & (target - 11'd1)) != 11'd0)));
  end

endmodule
