# ============================================================================
# rx_stalled.patch  RX_STALLED status flag, applied after tone_erasure.patch
# ============================================================================
--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -29,7 +29,7 @@
   input  logic        core_in_reset
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5443_4D02;
+  localparam logic [31:0] ID_VALUE = 32'h5443_4D03;
 
   logic        ack_sync;
   logic        core_reset_copy;
--- a/rtl/crediton_tcm.sv
+++ b/rtl/crediton_tcm.sv
@@ -399,7 +399,9 @@
     .tx_busy              (tx_busy),
     .rx_busy              (rx_busy),
     .tx_symbol_done       (tx_symbol_done),
-    .rx_symbol_done       (rx_symbol_done)
+    .rx_symbol_done       (rx_symbol_done),
+    .fft_valid            (fft_valid),
+    .fft_ready            (fft_ready)
   );
 
   // ==========================================================================
--- a/rtl/mem_arb.sv
+++ b/rtl/mem_arb.sv
@@ -139,7 +139,11 @@
   input  logic        tx_busy,
   input  logic        rx_busy,
   input  logic        tx_symbol_done,
-  input  logic        rx_symbol_done
+  input  logic        rx_symbol_done,
+
+  // FFT port
+  input  logic        fft_valid,
+  input  logic        fft_ready
 );
 
   // Target index: memories 0 to 7, then the registers
@@ -184,8 +188,8 @@
   logic        ack_data_clk;
   logic        tx_enable_q;
   logic        rx_enable_q;
-  logic [3:0]  status_q;
-  logic [3:0]  status_clear;
+  logic [4:0]  status_q;
+  logic [4:0]  status_clear;
   logic [15:0] tx_symbols_q;
   logic [15:0] rx_symbols_q;
   logic        delay_even_q;
@@ -365,7 +369,7 @@
       read_value = read_value | (captured[m] & {32{target_q[m]}});
     end
     read_value = read_value | ({30'h0, rx_enable_q, tx_enable_q} & {32{target_q[CONTROL]}});
-    read_value = read_value | ({22'h0, rx_busy, tx_busy, 4'h0, status_q} & {32{target_q[STATUS]}});
+    read_value = read_value | ({22'h0, rx_busy, tx_busy, 3'h0, status_q} & {32{target_q[STATUS]}});
     read_value = read_value | ({rx_symbols_q, tx_symbols_q} & {32{target_q[SYMBOLS]}});
   end
 
@@ -385,7 +389,7 @@
   // ==========================================================================
 
   // A status bit set in the cycle of its clearing write stays set.
-  assign status_clear = (register_grant & target_q[STATUS] & write_q) ? req_wdata[3:0] : 4'h0;
+  assign status_clear = (register_grant & target_q[STATUS] & write_q) ? req_wdata[4:0] : 5'h0;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -399,7 +403,8 @@
         rx_enable_q <= req_wdata[1];
       end
       status_q     <= (status_q & ~status_clear)
-                    | {rx_last_error_set, tx_last_error_set, rx_map_invalid_set, tx_map_invalid_set};
+                    | {fft_valid & ~fft_ready, rx_last_error_set, tx_last_error_set, rx_map_invalid_set,
+                       tx_map_invalid_set};
       delay_even_q <= ~delay_even_q;
     end
   end
