// ============================================================================
// apb_regs.sv  APB3 slave and request handshake to the core
// ============================================================================

module apb_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Registers are whole words, so address bits 1:0 are ignored.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] apb_paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        req,
  output logic [15:2] req_addr,
  output logic        req_write,
  output logic [31:0] req_wdata,
  input  logic        ack,
  input  logic [31:0] ack_rdata,
  input  logic        ack_error,
  input  logic        core_in_reset
);

  localparam logic [31:0] ID_VALUE = 32'h5443_4D01;

  logic        ack_sync;
  logic        core_reset_copy;
  logic        id;
  logic        control;
  logic        status;
  logic        symbols;
  logic        txmap;
  logic        rxmap;
  logic        feq;
  logic        delay;
  logic [3:0]  surv;
  logic        in_core;
  logic        offered;
  logic        hold_q;
  logic        req_q;
  logic [1:0]  hold_count;
  logic        answer_here;
  logic        start_core;
  logic        launch;
  logic        refuse;
  logic        done;
  logic        abort;
  logic        request_clk;
  logic        pready_d;
  logic        pslverr_d;
  logic [31:0] prdata_d;

  // Crossings from the core
  sync_2ff u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ack),
    .q     (ack_sync)
  );

  sync_2ff u_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_in_reset),
    .q     (core_reset_copy)
  );

  // Address decode
  address_decode u_decode (
    .address (apb_paddr[15:2]),
    .id      (id),
    .control (control),
    .status  (status),
    .symbols (symbols),
    .txmap   (txmap),
    .rxmap   (rxmap),
    .feq     (feq),
    .delay   (delay),
    .surv    (surv)
  );

  assign in_core = control | status | symbols | txmap | rxmap | feq | delay | (|surv);

  // Transfer control
  // A transfer is taken in its setup phase, so ID and unmapped addresses
  // complete without a wait state. One whose setup phase fell in an APB
  // reset is taken in its access phase instead.
  assign offered     = apb_psel & ~(apb_penable & apb_pready) & ~hold_q & ~req_q;
  assign answer_here = offered & ~in_core;
  assign start_core  = offered & in_core;

  // A core access waits while the handshake returns to idle. While the copy
  // of the core reset is set it waits four cycles at most and then fails.
  assign launch = hold_q & ~core_reset_copy & ~ack_sync;
  assign refuse = hold_q & core_reset_copy & (hold_count == 2'd3);

  // An access already passed to the core fails when the core enters reset.
  assign done  = req_q & ack_sync;
  assign abort = req_q & ~ack_sync & core_reset_copy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_q     <= 1'b0;
      req_q      <= 1'b0;
      hold_count <= 2'd0;
    end else begin
      hold_q <= start_core | (hold_q & ~launch & ~refuse);
      req_q  <= launch | (req_q & ~done & ~abort);
      if (!hold_q) begin
        hold_count <= 2'd0;
      end else if (core_reset_copy) begin
        hold_count <= hold_count + 2'd1;
      end
    end
  end

  assign req = req_q;

  // Held request
  // These registers have no reset. They change only at a launch, which
  // waits for the synchronized acknowledge to be idle, so the core never
  // sees them move while it may still use them.
  clock_gate u_request_gate (
    .clock       (clk),
    .enable      (launch),
    .test_enable (scan_en),
    .gated_clock (request_clk)
  );

  always_ff @(posedge request_clk) begin
    req_addr  <= apb_paddr[15:2];
    req_write <= apb_pwrite;
    req_wdata <= apb_pwdata;
  end

  // Response
  assign pready_d  = answer_here | refuse | done | abort;
  assign pslverr_d = (answer_here & ~id) | refuse | abort | (done & ack_error);

  always_comb begin
    prdata_d = '0;
    if (answer_here & id & ~apb_pwrite) begin
      prdata_d = ID_VALUE;
    end else if (done & ~ack_error & ~apb_pwrite) begin
      prdata_d = ack_rdata;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= '0;
    end else begin
      apb_pready  <= pready_d;
      apb_pslverr <= pslverr_d;
      apb_prdata  <= prdata_d;
    end
  end

  // Invariants
  always @(posedge clk) begin
    assert (!(hold_q === 1'b1 && req_q === 1'b1));
  end

endmodule
