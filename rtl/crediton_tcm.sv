// ============================================================================
// crediton_tcm.sv  Trellis-coded DMT modem datapath, top level
// ============================================================================

module crediton_tcm #(
  parameter int METRIC_WIDTH = 9
) (
  input  logic        core_clk,
  input  logic        apb_clk,
  input  logic        core_rst_n,
  input  logic        apb_rst_n,

  input  logic [55:0] fft_data,
  input  logic        fft_last,
  input  logic        fft_valid,
  output logic        fft_ready,

  output logic [47:0] ifft_data,
  output logic        ifft_last,
  output logic        ifft_valid,
  input  logic        ifft_ready,

  input  logic [31:0] frm_tx_data,
  input  logic        frm_tx_last,
  input  logic        frm_tx_valid,
  output logic        frm_tx_ready,

  output logic [31:0] frm_rx_data,
  output logic        frm_rx_last,
  output logic        frm_rx_valid,
  input  logic        frm_rx_ready,

  input  logic [15:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        scan_en,
  input  logic        test_mode,
  // Read once the flow has stitched the chains
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  localparam int W = METRIC_WIDTH;

  // ==========================================================================
  // Nets
  // ==========================================================================

  // Resets
  logic          rst_n;
  logic          mem_quiet;
  logic          core_in_reset;
  logic          apb_reset_n;

  // Control-port handshake
  logic          req;
  logic [15:2]   req_addr;
  logic          req_write;
  logic [31:0]   req_wdata;
  logic          ack;
  logic [31:0]   ack_rdata;

  // Control and status
  logic          tx_enable;
  logic          rx_enable;
  logic          delay_even;
  logic          rx_front_hold;
  logic          tx_issue_hold;
  logic          reslice_hold;
  logic          tx_map_invalid_set;
  logic          rx_map_invalid_set;
  logic          tx_last_error_set;
  logic          rx_last_error_set;
  logic          tx_busy;
  logic          rx_busy;
  logic          tx_symbol_done;
  logic          rx_symbol_done;

  // Datapath memory requests
  logic          txmap_dp_req;
  logic          txmap_dp_write;
  logic [8:0]    txmap_dp_addr;
  logic [31:0]   txmap_dp_wdata;
  logic [31:0]   txmap_dp_wmask;
  logic          rxmap_dp_req;
  logic          rxmap_dp_write;
  logic [8:0]    rxmap_dp_addr;
  logic [31:0]   rxmap_dp_wdata;
  logic [31:0]   rxmap_dp_wmask;
  logic          feq_dp_req;
  logic          feq_dp_write;
  logic [8:0]    feq_dp_addr;
  logic [63:0]   feq_dp_wdata;
  logic [63:0]   feq_dp_wmask;
  logic          delay_write_dp_req;
  logic [7:0]    delay_write_dp_addr;
  logic [47:0]   delay_write_dp_wdata;
  logic [47:0]   delay_write_dp_wmask;
  logic          delay_read_dp_req;
  logic [7:0]    delay_read_dp_addr;
  logic          surv0_dp_req;
  logic          surv0_dp_write;
  logic [5:0]    surv0_dp_addr;
  logic [63:0]   surv0_dp_wdata;
  logic [63:0]   surv0_dp_wmask;
  logic          surv1_dp_req;
  logic          surv1_dp_write;
  logic [5:0]    surv1_dp_addr;
  logic [63:0]   surv1_dp_wdata;
  logic [63:0]   surv1_dp_wmask;
  logic          surv2_dp_req;
  logic          surv2_dp_write;
  logic [5:0]    surv2_dp_addr;
  logic [63:0]   surv2_dp_wdata;
  logic [63:0]   surv2_dp_wmask;
  logic          surv3_dp_req;
  logic          surv3_dp_write;
  logic [5:0]    surv3_dp_addr;
  logic [63:0]   surv3_dp_wdata;
  logic [63:0]   surv3_dp_wmask;

  // SRAM wrapper ports
  logic          txmap_req;
  logic          txmap_write;
  logic [8:0]    txmap_addr;
  logic [31:0]   txmap_wdata;
  logic [31:0]   txmap_wmask;
  logic [31:0]   txmap_rdata;
  logic          rxmap_req;
  logic          rxmap_write;
  logic [8:0]    rxmap_addr;
  logic [31:0]   rxmap_wdata;
  logic [31:0]   rxmap_wmask;
  logic [31:0]   rxmap_rdata;
  logic          feq_req;
  logic          feq_write;
  logic [8:0]    feq_addr;
  logic [63:0]   feq_wdata;
  logic [63:0]   feq_wmask;
  logic [63:0]   feq_rdata;
  logic          delay_req;
  logic          delay_write;
  logic [7:0]    delay_addr;
  logic [47:0]   delay_wdata;
  logic [47:0]   delay_wmask;
  logic [47:0]   delay_rdata;
  logic          surv0_req;
  logic          surv0_write;
  logic [5:0]    surv0_addr;
  logic [63:0]   surv0_wdata;
  logic [63:0]   surv0_wmask;
  logic [63:0]   surv0_rdata;
  logic          surv1_req;
  logic          surv1_write;
  logic [5:0]    surv1_addr;
  logic [63:0]   surv1_wdata;
  logic [63:0]   surv1_wmask;
  logic [63:0]   surv1_rdata;
  logic          surv2_req;
  logic          surv2_write;
  logic [5:0]    surv2_addr;
  logic [63:0]   surv2_wdata;
  logic [63:0]   surv2_wmask;
  logic [63:0]   surv2_rdata;
  logic          surv3_req;
  logic          surv3_write;
  logic [5:0]    surv3_addr;
  logic [63:0]   surv3_wdata;
  logic [63:0]   surv3_wmask;
  logic [63:0]   surv3_rdata;

  // Transmit path
  logic          tx_room;
  logic          tx_drained;
  logic          pair_valid;
  logic          pair_terminate;
  logic          pair_last;
  logic [22:0]   pair_data;
  logic [3:0]    pair_load0;
  logic [3:0]    pair_load1;
  logic [10:0]   pair_gain0;
  logic [10:0]   pair_gain1;
  logic          label_valid;
  logic          label_last;
  logic [11:0]   label0;
  logic [11:0]   label1;
  logic [3:0]    label_load0;
  logic [3:0]    label_load1;
  logic [10:0]   label_gain0;
  logic [10:0]   label_gain1;
  logic          point_valid;
  logic          point_last;
  logic [6:0]    point_re0;
  logic [6:0]    point_im0;
  logic [6:0]    point_re1;
  logic [6:0]    point_im1;
  logic [10:0]   point_gain0;
  logic [10:0]   point_gain1;

  // Receive path
  logic          rx_room;
  logic          rx_accept;
  logic [8:0]    rx_accept_pair;
  logic          eq_valid;
  logic [8:0]    eq_pair;
  logic [11:0]   eq_re0;
  logic [11:0]   eq_im0;
  logic [11:0]   eq_re1;
  logic [11:0]   eq_im1;
  logic          bm_valid;
  logic [8:0]    bm_pair;
  logic [8*W-1:0] bm_metric;
  logic [15:0]   bm_side;
  logic          dec_valid;
  logic [8:0]    dec_pair;
  logic [31:0]   dec_decisions;
  logic [15:0]   dec_side;
  logic [3:0]    dec_best_state;
  logic          step_valid;
  logic          step_ready;
  logic [8:0]    step_pair;
  logic [2:0]    step_subset;
  logic [15:0]   step_side;
  logic          bits_valid;
  logic          bits_ready;
  logic [22:0]   bits_data;
  logic [4:0]    bits_count;
  logic          bits_last;

  // Scan chains are stitched by the flow.
  assign scan_out = 8'h00;

  // ==========================================================================
  // Resets
  // ==========================================================================

  core_reset u_core_reset (
    .clk        (core_clk),
    .core_rst_n (core_rst_n),
    .test_mode  (test_mode),
    .rst_n      (rst_n),
    .mem_quiet  (mem_quiet),
    .in_reset   (core_in_reset)
  );

  reset_sync u_apb_reset (
    .clk       (apb_clk),
    .rst_in_n  (apb_rst_n),
    .test_mode (test_mode),
    .rst_out_n (apb_reset_n)
  );

  // ==========================================================================
  // Control port
  // ==========================================================================

  // The core side never refuses an access it has taken, so no error returns
  // through the handshake.
  apb_regs u_apb_regs (
    .clk           (apb_clk),
    .rst_n         (apb_reset_n),
    .scan_en       (scan_en),
    .apb_paddr     (apb_paddr),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .req           (req),
    .req_addr      (req_addr),
    .req_write     (req_write),
    .req_wdata     (req_wdata),
    .ack           (ack),
    .ack_rdata     (ack_rdata),
    .ack_error     (1'b0),
    .core_in_reset (core_in_reset)
  );

  mem_arb u_mem_arb (
    .clk                  (core_clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .mem_quiet            (mem_quiet),
    .req                  (req),
    .req_addr             (req_addr),
    .req_write            (req_write),
    .req_wdata            (req_wdata),
    .ack                  (ack),
    .ack_rdata            (ack_rdata),
    .txmap_dp_req         (txmap_dp_req),
    .txmap_dp_write       (txmap_dp_write),
    .txmap_dp_addr        (txmap_dp_addr),
    .txmap_dp_wdata       (txmap_dp_wdata),
    .txmap_dp_wmask       (txmap_dp_wmask),
    .rxmap_dp_req         (rxmap_dp_req),
    .rxmap_dp_write       (rxmap_dp_write),
    .rxmap_dp_addr        (rxmap_dp_addr),
    .rxmap_dp_wdata       (rxmap_dp_wdata),
    .rxmap_dp_wmask       (rxmap_dp_wmask),
    .feq_dp_req           (feq_dp_req),
    .feq_dp_write         (feq_dp_write),
    .feq_dp_addr          (feq_dp_addr),
    .feq_dp_wdata         (feq_dp_wdata),
    .feq_dp_wmask         (feq_dp_wmask),
    .delay_write_dp_req   (delay_write_dp_req),
    .delay_write_dp_addr  (delay_write_dp_addr),
    .delay_write_dp_wdata (delay_write_dp_wdata),
    .delay_write_dp_wmask (delay_write_dp_wmask),
    .delay_read_dp_req    (delay_read_dp_req),
    .delay_read_dp_addr   (delay_read_dp_addr),
    .surv0_dp_req         (surv0_dp_req),
    .surv0_dp_write       (surv0_dp_write),
    .surv0_dp_addr        (surv0_dp_addr),
    .surv0_dp_wdata       (surv0_dp_wdata),
    .surv0_dp_wmask       (surv0_dp_wmask),
    .surv1_dp_req         (surv1_dp_req),
    .surv1_dp_write       (surv1_dp_write),
    .surv1_dp_addr        (surv1_dp_addr),
    .surv1_dp_wdata       (surv1_dp_wdata),
    .surv1_dp_wmask       (surv1_dp_wmask),
    .surv2_dp_req         (surv2_dp_req),
    .surv2_dp_write       (surv2_dp_write),
    .surv2_dp_addr        (surv2_dp_addr),
    .surv2_dp_wdata       (surv2_dp_wdata),
    .surv2_dp_wmask       (surv2_dp_wmask),
    .surv3_dp_req         (surv3_dp_req),
    .surv3_dp_write       (surv3_dp_write),
    .surv3_dp_addr        (surv3_dp_addr),
    .surv3_dp_wdata       (surv3_dp_wdata),
    .surv3_dp_wmask       (surv3_dp_wmask),
    .txmap_req            (txmap_req),
    .txmap_write          (txmap_write),
    .txmap_addr           (txmap_addr),
    .txmap_wdata          (txmap_wdata),
    .txmap_wmask          (txmap_wmask),
    .txmap_rdata          (txmap_rdata),
    .rxmap_req            (rxmap_req),
    .rxmap_write          (rxmap_write),
    .rxmap_addr           (rxmap_addr),
    .rxmap_wdata          (rxmap_wdata),
    .rxmap_wmask          (rxmap_wmask),
    .rxmap_rdata          (rxmap_rdata),
    .feq_req              (feq_req),
    .feq_write            (feq_write),
    .feq_addr             (feq_addr),
    .feq_wdata            (feq_wdata),
    .feq_wmask            (feq_wmask),
    .feq_rdata            (feq_rdata),
    .delay_req            (delay_req),
    .delay_write          (delay_write),
    .delay_addr           (delay_addr),
    .delay_wdata          (delay_wdata),
    .delay_wmask          (delay_wmask),
    .delay_rdata          (delay_rdata),
    .surv0_req            (surv0_req),
    .surv0_write          (surv0_write),
    .surv0_addr           (surv0_addr),
    .surv0_wdata          (surv0_wdata),
    .surv0_wmask          (surv0_wmask),
    .surv0_rdata          (surv0_rdata),
    .surv1_req            (surv1_req),
    .surv1_write          (surv1_write),
    .surv1_addr           (surv1_addr),
    .surv1_wdata          (surv1_wdata),
    .surv1_wmask          (surv1_wmask),
    .surv1_rdata          (surv1_rdata),
    .surv2_req            (surv2_req),
    .surv2_write          (surv2_write),
    .surv2_addr           (surv2_addr),
    .surv2_wdata          (surv2_wdata),
    .surv2_wmask          (surv2_wmask),
    .surv2_rdata          (surv2_rdata),
    .surv3_req            (surv3_req),
    .surv3_write          (surv3_write),
    .surv3_addr           (surv3_addr),
    .surv3_wdata          (surv3_wdata),
    .surv3_wmask          (surv3_wmask),
    .surv3_rdata          (surv3_rdata),
    .rx_front_hold        (rx_front_hold),
    .tx_issue_hold        (tx_issue_hold),
    .reslice_hold         (reslice_hold),
    .tx_enable            (tx_enable),
    .rx_enable            (rx_enable),
    .delay_even           (delay_even),
    .tx_map_invalid_set   (tx_map_invalid_set),
    .rx_map_invalid_set   (rx_map_invalid_set),
    .tx_last_error_set    (tx_last_error_set),
    .rx_last_error_set    (rx_last_error_set),
    .tx_busy              (tx_busy),
    .rx_busy              (rx_busy),
    .tx_symbol_done       (tx_symbol_done),
    .rx_symbol_done       (rx_symbol_done)
  );

  // ==========================================================================
  // Memories
  // ==========================================================================

  sram_512x32 u_txmap (
    .clk       (core_clk),
    .mem_quiet (mem_quiet),
    .scan_en   (scan_en),
    .req       (txmap_req),
    .write     (txmap_write),
    .addr      (txmap_addr),
    .wdata     (txmap_wdata),
    .wmask     (txmap_wmask),
    .rdata     (txmap_rdata)
  );

  sram_512x32 u_rxmap (
    .clk       (core_clk),
    .mem_quiet (mem_quiet),
    .scan_en   (scan_en),
    .req       (rxmap_req),
    .write     (rxmap_write),
    .addr      (rxmap_addr),
    .wdata     (rxmap_wdata),
    .wmask     (rxmap_wmask),
    .rdata     (rxmap_rdata)
  );

  sram_512x64 u_feq (
    .clk       (core_clk),
    .mem_quiet (mem_quiet),
    .scan_en   (scan_en),
    .req       (feq_req),
    .write     (feq_write),
    .addr      (feq_addr),
    .wdata     (feq_wdata),
    .wmask     (feq_wmask),
    .rdata     (feq_rdata)
  );

  sram_256x48 u_delay (
    .clk       (core_clk),
    .mem_quiet (mem_quiet),
    .scan_en   (scan_en),
    .req       (delay_req),
    .write     (delay_write),
    .addr      (delay_addr),
    .wdata     (delay_wdata),
    .wmask     (delay_wmask),
    .rdata     (delay_rdata)
  );

  sram_64x64 u_surv0 (
    .clk       (core_clk),
    .mem_quiet (mem_quiet),
    .scan_en   (scan_en),
    .req       (surv0_req),
    .write     (surv0_write),
    .addr      (surv0_addr),
    .wdata     (surv0_wdata),
    .wmask     (surv0_wmask),
    .rdata     (surv0_rdata)
  );

  sram_64x64 u_surv1 (
    .clk       (core_clk),
    .mem_quiet (mem_quiet),
    .scan_en   (scan_en),
    .req       (surv1_req),
    .write     (surv1_write),
    .addr      (surv1_addr),
    .wdata     (surv1_wdata),
    .wmask     (surv1_wmask),
    .rdata     (surv1_rdata)
  );

  sram_64x64 u_surv2 (
    .clk       (core_clk),
    .mem_quiet (mem_quiet),
    .scan_en   (scan_en),
    .req       (surv2_req),
    .write     (surv2_write),
    .addr      (surv2_addr),
    .wdata     (surv2_wdata),
    .wmask     (surv2_wmask),
    .rdata     (surv2_rdata)
  );

  sram_64x64 u_surv3 (
    .clk       (core_clk),
    .mem_quiet (mem_quiet),
    .scan_en   (scan_en),
    .req       (surv3_req),
    .write     (surv3_write),
    .addr      (surv3_addr),
    .wdata     (surv3_wdata),
    .wmask     (surv3_wmask),
    .rdata     (surv3_rdata)
  );

  // ==========================================================================
  // Transmit path
  // ==========================================================================

  tx_unpack u_tx_unpack (
    .clk                (core_clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .tx_enable          (tx_enable),
    .tx_issue_hold      (tx_issue_hold),
    .tx_map_invalid_set (tx_map_invalid_set),
    .tx_last_error_set  (tx_last_error_set),
    .tx_busy            (tx_busy),
    .frm_tx_data        (frm_tx_data),
    .frm_tx_last        (frm_tx_last),
    .frm_tx_valid       (frm_tx_valid),
    .frm_tx_ready       (frm_tx_ready),
    .txmap_dp_req       (txmap_dp_req),
    .txmap_dp_write     (txmap_dp_write),
    .txmap_dp_addr      (txmap_dp_addr),
    .txmap_dp_wdata     (txmap_dp_wdata),
    .txmap_dp_wmask     (txmap_dp_wmask),
    .txmap_rdata        (txmap_rdata),
    .tx_room            (tx_room),
    .tx_drained         (tx_drained),
    .pair_valid         (pair_valid),
    .pair_terminate     (pair_terminate),
    .pair_last          (pair_last),
    .pair_data          (pair_data),
    .pair_load0         (pair_load0),
    .pair_load1         (pair_load1),
    .pair_gain0         (pair_gain0),
    .pair_gain1         (pair_gain1)
  );

  tx_trellis u_tx_trellis (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .pair_valid     (pair_valid),
    .pair_terminate (pair_terminate),
    .pair_last      (pair_last),
    .pair_data      (pair_data),
    .pair_load0     (pair_load0),
    .pair_load1     (pair_load1),
    .pair_gain0     (pair_gain0),
    .pair_gain1     (pair_gain1),
    .label_valid    (label_valid),
    .label_last     (label_last),
    .label0         (label0),
    .label1         (label1),
    .label_load0    (label_load0),
    .label_load1    (label_load1),
    .label_gain0    (label_gain0),
    .label_gain1    (label_gain1)
  );

  tx_map u_tx_map (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .label_valid (label_valid),
    .label_last  (label_last),
    .label0      (label0),
    .label1      (label1),
    .label_load0 (label_load0),
    .label_load1 (label_load1),
    .label_gain0 (label_gain0),
    .label_gain1 (label_gain1),
    .point_valid (point_valid),
    .point_last  (point_last),
    .point_re0   (point_re0),
    .point_im0   (point_im0),
    .point_re1   (point_re1),
    .point_im1   (point_im1),
    .point_gain0 (point_gain0),
    .point_gain1 (point_gain1)
  );

  tx_gain u_tx_gain (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .pair_valid     (pair_valid),
    .point_valid    (point_valid),
    .point_last     (point_last),
    .point_re0      (point_re0),
    .point_im0      (point_im0),
    .point_re1      (point_re1),
    .point_im1      (point_im1),
    .point_gain0    (point_gain0),
    .point_gain1    (point_gain1),
    .ifft_data      (ifft_data),
    .ifft_last      (ifft_last),
    .ifft_valid     (ifft_valid),
    .ifft_ready     (ifft_ready),
    .tx_symbol_done (tx_symbol_done),
    .tx_room        (tx_room),
    .tx_drained     (tx_drained)
  );

  // ==========================================================================
  // Receive path
  // ==========================================================================

  rx_feq u_rx_feq (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .fft_data          (fft_data),
    .fft_last          (fft_last),
    .fft_valid         (fft_valid),
    .fft_ready         (fft_ready),
    .rx_enable         (rx_enable),
    .rx_front_hold     (rx_front_hold),
    .rx_room           (rx_room),
    .feq_dp_req        (feq_dp_req),
    .feq_dp_write      (feq_dp_write),
    .feq_dp_addr       (feq_dp_addr),
    .feq_dp_wdata      (feq_dp_wdata),
    .feq_dp_wmask      (feq_dp_wmask),
    .feq_rdata         (feq_rdata),
    .rx_accept         (rx_accept),
    .rx_accept_pair    (rx_accept_pair),
    .eq_valid          (eq_valid),
    .eq_pair           (eq_pair),
    .eq_re0            (eq_re0),
    .eq_im0            (eq_im0),
    .eq_re1            (eq_re1),
    .eq_im1            (eq_im1),
    .rx_last_error_set (rx_last_error_set),
    .rx_busy           (rx_busy)
  );

  rx_bmu #(
    .METRIC_WIDTH (W)
  ) u_rx_bmu (
    .clk                  (core_clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .delay_even           (delay_even),
    .eq_valid             (eq_valid),
    .eq_pair              (eq_pair),
    .eq_re0               (eq_re0),
    .eq_im0               (eq_im0),
    .eq_re1               (eq_re1),
    .eq_im1               (eq_im1),
    .rxmap_dp_req         (rxmap_dp_req),
    .rxmap_dp_write       (rxmap_dp_write),
    .rxmap_dp_addr        (rxmap_dp_addr),
    .rxmap_dp_wdata       (rxmap_dp_wdata),
    .rxmap_dp_wmask       (rxmap_dp_wmask),
    .rxmap_rdata          (rxmap_rdata),
    .delay_write_dp_req   (delay_write_dp_req),
    .delay_write_dp_addr  (delay_write_dp_addr),
    .delay_write_dp_wdata (delay_write_dp_wdata),
    .delay_write_dp_wmask (delay_write_dp_wmask),
    .bm_valid             (bm_valid),
    .bm_pair              (bm_pair),
    .bm_metric            (bm_metric),
    .bm_side              (bm_side),
    .rx_map_invalid_set   (rx_map_invalid_set)
  );

  rx_acs #(
    .METRIC_WIDTH (W)
  ) u_rx_acs (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .bm_valid       (bm_valid),
    .bm_pair        (bm_pair),
    .bm_metric      (bm_metric),
    .bm_side        (bm_side),
    .dec_valid      (dec_valid),
    .dec_pair       (dec_pair),
    .dec_decisions  (dec_decisions),
    .dec_side       (dec_side),
    .dec_best_state (dec_best_state)
  );

  rx_survivor u_rx_survivor (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .rx_accept      (rx_accept),
    .rx_accept_pair (rx_accept_pair),
    .rx_room        (rx_room),
    .dec_valid      (dec_valid),
    .dec_pair       (dec_pair),
    .dec_decisions  (dec_decisions),
    .dec_side       (dec_side),
    .dec_best_state (dec_best_state),
    .surv0_dp_req   (surv0_dp_req),
    .surv0_dp_write (surv0_dp_write),
    .surv0_dp_addr  (surv0_dp_addr),
    .surv0_dp_wdata (surv0_dp_wdata),
    .surv0_dp_wmask (surv0_dp_wmask),
    .surv0_rdata    (surv0_rdata),
    .surv1_dp_req   (surv1_dp_req),
    .surv1_dp_write (surv1_dp_write),
    .surv1_dp_addr  (surv1_dp_addr),
    .surv1_dp_wdata (surv1_dp_wdata),
    .surv1_dp_wmask (surv1_dp_wmask),
    .surv1_rdata    (surv1_rdata),
    .surv2_dp_req   (surv2_dp_req),
    .surv2_dp_write (surv2_dp_write),
    .surv2_dp_addr  (surv2_dp_addr),
    .surv2_dp_wdata (surv2_dp_wdata),
    .surv2_dp_wmask (surv2_dp_wmask),
    .surv2_rdata    (surv2_rdata),
    .surv3_dp_req   (surv3_dp_req),
    .surv3_dp_write (surv3_dp_write),
    .surv3_dp_addr  (surv3_dp_addr),
    .surv3_dp_wdata (surv3_dp_wdata),
    .surv3_dp_wmask (surv3_dp_wmask),
    .surv3_rdata    (surv3_rdata),
    .step_valid     (step_valid),
    .step_ready     (step_ready),
    .step_pair      (step_pair),
    .step_subset    (step_subset),
    .step_side      (step_side)
  );

  rx_reslice u_rx_reslice (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .delay_even    (delay_even),
    .reslice_hold  (reslice_hold),
    .step_valid    (step_valid),
    .step_ready    (step_ready),
    .step_pair     (step_pair),
    .step_subset   (step_subset),
    .step_side     (step_side),
    .delay_dp_req  (delay_read_dp_req),
    .delay_dp_addr (delay_read_dp_addr),
    .delay_rdata   (delay_rdata),
    .bits_valid    (bits_valid),
    .bits_ready    (bits_ready),
    .bits_data     (bits_data),
    .bits_count    (bits_count),
    .bits_last     (bits_last)
  );

  rx_pack u_rx_pack (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .bits_valid     (bits_valid),
    .bits_ready     (bits_ready),
    .bits_data      (bits_data),
    .bits_count     (bits_count),
    .bits_last      (bits_last),
    .frm_rx_data    (frm_rx_data),
    .frm_rx_last    (frm_rx_last),
    .frm_rx_valid   (frm_rx_valid),
    .frm_rx_ready   (frm_rx_ready),
    .rx_symbol_done (rx_symbol_done)
  );

endmodule
