// ============================================================================
// rx_feq.sv  FFT input port and per-tone complex equalizer
// ============================================================================

module rx_feq (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [55:0] fft_data,
  input  logic        fft_last,
  input  logic        fft_valid,
  output logic        fft_ready,

  input  logic        rx_enable,
  input  logic        rx_front_hold,
  input  logic        rx_room,

  output logic        feq_dp_req,
  output logic        feq_dp_write,
  output logic [8:0]  feq_dp_addr,
  output logic [63:0] feq_dp_wdata,
  output logic [63:0] feq_dp_wmask,
  input  logic [63:0] feq_rdata,

  output logic        rx_accept,
  output logic [8:0]  rx_accept_pair,

  output logic        eq_valid,
  output logic [8:0]  eq_pair,
  output logic [11:0] eq_re0,
  output logic [11:0] eq_im0,
  output logic [11:0] eq_re1,
  output logic [11:0] eq_im1,

  output logic        rx_last_error_set,
  output logic        rx_busy
);

  // --------------------------------------------------------------------------
  // FFT port and symbol framing
  // --------------------------------------------------------------------------

  logic       accept;
  logic [8:0] pair_count;
  logic [8:0] pair_next;

  assign accept    = fft_valid & fft_ready;
  assign pair_next = pair_count + {8'd0, accept};

  // RX_EN is only looked at while no symbol is open, so a started symbol
  // always completes. A hold pulse drops fft_ready in the next cycle, and
  // the u_feq slot two cycles after that stays free.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_count <= 9'd0;
      fft_ready  <= 1'b0;
      rx_busy    <= 1'b0;
    end else begin
      pair_count <= pair_next;
      fft_ready  <= rx_room & ~rx_front_hold & (rx_enable | (pair_next != 9'd0));
      rx_busy    <= pair_next != 9'd0;
    end
  end

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------

  logic        in_valid;
  logic        in_last;
  logic [8:0]  in_pair;
  logic [55:0] in_tones;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_last  <= 1'b0;
      in_pair  <= 9'd0;
      in_tones <= 56'd0;
    end else begin
      in_valid <= accept;
      in_last  <= fft_last;
      in_pair  <= pair_count;
      in_tones <= fft_data;
    end
  end

  // acceptance reported one cycle after the transfer
  assign rx_accept      = in_valid;
  assign rx_accept_pair = in_pair;

  // last flag check
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      rx_last_error_set <= 1'b0;
    else
      rx_last_error_set <= in_valid & (in_last ^ (in_pair == 9'd511));
  end

  // --------------------------------------------------------------------------
  // Coefficient read
  // --------------------------------------------------------------------------

  assign feq_dp_req   = in_valid;
  assign feq_dp_write = 1'b0;
  assign feq_dp_addr  = in_pair;
  assign feq_dp_wdata = 64'd0;
  assign feq_dp_wmask = 64'd0;

  // --------------------------------------------------------------------------
  // Tone delay to meet the coefficients
  // --------------------------------------------------------------------------

  logic        valid_a;
  logic        valid_b;
  logic        valid_c;
  logic        valid_d;
  logic        clk_a;
  logic        clk_b;
  logic        clk_c;
  logic        clk_d;
  logic        clk_e;
  logic [55:0] tones_a;
  logic [55:0] tones_b;
  logic [55:0] tones_c;
  logic [63:0] coef;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_a  <= 1'b0;
      valid_b  <= 1'b0;
      valid_c  <= 1'b0;
      valid_d  <= 1'b0;
      eq_valid <= 1'b0;
    end else begin
      valid_a  <= in_valid;
      valid_b  <= valid_a;
      valid_c  <= valid_b;
      valid_d  <= valid_c;
      eq_valid <= valid_d;
    end
  end

  clock_gate u_gate_a (.clock(clk), .enable(in_valid), .test_enable(scan_en), .gated_clock(clk_a));
  clock_gate u_gate_b (.clock(clk), .enable(valid_a),  .test_enable(scan_en), .gated_clock(clk_b));
  clock_gate u_gate_c (.clock(clk), .enable(valid_b),  .test_enable(scan_en), .gated_clock(clk_c));
  clock_gate u_gate_d (.clock(clk), .enable(valid_c),  .test_enable(scan_en), .gated_clock(clk_d));
  clock_gate u_gate_e (.clock(clk), .enable(valid_d),  .test_enable(scan_en), .gated_clock(clk_e));

  always_ff @(posedge clk_a or negedge rst_n) begin
    if (!rst_n)
      tones_a <= 56'd0;
    else
      tones_a <= in_tones;
  end

  always_ff @(posedge clk_b or negedge rst_n) begin
    if (!rst_n)
      tones_b <= 56'd0;
    else
      tones_b <= tones_a;
  end

  // The read issued with in_valid returns while valid_b is high, so the
  // macro output is taken here directly and the tones join it.
  always_ff @(posedge clk_c or negedge rst_n) begin
    if (!rst_n) begin
      tones_c <= 56'd0;
      coef    <= 64'd0;
    end else begin
      tones_c <= tones_b;
      coef    <= feq_rdata;
    end
  end

  // --------------------------------------------------------------------------
  // Products in carry-save form
  // --------------------------------------------------------------------------

  logic [30:0] tree_sum   [4];
  logic [30:0] tree_carry [4];
  logic [30:0] part_sum   [4];
  logic [30:0] part_carry [4];

  // real part Yr Cr - Yi Ci, imaginary part Yr Ci + Yi Cr
  for (genvar t = 0; t < 2; t++) begin : g_tone
    logic [13:0] tone_re;
    logic [13:0] tone_im;
    logic [15:0] coef_re;
    logic [15:0] coef_im;

    assign tone_re = tones_c[28*t +: 14];
    assign tone_im = tones_c[28*t+14 +: 14];
    assign coef_re = coef[32*t +: 16];
    assign coef_im = coef[32*t+16 +: 16];

    rx_feq_sum #(.SUBTRACT(1'b1)) u_sum_re (
      .tone_a(tone_re), .coef_a(coef_re), .tone_b(tone_im), .coef_b(coef_im),
      .sum(tree_sum[2*t]), .carry(tree_carry[2*t])
    );

    rx_feq_sum #(.SUBTRACT(1'b0)) u_sum_im (
      .tone_a(tone_re), .coef_a(coef_im), .tone_b(tone_im), .coef_b(coef_re),
      .sum(tree_sum[2*t+1]), .carry(tree_carry[2*t+1])
    );
  end

  always_ff @(posedge clk_d or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        part_sum[i]   <= 31'd0;
        part_carry[i] <= 31'd0;
      end
    end else begin
      for (int i = 0; i < 4; i++) begin
        part_sum[i]   <= tree_sum[i];
        part_carry[i] <= tree_carry[i];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Final addition and saturation
  // --------------------------------------------------------------------------

  function automatic logic [11:0] saturate(input logic [30:0] part_a, input logic [30:0] part_b);
    logic [14:0] scaled;
    scaled = 15'((part_a + part_b) >> 16);
    if (scaled[14:11] == 4'b0000 || scaled[14:11] == 4'b1111)
      return scaled[11:0];
    else if (scaled[14])
      return 12'h800;
    else
      return 12'h7ff;
  endfunction

  // Pairs leave in acceptance order, so the output index is counted. The
  // reset value makes the first pair after reset pair 0.
  always_ff @(posedge clk_e or negedge rst_n) begin
    if (!rst_n) begin
      eq_pair <= 9'd511;
      eq_re0  <= 12'd0;
      eq_im0  <= 12'd0;
      eq_re1  <= 12'd0;
      eq_im1  <= 12'd0;
    end else begin
      eq_pair <= eq_pair + 9'd1;
      eq_re0  <= saturate(part_sum[0], part_carry[0]);
      eq_im0  <= saturate(part_sum[1], part_carry[1]);
      eq_re1  <= saturate(part_sum[2], part_carry[2]);
      eq_im1  <= saturate(part_sum[3], part_carry[3]);
    end
  end

endmodule
