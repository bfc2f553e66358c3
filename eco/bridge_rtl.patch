--- a/rtl/pemba_ahb_slave.sv
+++ b/rtl/pemba_ahb_slave.sv
@@ -40,6 +40,16 @@
 
     state_t state;
 
+    // The fabric releases hresetn just after an hclk edge, as AHB-Lite does,
+    // so one register is enough and the slave runs from the next edge, the
+    // first at which the bus can present a transfer. A synchronizer here
+    // would hold the slave in reset for two more edges and drop that transfer.
+    logic fabric_rst_n;
+
+    always_ff @(posedge hclk) begin
+        fabric_rst_n <= hresetn;
+    end
+
     // core side levels
     logic ack_sync;
     logic busy_sync;
@@ -95,7 +105,7 @@
 
     // transfer sequence
     always_ff @(posedge hclk) begin
-        if (!hresetn) begin
+        if (!fabric_rst_n) begin
             state     <= IDLE;
             req       <= 1'b0;
             hreadyout <= 1'b1;
--- a/rtl/pemba_ceg.sv
+++ b/rtl/pemba_ceg.sv
@@ -39,9 +39,8 @@
     output logic [19:0]  scan_out
 );
 
-    // reset synchronizers
+    // core reset synchronizer
     logic core_rst_n;
-    logic fabric_rst_n;
 
     pemba_sync2 u_sync_core_reset (
         .clk (clk),
@@ -49,12 +48,6 @@
         .q   (core_rst_n)
     );
 
-    pemba_sync2 u_sync_fabric_reset (
-        .clk (hclk),
-        .d   (hresetn),
-        .q   (fabric_rst_n)
-    );
-
     // One reset register per partition, so that each can be placed next to its
     // partition. The keep attribute stops synthesis from merging the four.
     logic stream0_rst_n;
@@ -83,7 +76,7 @@
 
     pemba_ahb_slave u_ahb_slave (
         .hclk         (hclk),
-        .hresetn      (fabric_rst_n),
+        .hresetn      (hresetn),
         .hsel         (ahb_hsel),
         .haddr        (ahb_haddr[14:0]),
         .htrans1      (ahb_htrans[1]),
--- a/rtl/pemba_cfg_master.sv
+++ b/rtl/pemba_cfg_master.sv
@@ -127,7 +127,8 @@
     assign target_rdata = window[2] ? spine_rdata : rdata_q[32*window[1:0] +: 32];
     assign target_error = window[2] ? spine_error : error_q[window[1:0]];
 
-    // transfer sequence
+    // The answer stays out of the core reset, because the fabric side can
+    // still see ack high for two hclk edges after the reset and take it then.
     always_ff @(posedge clk) begin
         if (!rst_n) begin
             state        <= IDLE;
@@ -135,8 +136,6 @@
             busy         <= 1'b0;
             cfg_valid    <= '0;
             spine_valid  <= 1'b0;
-            answer_rdata <= '0;
-            answer_error <= 1'b0;
         end else begin
             cfg_valid   <= '0;
             spine_valid <= 1'b0;
