# ============================================================================
# tb_tone_erasure.patch  Testbench of the tone-erasure revision
# ============================================================================
--- a/tb/crediton_tcm_tb.sv
+++ b/tb/crediton_tcm_tb.sv
@@ -30,7 +30,7 @@
   localparam logic [15:0] BASE_FEQ     = 16'h4000;
   localparam logic [15:0] BASE_DELAY   = 16'h6000;
   localparam logic [15:0] BASE_SURV    = 16'h8000;
-  localparam logic [31:0] ID_VALUE     = 32'h5443_4D01;
+  localparam logic [31:0] ID_VALUE     = 32'h5443_4D02;
 
   localparam int REGION_NONE     = 0;
   localparam int REGION_REGISTER = 1;
@@ -215,7 +215,7 @@
 
   // The erasure case holds the receive words of both revisions. The base
   // revision ignores the spare bits, so it is judged on rx_words_base.hex.
-  localparam bit TONE_ERASURE = 0;
+  localparam bit TONE_ERASURE = 1;
 
   function automatic string receive_words_file(input string name);
     if (name == "erasure" && !TONE_ERASURE)
@@ -368,6 +368,8 @@
   int          fft_accept_cycle [MAX_PAIRS];
   int          fft_symbol_start [MAX_SYMBOLS];
   int          fft_blocked;
+  int          fft_waited;
+  int          fft_wait_cycles [MAX_PAIRS];
 
   // IFFT sink
   int          ifft_received;
@@ -400,6 +402,15 @@
   int          rx_symbols_done;
   int          rx_stalled;
 
+  // Receive words of symbols that a map write changes. A symbol whose write
+  // races the read of its pair may instead match the case's own words, but
+  // every word of it must match the same side.
+  logic [32:0] rx_override  [int];
+  logic [32:0] rx_alternate [int];
+  bit          race_old;
+  bit          race_new;
+  string       race_result [int];
+
   bit          sinks_ignore;
   int          ignored_outputs;
 
@@ -446,6 +457,8 @@
     if (fft_sent % PAIRS == 0 && fft_sent / PAIRS < MAX_SYMBOLS)
       fft_symbol_start[fft_sent / PAIRS] = int'(cycle);
     fft_accept_cycle[fft_sent % MAX_PAIRS] = int'(cycle);
+    fft_wait_cycles[fft_sent % MAX_PAIRS]  = fft_waited;
+    fft_waited = 0;
     fft_sent++;
     fft_offer = 0;
     fft_gap_left = fft_next_gap(fft_sent);
@@ -486,10 +499,12 @@
       ignored_outputs++;
       return;
     end
-    expected = rx_vec[index % rx_total][32:0];
-    if (rx_sample !== expected)
-      fail($sformatf("framer receive word %0d: got last %b data %08h, expected last %b data %08h",
-                     index, rx_sample[32], rx_sample[31:0], expected[32], expected[31:0]));
+    expected = rx_override.exists(index) ? rx_override[index] : rx_vec[index % rx_total][32:0];
+    if (rx_alternate.exists(index))
+      race_word(index, expected);
+    else if (rx_sample !== expected)
+      fail($sformatf("framer receive word %0d: got last %b data %08h, expected last %b data %08h%s",
+                     index, rx_sample[32], rx_sample[31:0], expected[32], expected[31:0], word_pairs(index)));
     rx_word_cycle[index % MAX_WORDS] = int'(cycle);
     if (rx_sample[32])
       rx_symbols_done++;
@@ -497,6 +512,52 @@
     rx_gap_left = next_gap(rx_gap_mode, rx_gap_percent, rx_gap_max, 0, rx_random);
   endfunction
 
+  function automatic void race_word(input int index, input logic [32:0] old_word);
+    bit either;
+    either   = race_old || race_new;
+    race_old = race_old && rx_sample === old_word;
+    race_new = race_new && rx_sample === rx_alternate[index];
+    if (either && !race_old && !race_new)
+      fail($sformatf("framer receive word %0d: got last %b data %08h, the old map word gives %08h and the new one %08h, and the symbol so far follows neither%s",
+                     index, rx_sample[32], rx_sample[31:0], old_word[31:0], rx_alternate[index][31:0],
+                     word_pairs(index)));
+    if (rx_sample[32]) begin
+      if (race_new)
+        race_result[rx_symbols_done] = "the new";
+      else if (race_old)
+        race_result[rx_symbols_done] = "the old";
+      else
+        race_result[rx_symbols_done] = "neither";
+      race_old = 1;
+      race_new = 1;
+    end
+  endfunction
+
+  function automatic string erased_tones(input int pair);
+    case ({rxmap_vec[pair][31], rxmap_vec[pair][15]})
+      2'b01:   return " (first erased)";
+      2'b10:   return " (second erased)";
+      2'b11:   return " (both erased)";
+      default: return "";
+    endcase
+  endfunction
+
+  // Pairs whose last data bit lies in a receive word, for failure messages
+  function automatic string word_pairs(input int index);
+    string text;
+    int    symbol;
+    text = "";
+    symbol = -1;
+    for (int k = 0; k < pair_total; k++)
+      if (int'(last_word_vec[k][15:0]) == index % rx_total) begin
+        text   = {text, $sformatf(" %0d%s", k % PAIRS, erased_tones(k % PAIRS))};
+        symbol = k / PAIRS;
+      end
+    if (symbol < 0)
+      return "";
+    return $sformatf("; last bits of case symbol %0d, pairs%s", symbol, text);
+  endfunction
+
   always @(negedge core_clk) begin
     fft_fire    = fft_valid && fft_ready;
     ifft_fire   = ifft_valid && ifft_ready;
@@ -505,8 +566,10 @@
     ifft_sample = {ifft_last, ifft_data};
     rx_sample   = {frm_rx_last, frm_rx_data};
 
-    if (fft_valid && !fft_ready)
+    if (fft_valid && !fft_ready) begin
       fft_blocked++;
+      fft_waited++;
+    end
     if (fft_strict && fft_valid && !fft_ready) begin
       if (strict_blocked == 0)
         strict_first = int'(cycle);
@@ -609,6 +672,7 @@
   // Restart every stream at the first symbol of the case
   function automatic void restart_streams();
     fft_sent        = 0;
+    fft_waited      = 0;
     fft_limit       = 0;
     fft_offer       = 0;
     fft_gap_left    = 0;
@@ -1020,6 +1084,10 @@
   // the receive path
   localparam int NO_HOLD_TARGETS [9] = '{0, 4, 5, 6, 7, 8, 9, 10, 11};
 
+  // u_rxmap in half the reads, then u_feq and the survivor banks
+  localparam int READ_ERASURE        = 3;
+  localparam int ERASURE_TARGETS [8] = '{1, 4, 1, 5, 1, 6, 2, 7};
+
   bit reader_enable = 0;
   bit reader_active = 0;
   int reader_set;
@@ -1029,6 +1097,7 @@
     case (reader_set)
       READ_MEMORIES: return count % 8;
       READ_ALL:      return count % 12;
+      READ_ERASURE:  return ERASURE_TARGETS[count % 8];
       default:       return NO_HOLD_TARGETS[count % 9];
     endcase
   endfunction
@@ -2064,6 +2133,375 @@
   endtask
 
   // ==========================================================================
+  // Run: tone erasure
+  // ==========================================================================
+  localparam string WRITES_FOLDER = "build/eco/tb/erasure_writes/";
+  localparam int    WRITES        = 6;
+  localparam int    WRITE_AHEAD   = 0;
+  localparam int    WRITE_BEHIND  = 1;
+  localparam int    RACE_BEFORE   = 2;
+  localparam int    RACE_AFTER    = 3;
+
+  logic [79:0] writes_vec  [WRITES];
+  logic [79:0] variant_vec [MAX_WORDS];
+  string       phase_name;
+  int          phase_errors;
+
+  function automatic bit pair_erased(input int pair);
+    return rxmap_vec[pair][15] || rxmap_vec[pair][31];
+  endfunction
+
+  task automatic begin_phase(input string name);
+    phase        = name;
+    phase_name   = name;
+    phase_errors = errors;
+  endtask
+
+  task automatic end_phase();
+    $display("measured: %s: %0d errors", phase_name, errors - phase_errors);
+  endtask
+
+  // Every row of the table of pairs with erased tones occurs in the case
+  task automatic erasure_census();
+    string      names [8] = '{"first tone, x >= 2", "second tone, y >= 2", "first tone, x = 1",
+                              "second tone, y = 1", "both, x >= 2 and y >= 2", "both, x = 1 and y >= 2",
+                              "both, x >= 2 and y = 1", "both, x = y = 1"};
+    int         rows [8];
+    logic [7:0] loads;
+    bit         first;
+    bit         second;
+    bit         one_x;
+    bit         one_y;
+    int         run;
+    int         longest;
+
+    phase = "erasure, erased tones of the case";
+    foreach (rows[i]) rows[i] = 0;
+    run     = 0;
+    longest = 0;
+    for (int p = 0; p < PAIRS; p++) begin
+      first  = rxmap_vec[p][15];
+      second = rxmap_vec[p][31];
+      loads  = effective_loads(rxmap_vec[p][31:0], p);
+      one_x  = loads[3:0] == 1;
+      one_y  = loads[7:4] == 1;
+      if (first && !second)
+        rows[one_x ? 2 : 0]++;
+      if (second && !first)
+        rows[one_y ? 3 : 1]++;
+      if (first && second)
+        rows[4 + int'(one_x) + 2 * int'(one_y)]++;
+      run = pair_erased(p) ? run + 1 : 0;
+      if (run > longest)
+        longest = run;
+    end
+    foreach (rows[i]) begin
+      $display("measured: pairs with erased tones, %s: %0d", names[i], rows[i]);
+      if (rows[i] == 0)
+        fail($sformatf("case %s has no pair with erased tones of the kind %s", case_name, names[i]));
+    end
+    $display("measured: longest run of pairs with erased tones %0d", longest);
+    if (longest < 2)
+      fail($sformatf("case %s erases no two neighbouring pairs", case_name));
+    if (!pair_erased(PAIRS - 2) || !pair_erased(PAIRS - 1) || !pair_erased(0))
+      fail($sformatf("case %s does not erase pairs 510, 511 and 0 around the symbol boundary", case_name));
+  endtask
+
+  // Bin of one equalized axis, from the FEQ and the axis slicer
+  function automatic logic [5:0] axis_bin(input longint product);
+    longint z;
+    longint k;
+    z = (product + (64'sd1 <<< 15)) >>> 16;
+    if (z > 2047)
+      z = 2047;
+    if (z < -2048)
+      z = -2048;
+    k = (z + 16) >>> 5;
+    if (k > 31)
+      k = 31;
+    if (k < -32)
+      k = -32;
+    return 6'(k);
+  endfunction
+
+  function automatic logic [23:0] pair_bins(input logic [55:0] tones, input logic [63:0] coefficients);
+    logic [23:0] word;
+    longint      yr;
+    longint      yi;
+    longint      cr;
+    longint      ci;
+    for (int t = 0; t < 2; t++) begin
+      yr = longint'($signed(tones[28 * t +: 14]));
+      yi = longint'($signed(tones[28 * t + 14 +: 14]));
+      cr = longint'($signed(coefficients[32 * t +: 16]));
+      ci = longint'($signed(coefficients[32 * t + 16 +: 16]));
+      word[12 * t +: 6]     = axis_bin(yr * cr - yi * ci);
+      word[12 * t + 6 +: 6] = axis_bin(yr * ci + yi * cr);
+    end
+    return word;
+  endfunction
+
+  // With the streams stopped, the delay buffer holds the bins of the last
+  // symbol, which erasure leaves as they are in the base revision
+  task automatic check_delay_bins(input int symbol);
+    logic [47:0] expected;
+    logic [31:0] low;
+    logic [31:0] high;
+    int          first;
+    int          wrong;
+
+    begin_phase("erasure phase 2, delay-buffer bins");
+    wrong = 0;
+    for (int m = 0; m < 256; m++) begin
+      first    = symbol * PAIRS + 2 * m;
+      expected = {pair_bins(fft_vec[first + 1][55:0], feq_vec[2 * m + 1][63:0]),
+                  pair_bins(fft_vec[first][55:0], feq_vec[2 * m][63:0])};
+      apb_read(delay_address(m, 0), low);
+      apb_read(delay_address(m, 1), high);
+      if ({high[15:0], low} !== expected) begin
+        wrong++;
+        fail($sformatf("u_delay word %0d reads %012h, the bins of pairs %0d and %0d of case symbol %0d are %012h",
+                       m, {high[15:0], low}, 2 * m, 2 * m + 1, symbol, expected));
+      end
+    end
+    $display("measured: %0d of 256 delay-buffer words differ from the bins of case symbol %0d", wrong, symbol);
+    end_phase();
+  endtask
+
+  task automatic load_writes();
+    int total;
+    int words;
+    int symbol;
+
+    foreach (writes_vec[i]) writes_vec[i] = '1;
+    foreach (variant_vec[i]) variant_vec[i] = '1;
+    $readmemh({WRITES_FOLDER, "writes.hex"}, writes_vec);
+    $readmemh({WRITES_FOLDER, "variant_words.hex"}, variant_vec);
+
+    total = 0;
+    foreach (writes_vec[i]) begin
+      symbol = int'(writes_vec[i][55:48]);
+      if (!entry_fits(writes_vec[i], 64) || writes_vec[i][63:56] > RACE_AFTER || symbol >= symbols ||
+          writes_vec[i][47:32] >= PAIRS - 2)
+        $fatal(1, "BENCH FAIL: entry %0d of %swrites.hex is missing or out of range", i, WRITES_FOLDER);
+      words = rx_words_for(symbol + 1) - rx_words_for(symbol);
+      for (int w = 0; w < words; w++)
+        if (!entry_fits(variant_vec[total + w], 33) || variant_vec[total + w][32] != (w == words - 1))
+          $fatal(1, "BENCH FAIL: %svariant_words.hex does not hold %0d words for write %0d", WRITES_FOLDER,
+                 words, i);
+      total += words;
+    end
+    if (entry_fits(variant_vec[total], 33))
+      $fatal(1, "BENCH FAIL: %svariant_words.hex holds more than %0d words", WRITES_FOLDER, total);
+  endtask
+
+  // Gaps before and after the erased pairs, of 1 to 8 cycles, let each flag
+  // sit in every BMU stage while its stage holds. Framer stalls drop
+  // fft_ready, and control-port reads take the u_rxmap cycles of the gaps.
+  task automatic erasure_stalls(input int first, input int count);
+    int marked;
+    int idle;
+    int after_idle;
+    int after_wait;
+    int waited;
+    int reads;
+
+    begin_phase("erasure phase 3, FFT gaps, framer stalls and map reads");
+    for (int k = first * PAIRS; k < (first + count) * PAIRS; k++)
+      fft_plan[k % MAX_PAIRS] = random_range(test_random, 0, 99) < 5 ? random_range(test_random, 1, 4) : 0;
+    marked = 0;
+    for (int k = first * PAIRS; k < (first + count) * PAIRS - 1; k++)
+      if (pair_erased(k % PAIRS)) begin
+        fft_plan[(k + 1) % MAX_PAIRS] = 1 + marked % 8;
+        if (marked % 3 == 0)
+          fft_plan[k % MAX_PAIRS] = 1 + marked % 5;
+        marked++;
+      end
+
+    set_gaps(0, 0, 20, 4, 10, 3, 12, 160);
+    fft_gap_mode    = GAP_PLAN;
+    reads           = reader_reads;
+    reader_set      = READ_ERASURE;
+    reader_enable   = 1;
+    side_data_check = 1;
+    extend_streams(first + count);
+    wait_streams(first + count);
+    stop_reader();
+    side_data_check = 0;
+
+    after_idle = 0;
+    after_wait = 0;
+    waited     = 0;
+    for (int k = first * PAIRS; k < (first + count) * PAIRS - 1; k++)
+      if (pair_erased(k % PAIRS)) begin
+        idle = fft_accept_cycle[(k + 1) % MAX_PAIRS] - fft_accept_cycle[k % MAX_PAIRS] - 1;
+        after_idle += int'(idle > 0);
+        after_wait += int'(fft_wait_cycles[(k + 1) % MAX_PAIRS] > 0);
+        waited     += int'(fft_wait_cycles[k % MAX_PAIRS] > 0);
+      end
+    $display("measured: %0d pairs with erased tones: %0d followed by idle FFT cycles, %0d followed by fft_ready low, %0d held with fft_ready low",
+             marked, after_idle, after_wait, waited);
+    $display("measured: %0d control-port reads, %0d of them of survivor side data", reader_reads - reads,
+             side_data_checked);
+    if (after_idle == 0 || after_wait == 0 || waited == 0)
+      fail("the pairs with erased tones did not meet every kind of stall, each count above must be non-zero");
+    check_idle_registers(status_case, "after erasure phase 3");
+    end_phase();
+  endtask
+
+  // The flag registers have no reset. A core reset with a run of erased
+  // pairs in the BMU must leave nothing behind for the pairs after it.
+  task automatic erasure_reset();
+    int target;
+    begin_phase("erasure phase 4, core reset with erased pairs in the BMU");
+    set_gaps(0, 0, 0, 0, 0, 0, 0, 0);
+    target = fft_sent + 203;
+    extend_streams(fft_sent / PAIRS + 1);
+    wait (fft_sent >= target);
+    #(random_range(test_random, 1, 7));
+    core_rst_n   = 0;
+    sinks_ignore = 1;
+    #(RESET_LENGTH);
+    core_rst_n = 1;
+    restart_streams();
+    control_model = 0;
+    sinks_ignore  = 0;
+    extend_streams(symbols);
+    set_control(2'b11);
+    wait_streams(symbols);
+    check_idle_registers(status_case, "after erasure phase 4");
+    end_phase();
+  endtask
+
+  task automatic expect_completion(input int limit, input string what);
+    if (fft_sent >= limit)
+      fail($sformatf("%s completed at FFT pair %0d, not before pair %0d", what, fft_sent, limit));
+  endtask
+
+  // Receive-map writes ahead of the read of their pair, behind it, and
+  // racing it in an FFT gap just before or just after the read. Each word is
+  // restored after the symbol that it changes.
+  task automatic erasure_writes();
+    int          symbol_of [WRITES];
+    int          kind;
+    int          pair;
+    int          symbol;
+    int          first;
+    int          words;
+    int          offset;
+    int          next;
+    int          last;
+    logic [31:0] word;
+    logic [31:0] old_word;
+    string       side;
+
+    begin_phase("erasure phase 5, receive-map writes");
+    set_gaps(0, 0, 0, 0, 0, 0, 0, 0);
+    fft_gap_mode = GAP_PLAN;
+    foreach (fft_plan[k]) fft_plan[k] = 0;
+    rx_override.delete();
+    rx_alternate.delete();
+    race_result.delete();
+    race_old = 1;
+    race_new = 1;
+
+    // stream symbol of each write and the words it must give
+    next   = fft_sent / PAIRS;
+    offset = 0;
+    for (int i = 0; i < WRITES; i++) begin
+      kind   = int'(writes_vec[i][63:56]);
+      symbol = int'(writes_vec[i][55:48]);
+      symbol_of[i] = next + (kind == WRITE_BEHIND ? 1 : 0);
+      while (symbol_of[i] % symbols != symbol)
+        symbol_of[i]++;
+      next  = symbol_of[i] + 1;
+      first = rx_words_for(symbol_of[i]);
+      words = rx_words_for(symbol_of[i] + 1) - first;
+      for (int w = 0; w < words; w++)
+        if (kind >= RACE_BEFORE)
+          rx_alternate[first + w] = variant_vec[offset + w][32:0];
+        else
+          rx_override[first + w] = variant_vec[offset + w][32:0];
+      offset += words;
+    end
+    last = next + 1;
+    extend_streams(last);
+
+    for (int i = 0; i < WRITES; i++) begin
+      kind     = int'(writes_vec[i][63:56]);
+      pair     = int'(writes_vec[i][47:32]);
+      word     = writes_vec[i][31:0];
+      old_word = rxmap_vec[pair][31:0];
+      first    = symbol_of[i] * PAIRS;
+      phase = $sformatf("erasure phase 5, write %0d to u_rxmap word %0d for stream symbol %0d", i, pair,
+                        symbol_of[i]);
+      case (kind)
+        WRITE_AHEAD: begin
+          wait (fft_sent >= first + 64);
+          apb_write(rxmap_address(pair), word);
+          expect_completion(first + pair - 40, "the write ahead of its pair");
+        end
+        WRITE_BEHIND: begin
+          wait (fft_sent >= first - PAIRS + pair + 16);
+          apb_write(rxmap_address(pair), word);
+          expect_completion(first + pair - 20, "the write behind its pair");
+        end
+        default: begin
+          if (fft_sent > first + pair - 30)
+            fail($sformatf("write %0d starts at pair %0d, too late to race pair %0d", i, fft_sent - first, pair));
+          fft_plan[(first + pair + kind - RACE_BEFORE) % MAX_PAIRS] = 1;
+          wait (fft_sent >= first + pair - 30);
+          apb_write(rxmap_address(pair), word);
+          side = kind == RACE_BEFORE ? "before" : "after";
+          $display("measured: write %0d racing pair %0d of stream symbol %0d with a gap %s its read completed at pair %0d",
+                   i, pair, symbol_of[i], side, fft_sent - first);
+          if (fft_sent < first + pair || fft_sent > first + pair + 32)
+            fail($sformatf("write %0d did not meet the read of pair %0d: it completed at pair %0d", i, pair,
+                           fft_sent - first));
+          fft_plan[(first + pair + kind - RACE_BEFORE) % MAX_PAIRS] = 0;
+        end
+      endcase
+
+      // restore once the pair of the changed symbol has been read
+      wait (fft_sent >= first + pair + 16);
+      apb_write(rxmap_address(pair), old_word);
+      expect_completion(first + PAIRS + pair - 20, "the restoring write");
+    end
+
+    wait_streams(last);
+    for (int i = 0; i < WRITES; i++)
+      if (writes_vec[i][63:56] >= RACE_BEFORE) begin
+        if (!race_result.exists(symbol_of[i]))
+          fail($sformatf("stream symbol %0d of write %0d never completed", symbol_of[i], i));
+        else
+          $display("measured: stream symbol %0d decoded with %s word of pair %0d", symbol_of[i],
+                   race_result[symbol_of[i]], writes_vec[i][47:32]);
+      end
+    for (int i = 0; i < WRITES; i++)
+      apb_expect(rxmap_address(int'(writes_vec[i][47:32])), rxmap_vec[writes_vec[i][47:32]][31:0],
+                 32'hffff_ffff, "restored u_rxmap word");
+    check_idle_registers(status_case, "after erasure phase 5");
+    end_phase();
+  endtask
+
+  task automatic test_erasure();
+    erasure_census();
+    load_writes();
+
+    begin_phase("erasure phase 1, full rate across symbol boundaries");
+    set_gaps(0, 0, 0, 0, 0, 0, 0, 0);
+    start_case(2 * symbols);
+    wait_streams(2 * symbols);
+    check_idle_registers(status_case, "after erasure phase 1");
+    end_phase();
+    check_delay_bins((2 * symbols - 1) % symbols);
+
+    erasure_stalls(2 * symbols, 2 * symbols);
+    erasure_reset();
+    erasure_writes();
+  endtask
+
+  // ==========================================================================
   // Watchdog and main sequence
   // ==========================================================================
   // A run may name a second test with +then=NAME. The core is reset between
@@ -2083,7 +2521,7 @@
     case (name)
       "workload", "maxdist", "loads", "invalid": return name;
       "registers":                               return "invalid";
-      "spare_bits":                              return "erasure";
+      "spare_bits", "erasure":                   return "erasure";
       default:                                   return "random";
     endcase
   endfunction
@@ -2105,6 +2543,7 @@
       "mapwrite":    test_mapwrite();
       "registers":   test_registers();
       "spare_bits":  test_spare_bits();
+      "erasure":     test_erasure();
       default:       fail($sformatf("unknown run %s", name));
     endcase
   endtask
