diff -ruN a/rtl/ceg_output_stage.sv b/rtl/ceg_output_stage.sv
--- a/rtl/ceg_output_stage.sv	2026-12-26 00:18:43.045967061 +0000
+++ b/rtl/ceg_output_stage.sv	2026-12-26 00:21:25.325092217 +0000
@@ -17,6 +17,7 @@
     // control register
     input  logic         ctrl_enable,
     input  logic         ctrl_rate_test,
+    input  logic         ctrl_pam4,
 
     // engine and generators
     output logic         engine_run,
@@ -66,11 +67,13 @@
     logic       line_sync_reg;
     logic [4:0] enable_history;
     logic [4:0] rate_history;
+    logic [4:0] pam4_history;
 
     always_ff @(posedge clk) begin
         line_sync_reg <= rst_n & line_sync;
         enable_history <= {enable_history[3:0], ctrl_enable};
         rate_history <= {rate_history[3:0], ctrl_rate_test};
+        pam4_history <= {pam4_history[3:0], ctrl_pam4};
     end
 
     // run state
@@ -80,6 +83,7 @@
     logic [1:0] flush_count;
     logic       injecting;
     logic       rate_mode;
+    logic       pam4_mode;
     logic       sending;
     logic [4:0] rate_position;
     logic [4:0] discard_left;
@@ -186,6 +190,7 @@
             flush_count <= '0;
             injecting <= 1'b0;
             rate_mode <= 1'b0;
+            pam4_mode <= 1'b0;
             sending <= 1'b0;
             rate_position <= '0;
             discard_left <= '0;
@@ -200,6 +205,7 @@
                 running <= 1'b1;
                 injecting <= 1'b0;
                 rate_mode <= rate_history[0];
+                pam4_mode <= pam4_history[0];
                 sending <= 1'b0;
                 rate_position <= '0;
                 discard_left <= '0;
@@ -208,6 +214,7 @@
             if (decide && !stop) begin
                 sending <= send;
                 rate_mode <= rate_next;
+                pam4_mode <= pam4_history[4];
                 if (begin_injection)
                     injecting <= 1'b1;
             end
@@ -274,6 +281,7 @@
     logic       beat_sent_c;
     logic       map_first_c;
     logic [2:0] offset_c;
+    logic       pam4_c;
 
     always_ff @(posedge clk) begin
         new_beat_b <= new_beat;
@@ -284,6 +292,7 @@
         beat_sent_c <= beat_sent_b;
         map_first_c <= map_first_b;
         offset_c <= offset_b;
+        pam4_c <= pam4_mode;
     end
 
     // gearbox
@@ -291,33 +300,58 @@
     // read last before it. A word at offset 0 lies in its own new beat.
     logic [31:0]      beat_flags;
     logic [31:0]      held_flags;
+    logic             held_pam4;
     logic [63:0]      window;
     logic [LANES-1:0] lane_errored;
+    logic [LANES-1:0] lane_held;
 
     assign beat_flags = fifo_read_flags & {32{beat_sent_c}};
     assign window = {beat_flags, offset_c == 3'd0 ? beat_flags : held_flags};
     assign lane_errored = window[{1'b0, offset_c, 2'b00} +: LANES];
 
     always_ff @(posedge clk) begin
-        if (new_beat_c)
+        if (new_beat_c) begin
             held_flags <= beat_flags;
+            held_pam4 <= pam4_c;
+        end
+    end
+
+    // In a word at a boundary, the lanes from the held beat belong to the
+    // codeword before, which keeps its own mode.
+    for (genvar lane = 0; lane < LANES; lane++) begin : g_held
+        assign lane_held[lane] = offset_c != 3'd0 && 6'(4 * offset_c) + 6'(lane) < 6'd32;
     end
 
     // symbol values
     // 1 + ((r * 1023) >> 12) equals r[11:2] + 1 when r <= 1024 * r[1:0] and
     // r[11:2] otherwise, so a compare and a 10-bit increment replace the
     // multiplier.
+    // pam4_mode is written with the boundary word in stage A, so it holds that
+    // word's mode in stage B and pam4_c holds it here, until the next boundary.
     logic [199:0] image;
 
     for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
         logic [11:0] draw;
         logic        round_up;
         logic [9:0]  value;
+        logic [9:0]  pam4_value;
+        logic        pam4;
 
         assign draw = value_state[12*lane +: 12];
         assign round_up = (draw[11:10] < draw[1:0]) || (draw[11:10] == draw[1:0] && draw[9:0] == 10'd0);
         assign value = draw[11:2] + 10'(round_up);
-        assign image[10*lane +: 10] = value & {10{lane_errored[lane]}};
+
+        // a group 11 keeps its high bit when r[0] is 1, its low bit otherwise
+        for (genvar group = 0; group < 5; group++) begin : g_group
+            logic both;
+
+            assign both = value[2*group] & value[2*group+1];
+            assign pam4_value[2*group] = value[2*group] & ~(both & draw[0]);
+            assign pam4_value[2*group+1] = value[2*group+1] & ~(both & ~draw[0]);
+        end
+
+        assign pam4 = lane_held[lane] ? held_pam4 : pam4_c;
+        assign image[10*lane +: 10] = (pam4 ? pam4_value : value) & {10{lane_errored[lane]}};
     end
 
     always_ff @(posedge clk) begin
diff -ruN a/rtl/ceg_regs.sv b/rtl/ceg_regs.sv
--- a/rtl/ceg_regs.sv	2026-12-26 00:18:43.041640326 +0000
+++ b/rtl/ceg_regs.sv	2026-12-26 00:18:53.438327878 +0000
@@ -36,6 +36,7 @@
     // control and seeds
     output logic         ctrl_enable,
     output logic         ctrl_rate_test,
+    output logic         ctrl_pam4,
     output logic [447:0] seeds,
 
     // alias tables
@@ -160,9 +161,11 @@
         if (!rst_n) begin
             ctrl_enable <= 1'b0;
             ctrl_rate_test <= 1'b0;
+            ctrl_pam4 <= 1'b0;
         end else if (ctrl_write) begin
             ctrl_enable <= request_data[0];
             ctrl_rate_test <= request_data[1];
+            ctrl_pam4 <= request_data[2];
         end
     end
 
@@ -260,7 +263,7 @@
     logic [31:0] word [WORDS];
     logic [31:0] read_word;
 
-    assign word[0] = {30'd0, ctrl_rate_test, ctrl_enable};
+    assign word[0] = {29'd0, ctrl_pam4, ctrl_rate_test, ctrl_enable};
     assign word[1] = {28'd0, status};
     assign word[2] = {25'd0, 3'(CODEWORDS_IN_FLIGHT), 2'd0, stream_id};
 
diff -ruN a/rtl/ceg_stream.sv b/rtl/ceg_stream.sv
--- a/rtl/ceg_stream.sv	2026-12-26 00:18:43.050190181 +0000
+++ b/rtl/ceg_stream.sv	2026-12-26 00:18:53.437178332 +0000
@@ -64,6 +64,7 @@
     logic         burst_dropped;
     logic         ctrl_enable;
     logic         ctrl_rate_test;
+    logic         ctrl_pam4;
     logic [447:0] seeds;
     logic         count_table_request;
     logic         length_table_request;
@@ -108,6 +109,7 @@
         .burst_dropped          (burst_dropped),
         .ctrl_enable            (ctrl_enable),
         .ctrl_rate_test         (ctrl_rate_test),
+        .ctrl_pam4              (ctrl_pam4),
         .seeds                  (seeds),
         .count_table_request    (count_table_request),
         .length_table_request   (length_table_request),
@@ -326,6 +328,7 @@
         .img_data            (img_data),
         .ctrl_enable         (ctrl_enable),
         .ctrl_rate_test      (ctrl_rate_test),
+        .ctrl_pam4           (ctrl_pam4),
         .engine_run          (engine_run),
         .engine_flush        (engine_flush),
         .run_start           (run_start),
