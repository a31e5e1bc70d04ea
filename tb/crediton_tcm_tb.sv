// ============================================================================
// crediton_tcm_tb.sv  Self-checking top-level testbench
// ============================================================================
`timescale 1ns/1ps

module crediton_tcm_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam int PAIRS        = 512;
  localparam int MAX_SYMBOLS  = 16;
  localparam int MAX_PAIRS    = PAIRS * MAX_SYMBOLS;
  localparam int MAX_WORDS    = 8192;
  localparam int MAX_REPORTS  = 25;
  localparam int APB_TIMEOUT  = 400;
  localparam int LATENCY_GOAL = 260;
  localparam int NO_BITS      = 32'h0000_ffff;

  localparam realtime APB_PERIOD   = 20.0;
  localparam realtime SKEW         = 1.0;
  localparam realtime RESET_LENGTH = 200.0;

  localparam logic [15:0] ADDR_ID      = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL = 16'h0004;
  localparam logic [15:0] ADDR_STATUS  = 16'h0008;
  localparam logic [15:0] ADDR_SYMBOLS = 16'h000C;
  localparam logic [15:0] BASE_TXMAP   = 16'h1000;
  localparam logic [15:0] BASE_RXMAP   = 16'h2000;
  localparam logic [15:0] BASE_FEQ     = 16'h4000;
  localparam logic [15:0] BASE_DELAY   = 16'h6000;
  localparam logic [15:0] BASE_SURV    = 16'h8000;
  localparam logic [31:0] ID_VALUE     = 32'h5443_4D01;

  localparam int REGION_NONE     = 0;
  localparam int REGION_REGISTER = 1;
  localparam int REGION_TXMAP    = 2;
  localparam int REGION_RXMAP    = 3;
  localparam int REGION_FEQ      = 4;
  localparam int REGION_DELAY    = 5;
  localparam int REGION_SURV     = 6;

  localparam int GAP_NONE   = 0;
  localparam int GAP_RANDOM = 1;
  localparam int GAP_PLAN   = 2;

  localparam int RESET_CORE = 1;
  localparam int RESET_APB  = 2;
  localparam int RESET_BOTH = 3;

  // ==========================================================================
  // Ports of the design
  // ==========================================================================
  logic        core_clk = 0;
  logic        apb_clk  = 0;
  logic        core_rst_n;
  logic        apb_rst_n;

  logic [55:0] fft_data;
  logic        fft_last;
  logic        fft_valid;
  wire         fft_ready;

  wire  [47:0] ifft_data;
  wire         ifft_last;
  wire         ifft_valid;
  logic        ifft_ready;

  logic [31:0] frm_tx_data;
  logic        frm_tx_last;
  logic        frm_tx_valid;
  wire         frm_tx_ready;

  wire  [31:0] frm_rx_data;
  wire         frm_rx_last;
  wire         frm_rx_valid;
  logic        frm_rx_ready;

  logic [15:0] apb_paddr;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [31:0] apb_pwdata;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;

  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  wire  [7:0]  scan_out;

  crediton_tcm dut (
    .core_clk     (core_clk),
    .apb_clk      (apb_clk),
    .core_rst_n   (core_rst_n),
    .apb_rst_n    (apb_rst_n),
    .fft_data     (fft_data),
    .fft_last     (fft_last),
    .fft_valid    (fft_valid),
    .fft_ready    (fft_ready),
    .ifft_data    (ifft_data),
    .ifft_last    (ifft_last),
    .ifft_valid   (ifft_valid),
    .ifft_ready   (ifft_ready),
    .frm_tx_data  (frm_tx_data),
    .frm_tx_last  (frm_tx_last),
    .frm_tx_valid (frm_tx_valid),
    .frm_tx_ready (frm_tx_ready),
    .frm_rx_data  (frm_rx_data),
    .frm_rx_last  (frm_rx_last),
    .frm_rx_valid (frm_rx_valid),
    .frm_rx_ready (frm_rx_ready),
    .apb_paddr    (apb_paddr),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ==========================================================================
  // Run options, random numbers and failures
  // ==========================================================================
  string       test_name;
  string       then_name;
  int          seed;
  real         period_ns;
  real         apb_phase;
  int          watchdog_us;
  string       phase;
  int          errors;

  logic [31:0] test_random;
  logic [31:0] apb_random;
  logic [31:0] fft_random;
  logic [31:0] ifft_random;
  logic [31:0] tx_random;
  logic [31:0] rx_random;

  function automatic logic [31:0] next_random(inout logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int random_range(inout logic [31:0] state, input int low, input int high);
    return low + int'(next_random(state) % 32'(high - low + 1));
  endfunction

  function automatic logic [31:0] seeded(input int base);
    logic [31:0] state;
    state = 32'(seed) * 32'h9E37_79B9 + 32'(base) * 32'h85EB_CA6B + 32'h1234_5677;
    if (state == 0)
      state = 32'h2545_F491;
    void'(next_random(state));
    return state;
  endfunction

  function automatic void fail(input string message);
    errors++;
    if (errors <= MAX_REPORTS)
      $display("BENCH FAIL: %s (%0t ps, phase %s)", message, $time, phase);
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // flags that processes wait on are set in their declarations, so that no
  // process starts on a random value before the main sequence clears it
  bit          clocks_on = 0;
  int unsigned cycle;

  initial begin
    wait (clocks_on);
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    wait (clocks_on);
    #(apb_phase);
    forever #(APB_PERIOD / 2.0) apb_clk = ~apb_clk;
  end

  // ==========================================================================
  // Case vectors
  // ==========================================================================
  // Entries are wider than any field and preset to ones, so a short file
  // leaves set bits above the field and is caught.
  logic [79:0] counts_vec    [4];
  logic [79:0] txmap_vec     [PAIRS];
  logic [79:0] rxmap_vec     [PAIRS];
  logic [79:0] feq_vec       [PAIRS];
  logic [79:0] tx_vec        [MAX_WORDS];
  logic [79:0] rx_vec        [MAX_WORDS];
  logic [79:0] ifft_vec      [MAX_PAIRS];
  logic [79:0] fft_vec       [MAX_PAIRS];
  logic [79:0] last_word_vec [MAX_PAIRS];

  string       case_name;
  int          symbols;
  int          pair_total;
  int          tx_total;
  int          rx_total;
  logic [3:0]  status_case;
  int          tx_symbol_end [MAX_SYMBOLS];
  int          rx_symbol_end [MAX_SYMBOLS];

  // The erasure case holds the receive words of both revisions. The base
  // revision ignores the spare bits, so it is judged on rx_words_base.hex.
  localparam bit TONE_ERASURE = 0;

  function automatic string receive_words_file(input string name);
    if (name == "erasure" && !TONE_ERASURE)
      return "rx_words_base.hex";
    return "rx_words.hex";
  endfunction

  function automatic bit entry_fits(input logic [79:0] entry, input int width);
    return (entry >> width) == 0;
  endfunction

  task automatic load_case(input string name);
    string folder;
    int    count;
    int    bad;

    case_name = name;
    folder = {"tests/cases/", name, "/"};
    foreach (counts_vec[i]) counts_vec[i] = '1;
    foreach (txmap_vec[i]) txmap_vec[i] = '1;
    foreach (rxmap_vec[i]) rxmap_vec[i] = '1;
    foreach (feq_vec[i]) feq_vec[i] = '1;
    foreach (tx_vec[i]) tx_vec[i] = '1;
    foreach (rx_vec[i]) rx_vec[i] = '1;
    foreach (ifft_vec[i]) ifft_vec[i] = '1;
    foreach (fft_vec[i]) fft_vec[i] = '1;
    foreach (last_word_vec[i]) last_word_vec[i] = '1;

    $readmemh({folder, "counts.hex"}, counts_vec);
    for (int i = 0; i < 4; i++)
      if (!entry_fits(counts_vec[i], 32))
        $fatal(1, "BENCH FAIL: %scounts.hex is short or unreadable", folder);
    symbols     = int'(counts_vec[0][31:0]);
    tx_total    = int'(counts_vec[1][31:0]);
    rx_total    = int'(counts_vec[2][31:0]);
    status_case = counts_vec[3][3:0];
    pair_total  = symbols * PAIRS;
    if (symbols < 1 || symbols > MAX_SYMBOLS || tx_total < symbols || tx_total > MAX_WORDS ||
        rx_total < symbols || rx_total > MAX_WORDS)
      $fatal(1, "BENCH FAIL: %scounts.hex holds %0d symbols, %0d and %0d words, beyond the bench's arrays",
             folder, symbols, tx_total, rx_total);

    $readmemh({folder, "txmap.hex"}, txmap_vec);
    $readmemh({folder, "rxmap.hex"}, rxmap_vec);
    $readmemh({folder, "feq.hex"}, feq_vec);
    $readmemh({folder, "tx_words.hex"}, tx_vec);
    $readmemh({folder, receive_words_file(name)}, rx_vec);
    $readmemh({folder, "ifft_pairs.hex"}, ifft_vec);
    $readmemh({folder, "fft_pairs.hex"}, fft_vec);
    $readmemh({folder, "rx_last_word.hex"}, last_word_vec);

    bad = 0;
    for (int p = 0; p < PAIRS; p++) begin
      bad += !entry_fits(txmap_vec[p], 32);
      bad += !entry_fits(rxmap_vec[p], 32);
      bad += !entry_fits(feq_vec[p], 64);
    end
    for (int w = 0; w < tx_total; w++)
      bad += !entry_fits(tx_vec[w], 33);
    for (int w = 0; w < rx_total; w++)
      bad += !entry_fits(rx_vec[w], 33);
    for (int k = 0; k < pair_total; k++) begin
      bad += !entry_fits(ifft_vec[k], 49);
      bad += !entry_fits(fft_vec[k], 57);
      bad += !entry_fits(last_word_vec[k], 16);
    end
    if (bad != 0)
      $fatal(1, "BENCH FAIL: %0d vector entries of case %s are missing or too wide", bad, name);

    // symbol boundaries from the last flags
    count = 0;
    for (int w = 0; w < tx_total; w++)
      if (tx_vec[w][32]) begin
        if (count < MAX_SYMBOLS)
          tx_symbol_end[count] = w + 1;
        count++;
      end
    if (count != symbols || !tx_vec[tx_total - 1][32])
      $fatal(1, "BENCH FAIL: tx_words.hex of case %s marks %0d symbols, counts.hex %0d", name, count, symbols);
    count = 0;
    for (int w = 0; w < rx_total; w++)
      if (rx_vec[w][32]) begin
        if (count < MAX_SYMBOLS)
          rx_symbol_end[count] = w + 1;
        count++;
      end
    if (count != symbols || !rx_vec[rx_total - 1][32])
      $fatal(1, "BENCH FAIL: %s of case %s marks %0d symbols, counts.hex %0d", receive_words_file(name), name,
             count, symbols);
    for (int k = 0; k < pair_total; k++)
      if (ifft_vec[k][48] != (k % PAIRS == PAIRS - 1) || fft_vec[k][56] != (k % PAIRS == PAIRS - 1))
        $fatal(1, "BENCH FAIL: last flag of pair %0d of case %s is misplaced", k, name);

    $display("case %s: %0d symbols, %0d transmit words, %0d receive words from %s, STATUS bits %b expected",
             name, symbols, tx_total, rx_total, receive_words_file(name), status_case);
  endtask

  // Streams repeat the case when they run past its end, which is valid
  // because every symbol starts from state 0 and a fresh word.
  function automatic int tx_words_for(input int count);
    return (count / symbols) * tx_total + ((count % symbols) == 0 ? 0 : tx_symbol_end[(count % symbols) - 1]);
  endfunction

  function automatic int rx_words_for(input int count);
    return (count / symbols) * rx_total + ((count % symbols) == 0 ? 0 : rx_symbol_end[(count % symbols) - 1]);
  endfunction

  function automatic int tx_symbols_within(input int words);
    int count;
    count = (words / tx_total) * symbols;
    for (int s = 0; s < symbols; s++)
      if (tx_symbol_end[s] <= words % tx_total)
        count++;
    return count;
  endfunction

  // Effective loads of one map word, {y, x}
  function automatic logic [7:0] effective_loads(input logic [31:0] word, input int pair);
    int x;
    int y;
    x = int'(word[3:0]);
    y = int'(word[19:16]);
    if (x == 0)
      x = 1;
    if (x > 12)
      x = 12;
    if (y == 0)
      y = 1;
    if (y > 12)
      y = 12;
    if (pair >= PAIRS - 2 && x == 1 && y == 1)
      y = 2;
    return {y[3:0], x[3:0]};
  endfunction

  // ==========================================================================
  // Stream agents
  // ==========================================================================
  // FFT source
  int          fft_sent;
  int          fft_limit;
  bit          fft_offer;
  int          fft_gap_mode;
  int          fft_gap_percent;
  int          fft_gap_max;
  int          fft_gap_left;
  int          fft_plan [MAX_PAIRS];
  int          fft_last_high;
  int          fft_last_low;
  int          fft_accept_cycle [MAX_PAIRS];
  int          fft_symbol_start [MAX_SYMBOLS];
  int          fft_blocked;

  // IFFT sink
  int          ifft_received;
  int          ifft_gap_mode;
  int          ifft_gap_percent;
  int          ifft_gap_max;
  int          ifft_gap_left;
  int          ifft_plan [MAX_PAIRS];
  int          ifft_symbol_start [MAX_SYMBOLS];
  logic [48:0] ifft_override [int];
  int          tx_symbols_done;

  // framer transmit source
  int          tx_sent;
  int          tx_limit;
  bit          tx_offer;
  int          tx_gap_mode;
  int          tx_gap_percent;
  int          tx_gap_max;
  int          tx_gap_left;
  int          tx_last_moved;

  // framer receive sink
  int          rx_received;
  int          rx_gap_mode;
  int          rx_gap_percent;
  int          rx_gap_max;
  int          rx_gap_left;
  int          rx_word_cycle [MAX_WORDS];
  int          rx_symbols_done;
  int          rx_stalled;

  bit          sinks_ignore;
  int          ignored_outputs;

  // FFT cycles blocked while no cause of a drop is present
  bit          fft_strict;
  int          strict_blocked;
  int          strict_first;

  // transfers seen at the falling edge, which complete on the next rising one
  bit          fft_fire;
  bit          ifft_fire;
  bit          tx_fire;
  bit          rx_fire;
  logic [48:0] ifft_sample;
  logic [32:0] rx_sample;

  // output hold and reset quiet checks
  bit          ifft_held;
  bit          rx_held;
  logic [48:0] ifft_previous;
  logic [32:0] rx_previous;
  int          reset_low_edges;
  int          reset_high_edges;
  bit          hold_check;

  function automatic int next_gap(input int mode, input int percent, input int most, input int planned,
                                  inout logic [31:0] state);
    if (mode == GAP_PLAN)
      return planned;
    if (mode == GAP_RANDOM && percent > 0 && random_range(state, 0, 99) < percent)
      return random_range(state, 1, most);
    return 0;
  endfunction

  function automatic int fft_next_gap(input int index);
    return next_gap(fft_gap_mode, fft_gap_percent, fft_gap_max, fft_plan[index % MAX_PAIRS], fft_random);
  endfunction

  function automatic int ifft_next_gap(input int index);
    return next_gap(ifft_gap_mode, ifft_gap_percent, ifft_gap_max, ifft_plan[index % MAX_PAIRS], ifft_random);
  endfunction

  function automatic void fft_accepted();
    if (fft_sent % PAIRS == 0 && fft_sent / PAIRS < MAX_SYMBOLS)
      fft_symbol_start[fft_sent / PAIRS] = int'(cycle);
    fft_accept_cycle[fft_sent % MAX_PAIRS] = int'(cycle);
    fft_sent++;
    fft_offer = 0;
    fft_gap_left = fft_next_gap(fft_sent);
  endfunction

  function automatic void tx_accepted();
    tx_sent++;
    tx_offer = 0;
    tx_gap_left = next_gap(tx_gap_mode, tx_gap_percent, tx_gap_max, 0, tx_random);
  endfunction

  function automatic void ifft_accepted();
    logic [48:0] expected;
    int          index;
    index = ifft_received;
    if (sinks_ignore) begin
      ignored_outputs++;
      return;
    end
    expected = ifft_override.exists(index) ? ifft_override[index] : ifft_vec[index % pair_total][48:0];
    if (ifft_sample !== expected)
      fail($sformatf("IFFT pair %0d (symbol %0d, pair %0d): got last %b data %012h, expected last %b data %012h",
                     index, index / PAIRS, index % PAIRS, ifft_sample[48], ifft_sample[47:0],
                     expected[48], expected[47:0]));
    if (index % PAIRS == 0 && index / PAIRS < MAX_SYMBOLS)
      ifft_symbol_start[index / PAIRS] = int'(cycle);
    if (ifft_sample[48])
      tx_symbols_done++;
    ifft_received++;
    ifft_gap_left = ifft_next_gap(ifft_received);
  endfunction

  function automatic void rx_accepted();
    logic [32:0] expected;
    int          index;
    index = rx_received;
    if (sinks_ignore) begin
      ignored_outputs++;
      return;
    end
    expected = rx_vec[index % rx_total][32:0];
    if (rx_sample !== expected)
      fail($sformatf("framer receive word %0d: got last %b data %08h, expected last %b data %08h",
                     index, rx_sample[32], rx_sample[31:0], expected[32], expected[31:0]));
    rx_word_cycle[index % MAX_WORDS] = int'(cycle);
    if (rx_sample[32])
      rx_symbols_done++;
    rx_received++;
    rx_gap_left = next_gap(rx_gap_mode, rx_gap_percent, rx_gap_max, 0, rx_random);
  endfunction

  always @(negedge core_clk) begin
    fft_fire    = fft_valid && fft_ready;
    ifft_fire   = ifft_valid && ifft_ready;
    tx_fire     = frm_tx_valid && frm_tx_ready;
    rx_fire     = frm_rx_valid && frm_rx_ready;
    ifft_sample = {ifft_last, ifft_data};
    rx_sample   = {frm_rx_last, frm_rx_data};

    if (fft_valid && !fft_ready)
      fft_blocked++;
    if (fft_strict && fft_valid && !fft_ready) begin
      if (strict_blocked == 0)
        strict_first = int'(cycle);
      strict_blocked++;
    end
    if (frm_rx_valid && !frm_rx_ready)
      rx_stalled++;

    // an offered output stays until taken
    hold_check = core_rst_n && reset_low_edges == 0;
    if (hold_check && ifft_held && (!ifft_valid || ifft_sample !== ifft_previous))
      fail("IFFT output changed while ifft_ready was low");
    if (hold_check && rx_held && (!frm_rx_valid || rx_sample !== rx_previous))
      fail("framer receive output changed while frm_rx_ready was low");
    ifft_held     = ifft_valid && !ifft_ready;
    rx_held       = frm_rx_valid && !frm_rx_ready;
    ifft_previous = ifft_sample;
    rx_previous   = rx_sample;

    // the core logic is in reset from the fifth edge after the fall to the
    // third edge after the rise
    if (reset_low_edges >= 5 && reset_high_edges <= 2) begin
      if (fft_ready || frm_tx_ready)
        fail($sformatf("a ready is high while the core is in reset (fft_ready %b, frm_tx_ready %b)",
                       fft_ready, frm_tx_ready));
      if (ifft_valid || frm_rx_valid)
        fail($sformatf("a valid is high while the core is in reset (ifft_valid %b, frm_rx_valid %b)",
                       ifft_valid, frm_rx_valid));
    end
  end

  always @(posedge core_clk) begin
    cycle++;

    if (!core_rst_n) begin
      reset_low_edges++;
      reset_high_edges = 0;
    end
    else if (reset_low_edges > 0) begin
      reset_high_edges++;
      if (reset_high_edges > 8) begin
        fft_fire         = 0;
    ifft_fire        = 0;
    tx_fire          = 0;
    rx_fire          = 0;
    reset_low_edges  = 0;
        reset_high_edges = 0;
      end
    end

    if (fft_fire)
      fft_accepted();
    if (tx_fire)
      tx_accepted();
    if (ifft_fire)
      ifft_accepted();
    else if (ifft_gap_left > 0)
      ifft_gap_left--;
    if (rx_fire)
      rx_accepted();
    else if (rx_gap_left > 0)
      rx_gap_left--;

    if (!fft_offer && fft_sent < fft_limit) begin
      if (fft_gap_left > 0)
        fft_gap_left--;
      else
        fft_offer = 1;
    end
    if (!tx_offer && tx_sent < tx_limit) begin
      if (tx_gap_left > 0)
        tx_gap_left--;
      else
        tx_offer = 1;
    end

    #(SKEW);
    drive_streams();
  end

  function automatic void drive_streams();
    logic [79:0] pair;
    logic [79:0] word;
    pair = fft_vec[fft_sent % pair_total];
    word = tx_vec[tx_sent % tx_total];
    fft_valid    = fft_offer;
    fft_data     = pair[55:0];
    fft_last     = (pair[56] || fft_sent == fft_last_high) && fft_sent != fft_last_low;
    frm_tx_valid = tx_offer;
    frm_tx_data  = word[31:0];
    frm_tx_last  = word[32];
    if (tx_last_moved >= 0 && tx_sent == tx_last_moved)
      frm_tx_last = 0;
    if (tx_last_moved >= 1 && tx_sent == tx_last_moved - 1)
      frm_tx_last = 1;
    ifft_ready   = ifft_gap_left == 0;
    frm_rx_ready = rx_gap_left == 0;
  endfunction

  // Restart every stream at the first symbol of the case
  function automatic void restart_streams();
    fft_sent        = 0;
    fft_limit       = 0;
    fft_offer       = 0;
    fft_gap_left    = 0;
    tx_sent         = 0;
    tx_limit        = 0;
    tx_offer        = 0;
    tx_gap_left     = 0;
    ifft_received   = 0;
    ifft_gap_left   = 0;
    rx_received     = 0;
    rx_gap_left     = 0;
    tx_symbols_done = 0;
    rx_symbols_done = 0;
    ifft_override.delete();
  endfunction

  // Let the sources run to the end of symbol `count` of the stream
  function automatic void extend_streams(input int count);
    fft_limit = count * PAIRS;
    tx_limit  = tx_words_for(count);
    if (!fft_offer)
      fft_gap_left = fft_next_gap(fft_sent);
  endfunction

  function automatic bit streams_done(input int count);
    return fft_sent >= count * PAIRS && tx_sent >= tx_words_for(count) &&
           ifft_received >= count * PAIRS && rx_received >= rx_words_for(count);
  endfunction

  task automatic wait_streams(input int count);
    phase = $sformatf("%s, waiting for symbol %0d in both directions", test_name, count);
    while (!streams_done(count))
      @(posedge core_clk);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  // ==========================================================================
  // APB master
  // ==========================================================================
  realtime     apb_idle_since;
  realtime     apb_setup_time;
  int          apb_accesses;

  // The master is normally reset with the port. With master_apart set it
  // stands for a master in another reset domain and keeps its transfer.
  bit master_apart = 0;

  always @(negedge apb_rst_n) begin
    if (!master_apart) begin
      apb_psel    = 0;
      apb_penable = 0;
    end
  end

  always @(negedge apb_clk) begin
    if (clocks_on && !apb_rst_n && apb_psel && apb_penable && apb_pready)
      fail("apb_pready is high while apb_rst_n is low");
  end

  // One APB3 transfer. A transfer that apb_rst_n cuts short returns aborted.
  task automatic apb_transfer(input logic [15:0] address, input bit write, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error, output int waits,
                              output bit aborted);
    bit ready;
    rdata   = 0;
    error   = 0;
    waits   = 0;
    aborted = 0;
    apb_accesses++;
    apb_setup_time = -1.0;

    // back-to-back transfers go straight to the setup phase
    if ($realtime != apb_idle_since || !apb_rst_n) begin
      @(posedge apb_clk);
      #(SKEW);
    end
    if (!apb_rst_n && !master_apart) begin
      aborted = 1;
      return;
    end
    apb_paddr      = address;
    apb_pwrite     = write;
    apb_pwdata     = write ? wdata : 32'(next_random(apb_random));
    apb_psel       = 1;
    apb_penable    = 0;
    apb_setup_time = $realtime;

    @(posedge apb_clk);
    #(SKEW);
    if (!apb_rst_n && !master_apart) begin
      aborted = 1;
      return;
    end
    apb_penable = 1;

    forever begin
      @(negedge apb_clk);
      ready = apb_pready;
      rdata = apb_prdata;
      error = apb_pslverr;
      @(posedge apb_clk);
      if (!apb_rst_n && !master_apart) begin
        aborted = 1;
        return;
      end
      if (ready)
        break;
      waits++;

      // the outcome of a transfer held across a reset of the port is open,
      // so such a master gives up without a failure
      if (waits > APB_TIMEOUT) begin
        if (!master_apart)
          fail($sformatf("APB access to %04h has no pready after %0d cycles", address, waits));
        aborted = 1;
        break;
      end
    end

    #(SKEW);
    apb_psel       = 0;
    apb_penable    = 0;
    apb_idle_since = $realtime;
  endtask

  // ==========================================================================
  // Register map model
  // ==========================================================================
  logic [31:0] txmap_model [PAIRS];
  logic [31:0] rxmap_model [PAIRS];
  logic [63:0] feq_model   [PAIRS];
  logic [47:0] delay_model [256];
  logic [63:0] surv_model  [4][64];
  bit          maps_known;
  logic [1:0]  control_model;
  logic [3:0]  status_allowed;
  bit          side_data_check;
  int          side_data_checked;

  function automatic int region_of(input logic [15:0] address);
    if (address[1:0] != 0)
      return REGION_NONE;
    if (address <= ADDR_SYMBOLS)
      return REGION_REGISTER;
    if (address >= BASE_TXMAP && address < BASE_TXMAP + 16'h0800)
      return REGION_TXMAP;
    if (address >= BASE_RXMAP && address < BASE_RXMAP + 16'h0800)
      return REGION_RXMAP;
    if (address >= BASE_FEQ && address < BASE_FEQ + 16'h1000)
      return REGION_FEQ;
    if (address >= BASE_DELAY && address < BASE_DELAY + 16'h0800)
      return REGION_DELAY;
    if (address >= BASE_SURV && address < BASE_SURV + 16'h0800)
      return REGION_SURV;
    return REGION_NONE;
  endfunction

  function automatic logic [15:0] txmap_address(input int pair);
    return BASE_TXMAP + 16'(4 * pair);
  endfunction

  function automatic logic [15:0] rxmap_address(input int pair);
    return BASE_RXMAP + 16'(4 * pair);
  endfunction

  function automatic logic [15:0] feq_address(input int pair, input int half);
    return BASE_FEQ + 16'(8 * pair + 4 * half);
  endfunction

  function automatic logic [15:0] delay_address(input int word, input int half);
    return BASE_DELAY + 16'(8 * word + 4 * half);
  endfunction

  function automatic logic [15:0] surv_address(input int bank, input int word, input int half);
    return BASE_SURV + 16'(16'h0200 * bank + 8 * word + 4 * half);
  endfunction

  // Record a write that completed without pslverr
  function automatic void model_write(input logic [15:0] address, input logic [31:0] data);
    int offset;
    offset = int'(address & 16'h0fff);
    case (region_of(address))
      REGION_REGISTER:
        if (address == ADDR_CONTROL)
          control_model = data[1:0];
      REGION_TXMAP:
        txmap_model[offset / 4] = data;
      REGION_RXMAP:
        rxmap_model[offset / 4] = data;
      REGION_FEQ:
        if (offset % 8 == 0)
          feq_model[offset / 8][31:0] = data;
        else
          feq_model[offset / 8][63:32] = data;
      REGION_DELAY:
        if (offset % 8 == 0)
          delay_model[(offset & 16'h07ff) / 8][31:0] = data;
        else
          delay_model[(offset & 16'h07ff) / 8][47:32] = data[15:0];
      REGION_SURV:
        if (offset % 8 == 0)
          surv_model[(offset / 16'h200) % 4][(offset % 16'h200) / 8][31:0] = data;
        else
          surv_model[(offset / 16'h200) % 4][(offset % 16'h200) / 8][63:32] = data;
      default: ;
    endcase
  endfunction

  function automatic bit side_data_plausible(input int bank, input int word, input int half,
                                             input logic [31:0] data);
    int first;
    for (int block = bank; block < 16; block += 4) begin
      first = 32 * block + 4 * (word - 16) + 2 * half;
      if (data[7:0] == effective_loads(rxmap_model[first], first) &&
          data[23:16] == effective_loads(rxmap_model[first + 1], first + 1))
        return 1;
    end
    return 0;
  endfunction

  // Check the data of a read that completed without pslverr
  function automatic void check_read(input logic [15:0] address, input logic [31:0] data);
    int offset;
    int word;
    int bank;
    offset = int'(address & 16'h0fff);
    case (region_of(address))
      REGION_REGISTER:
        case (address)
          ADDR_ID:
            if (data !== ID_VALUE)
              fail($sformatf("ID reads %08h", data));
          ADDR_CONTROL:
            if (data[1:0] !== control_model)
              fail($sformatf("CONTROL reads %08h, expected enables %b", data, control_model));
          ADDR_STATUS:
            if ((data[3:0] & ~status_allowed) != 0)
              fail($sformatf("STATUS reads %08h, only bits %b of 3:0 may be set", data, status_allowed));
          default: ;
        endcase
      REGION_TXMAP:
        if (maps_known && data !== txmap_model[offset / 4])
          fail($sformatf("u_txmap word %0d reads %08h, written %08h", offset / 4, data, txmap_model[offset / 4]));
      REGION_RXMAP:
        if (maps_known && data !== rxmap_model[offset / 4])
          fail($sformatf("u_rxmap word %0d reads %08h, written %08h", offset / 4, data, rxmap_model[offset / 4]));
      REGION_FEQ:
        if (maps_known && data !== (offset % 8 == 0 ? feq_model[offset / 8][31:0] : feq_model[offset / 8][63:32]))
          fail($sformatf("u_feq word %0d half %0d reads %08h, written %016h", offset / 8, offset % 8 / 4,
                         data, feq_model[offset / 8]));
      REGION_DELAY: begin
        word = (offset & 16'h07ff) / 8;
        if (offset % 8 == 4 && data[31:16] != 0)
          fail($sformatf("u_delay word %0d upper location reads %08h, bits 31:16 must be zero", word, data));
      end
      REGION_SURV: begin
        bank = (offset / 16'h200) % 4;
        word = (offset % 16'h200) / 8;
        if (side_data_check && word >= 16 && word < 24) begin
          side_data_checked++;
          if (!side_data_plausible(bank, word, offset % 8 / 4, data))
            fail($sformatf("u_surv%0d word %0d half %0d reads %08h, whose loads match no block of the bank",
                           bank, word, offset % 8 / 4, data));
        end
      end
      default: ;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Control-port driver
  // --------------------------------------------------------------------------
  // Every access goes through one driver process, which keeps the callers
  // small and checks the answers in one place.
  localparam int MODE_RAW    = 0;
  localparam int MODE_WRITE  = 1;
  localparam int MODE_READ   = 2;
  localparam int MODE_EXPECT = 3;

  bit          apb_claimed = 0;
  bit          apb_request = 0;
  logic [15:0] request_address;
  bit          request_write;
  logic [31:0] request_data;
  int          request_mode;
  logic [31:0] request_expected;
  logic [31:0] request_mask;
  string       request_what;
  logic [31:0] response_data;
  bit          response_error;
  int          response_waits;
  bit          response_aborted;

  function automatic string access_kind(input bit write);
    if (write)
      return "write to";
    return "read of";
  endfunction

  initial begin
    apb_request = 0;
    forever begin
      wait (apb_request);
      apb_transfer(request_address, request_write, request_data, response_data, response_error, response_waits,
                   response_aborted);
      if (request_mode != MODE_RAW) begin
        if (response_aborted)
          fail($sformatf("APB %0s %04h did not complete", access_kind(request_write), request_address));
        else if (response_error)
          fail($sformatf("APB %0s %04h completed with pslverr", access_kind(request_write), request_address));
        else if (request_write)
          model_write(request_address, request_data);
        else begin
          check_read(request_address, response_data);
          if (request_mode == MODE_EXPECT && (response_data & request_mask) !== (request_expected & request_mask))
            fail($sformatf("%s: %04h reads %08h, expected %08h under mask %08h", request_what, request_address,
                           response_data, request_expected, request_mask));
        end
      end
      apb_request = 0;
    end
  end

  task automatic apb_call(input logic [15:0] address, input bit write, input logic [31:0] data, input int mode,
                          input logic [31:0] expected, input logic [31:0] mask, input string what);
    while (apb_claimed)
      @(posedge apb_clk);
    apb_claimed      = 1;
    request_address  = address;
    request_write    = write;
    request_data     = data;
    request_mode     = mode;
    request_expected = expected;
    request_mask     = mask;
    request_what     = what;
    apb_request      = 1;
    wait (!apb_request);
    apb_claimed = 0;
  endtask

  task automatic apb_access(input logic [15:0] address, input bit write, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error, output int waits, output bit aborted);
    apb_call(address, write, wdata, MODE_RAW, 0, 0, "");
    rdata   = response_data;
    error   = response_error;
    waits   = response_waits;
    aborted = response_aborted;
  endtask

  task automatic apb_write(input logic [15:0] address, input logic [31:0] data);
    apb_call(address, 1, data, MODE_WRITE, 0, 0, "");
  endtask

  task automatic apb_read(input logic [15:0] address, output logic [31:0] data);
    apb_call(address, 0, 0, MODE_READ, 0, 0, "");
    data = response_data;
  endtask

  task automatic apb_expect(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask,
                            input string what);
    apb_call(address, 0, 0, MODE_EXPECT, expected, mask, what);
  endtask

  // Load the maps and FEQ of the case through the control port
  task automatic load_memories(input bit transmit, input bit receive);
    int started;
    phase = $sformatf("%s, loading memories", test_name);
    started = int'(cycle);
    for (int p = 0; p < PAIRS; p++) begin
      if (transmit)
        apb_write(txmap_address(p), txmap_vec[p][31:0]);
      if (receive) begin
        apb_write(rxmap_address(p), rxmap_vec[p][31:0]);
        apb_write(feq_address(p, 0), feq_vec[p][31:0]);
        apb_write(feq_address(p, 1), feq_vec[p][63:32]);
      end
    end
    maps_known = transmit && receive;
    $display("memories loaded through the control port in %0d core cycles", int'(cycle) - started);
  endtask

  task automatic set_control(input logic [1:0] enables);
    apb_write(ADDR_CONTROL, {30'h0, enables});
  endtask

  // Check the core registers once both streams are idle. The busy bits are
  // judged only with the enables cleared, because an enabled path may open
  // its next symbol before any of its data arrives.
  task automatic check_idle_registers(input logic [3:0] status_bits, input string what);
    logic [31:0] expected_symbols;
    wait_cycles(64);
    expected_symbols = {16'(rx_symbols_done), 16'(tx_symbols_done)};
    apb_expect(ADDR_STATUS, {28'h0, status_bits}, control_model == 0 ? 32'h0000_030f : 32'h0000_000f,
               {what, ", STATUS"});
    apb_expect(ADDR_SYMBOLS, expected_symbols, 32'hffff_ffff, {what, ", SYMBOLS"});
  endtask

  // ==========================================================================
  // Background control-port reader
  // ==========================================================================
  localparam int READ_MEMORIES = 0;
  localparam int READ_ALL      = 1;
  localparam int READ_NO_HOLD  = 2;

  // u_txmap, the survivor banks and the registers, whose waits never hold
  // the receive path
  localparam int NO_HOLD_TARGETS [9] = '{0, 4, 5, 6, 7, 8, 9, 10, 11};

  bit reader_enable = 0;
  bit reader_active = 0;
  int reader_set;
  int reader_reads;

  function automatic int reader_target(input int count);
    case (reader_set)
      READ_MEMORIES: return count % 8;
      READ_ALL:      return count % 12;
      default:       return NO_HOLD_TARGETS[count % 9];
    endcase
  endfunction

  function automatic logic [15:0] reader_address(input int target);
    case (target)
      0:       return txmap_address(random_range(apb_random, 0, PAIRS - 1));
      1:       return rxmap_address(random_range(apb_random, 0, PAIRS - 1));
      2:       return feq_address(random_range(apb_random, 0, PAIRS - 1), random_range(apb_random, 0, 1));
      3:       return delay_address(random_range(apb_random, 0, 255), random_range(apb_random, 0, 1));
      4, 5, 6, 7:
        return surv_address(target - 4, random_range(apb_random, 0, 63), random_range(apb_random, 0, 1));
      8:       return ADDR_ID;
      9:       return ADDR_CONTROL;
      10:      return ADDR_STATUS;
      default: return ADDR_SYMBOLS;
    endcase
  endfunction

  initial begin
    reader_active = 0;
    forever begin
      wait (reader_enable);
      reader_active = 1;
      while (reader_enable) begin
        logic [31:0] data;
        apb_read(reader_address(reader_target(reader_reads)), data);
        reader_reads++;
        repeat (random_range(apb_random, 0, 2))
          @(posedge apb_clk);
      end
      reader_active = 0;
    end
  end

  task automatic stop_reader();
    reader_enable = 0;
    wait (!reader_active);
  endtask

  // ==========================================================================
  // Stream settings
  // ==========================================================================
  task automatic set_gaps(input int fft_percent, input int fft_most, input int ifft_percent, input int ifft_most,
                          input int tx_percent, input int tx_most, input int rx_percent, input int rx_most);
    fft_gap_mode     = fft_percent > 0 ? GAP_RANDOM : GAP_NONE;
    fft_gap_percent  = fft_percent;
    fft_gap_max      = fft_most;
    ifft_gap_mode    = ifft_percent > 0 ? GAP_RANDOM : GAP_NONE;
    ifft_gap_percent = ifft_percent;
    ifft_gap_max     = ifft_most;
    tx_gap_mode      = tx_percent > 0 ? GAP_RANDOM : GAP_NONE;
    tx_gap_percent   = tx_percent;
    tx_gap_max       = tx_most;
    rx_gap_mode      = rx_percent > 0 ? GAP_RANDOM : GAP_NONE;
    rx_gap_percent   = rx_percent;
    rx_gap_max       = rx_most;
  endtask

  // Place `idle` gap cycles before the 512 items of one symbol of the FFT
  // source or the IFFT sink, by `shape`: one block, scattered single
  // cycles, or three blocks.
  task automatic plan_symbol(input bit sink, input int first, input int idle, input int shape);
    int plan [PAIRS];
    int left;
    int share;
    int position;
    for (int k = 0; k < PAIRS; k++)
      plan[k] = 0;
    case (shape)
      0:
        plan[random_range(test_random, 0, PAIRS - 1)] = idle;
      1:
        for (int i = 0; i < idle; i++) begin
          position = random_range(test_random, 0, PAIRS - 1);
          plan[position] = plan[position] + 1;
        end
      default: begin
        left = idle;
        for (int i = 0; i < 3; i++) begin
          share    = (i == 2) ? left : random_range(test_random, 0, left);
          position = random_range(test_random, 0, PAIRS - 1);
          plan[position] = plan[position] + share;
          left -= share;
        end
      end
    endcase
    for (int k = 0; k < PAIRS; k++)
      if (sink)
        ifft_plan[(first + k) % MAX_PAIRS] = plan[k];
      else
        fft_plan[(first + k) % MAX_PAIRS] = plan[k];
  endtask

  // Common start of a run: memories, streams, then the enables
  task automatic start_case(input int count);
    load_memories(1, 1);
    restart_streams();
    extend_streams(count);
    status_allowed = status_case;
    phase = $sformatf("%s, enabling", test_name);
    set_control(2'b11);
  endtask

  task automatic report_stream_counts();
    $display("measured: %0d IFFT pairs, %0d framer receive words, %0d FFT cycles blocked, %0d framer stall cycles",
             ifft_received, rx_received, fft_blocked, rx_stalled);
  endtask

  // ==========================================================================
  // Run: sustained workload
  // ==========================================================================
  task automatic test_workload();
    int first_half;
    int interval;
    int symbol_cycles;
    int latency;
    int worst;
    int worst_pair;
    int worst_full;
    int word;
    int blocked_before;

    if (symbols < 4)
      $fatal(1, "BENCH FAIL: case workload needs at least 4 symbols, it has %0d", symbols);
    first_half = symbols / 2;
    set_gaps(0, 0, 0, 0, 0, 0, 0, 0);
    start_case(first_half);

    // phase 1: every neighbour offers and accepts in every cycle
    phase = "workload phase 1";
    wait_streams(first_half);
    symbol_cycles = 0;
    for (int s = 1; s + 1 < first_half; s++) begin
      interval = ifft_symbol_start[s + 1] - ifft_symbol_start[s];
      $display("measured: transmit symbol %0d to %0d: %0d cycles", s, s + 1, interval);
      if (interval > symbol_cycles)
        symbol_cycles = interval;
      interval = fft_symbol_start[s + 1] - fft_symbol_start[s];
      $display("measured: receive symbol %0d to %0d: %0d cycles", s, s + 1, interval);
      if (interval > symbol_cycles)
        symbol_cycles = interval;
    end
    $display("FIGURE symbol_cycles %0d", symbol_cycles);
    if (symbol_cycles > 587)
      fail($sformatf("%0d cycles between symbols, more than the 587 of 200k symbols/s", symbol_cycles));
    worst_full = 0;
    for (int k = 0; k < first_half * PAIRS; k++) begin
      word = int'(last_word_vec[k][15:0]);
      if (word != NO_BITS) begin
        latency = rx_word_cycle[word] - fft_accept_cycle[k];
        if (latency > worst_full)
          worst_full = latency;
      end
    end
    $display("measured: largest receive latency with the FFT sending every cycle: %0d cycles", worst_full);

    // phase 2: 587- and 588-cycle cadence with control-port reads alongside;
    // every other symbol has its idle cycles in one block, the others have
    // them scattered or in three blocks, each at random places
    phase = "workload phase 2";
    for (int s = first_half; s < symbols; s++) begin
      plan_symbol(0, s * PAIRS, (s % 2 == 0) ? 75 : 76, (s % 2 == 0) ? 0 : 1 + (s / 2) % 2);
      plan_symbol(1, s * PAIRS, (s % 2 == 0) ? 75 : 76, random_range(test_random, 0, 2));
    end
    fft_gap_mode  = GAP_PLAN;
    ifft_gap_mode = GAP_PLAN;
    if (ifft_gap_left == 0)
      ifft_gap_left = ifft_next_gap(ifft_received);
    blocked_before   = fft_blocked;
    reader_set       = READ_ALL;
    reader_enable    = 1;
    extend_streams(symbols);
    wait_streams(symbols);
    stop_reader();

    for (int s = first_half; s + 1 < symbols; s++)
      $display("measured: receive symbol %0d to %0d at the cadence: %0d cycles", s, s + 1,
               fft_symbol_start[s + 1] - fft_symbol_start[s]);
    worst      = 0;
    worst_pair = 0;
    for (int k = first_half * PAIRS; k < symbols * PAIRS; k++) begin
      word = int'(last_word_vec[k][15:0]);
      if (word != NO_BITS) begin
        latency = rx_word_cycle[word] - fft_accept_cycle[k];
        if (latency > worst) begin
          worst      = latency;
          worst_pair = k;
        end
      end
    end
    $display("measured: %0d control-port reads, %0d FFT cycles blocked during phase 2", reader_reads,
             fft_blocked - blocked_before);
    $display("measured: largest receive latency at the cadence is pair %0d of symbol %0d", worst_pair % PAIRS,
             worst_pair / PAIRS);
    $display("FIGURE rx_latency_cycles %0d", worst);
    if (worst > LATENCY_GOAL)
      fail($sformatf("receive latency of %0d cycles exceeds %0d", worst, LATENCY_GOAL));
    check_idle_registers(status_case, "after the workload");
  endtask

  // ==========================================================================
  // Run: the FFT stops after a symbol
  // ==========================================================================
  task automatic test_stop();
    int counts [3] = '{1, 2, 4};
    int last_pair_cycle;
    int drain;
    int held_ifft;
    int held_rx;

    set_gaps(0, 0, 0, 0, 0, 0, 0, 0);
    start_case(counts[0]);
    for (int round = 0; round < 3; round++) begin
      if (round > 0)
        extend_streams(counts[round]);
      phase = $sformatf("stop round %0d", round);
      while (fft_sent < counts[round] * PAIRS || ifft_received < counts[round] * PAIRS)
        @(posedge core_clk);
      last_pair_cycle = fft_accept_cycle[(counts[round] * PAIRS - 1) % MAX_PAIRS];
      phase = $sformatf("stop round %0d, draining symbol %0d with no further FFT input", round, counts[round] - 1);
      for (int i = 0; i < 2000 && rx_received < rx_words_for(counts[round]); i++)
        @(posedge core_clk);
      if (rx_received < rx_words_for(counts[round])) begin
        fail($sformatf("%0d of %0d receive words of symbol %0d left within 2000 cycles of its last pair",
                       rx_received, rx_words_for(counts[round]), counts[round] - 1));
        break;
      end
      drain = rx_word_cycle[(rx_words_for(counts[round]) - 1) % MAX_WORDS] - last_pair_cycle;
      $display("measured: symbol %0d drained %0d cycles after its last FFT pair", counts[round] - 1, drain);

      // nothing beyond the symbol may appear while the inputs are stopped
      held_ifft = ifft_received;
      held_rx   = rx_received;
      wait_cycles(random_range(test_random, 700, 1200));
      if (ifft_received != held_ifft || rx_received != held_rx)
        fail("output appeared after the streams stopped");
      check_idle_registers(status_case, $sformatf("after stop round %0d", round));
    end
  endtask

  // ==========================================================================
  // Run: back-to-back symbols with the framer stalling
  // ==========================================================================
  localparam int STALL_CYCLES = 300;
  localparam int STALL_STEP   = 3;

  task automatic test_stall();
    int          count;
    int          first_word;
    int          end_word;
    int          stalls;
    int          started;
    int          longest;
    int          bank;
    logic [31:0] data;

    // phase 1: random framer stalls on back-to-back symbols
    set_gaps(0, 0, 0, 0, 0, 0, 12, 160);
    start_case(0);
    count = 2 * symbols;
    extend_streams(count);
    wait_streams(count);
    report_stream_counts();
    if (fft_blocked == 0)
      fail("the framer stalls never held fft_ready low, so back-pressure was not exercised");
    check_idle_registers(status_case, "after the framer stalls");

    // phase 2: long framer stalls every few words of one symbol, with the
    // FFT sending in every cycle. The back end stops in every block in turn,
    // and a stopped back end leaves the banks idle, so each survivor read
    // must complete within its stall.
    set_gaps(0, 0, 0, 0, 0, 0, 0, 0);
    side_data_check = 1;
    first_word = rx_words_for(count);
    end_word   = rx_words_for(count + 1);
    extend_streams(count + 1);
    stalls  = 0;
    longest = 0;
    for (int word = first_word + STALL_STEP; word < end_word - 1; word += STALL_STEP) begin
      phase = $sformatf("stall phase 2, framer stall at receive word %0d", word - first_word);
      wait (rx_received >= word);
      rx_gap_left = STALL_CYCLES;
      stalls++;
      for (int i = 0; i < 4; i++) begin
        bank    = (stalls + i) % 4;
        started = int'(cycle);
        apb_read(surv_address(bank, random_range(test_random, 0, 23), random_range(test_random, 0, 1)), data);
        if (int'(cycle) - started > longest)
          longest = int'(cycle) - started;
        if (rx_gap_left == 0) begin
          fail($sformatf("a read of u_surv%0d during a framer stall of %0d cycles at receive word %0d completed only after the stall",
                         bank, STALL_CYCLES, word - first_word));
          break;
        end
      end
      wait (rx_gap_left == 0);
    end
    wait_streams(count + 1);
    side_data_check = 0;
    $display("measured: %0d framer stalls of %0d cycles, longest survivor read within them %0d core cycles",
             stalls, STALL_CYCLES, longest);
    check_idle_registers(status_case, "after the long framer stalls");
  endtask

  // ==========================================================================
  // Run: maximum-distance tones at full rate
  // ==========================================================================
  // The control port reads meanwhile, so that accesses wait out the 64
  // cycles and hold the datapath clients, first only those off the receive
  // path and then every memory and register.
  task automatic test_maxdist();
    int quiet_symbols;

    set_gaps(0, 0, 0, 0, 0, 0, 0, 0);
    quiet_symbols = 4 * symbols;
    start_case(quiet_symbols + 2 * symbols);

    // phase 1: no access can hold the receive path or stall its back end,
    // so fft_ready stays high from the first pair on
    phase = "maxdist phase 1, reads that hold no receive client";
    reader_set    = READ_NO_HOLD;
    reader_enable = 1;
    wait (fft_sent >= 1);
    fft_strict = 1;
    wait (fft_sent >= quiet_symbols * PAIRS);
    fft_strict = 0;
    stop_reader();
    $display("measured: %0d control-port reads of u_txmap, survivor banks and registers over %0d symbols, %0d FFT cycles blocked",
             reader_reads, quiet_symbols, strict_blocked);
    if (strict_blocked != 0)
      fail($sformatf("fft_ready was low in %0d cycles from cycle %0d with the framer ready and no access holding the receive path",
                     strict_blocked, strict_first));

    phase = "maxdist phase 2, reads of every memory and register";
    reader_set    = READ_ALL;
    reader_enable = 1;
    wait_streams(quiet_symbols + 2 * symbols);
    stop_reader();
    report_stream_counts();
    $display("measured: %0d control-port reads in both phases", reader_reads);
    check_idle_registers(status_case, "after the maximum-distance symbols");
  endtask

  // ==========================================================================
  // Run: random stalls while the control port reads every memory
  // ==========================================================================
  task automatic test_readback();
    int count;
    set_gaps(30, 6, 30, 6, 15, 4, 30, 8);
    start_case(0);
    count = 2 * symbols;
    extend_streams(count);
    reader_set       = READ_MEMORIES;
    reader_enable    = 1;
    phase = "readback, first receive symbol";
    wait (rx_symbols_done >= 1);
    side_data_check = 1;
    wait_streams(count);
    stop_reader();
    side_data_check = 0;
    report_stream_counts();
    $display("measured: %0d control-port reads, %0d of them of survivor side data", reader_reads,
             side_data_checked);
    check_idle_registers(status_case, "after the reads");
  endtask

  // ==========================================================================
  // Runs: resets
  // ==========================================================================
  realtime     reset_fall_time;
  realtime     reset_rise_time;
  bit          reset_risen;
  int          resets_strict;
  logic [15:0] caught_writes [$];

  // Sweep access kinds: write rxmap gains, read FEQ, read CONTROL, read txmap
  task automatic sweep_access(input int kind, output logic [15:0] address, output bit write,
                              output logic [31:0] wdata, output logic [31:0] rdata, output bit error,
                              output int waits, output bit aborted);
    int pair;
    pair  = random_range(test_random, 0, PAIRS - 1);
    write = 0;
    wdata = 0;
    case (kind % 4)
      0: begin
        address = rxmap_address(pair);
        write   = 1;
        wdata   = rxmap_model[pair] ^ {1'b0, 11'(next_random(test_random)), 5'h0, 11'(next_random(test_random)), 4'h0};
        if (wdata == rxmap_model[pair])
          wdata[4] = ~wdata[4];
      end
      1:       address = feq_address(pair, random_range(test_random, 0, 1));
      2:       address = ADDR_CONTROL;
      default: address = txmap_address(pair);
    endcase
    apb_access(address, write, wdata, rdata, error, waits, aborted);
  endtask

  // Move a reset edge 0.5 ns away from a core_clk edge that it would meet
  // within 0.2 ns, so that the edges counted from it are not a race.
  function automatic realtime clear_of_edges(input realtime moment);
    realtime half;
    realtime phase_in;
    half     = period_ns / 2.0;
    phase_in = moment - half * $floor(moment / half);
    if (phase_in < 0.2 || phase_in > half - 0.2)
      return moment + 0.5;
    return moment;
  endfunction

  // Pulse one or both resets for the minimum length, `offset` APB cycles
  // after a control-port access starts (negative: the access starts
  // -offset cycles after the fall), and check the outcomes.
  task automatic reset_during_access(input int which, input int offset, input int kind);
    realtime     base;
    realtime     start;
    realtime     fall;
    realtime     lead;
    realtime     setup;
    logic [15:0] address;
    bit          write;
    logic [31:0] wdata;
    logic [31:0] rdata;
    logic [31:0] previous_word;
    logic [31:0] read_word;
    bit          error;
    int          waits;
    bit          aborted;
    bit          core;
    bit          first_cycle;
    bit          use_id;
    bit          must_fail;
    bit          late_done;
    logic [31:0] late_data;
    bit          late_error;
    int          late_waits;
    bit          late_aborted;
    logic [1:0]  enables_after;
    int          fraction;
    string       note;

    core          = which != RESET_APB;
    master_apart  = which == RESET_APB && offset % 2 == 1;
    enables_after = core ? 2'b00 : 2'b11;
    first_cycle   = offset <= -10;
    use_id        = which == RESET_CORE && (offset == -2 || offset == -8);
    phase = $sformatf("%s, reset %0d cycles from the start of an access", test_name, offset);

    // the fall lands in the first APB cycle after `base`; for offsets -6 and
    // -7 it is placed so that the access starts 5.5 to 6.5 cycles after it
    fraction = random_range(test_random, 0, 19);
    if (offset == -6)
      fraction = random_range(test_random, 0, 9);
    if (offset == -7)
      fraction = random_range(test_random, 11, 19);

    wait_cycles(random_range(test_random, 150, 450));
    @(posedge apb_clk);
    base  = $realtime;
    fall  = clear_of_edges(base + (offset > 0 ? offset : 0) * APB_PERIOD + fraction);
    start = base + (offset < 0 ? -offset : 0) * APB_PERIOD - APB_PERIOD / 2.0;
    reset_risen = 0;
    late_done   = 0;
    address       = 0;
    write         = 0;
    previous_word = 0;
    setup         = 0;

    fork
      begin
        #(fall - $realtime);
        if (core) begin
          core_rst_n   = 0;
          sinks_ignore = 1;
        end
        if (which != RESET_CORE)
          apb_rst_n = 0;
        reset_fall_time = $realtime;
        #(RESET_LENGTH);
        core_rst_n      = 1;
        apb_rst_n       = 1;
        reset_rise_time = $realtime;
        if (core) begin
          restart_streams();
          control_model = 0;
          sinks_ignore  = 0;
        end
        reset_risen = 1;
      end
      begin
        if (first_cycle)
          wait (reset_risen);
        else if (start > $realtime)
          #(start - $realtime);
        if (use_id) begin
          address = ADDR_ID;
          apb_access(address, 0, 0, rdata, error, waits, aborted);
        end
        else
          sweep_access(kind, address, write, wdata, rdata, error, waits, aborted);
        setup = apb_setup_time;
        if (write)
          previous_word = rxmap_model[int'(address - BASE_RXMAP) / 4];
      end
      begin
        wait (reset_risen);
        if (!first_cycle) begin
          late_done = 1;
          apb_access(ADDR_CONTROL, 0, 0, late_data, late_error, late_waits, late_aborted);
        end
      end
    join

    master_apart = 0;

    // an access held while the core's reset copy stays set ends in pslverr
    lead      = setup - reset_fall_time;
    must_fail = which == RESET_CORE && !use_id && setup >= 0 && lead >= 5.5 * APB_PERIOD && lead <= 6.5 * APB_PERIOD;

    if (use_id) begin
      if (aborted || error || waits != 0 || rdata !== ID_VALUE)
        fail($sformatf("ID read during the core reset: data %08h, pslverr %b, %0d wait states, aborted %b",
                       rdata, error, waits, aborted));
    end
    else if (first_cycle) begin
      if (aborted || error)
        fail($sformatf("access to %04h in the first cycle after the reset: pslverr %b, aborted %b",
                       address, error, aborted));
      else if (!write && address == ADDR_CONTROL && rdata[1:0] !== enables_after)
        fail($sformatf("CONTROL reads %08h in the first cycle after the reset", rdata));
      else if (!write && address != ADDR_CONTROL)
        check_read(address, rdata);
    end
    else if (must_fail && (aborted || !error))
      fail($sformatf("access to %04h starting %0.1f ns into the core reset: pslverr %b, aborted %b", address,
                     lead, error, aborted));
    else if (!aborted && !error && !write && address != ADDR_CONTROL)
      check_read(address, rdata);
    else if (!aborted && !error && !write && rdata[1:0] !== 2'b11 && rdata[1:0] !== enables_after)
      fail($sformatf("CONTROL reads %08h around the reset", rdata));

    // the first access after the reset when the caught one had ended
    if (late_done) begin
      if (late_aborted || late_error)
        fail($sformatf("CONTROL read after the reset: pslverr %b, aborted %b", late_error, late_aborted));
      else if (late_data[1:0] !== enables_after)
        fail($sformatf("CONTROL reads %08h after the reset, expected enables %b", late_data, enables_after));
    end

    // a write caught by the reset either landed or had no effect
    if (write) begin
      apb_read_raw(address, read_word);
      if (!aborted && !error && read_word !== wdata)
        fail($sformatf("write to %04h completed normally but the word reads %08h, not %08h", address, read_word,
                       wdata));
      else if (must_fail && read_word !== previous_word)
        fail($sformatf("write to %04h answered with pslverr changed the word to %08h", address, read_word));
      else if (read_word !== wdata && read_word !== previous_word)
        fail($sformatf("write to %04h caught by the reset left %08h, neither %08h nor %08h", address, read_word,
                       previous_word, wdata));
      rxmap_model[int'(address - BASE_RXMAP) / 4] = read_word;
      caught_writes.push_back(address);
    end
    resets_strict += must_fail;
    note = "";
    if (which == RESET_APB && offset % 2 == 1)
      note = ", master outside the reset";
    if (setup >= 0)
      $display("measured: reset %0d: access to %04h from %0.0f ns after the fall, pslverr %b, aborted %b, %0d waits%0s",
               offset, address, lead, error, aborted, waits, note);
    else
      $display("measured: reset %0d: access to %04h cut off before its setup phase", offset, address);

    // core registers start again from zero and the memories survive
    if (core) begin
      apb_expect(ADDR_STATUS, 0, 32'h0000_030f, "STATUS after the core reset");
      apb_expect(ADDR_SYMBOLS, 0, 32'hffff_ffff, "SYMBOLS after the core reset");
      apb_expect(txmap_address(random_range(test_random, 0, PAIRS - 1)), 0, 0, "u_txmap after the core reset");
      apb_expect(feq_address(random_range(test_random, 0, PAIRS - 1), 1), 0, 0, "u_feq after the core reset");
      extend_streams(1 << 20);
      set_control(2'b11);
    end
    else
      apb_expect(ADDR_CONTROL, 32'h3, 32'h3, "CONTROL after the APB reset");
  endtask

  // Read whose data is returned without a check
  task automatic apb_read_raw(input logic [15:0] address, output logic [31:0] data);
    bit error;
    int waits;
    bit aborted;
    apb_access(address, 0, 0, data, error, waits, aborted);
    if (aborted || error)
      fail($sformatf("read of %04h after the reset: pslverr %b, aborted %b", address, error, aborted));
  endtask

  // With test_mode high the reset pins act directly, so the ports fall
  // quiet within one edge of the fall instead of five.
  task automatic reset_in_test_mode();
    logic [31:0] data;
    bit          error;
    int          waits;
    bit          aborted;
    realtime     fall;

    phase = "reset_both, resets in test mode";
    wait_cycles(random_range(test_random, 150, 450));
    test_mode = 1;
    wait_cycles(4);
    #(random_range(test_random, 1, 7));
    core_rst_n   = 0;
    apb_rst_n    = 0;
    sinks_ignore = 1;
    fall         = $realtime;
    @(posedge core_clk);
    @(negedge core_clk);
    if (fft_ready || frm_tx_ready || ifft_valid || frm_rx_valid)
      fail($sformatf("ports active one edge into a reset in test mode (fft_ready %b, frm_tx_ready %b, ifft_valid %b, frm_rx_valid %b)",
                     fft_ready, frm_tx_ready, ifft_valid, frm_rx_valid));
    #(fall + RESET_LENGTH - $realtime);
    core_rst_n = 1;
    apb_rst_n  = 1;
    restart_streams();
    control_model = 0;
    sinks_ignore  = 0;
    apb_access(ADDR_CONTROL, 0, 0, data, error, waits, aborted);
    if (aborted || error || data[1:0] !== 2'b00)
      fail($sformatf("CONTROL read in the first cycle after a reset in test mode: %08h, pslverr %b, aborted %b",
                     data, error, aborted));
    test_mode = 0;
    extend_streams(1 << 20);
    set_control(2'b11);
    $display("measured: reset of 200 ns in test mode, ports quiet one edge after the fall");
  endtask

  task automatic test_resets(input int which);
    int          longest;
    int          lowest;
    int          iterations;
    logic [15:0] address;
    bit          write;
    logic [31:0] wdata;
    logic [31:0] rdata;
    bit          error;
    int          waits;
    bit          aborted;
    int          stop_at;
    int          words;

    set_gaps(25, 4, 20, 4, 10, 3, 20, 6);
    start_case(0);
    extend_streams(1 << 20);
    wait_cycles(700);

    // length of the swept accesses under traffic
    longest = 0;
    for (int i = 0; i < 8; i++) begin
      sweep_access(i, address, write, wdata, rdata, error, waits, aborted);
      if (aborted || error)
        fail($sformatf("access to %04h under traffic: pslverr %b, aborted %b", address, error, aborted));
      else if (write)
        model_write(address, wdata);
      else
        check_read(address, rdata);
      if (waits + 2 > longest)
        longest = waits + 2;
    end
    $display("measured: longest control-port access under traffic %0d APB cycles", longest);

    lowest = which == RESET_CORE ? -11 : 0;
    iterations = 0;
    for (int offset = lowest; offset <= longest + 1; offset++) begin
      reset_during_access(which, offset, iterations);
      iterations++;
    end
    $display("measured: %0d resets of 200 ns, %0d with an access inside the reset that must fail, %0d outputs ignored around them",
             iterations, resets_strict, ignored_outputs);

    if (which == RESET_BOTH)
      reset_in_test_mode();

    // a write that had not landed when it was read back never lands later
    phase = $sformatf("%s, words written around the resets", test_name);
    foreach (caught_writes[i]) begin
      logic [31:0] data;
      apb_read(caught_writes[i], data);
    end

    // finish the symbols in flight and check the registers
    phase = $sformatf("%s, final symbols", test_name);
    stop_at = (fft_sent + (fft_offer ? 1 : 0) + PAIRS - 1) / PAIRS;
    words   = tx_sent + (tx_offer ? 1 : 0);
    if (tx_symbols_within(words) >= stop_at)
      stop_at = tx_symbols_within(words) + (tx_words_for(tx_symbols_within(words)) < words ? 1 : 0);
    stop_at++;
    extend_streams(stop_at);
    wait_streams(stop_at);
    if (which == RESET_APB)
      check_idle_registers(status_case, "after the APB resets");
    else
      check_idle_registers(status_case, "after the last reset");
  endtask

  // ==========================================================================
  // Run: bit loads 1 to 12 and invalid maps
  // ==========================================================================
  task automatic test_case_run(input int repeats);
    set_gaps(10, 3, 10, 3, 5, 2, 10, 3);
    start_case(0);
    extend_streams(repeats * symbols);
    wait_streams(repeats * symbols);
    report_stream_counts();
    check_idle_registers(status_case, {"after case ", case_name});
  endtask

  // ==========================================================================
  // Run: spare bits of the tone maps
  // ==========================================================================
  task automatic test_spare_bits();
    int tx_marked;
    int rx_marked;
    phase     = "spare_bits, spare bits of the case";
    tx_marked = 0;
    rx_marked = 0;
    for (int p = 0; p < PAIRS; p++) begin
      tx_marked += int'(txmap_vec[p][15]) + int'(txmap_vec[p][31]);
      rx_marked += int'(rxmap_vec[p][15]) + int'(rxmap_vec[p][31]);
    end
    $display("measured: spare bit set on %0d transmit-map and %0d receive-map tones", tx_marked, rx_marked);
    if (tx_marked == 0 || rx_marked == 0)
      fail($sformatf("case %s leaves the spare bits of a map clear", case_name));

    test_case_run(1);

    // both revisions store the spare bits and return them on a read
    phase = "spare_bits, map words read back";
    for (int p = 0; p < PAIRS; p++) begin
      if (txmap_vec[p][15] || txmap_vec[p][31])
        apb_expect(txmap_address(p), txmap_vec[p][31:0], 32'hffff_ffff, "u_txmap word with spare bits");
      if (rxmap_vec[p][15] || rxmap_vec[p][31])
        apb_expect(rxmap_address(p), rxmap_vec[p][31:0], 32'hffff_ffff, "u_rxmap word with spare bits");
    end
  endtask

  // ==========================================================================
  // Run: tone-map writes during traffic
  // ==========================================================================
  function automatic int gain_scale(input int point, input int gain);
    int value;
    value = (point * gain + 4) >>> 3;
    if (value > 2047)
      value = 2047;
    if (value < -2048)
      value = -2048;
    return value;
  endfunction

  // Find the odd coordinate that a 12-bit output came from; 0 if not unique
  function automatic int recover_point(input logic [11:0] out, input int gain);
    int found;
    int hits;
    found   = 0;
    hits = 0;
    for (int point = -63; point <= 63; point += 2)
      if (12'(gain_scale(point, gain)) == out) begin
        found = point;
        hits++;
      end
    return hits == 1 ? found : 0;
  endfunction

  // The IFFT pair of map word `pair` with new gains, from the old pair; bit 49 set if not derivable
  function automatic logic [49:0] regain_pair(input logic [48:0] old_pair, input logic [31:0] previous_word,
                                              input logic [31:0] new_word);
    logic [49:0] result;
    int          point;
    int          gain_old;
    int          gain_new;
    result = {1'b0, old_pair};
    for (int c = 0; c < 4; c++) begin
      gain_old = c < 2 ? int'(previous_word[14:4]) : int'(previous_word[30:20]);
      gain_new = c < 2 ? int'(new_word[14:4]) : int'(new_word[30:20]);
      point = recover_point(old_pair[12 * c +: 12], gain_old);
      if (point == 0)
        result[49] = 1;
      else
        result[12 * c +: 12] = 12'(gain_scale(point, gain_new));
    end
    return result;
  endfunction

  function automatic logic [31:0] new_gains(input logic [31:0] word);
    logic [31:0] result;
    result = word;
    result[14:4]  = word[14:4] + 11'd301;
    result[30:20] = word[30:20] + 11'd517;
    result[15]    = ~word[15];
    result[31]    = ~word[31];
    return result;
  endfunction

  function automatic int pick_pair(input int low, input int high, input int symbol);
    logic [49:0] regained;
    int          pair;
    for (int attempt = 0; attempt < 200; attempt++) begin
      pair = random_range(test_random, low, high);
      regained = regain_pair(ifft_vec[symbol * PAIRS + pair][48:0], txmap_vec[pair][31:0],
                             new_gains(txmap_vec[pair][31:0]));
      if (!regained[49] && regained[48:0] != ifft_vec[symbol * PAIRS + pair][48:0])
        return pair;
    end
    $fatal(1, "BENCH FAIL: no pair of case random between %0d and %0d has derivable gains", low, high);
    return 0;
  endfunction

  task automatic test_mapwrite();
    int          ahead;
    int          behind;
    logic [31:0] ahead_word;
    logic [31:0] behind_word;
    logic [31:0] rx_word;
    logic [49:0] regained;
    int          done_at;

    set_gaps(0, 0, 0, 0, 0, 0, 0, 0);
    if (symbols < 4)
      $fatal(1, "BENCH FAIL: case random needs at least 4 symbols, it has %0d", symbols);
    ahead  = pick_pair(400, 500, 1);
    behind = pick_pair(8, 40, 2);
    ahead_word  = new_gains(txmap_vec[ahead][31:0]);
    behind_word = new_gains(txmap_vec[behind][31:0]);
    rx_word = rxmap_vec[ahead][31:0];
    rx_word[14:4]  = rx_word[14:4] ^ 11'h5a5;
    rx_word[30:20] = rx_word[30:20] ^ 11'h2d2;

    load_memories(1, 1);
    restart_streams();
    status_allowed = status_case;

    // symbol 1 takes the new gains of the pair ahead, symbol 2 those of the
    // pair behind; both words are restored during symbol 2
    regained = regain_pair(ifft_vec[PAIRS + ahead][48:0], txmap_vec[ahead][31:0], ahead_word);
    ifft_override[PAIRS + ahead] = regained[48:0];
    regained = regain_pair(ifft_vec[2 * PAIRS + behind][48:0], txmap_vec[behind][31:0], behind_word);
    if (regained[49])
      $fatal(1, "BENCH FAIL: pair %0d of symbol 2 has no derivable gains", behind);
    ifft_override[2 * PAIRS + behind] = regained[48:0];
    $display("tone-map writes: pair %0d ahead, pair %0d behind", ahead, behind);

    extend_streams(symbols);
    set_control(2'b11);

    phase = "map writes during symbol 1";
    wait (ifft_received >= PAIRS + 64);
    apb_write(txmap_address(ahead), ahead_word);
    done_at = ifft_received;
    $display("measured: the u_txmap write completed at IFFT pair %0d of symbol 1", done_at - PAIRS);
    if (done_at >= PAIRS + ahead - 40)
      fail($sformatf("the write completed at pair %0d, too late for pair %0d to be determined", done_at - PAIRS,
                     ahead));
    apb_write(txmap_address(behind), behind_word);
    apb_write(rxmap_address(ahead), rx_word);

    phase = "map restores during symbol 2";
    wait (ifft_received >= 2 * PAIRS + 64);
    apb_write(txmap_address(ahead), txmap_vec[ahead][31:0]);
    done_at = ifft_received;
    if (done_at >= 2 * PAIRS + ahead - 40)
      fail($sformatf("the restore completed at pair %0d, too late for pair %0d to be determined",
                     done_at - 2 * PAIRS, ahead));
    apb_write(txmap_address(behind), txmap_vec[behind][31:0]);

    wait_streams(symbols);
    apb_expect(txmap_address(ahead), txmap_vec[ahead][31:0], 32'hffff_ffff, "restored u_txmap word");
    apb_expect(rxmap_address(ahead), rx_word, 32'hffff_ffff, "u_rxmap word with new gains");
    report_stream_counts();
    check_idle_registers(status_case, "after the map writes");
  endtask

  // ==========================================================================
  // Run: registers
  // ==========================================================================
  task automatic half_write_test(input logic [15:0] low_address, input int width, input string what);
    logic [31:0] upper_mask;
    logic [31:0] low_value;
    logic [31:0] high_value;
    upper_mask = width == 48 ? 32'h0000_ffff : 32'hffff_ffff;
    low_value  = next_random(test_random);
    high_value = next_random(test_random);
    apb_write(low_address, low_value);
    apb_write(low_address + 4, high_value);
    apb_expect(low_address, low_value, 32'hffff_ffff, {what, ", lower half"});
    apb_expect(low_address + 4, high_value & upper_mask, 32'hffff_ffff, {what, ", upper half"});
    low_value = ~low_value;
    apb_write(low_address, low_value);
    apb_expect(low_address + 4, high_value & upper_mask, 32'hffff_ffff, {what, ", upper half after a lower write"});
    high_value = next_random(test_random);
    apb_write(low_address + 4, high_value);
    apb_expect(low_address, low_value, 32'hffff_ffff, {what, ", lower half after an upper write"});
    apb_expect(low_address + 4, high_value & upper_mask, 32'hffff_ffff, {what, ", upper half after its write"});
  endtask

  task automatic test_registers();
    logic [31:0] data;
    bit          error;
    int          waits;
    bit          aborted;
    logic [15:0] unmapped [17] = '{16'h0010, 16'h0014, 16'h0100, 16'h0ffc, 16'h1800, 16'h1ffc, 16'h2800,
                                 16'h3000, 16'h3ffc, 16'h5000, 16'h5ffc, 16'h6800, 16'h7ffc, 16'h8800,
                                 16'h9000, 16'hc000, 16'hfffc};
    int          words [4] = '{0, 1, 255, 511};

    status_allowed = 0;
    control_model  = 0;

    // reset values and the ID
    phase = "registers, reset values";
    apb_access(ADDR_ID, 0, 0, data, error, waits, aborted);
    if (aborted || error || data !== ID_VALUE || waits != 0)
      fail($sformatf("ID read: data %08h, pslverr %b, %0d wait states", data, error, waits));
    apb_expect(ADDR_CONTROL, 0, 32'h0000_0003, "CONTROL after reset");
    apb_expect(ADDR_STATUS, 0, 32'h0000_030f, "STATUS after reset");
    apb_expect(ADDR_SYMBOLS, 0, 32'hffff_ffff, "SYMBOLS after reset");
    apb_access(ADDR_ID, 1, 32'hffff_ffff, data, error, waits, aborted);
    apb_expect(ADDR_ID, ID_VALUE, 32'hffff_ffff, "ID after a write");
    apb_access(ADDR_SYMBOLS, 1, 32'hffff_ffff, data, error, waits, aborted);
    apb_expect(ADDR_SYMBOLS, 0, 32'hffff_ffff, "SYMBOLS after a write");
    apb_access(ADDR_STATUS, 1, 32'hffff_ffff, data, error, waits, aborted);
    apb_expect(ADDR_STATUS, 0, 32'h0000_030f, "STATUS after writing ones");

    // every memory word reached at its own address
    phase = "registers, memory windows";
    foreach (words[i]) begin
      apb_write(txmap_address(words[i]), next_random(test_random));
      apb_write(rxmap_address(words[i]), next_random(test_random));
    end
    foreach (words[i]) begin
      apb_expect(txmap_address(words[i]), txmap_model[words[i]], 32'hffff_ffff, "u_txmap word");
      apb_expect(rxmap_address(words[i]), rxmap_model[words[i]], 32'hffff_ffff, "u_rxmap word");
    end
    half_write_test(feq_address(0, 0), 64, "u_feq word 0");
    half_write_test(feq_address(511, 0), 64, "u_feq word 511");
    half_write_test(feq_address(1, 0), 64, "u_feq word 1");
    half_write_test(delay_address(0, 0), 48, "u_delay word 0");
    half_write_test(delay_address(255, 0), 48, "u_delay word 255");
    for (int bank = 0; bank < 4; bank++) begin
      half_write_test(surv_address(bank, 0, 0), 64, $sformatf("u_surv%0d word 0", bank));
      half_write_test(surv_address(bank, 63, 0), 64, $sformatf("u_surv%0d word 63", bank));
    end

    // addresses outside the map
    phase = "registers, unmapped addresses";
    foreach (unmapped[i]) begin
      apb_access(unmapped[i], 1, 32'hffff_ffff, data, error, waits, aborted);
      if (aborted || !error)
        fail($sformatf("write to unmapped %04h: pslverr %b, aborted %b", unmapped[i], error, aborted));
      apb_access(unmapped[i], 0, 0, data, error, waits, aborted);
      if (aborted || !error)
        fail($sformatf("read of unmapped %04h: pslverr %b, aborted %b", unmapped[i], error, aborted));
    end
    apb_expect(txmap_address(0), txmap_model[0], 32'hffff_ffff, "u_txmap word 0 after unmapped writes");
    apb_expect(txmap_address(511), txmap_model[511], 32'hffff_ffff, "u_txmap word 511 after unmapped writes");
    apb_expect(rxmap_address(0), rxmap_model[0], 32'hffff_ffff, "u_rxmap word 0 after unmapped writes");
    apb_expect(rxmap_address(511), rxmap_model[511], 32'hffff_ffff, "u_rxmap word 511 after unmapped writes");
    apb_expect(feq_address(0, 0), feq_model[0][31:0], 32'hffff_ffff, "u_feq word 0 after unmapped writes");
    apb_expect(feq_address(511, 1), feq_model[511][63:32], 32'hffff_ffff, "u_feq word 511 after unmapped writes");
    apb_expect(delay_address(0, 0), delay_model[0][31:0], 32'hffff_ffff, "u_delay word 0 after unmapped writes");
    apb_expect(surv_address(0, 0, 0), surv_model[0][0][31:0], 32'hffff_ffff, "u_surv0 word 0 after unmapped writes");
    apb_expect(surv_address(3, 63, 1), surv_model[3][63][63:32], 32'hffff_ffff,
               "u_surv3 word 63 after unmapped writes");
    apb_expect(ADDR_CONTROL, 0, 32'h0000_0003, "CONTROL after unmapped writes");

    // symbol 0 with wrong last flags on both inputs
    phase = "registers, wrong last flags";
    set_gaps(0, 0, 0, 0, 0, 0, 0, 0);
    load_memories(1, 1);
    restart_streams();
    fft_last_high  = 100;
    fft_last_low   = PAIRS - 1;
    tx_last_moved  = tx_symbol_end[0] - 1;
    if (tx_last_moved < 1)
      $fatal(1, "BENCH FAIL: symbol 0 of case invalid has a single transmit word");
    status_allowed = status_case | 4'b1100;
    extend_streams(1);
    set_control(2'b01);
    apb_expect(ADDR_CONTROL, 32'h1, 32'h3, "CONTROL after writing 1");
    set_control(2'b10);
    apb_expect(ADDR_CONTROL, 32'h2, 32'h3, "CONTROL after writing 2");
    set_control(2'b11);
    apb_expect(ADDR_CONTROL, 32'h3, 32'h3, "CONTROL after writing 3");
    wait (fft_sent >= 150 && ifft_received >= 150);
    apb_read(ADDR_STATUS, data);
    if (fft_sent >= 480 || ifft_received >= 480)
      fail("the STATUS read during symbol 0 completed too late to judge the busy bits");
    else if (data[9:8] !== 2'b11)
      fail($sformatf("STATUS reads %08h during a symbol in both directions, busy bits should be set", data));
    wait_streams(1);
    check_idle_registers(status_case | 4'b1100, "after symbol 0 with wrong last flags");
    fft_last_high = -1;
    fft_last_low  = -1;
    tx_last_moved = -1;

    // write one to clear
    phase = "registers, STATUS write one to clear";
    data = {28'h0, status_case | 4'b1100};
    apb_write(ADDR_STATUS, 32'h0000_0000);
    apb_expect(ADDR_STATUS, data, 32'h0000_000f, "STATUS after writing 0");
    apb_write(ADDR_STATUS, 32'h0000_0300);
    apb_expect(ADDR_STATUS, data, 32'h0000_000f, "STATUS after writing the busy bits");
    for (int b = 0; b < 4; b++) begin
      apb_write(ADDR_STATUS, 32'(1) << b);
      data[b] = 0;
      apb_expect(ADDR_STATUS, data, 32'h0000_000f, $sformatf("STATUS after clearing bit %0d", b));
    end
    status_allowed = status_case;

    // enables take effect at symbol boundaries
    phase = "registers, enables cleared during symbol 1";
    extend_streams(3);
    wait (fft_sent >= PAIRS + 150 && ifft_received >= PAIRS + 150);
    set_control(2'b00);
    if (fft_sent >= PAIRS + 480 || ifft_received >= PAIRS + 480)
      fail("CONTROL was cleared too late in symbol 1 to judge the symbol boundary");
    wait_cycles(1500);
    if (fft_sent != 2 * PAIRS || ifft_received != 2 * PAIRS || rx_received != rx_words_for(2))
      fail($sformatf("with the enables cleared during symbol 1, %0d FFT pairs, %0d IFFT pairs and %0d receive words passed",
                     fft_sent, ifft_received, rx_received));
    check_idle_registers(status_case, "with the enables cleared");
    set_control(2'b11);
    wait_streams(3);
    check_idle_registers(status_case, "after symbol 2");
  endtask

  // ==========================================================================
  // Watchdog and main sequence
  // ==========================================================================
  // A run may name a second test with +then=NAME. The core is reset between
  // the two with every stream idle, and the memories are loaded again.
  task automatic restart_core();
    phase = "core reset between tests";
    wait_cycles(16);
    core_rst_n = 0;
    #(RESET_LENGTH);
    core_rst_n = 1;
    restart_streams();
    control_model = 0;
    wait_cycles(8);
  endtask

  function automatic string case_of(input string name);
    case (name)
      "workload", "maxdist", "loads", "invalid": return name;
      "registers":                               return "invalid";
      "spare_bits":                              return "erasure";
      default:                                   return "random";
    endcase
  endfunction

  task automatic run_test(input string name);
    test_name = name;
    load_case(case_of(name));
    case (name)
      "workload":    test_workload();
      "stop":        test_stop();
      "stall":       test_stall();
      "maxdist":     test_maxdist();
      "readback":    test_readback();
      "reset_core":  test_resets(RESET_CORE);
      "reset_apb":   test_resets(RESET_APB);
      "reset_both":  test_resets(RESET_BOTH);
      "loads":       test_case_run(2);
      "invalid":     test_case_run(2);
      "mapwrite":    test_mapwrite();
      "registers":   test_registers();
      "spare_bits":  test_spare_bits();
      default:       fail($sformatf("unknown run %s", name));
    endcase
  endtask

  initial begin
    wait (clocks_on);
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog after %0d us of simulated time", watchdog_us));
    $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.51;
    if (!$value$plusargs("watchdog_us=%d", watchdog_us))
      watchdog_us = 1500;
    if (!$value$plusargs("then=%s", then_name))
      then_name = "";
    if (then_name != "")
      watchdog_us = 2 * watchdog_us;
    phase = "reset";

    test_random = seeded(1);
    apb_random  = seeded(2);
    fft_random  = seeded(3);
    ifft_random = seeded(4);
    tx_random   = seeded(5);
    rx_random   = seeded(6);
    apb_phase   = random_range(test_random, 0, 1999) / 100.0;

    errors            = 0;
    cycle             = 0;
    apb_claimed       = 0;
    apb_idle_since    = -1.0;
    apb_accesses      = 0;
    reader_enable     = 0;
    reader_set        = READ_MEMORIES;
    reader_reads      = 0;
    maps_known        = 0;
    side_data_check   = 0;
    side_data_checked = 0;
    control_model     = 0;
    status_allowed    = 0;
    fft_gap_mode      = GAP_NONE;
    ifft_gap_mode     = GAP_NONE;
    tx_gap_mode       = GAP_NONE;
    rx_gap_mode       = GAP_NONE;
    fft_last_high     = -1;
    fft_last_low      = -1;
    tx_last_moved     = -1;
    fft_blocked       = 0;
    rx_stalled        = 0;
    sinks_ignore      = 0;
    fft_strict        = 0;
    strict_blocked    = 0;
    strict_first      = 0;
    resets_strict     = 0;
    ignored_outputs   = 0;
    fft_fire          = 0;
    ifft_fire         = 0;
    tx_fire           = 0;
    rx_fire           = 0;
    reset_low_edges   = 0;
    reset_high_edges  = 0;
    ifft_held         = 0;
    rx_held           = 0;
    symbols           = 1;
    pair_total        = PAIRS;
    tx_total          = 1;
    rx_total          = 1;
    foreach (fft_plan[k]) fft_plan[k] = 0;
    foreach (ifft_plan[k]) ifft_plan[k] = 0;
    restart_streams();

    scan_en     = 0;
    test_mode   = 0;
    scan_in     = 0;
    core_rst_n  = 0;
    apb_rst_n   = 0;
    apb_psel    = 0;
    apb_penable = 0;
    apb_pwrite  = 0;
    apb_paddr   = 0;
    apb_pwdata  = 0;
    drive_streams();
    $display("run %s%s, seed %0d, core_clk %0.3f ns, apb_clk 20 ns", test_name,
             then_name == "" ? "" : {" then ", then_name}, seed, period_ns);

    // power-up reset at the minimum length, released at random times
    // Outputs are not judged until the reset has acted: a netlist starts
    // from any state, and the core enters reset only five edges in.
    sinks_ignore = 1;
    clocks_on    = 1;
    #(RESET_LENGTH + random_range(test_random, 0, 40));
    core_rst_n = 1;
    #(random_range(test_random, 0, 40));
    apb_rst_n = 1;
    wait_cycles(8);
    sinks_ignore = 0;

    run_test(test_name);
    if (then_name != "") begin
      restart_core();
      run_test(then_name);
    end

    $display("measured: %0d core cycles, %0d control-port accesses", cycle, apb_accesses);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
