// ============================================================================
// rx_bmu.sv  Tone bins, subset distances and 4D branch metrics
// ============================================================================

module rx_bmu #(
  parameter int METRIC_WIDTH = 10
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic                      eq_valid,
  input  logic [8:0]                eq_pair,
  input  logic [11:0]               eq_re0,
  input  logic [11:0]               eq_im0,
  input  logic [11:0]               eq_re1,
  input  logic [11:0]               eq_im1,

  output logic                      rxmap_dp_req,
  output logic                      rxmap_dp_write,
  output logic [8:0]                rxmap_dp_addr,
  output logic [31:0]               rxmap_dp_wdata,
  output logic [31:0]               rxmap_dp_wmask,
  // Gains and spare bits of the map word are not read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]               rxmap_rdata,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic                      delay_even,
  output logic                      delay_write_dp_req,
  output logic [7:0]                delay_write_dp_addr,
  output logic [47:0]               delay_write_dp_wdata,
  output logic [47:0]               delay_write_dp_wmask,

  output logic                      bm_valid,
  output logic [8:0]                bm_pair,
  output logic [8*METRIC_WIDTH-1:0] bm_metric,
  output logic [15:0]               bm_side,
  output logic                      rx_map_invalid_set
);

  localparam int W        = METRIC_WIDTH;
  localparam int LIMIT    = ((1 << (W - 1)) - 1) / 3;
  localparam int SHIFT    = 14 - W;
  localparam int DISTANCE = W - 2;

  typedef logic signed [11:0]         tone_t;
  typedef logic        [5:0]          error_t;
  typedef logic        [DISTANCE-1:0] distance_t;
  typedef logic        [W-1:0]        metric_t;

  // Bin between neighbouring odd grid values
  function automatic logic [5:0] bin(input tone_t z);
    logic signed [12:0] shifted;
    logic signed [7:0]  wide;
    shifted = 13'(z) + 13'sd16;
    wide    = 8'(shifted >>> 5);
    if (wide > 8'sd31)
      return 6'd31;
    else if (wide < -8'sd32)
      return 6'h20;
    else
      return wide[5:0];
  endfunction

  // Largest integer coordinate of an axis
  function automatic logic [4:0] axis_top(input logic [3:0] load, input logic is_x);
    case (load)
      4'd3:    return is_x ? 5'd0 : 5'd1;
      4'd4:    return 5'd1;
      4'd5:    return 5'd2;
      4'd6:    return 5'd3;
      4'd7:    return 5'd5;
      4'd8:    return 5'd7;
      4'd9:    return 5'd11;
      4'd10:   return 5'd15;
      4'd11:   return 5'd23;
      4'd12:   return 5'd31;
      default: return 5'd0;
    endcase
  endfunction

  // Axis slicer and error for class beta. Coordinate j stands for the point
  // 2j + 1, and one class of [-top, top] spans [-top - shift, top - shift].
  function automatic error_t axis_error(input tone_t z, input logic [4:0] top, input logic beta);
    logic signed [5:0]  k;
    logic signed [6:0]  nearest;
    logic signed [6:0]  upper;
    logic signed [6:0]  lower;
    logic signed [6:0]  j;
    logic               shift;
    logic signed [13:0] difference;
    k          = signed'(bin(z));
    nearest    = 7'(k >>> 1) * 7'sd2;
    if (beta)
      nearest = k[0] ? nearest + 7'sd1 : nearest - 7'sd1;
    shift      = top[0] ^ beta;
    upper      = 7'(top) - 7'(shift);
    lower      = -7'(top) - 7'(shift);
    j          = nearest;
    if (nearest > upper)
      j = upper;
    if (nearest < lower)
      j = lower;
    difference = 14'(z) - 14'sd16 - 14'(j) * 14'sd32;
    if (difference > 14'sd63 || difference < -14'sd63)
      return 6'd63;
    else if (difference[13])
      return 6'(-difference);
    else
      return difference[5:0];
  endfunction

  // Squarer on the symmetric partial products
  function automatic logic [11:0] square(input error_t e);
    logic [11:0] sum;
    sum = 12'd0;
    for (int i = 0; i < 6; i++) begin
      if (e[i])
        sum = sum + (12'({e >> (i + 1), 2'b01}) << (2 * i));
    end
    return sum;
  endfunction

  function automatic distance_t distance(input logic [11:0] x_square, input logic [11:0] y_square);
    logic [12:0] squares;
    logic [12:0] scaled;
    squares = 13'(x_square) + 13'(y_square);
    scaled  = squares >> SHIFT;
    if (scaled > 13'(LIMIT))
      return distance_t'(LIMIT);
    else
      return distance_t'(scaled);
  endfunction

  // --------------------------------------------------------------------------
  // Tone map read and tone delay
  // --------------------------------------------------------------------------

  // Map read and three tone registers
  assign rxmap_dp_req   = eq_valid;
  assign rxmap_dp_write = 1'b0;
  assign rxmap_dp_addr  = eq_pair;
  assign rxmap_dp_wdata = 32'd0;
  assign rxmap_dp_wmask = 32'd0;

  logic        in_valid;
  logic        wait_valid;
  logic        map_valid;
  logic        error_valid;
  logic        distance_valid;
  logic        replaced;
  logic [8:0]  in_pair;
  logic [8:0]  wait_pair;
  logic [8:0]  map_pair;
  logic [47:0] in_tones;
  logic [47:0] wait_tones;
  logic [47:0] map_tones;
  logic [3:0]  map_x;
  logic [3:0]  map_y;
  logic        in_clk;
  logic        wait_clk;
  logic        map_clk;

  // Stage valids and map status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid           <= 1'b0;
      wait_valid         <= 1'b0;
      map_valid          <= 1'b0;
      error_valid        <= 1'b0;
      distance_valid     <= 1'b0;
      bm_valid           <= 1'b0;
      rx_map_invalid_set <= 1'b0;
    end else begin
      in_valid           <= eq_valid;
      wait_valid         <= in_valid;
      map_valid          <= wait_valid;
      error_valid        <= map_valid;
      distance_valid     <= error_valid;
      bm_valid           <= distance_valid;
      rx_map_invalid_set <= map_valid & replaced;
    end
  end

  clock_gate u_in_gate   (.clock(clk), .enable(eq_valid),   .test_enable(scan_en), .gated_clock(in_clk));
  clock_gate u_wait_gate (.clock(clk), .enable(in_valid),   .test_enable(scan_en), .gated_clock(wait_clk));
  clock_gate u_map_gate  (.clock(clk), .enable(wait_valid), .test_enable(scan_en), .gated_clock(map_clk));

  always_ff @(posedge in_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_pair  <= 9'd0;
      in_tones <= 48'd0;
    end else begin
      in_pair  <= eq_pair;
      in_tones <= {eq_im1, eq_re1, eq_im0, eq_re0};
    end
  end

  always_ff @(posedge wait_clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_pair  <= 9'd0;
      wait_tones <= 48'd0;
    end else begin
      wait_pair  <= in_pair;
      wait_tones <= in_tones;
    end
  end

  // Map loads meet the tones
  always_ff @(posedge map_clk or negedge rst_n) begin
    if (!rst_n) begin
      map_pair  <= 9'd0;
      map_tones <= 48'd0;
      map_x     <= 4'd0;
      map_y     <= 4'd0;
    end else begin
      map_pair  <= wait_pair;
      map_tones <= wait_tones;
      map_x     <= rxmap_rdata[3:0];
      map_y     <= rxmap_rdata[19:16];
    end
  end

  // --------------------------------------------------------------------------
  // Delay-buffer write
  // --------------------------------------------------------------------------

  // Even pairs wait in a half-word register. An odd pair is written with it
  // in an even cycle, from the first tone register or, one cycle later, from
  // the second.
  logic [23:0] in_bins;
  logic [23:0] wait_bins;
  logic [23:0] even_bins;
  logic        even_clk;
  logic        even_load;
  logic        write_early;
  logic        write_late;

  assign in_bins   = {bin(in_tones[47:36]), bin(in_tones[35:24]), bin(in_tones[23:12]), bin(in_tones[11:0])};
  assign wait_bins = {bin(wait_tones[47:36]), bin(wait_tones[35:24]), bin(wait_tones[23:12]), bin(wait_tones[11:0])};

  assign even_load   = in_valid & ~in_pair[0];
  assign write_early = in_valid & in_pair[0] & delay_even;
  assign write_late  = wait_valid & wait_pair[0] & delay_even;

  clock_gate u_even_gate (.clock(clk), .enable(even_load), .test_enable(scan_en), .gated_clock(even_clk));

  always_ff @(posedge even_clk or negedge rst_n) begin
    if (!rst_n)
      even_bins <= 24'd0;
    else
      even_bins <= in_bins;
  end

  assign delay_write_dp_req   = write_early | write_late;
  assign delay_write_dp_addr  = write_late ? wait_pair[8:1] : in_pair[8:1];
  assign delay_write_dp_wdata = {write_late ? wait_bins : in_bins, even_bins};
  assign delay_write_dp_wmask = {48{1'b1}};

  // --------------------------------------------------------------------------
  // Effective loads and axis errors
  // --------------------------------------------------------------------------

  logic [3:0] load_x;
  logic [3:0] load_y;
  logic [3:0] clean_x;
  logic [3:0] clean_y;
  logic       terminating;

  assign clean_x     = (map_x == 4'd0) ? 4'd1 : (map_x > 4'd12) ? 4'd12 : map_x;
  assign clean_y     = (map_y == 4'd0) ? 4'd1 : (map_y > 4'd12) ? 4'd12 : map_y;
  assign terminating = (map_pair[8:1] == 8'hff) & (clean_x == 4'd1) & (clean_y == 4'd1);
  assign load_x      = clean_x;
  assign load_y      = terminating ? 4'd2 : clean_y;
  assign replaced    = (load_x != map_x) | (load_y != map_y);

  // Errors by axis and class
  error_t     axis_errors [4][2];
  logic [4:0] axis_tops   [4];

  assign axis_tops[0] = axis_top(load_x, 1'b1);
  assign axis_tops[1] = axis_top(load_x, 1'b0);
  assign axis_tops[2] = axis_top(load_y, 1'b1);
  assign axis_tops[3] = axis_top(load_y, 1'b0);

  for (genvar a = 0; a < 4; a++) begin : g_axis
    for (genvar beta = 0; beta < 2; beta++) begin : g_class
      assign axis_errors[a][beta] = axis_error(map_tones[12*a +: 12], axis_tops[a], 1'(beta));
    end
  end

  logic       error_clk;
  logic [8:0] error_pair;
  logic [3:0] error_x;
  logic [3:0] error_y;
  error_t     error [4][2];

  clock_gate u_error_gate (.clock(clk), .enable(map_valid), .test_enable(scan_en), .gated_clock(error_clk));

  always_ff @(posedge error_clk or negedge rst_n) begin
    if (!rst_n) begin
      error_pair <= 9'd0;
      error_x    <= 4'd0;
      error_y    <= 4'd0;
      for (int a = 0; a < 4; a++) begin
        error[a][0] <= 6'd0;
        error[a][1] <= 6'd0;
      end
    end else begin
      error_pair <= map_pair;
      error_x    <= load_x;
      error_y    <= load_y;
      for (int a = 0; a < 4; a++) begin
        error[a][0] <= axis_errors[a][0];
        error[a][1] <= axis_errors[a][1];
      end
    end
  end

  // --------------------------------------------------------------------------
  // 2D subset distances
  // --------------------------------------------------------------------------

  // Coset c = 2 c1 + c0. A one-bit tone has no class-1 point on its I axis.
  distance_t   coset_distances [2][4];
  logic [11:0] error_squares   [4][2];

  for (genvar a = 0; a < 4; a++) begin : g_square
    assign error_squares[a][0] = square(error[a][0]);
    assign error_squares[a][1] = square(error[a][1]);
  end

  for (genvar tn = 0; tn < 2; tn++) begin : g_tone
    for (genvar c = 0; c < 4; c++) begin : g_coset
      logic empty;
      assign empty = (c >= 2) & ((tn == 0) ? (error_x == 4'd1) : (error_y == 4'd1));
      assign coset_distances[tn][c] = empty ? distance_t'(LIMIT) : distance(error_squares[2*tn][c >> 1], error_squares[2*tn+1][c & 1]);
    end
  end

  logic       distance_clk;
  logic [8:0] distance_pair;
  logic [7:0] distance_loads;
  distance_t  coset_distance [2][4];

  clock_gate u_distance_gate (.clock(clk), .enable(error_valid), .test_enable(scan_en), .gated_clock(distance_clk));

  always_ff @(posedge distance_clk or negedge rst_n) begin
    if (!rst_n) begin
      distance_pair  <= 9'd0;
      distance_loads <= 8'd0;
      for (int c = 0; c < 4; c++) begin
        coset_distance[0][c] <= '0;
        coset_distance[1][c] <= '0;
      end
    end else begin
      distance_pair  <= error_pair;
      distance_loads <= {error_y, error_x};
      for (int c = 0; c < 4; c++) begin
        coset_distance[0][c] <= coset_distances[0][c];
        coset_distance[1][c] <= coset_distances[1][c];
      end
    end
  end

  // --------------------------------------------------------------------------
  // 4D subset metrics
  // --------------------------------------------------------------------------

  metric_t subset_metrics [8];
  logic    choices        [8];

  for (genvar k = 0; k < 8; k++) begin : g_subset
    localparam logic U0 = 1'(k);
    localparam logic U1 = 1'(k >> 1);
    localparam logic U2 = 1'(k >> 2);
    localparam logic [1:0] A = {U1, 1'b0};
    localparam logic [1:0] B = {U0 ^ U1 ^ U2, U2};

    logic [W-2:0] direct;
    logic [W-2:0] swapped;
    logic [W-2:0] smaller;

    assign direct            = {1'b0, coset_distance[0][A]} + {1'b0, coset_distance[1][B]};
    assign swapped           = {1'b0, coset_distance[0][~A]} + {1'b0, coset_distance[1][~B]};
    assign choices[k]        = swapped < direct;
    assign smaller           = choices[k] ? swapped : direct;
    assign subset_metrics[k] = (smaller > (W-1)'(LIMIT)) ? metric_t'(LIMIT) : metric_t'(smaller);
  end

  logic metric_clk;

  clock_gate u_metric_gate (.clock(clk), .enable(distance_valid), .test_enable(scan_en), .gated_clock(metric_clk));

  always_ff @(posedge metric_clk or negedge rst_n) begin
    if (!rst_n) begin
      bm_pair   <= 9'd0;
      bm_metric <= '0;
      bm_side   <= 16'd0;
    end else begin
      bm_pair <= distance_pair;
      for (int k = 0; k < 8; k++) begin
        bm_metric[W*k +: W] <= subset_metrics[k];
        bm_side[8+k]        <= choices[k];
      end
      bm_side[7:0] <= distance_loads;
    end
  end

endmodule
