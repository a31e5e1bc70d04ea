# ============================================================================
# tone_erasure.patch  Tone erasure in the BMU, against the frozen RTL
# ============================================================================
--- a/rtl/rx_bmu.sv
+++ b/rtl/rx_bmu.sv
@@ -21,7 +21,7 @@
   output logic [8:0]                rxmap_dp_addr,
   output logic [31:0]               rxmap_dp_wdata,
   output logic [31:0]               rxmap_dp_wmask,
-  // Gains and spare bits of the map word are not read
+  // Gain fields of the map word are not read
   /* verilator lint_off UNUSEDSIGNAL */
   input  logic [31:0]               rxmap_rdata,
   /* verilator lint_on UNUSEDSIGNAL */
@@ -222,6 +222,14 @@
     end
   end
 
+  // Erasure flags of tones 2p and 2p+1. They have no reset, so that they add
+  // no loads to the reset tree, and each is loaded with its own pair before
+  // the pair's metrics read it.
+  logic [1:0] map_erase;
+
+  always_ff @(posedge map_clk)
+    map_erase <= {rxmap_rdata[31], rxmap_rdata[15]};
+
   // --------------------------------------------------------------------------
   // Delay-buffer write
   // --------------------------------------------------------------------------
@@ -318,6 +326,11 @@
     end
   end
 
+  logic [1:0] error_erase;
+
+  always_ff @(posedge error_clk)
+    error_erase <= map_erase;
+
   // --------------------------------------------------------------------------
   // 2D subset distances
   // --------------------------------------------------------------------------
@@ -364,10 +377,31 @@
     end
   end
 
+  logic [1:0] distance_erase;
+
+  always_ff @(posedge distance_clk)
+    distance_erase <= error_erase;
+
   // --------------------------------------------------------------------------
   // 4D subset metrics
   // --------------------------------------------------------------------------
 
+  // An erased tone enters the sums at zero, except in the cosets that a
+  // one-bit load leaves empty, which stay at the limit.
+  distance_t subset_distance [2][4];
+  logic      one_bit         [2];
+
+  assign one_bit[0] = distance_loads[3:0] == 4'd1;
+  assign one_bit[1] = distance_loads[7:4] == 4'd1;
+
+  for (genvar tn = 0; tn < 2; tn++) begin : g_erase
+    for (genvar c = 0; c < 4; c++) begin : g_coset
+      logic zero;
+      assign zero                   = distance_erase[tn] & ~((c >= 2) & one_bit[tn]);
+      assign subset_distance[tn][c] = zero ? '0 : coset_distance[tn][c];
+    end
+  end
+
   metric_t subset_metrics [8];
   logic    choices        [8];
 
@@ -382,8 +416,8 @@
     logic [W-2:0] swapped;
     logic [W-2:0] smaller;
 
-    assign direct            = {1'b0, coset_distance[0][A]} + {1'b0, coset_distance[1][B]};
-    assign swapped           = {1'b0, coset_distance[0][~A]} + {1'b0, coset_distance[1][~B]};
+    assign direct            = {1'b0, subset_distance[0][A]} + {1'b0, subset_distance[1][B]};
+    assign swapped           = {1'b0, subset_distance[0][~A]} + {1'b0, subset_distance[1][~B]};
     assign choices[k]        = swapped < direct;
     assign smaller           = choices[k] ? swapped : direct;
     assign subset_metrics[k] = (smaller > (W-1)'(LIMIT)) ? metric_t'(LIMIT) : metric_t'(smaller);
--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -29,7 +29,7 @@
   input  logic        core_in_reset
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5443_4D01;
+  localparam logic [31:0] ID_VALUE = 32'h5443_4D02;
 
   logic        ack_sync;
   logic        core_reset_copy;
