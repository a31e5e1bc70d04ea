# ============================================================================
# tb_rx_stalled.patch  Testbench of the metal revision, after tb_tone_erasure.patch
# ============================================================================
--- a/tb/crediton_tcm_tb.sv
+++ b/tb/crediton_tcm_tb.sv
@@ -30,7 +30,7 @@
   localparam logic [15:0] BASE_FEQ     = 16'h4000;
   localparam logic [15:0] BASE_DELAY   = 16'h6000;
   localparam logic [15:0] BASE_SURV    = 16'h8000;
-  localparam logic [31:0] ID_VALUE     = 32'h5443_4D02;
+  localparam logic [31:0] ID_VALUE     = 32'h5443_4D03;
 
   localparam int REGION_NONE     = 0;
   localparam int REGION_REGISTER = 1;
@@ -436,6 +436,12 @@
   int          reset_high_edges;
   bit          hold_check;
 
+  // RX_STALLED as the design must hold it, x after a clearing write that a
+  // stall overlapped
+  logic        stall_flag;
+  bit          stall_sampled;
+  realtime     stall_time;
+
   function automatic int next_gap(input int mode, input int percent, input int most, input int planned,
                                   inout logic [31:0] state);
     if (mode == GAP_PLAN)
@@ -570,6 +576,7 @@
       fft_blocked++;
       fft_waited++;
     end
+    stall_sampled = fft_valid && !fft_ready;
     if (fft_strict && fft_valid && !fft_ready) begin
       if (strict_blocked == 0)
         strict_first = int'(cycle);
@@ -620,6 +627,14 @@
       end
     end
 
+    // a stall is taken at this edge unless the core logic is in reset
+    if (test_mode ? !core_rst_n : (reset_low_edges >= 5 && reset_high_edges <= 3))
+      stall_flag = 0;
+    else if (stall_sampled) begin
+      stall_flag = 1;
+      stall_time = $realtime;
+    end
+
     if (fft_fire)
       fft_accepted();
     if (tx_fire)
@@ -861,6 +876,8 @@
       REGION_REGISTER:
         if (address == ADDR_CONTROL)
           control_model = data[1:0];
+        else if (address == ADDR_STATUS && data[4])
+          stall_flag = stall_time >= apb_setup_time ? 1'bx : 1'b0;
       REGION_TXMAP:
         txmap_model[offset / 4] = data;
       REGION_RXMAP:
@@ -912,8 +929,9 @@
             if (data[1:0] !== control_model)
               fail($sformatf("CONTROL reads %08h, expected enables %b", data, control_model));
           ADDR_STATUS:
-            if ((data[3:0] & ~status_allowed) != 0)
-              fail($sformatf("STATUS reads %08h, only bits %b of 3:0 may be set", data, status_allowed));
+            if ((data[4:0] & ~{stall_flag !== 1'b0, status_allowed}) != 0)
+              fail($sformatf("STATUS reads %08h, only bits %b of 4:0 may be set", data,
+                             {stall_flag !== 1'b0, status_allowed}));
           default: ;
         endcase
       REGION_TXMAP:
@@ -1063,13 +1081,17 @@
 
   // Check the core registers once both streams are idle. The busy bits are
   // judged only with the enables cleared, because an enabled path may open
-  // its next symbol before any of its data arrives.
+  // its next symbol before any of its data arrives. RX_STALLED is judged
+  // against the stall monitor.
   task automatic check_idle_registers(input logic [3:0] status_bits, input string what);
     logic [31:0] expected_symbols;
+    logic [31:0] status_mask;
     wait_cycles(64);
     expected_symbols = {16'(rx_symbols_done), 16'(tx_symbols_done)};
-    apb_expect(ADDR_STATUS, {28'h0, status_bits}, control_model == 0 ? 32'h0000_030f : 32'h0000_000f,
-               {what, ", STATUS"});
+    status_mask      = control_model == 0 ? 32'h0000_031f : 32'h0000_001f;
+    if (stall_flag === 1'bx)
+      status_mask[4] = 0;
+    apb_expect(ADDR_STATUS, {27'h0, stall_flag, status_bits}, status_mask, {what, ", STATUS"});
     apb_expect(ADDR_SYMBOLS, expected_symbols, 32'hffff_ffff, {what, ", SYMBOLS"});
   endtask
 
@@ -1674,7 +1696,7 @@
 
     // core registers start again from zero and the memories survive
     if (core) begin
-      apb_expect(ADDR_STATUS, 0, 32'h0000_030f, "STATUS after the core reset");
+      apb_expect(ADDR_STATUS, 0, 32'h0000_031f, "STATUS after the core reset");
       apb_expect(ADDR_SYMBOLS, 0, 32'hffff_ffff, "SYMBOLS after the core reset");
       apb_expect(txmap_address(random_range(test_random, 0, PAIRS - 1)), 0, 0, "u_txmap after the core reset");
       apb_expect(feq_address(random_range(test_random, 0, PAIRS - 1), 1), 0, 0, "u_feq after the core reset");
@@ -2020,14 +2042,14 @@
     if (aborted || error || data !== ID_VALUE || waits != 0)
       fail($sformatf("ID read: data %08h, pslverr %b, %0d wait states", data, error, waits));
     apb_expect(ADDR_CONTROL, 0, 32'h0000_0003, "CONTROL after reset");
-    apb_expect(ADDR_STATUS, 0, 32'h0000_030f, "STATUS after reset");
+    apb_expect(ADDR_STATUS, 0, 32'h0000_031f, "STATUS after reset");
     apb_expect(ADDR_SYMBOLS, 0, 32'hffff_ffff, "SYMBOLS after reset");
     apb_access(ADDR_ID, 1, 32'hffff_ffff, data, error, waits, aborted);
     apb_expect(ADDR_ID, ID_VALUE, 32'hffff_ffff, "ID after a write");
     apb_access(ADDR_SYMBOLS, 1, 32'hffff_ffff, data, error, waits, aborted);
     apb_expect(ADDR_SYMBOLS, 0, 32'hffff_ffff, "SYMBOLS after a write");
     apb_access(ADDR_STATUS, 1, 32'hffff_ffff, data, error, waits, aborted);
-    apb_expect(ADDR_STATUS, 0, 32'h0000_030f, "STATUS after writing ones");
+    apb_expect(ADDR_STATUS, 0, 32'h0000_031f, "STATUS after writing ones");
 
     // every memory word reached at its own address
     phase = "registers, memory windows";
@@ -2103,15 +2125,15 @@
 
     // write one to clear
     phase = "registers, STATUS write one to clear";
-    data = {28'h0, status_case | 4'b1100};
+    data = {27'h0, stall_flag, status_case | 4'b1100};
     apb_write(ADDR_STATUS, 32'h0000_0000);
-    apb_expect(ADDR_STATUS, data, 32'h0000_000f, "STATUS after writing 0");
+    apb_expect(ADDR_STATUS, data, 32'h0000_001f, "STATUS after writing 0");
     apb_write(ADDR_STATUS, 32'h0000_0300);
-    apb_expect(ADDR_STATUS, data, 32'h0000_000f, "STATUS after writing the busy bits");
-    for (int b = 0; b < 4; b++) begin
+    apb_expect(ADDR_STATUS, data, 32'h0000_001f, "STATUS after writing the busy bits");
+    for (int b = 0; b < 5; b++) begin
       apb_write(ADDR_STATUS, 32'(1) << b);
       data[b] = 0;
-      apb_expect(ADDR_STATUS, data, 32'h0000_000f, $sformatf("STATUS after clearing bit %0d", b));
+      apb_expect(ADDR_STATUS, data, 32'h0000_001f, $sformatf("STATUS after clearing bit %0d", b));
     end
     status_allowed = status_case;
 
@@ -2135,7 +2157,7 @@
   // ==========================================================================
   // Run: tone erasure
   // ==========================================================================
-  localparam string WRITES_FOLDER = "build/eco/tb/erasure_writes/";
+  localparam string WRITES_FOLDER = "build/metal/tb/erasure_writes/";
   localparam int    WRITES        = 6;
   localparam int    WRITE_AHEAD   = 0;
   localparam int    WRITE_BEHIND  = 1;
@@ -2502,6 +2524,177 @@
   endtask
 
   // ==========================================================================
+  // Run: RX_STALLED
+  // ==========================================================================
+  localparam int GRANT_SWEEP = 6;
+
+  // fft_valid high for `count` cycles from the next rising edge, all of
+  // which must meet fft_ready low
+  task automatic offer_blocked(input int count);
+    int blocked;
+    blocked = fft_blocked;
+    @(posedge core_clk);
+    fft_offer = 1;
+    repeat (count) @(posedge core_clk);
+    fft_offer = 0;
+    @(negedge core_clk);
+    if (fft_blocked - blocked != count)
+      fail($sformatf("%0d of %0d cycles of fft_valid met fft_ready low", fft_blocked - blocked, count));
+  endtask
+
+  task automatic expect_stalled(input bit value, input string what);
+    if (stall_flag !== value)
+      fail($sformatf("the stall monitor holds %b %s, the run expects %b", stall_flag, what, value));
+    apb_expect(ADDR_STATUS, {27'h0, value, 4'h0}, 32'h0000_0010, {"RX_STALLED ", what});
+  endtask
+
+  // A STATUS access with a stall of one cycle `offset` core_clk edges after
+  // the apb_clk edge that ends the first cycle of the access phase, where
+  // the request leaves for the core. The count is not defined when a
+  // core_clk edge lies within 0.1 ns of that edge, and `timed` is then 0.
+  task automatic access_with_stall(input bit write, input int offset, output logic [31:0] rdata,
+                                   output bit timed);
+    realtime since;
+    bit      error;
+    int      waits;
+    bit      aborted;
+    fork
+      apb_access(ADDR_STATUS, write, 32'h0000_0010, rdata, error, waits, aborted);
+      begin
+        wait (apb_psel && !apb_penable);
+        repeat (2) @(posedge apb_clk);
+        since = $realtime - period_ns / 2.0;
+        since = since - period_ns * $floor(since / period_ns);
+        timed = since > 0.1 && since < period_ns - 0.1;
+        repeat (offset - 1) @(posedge core_clk);
+        offer_blocked(1);
+      end
+    join
+    if (aborted || error)
+      fail($sformatf("STATUS %0s with a stall: pslverr %b, aborted %b", access_kind(write), error, aborted));
+  endtask
+
+  // A read samples STATUS in the cycle of its grant and a clearing write
+  // acts in the same cycle, so the last offset at which a read sees the
+  // stall must be followed by the first at which a write leaves it set.
+  task automatic stall_at_clearing_write();
+    logic [31:0] data;
+    bit          timed;
+    bit          outcome [2][GRANT_SWEEP];
+    int          last_seen;
+    int          first_kept;
+    bit          ordered;
+
+    for (int write = 0; write < 2; write++)
+      for (int offset = 1; offset <= GRANT_SWEEP; offset++) begin
+        timed = 0;
+        while (!timed) begin
+          if (write)
+            offer_blocked(1);
+          else
+            apb_write(ADDR_STATUS, 32'h0000_0010);
+          wait_cycles(8);
+          access_with_stall(write, offset, data, timed);
+          if (write)
+            apb_read_raw(ADDR_STATUS, data);
+        end
+        outcome[write][offset - 1] = data[4];
+      end
+    apb_write(ADDR_STATUS, 32'h0000_0010);
+
+    last_seen  = -1;
+    first_kept = GRANT_SWEEP;
+    ordered    = 1;
+    for (int k = 0; k < GRANT_SWEEP; k++) begin
+      if (outcome[0][k])
+        last_seen = k;
+      if (outcome[1][k] && first_kept == GRANT_SWEEP)
+        first_kept = k;
+    end
+    for (int k = 0; k < GRANT_SWEEP; k++)
+      ordered = ordered && outcome[0][k] == (k <= last_seen) && outcome[1][k] == (k >= first_kept);
+    $display("measured: STATUS reads see a stall at offsets 1 to %0d, clearing writes keep it from offset %0d",
+             last_seen + 1, first_kept + 1);
+    if (!ordered || last_seen < 0 || first_kept >= GRANT_SWEEP)
+      fail($sformatf("RX_STALLED over offsets 1 to %0d: reads %p, clearing writes %p", GRANT_SWEEP,
+                     outcome[0], outcome[1]));
+    else if (first_kept != last_seen + 1)
+      fail($sformatf("a clearing write keeps a stall from offset %0d, the cycle of its grant is offset %0d",
+                     first_kept + 1, last_seen + 2));
+  endtask
+
+  task automatic test_rx_stalled();
+    int blocked;
+
+    // The run starts from a core reset with both enables clear and the FFT
+    // source idle.
+    phase = "rx_stalled, reset value and ID";
+    status_allowed = status_case;
+    apb_expect(ADDR_ID, ID_VALUE, 32'hffff_ffff, "ID of the metal revision");
+    expect_stalled(0, "after the core reset");
+
+    phase = "rx_stalled, no stall";
+    set_gaps(0, 0, 0, 0, 0, 0, 0, 0);
+    load_memories(1, 1);
+    wait_cycles(100);
+    expect_stalled(0, "with fft_valid and fft_ready low");
+    set_control(2'b11);
+    wait_cycles(100);
+    expect_stalled(0, "with fft_valid low and fft_ready high");
+    blocked = fft_blocked;
+    extend_streams(symbols);
+    wait_streams(symbols);
+    if (fft_blocked != blocked)
+      fail($sformatf("fft_ready was low in %0d cycles of a case at full rate", fft_blocked - blocked));
+    expect_stalled(0, "after a case at full rate");
+
+    // set with RX_EN clear, cleared by a one in bit 4 only
+    phase = "rx_stalled, set and clear";
+    set_control(2'b00);
+    wait_cycles(8);
+    offer_blocked(1);
+    expect_stalled(1, "after a stall of one cycle");
+    apb_write(ADDR_STATUS, 32'h0000_0000);
+    expect_stalled(1, "after writing 0");
+    apb_write(ADDR_STATUS, 32'hffff_ffef);
+    expect_stalled(1, "after writing 1 to every other bit");
+    apb_write(ADDR_STATUS, 32'h0000_0010);
+    expect_stalled(0, "after writing 1 to bit 4");
+    offer_blocked(40);
+    expect_stalled(1, "after a stall of 40 cycles");
+    apb_write(ADDR_STATUS, 32'h0000_0010);
+    expect_stalled(0, "after clearing the stall of 40 cycles");
+
+    // framer back-pressure with RX_EN set
+    phase = "rx_stalled, framer stall";
+    set_control(2'b11);
+    blocked     = fft_blocked;
+    rx_gap_left = 1500;
+    extend_streams(symbols + 2);
+    wait_streams(symbols + 2);
+    $display("measured: a framer stall of 1500 cycles held fft_ready low for %0d cycles", fft_blocked - blocked);
+    if (fft_blocked == blocked)
+      fail("the framer stall never held fft_ready low");
+    expect_stalled(1, "after the framer stall");
+
+    phase = "rx_stalled, stall in the cycle of the clearing write";
+    set_control(2'b00);
+    wait_cycles(8);
+    stall_at_clearing_write();
+    expect_stalled(0, "after the sweep");
+
+    // fft_valid stays high through a core reset and falls at its release
+    phase = "rx_stalled, core reset";
+    offer_blocked(1);
+    expect_stalled(1, "before the core reset");
+    fft_offer = 1;
+    restart_core();
+    phase = "rx_stalled, core reset";
+    expect_stalled(0, "after a core reset with fft_valid high");
+    check_idle_registers(4'h0, "after the RX_STALLED run");
+  endtask
+
+  // ==========================================================================
   // Watchdog and main sequence
   // ==========================================================================
   // A run may name a second test with +then=NAME. The core is reset between
@@ -2544,6 +2737,7 @@
       "registers":   test_registers();
       "spare_bits":  test_spare_bits();
       "erasure":     test_erasure();
+      "rx_stalled":  test_rx_stalled();
       default:       fail($sformatf("unknown run %s", name));
     endcase
   endtask
@@ -2592,6 +2786,9 @@
     side_data_checked = 0;
     control_model     = 0;
     status_allowed    = 0;
+    stall_flag        = 0;
+    stall_sampled     = 0;
+    stall_time        = -1.0;
     fft_gap_mode      = GAP_NONE;
     ifft_gap_mode     = GAP_NONE;
     tx_gap_mode       = GAP_NONE;
