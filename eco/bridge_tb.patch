diff -ruN a/tb/pemba_ceg_tb.sv b/tb/pemba_ceg_tb.sv
--- a/tb/pemba_ceg_tb.sv	2026-12-27 13:45:38.793779336 +0000
+++ b/tb/pemba_ceg_tb.sv	2026-12-27 13:46:32.727443333 +0000
@@ -2553,6 +2553,7 @@
     endclass
 
     `include "pemba_ceg_tb_pam4.svh"
+    `include "pemba_ceg_tb_bridge.svh"
 
     bench_sequences sequences;
 
@@ -2577,9 +2578,18 @@
             "dense": sequences.test_dense();
             "zero_seed": sequences.test_zero_seed();
             "registers": sequences.test_registers();
-            "core_reset": sequences.test_core_reset();
-            "fabric_reset": sequences.test_fabric_reset();
-            "both_resets": sequences.test_both_resets();
+            "core_reset": begin
+                sequences.test_core_reset();
+                bridge_test.test_answer_sweep();
+            end
+            "fabric_reset": begin
+                sequences.test_fabric_reset();
+                bridge_test.test_release(1'b0);
+            end
+            "both_resets": begin
+                sequences.test_both_resets();
+                bridge_test.test_release(1'b1);
+            end
             "sync": sequences.test_sync();
             "rate_switch": sequences.test_rate_switch();
             "edges": sequences.test_edges();
diff -ruN a/tb/pemba_ceg_tb_bridge.svh b/tb/pemba_ceg_tb_bridge.svh
--- a/tb/pemba_ceg_tb_bridge.svh	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/pemba_ceg_tb_bridge.svh	2026-12-27 14:01:01.811044030 +0000
@@ -0,0 +1,166 @@
+// Configuration bridge at the end of the fabric reset and across a core reset
+
+    localparam int SPINE_UNUSED = 'h005;
+
+    // The core reset of the sweep falls at steps of a quarter of a clk period
+    // after the hclk edge that samples the address phase, until at least two
+    // hclk cycles after the longest transfer without a reset has ended.
+    localparam int SWEEP_FRACTION = 4;
+    localparam realtime SWEEP_MARGIN = 5.0;
+
+    // both resets together span 8 hclk cycles, about 21 clk cycles
+    localparam int RELEASE_CLK_CYCLES = 21;
+
+    // The sweep keeps its counts here and not in the class, because Verilator
+    // 5.046 lost the counts when they were the task's own or class variables,
+    // which the task updates between its fork/join blocks.
+    int sweep_steps;
+    int sweep_answered;
+    int sweep_refused;
+
+    class bridge_sequences extends bench_sequences;
+
+        // core reset from now, held for about cycles clk cycles
+        function automatic void begin_core_reset(int cycles);
+            rst_n = 1'b0;
+            core_reset_fall = $realtime;
+            core_reset_rise = 1.0e12;
+            reset_low = cycle - 4;
+            reset_high = cycle + cycles - 4;
+            spine_locked = 1'b0;
+            sync_enable = 1'b0;
+            sync_missed_count = 0;
+            sync_moved_count = 0;
+            mask_until = 0;
+            mirror_reset();
+        endfunction
+
+        // One transfer whose address phase is sampled at the second hclk edge
+        // after hresetn rises, then a read-back of SCRATCH. With with_core set,
+        // rst_n is released together with hresetn, and its reset clears SCRATCH.
+        task automatic first_after_release(bit with_core, bit write);
+            logic [31:0] expected;
+            string place;
+            string done;
+            bit okay;
+
+            write_register(spine_address(SPINE_SCRATCH), 32'h1111_1111);
+            expect_register(spine_address(SPINE_SCRATCH), 32'h1111_1111, "SCRATCH before the reset");
+
+            // resets, released half a cycle after an hclk edge
+            @(negedge hclk);
+            hresetn = 1'b0;
+            if (with_core)
+                begin_core_reset(RELEASE_CLK_CYCLES);
+            repeat (8) @(negedge hclk);
+            hresetn = 1'b1;
+            if (with_core) begin
+                rst_n = 1'b1;
+                core_reset_rise = $realtime;
+            end
+
+            // address phase driven just after the first edge with hresetn high
+            @(negedge hclk);
+            place = with_core ? "first hclk cycle after both resets" : "first hclk cycle after the fabric reset";
+
+            // ERROR is allowed only with rst_n, because the core domain is then still in reset.
+            bus_request(write, spine_address(write ? SPINE_SCRATCH : SPINE_ID), 32'h2222_2222, 3'd2, 2'b10, 1'b1,
+                        with_core ? EITHER : OKAY, !write, SPINE_ID_VALUE, place);
+            $display("%s in the %s answers %s", write ? string'("write") : string'("read"), place,
+                     response_error ? string'("ERROR") : string'("OKAY"));
+
+            // read-back
+            if (write && !response_error) begin
+                expected = 32'h2222_2222;
+                done = "an OKAY write";
+            end else begin
+                expected = with_core ? 32'd0 : 32'h1111_1111;
+                done = write ? "an ERROR write" : "a read";
+            end
+            okay = 1'b0;
+            for (int attempt = 0; attempt < 8 && !okay; attempt++) begin
+                bus_request(1'b0, spine_address(SPINE_SCRATCH), 32'd0, 3'd2, 2'b10, 1'b0, with_core ? EITHER : OKAY,
+                            1'b1, expected, {"SCRATCH after ", done, " in the ", place});
+                okay = !response_error;
+            end
+            if (!okay)
+                fail({"no OKAY read of SCRATCH after the ", place});
+            expect_register(spine_address(SPINE_ID), SPINE_ID_VALUE, {"SPINE_ID after the ", place});
+        endtask
+
+        task automatic test_release(bit with_core);
+            for (int round = 0; round < 3; round++) begin
+                first_after_release(with_core, 1'b1);
+                first_after_release(with_core, 1'b0);
+            end
+        endtask
+
+        // The core reset swept across a read of SPINE_ID, a read of an unused
+        // spine word and a write to SPINE_ID. Only the SPINE_ID read may answer
+        // OKAY, where the core side answered before the reset, and then with
+        // the register's value.
+        task automatic test_answer_sweep();
+
+            // span, from the address drive of the longest transfer to its end
+            sweep_steps = 0;
+            sweep_answered = 0;
+            sweep_refused = 0;
+            for (int kind = 0; kind < 3; kind++) begin
+                int steps;
+                bus_request(kind == 2, spine_address(kind == 1 ? SPINE_UNUSED : SPINE_ID), $urandom(), 3'd2, 2'b10, 1'b0,
+                            kind == 0 ? OKAY : ERROR, kind == 0, SPINE_ID_VALUE, "before the core reset sweep");
+                steps = int'($ceil(($realtime - address_time + SWEEP_MARGIN) * SWEEP_FRACTION / clk_period));
+                if (steps > sweep_steps)
+                    sweep_steps = steps;
+            end
+
+            for (int step = 0; step <= sweep_steps; step++)
+                for (int kind = 0; kind < 3; kind++) begin
+                    realtime delay;
+                    int length;
+                    bit okay;
+                    delay = step * clk_period / SWEEP_FRACTION;
+                    length = 16 + (step + kind) % 5;
+
+                    fork
+                        bus_request(kind == 2, spine_address(kind == 1 ? SPINE_UNUSED : SPINE_ID), $urandom(), 3'd2,
+                                    2'b10, 1'b0, kind == 0 ? EITHER : ERROR, kind == 0, SPINE_ID_VALUE,
+                                    $sformatf("core reset %.3f ns after the address edge", delay));
+                        begin
+                            @(address_event);
+                            @(posedge hclk);
+                            #(delay);
+                            begin_core_reset(length + 1);
+
+                            // a part cycle, then length whole clk cycles
+                            repeat (length + 1) @(negedge clk);
+                            rst_n = 1'b1;
+                            core_reset_rise = $realtime;
+                        end
+                    join
+                    if (kind == 0) begin
+                        if (response_error)
+                            sweep_refused++;
+                        else
+                            sweep_answered++;
+                    end
+
+                    // the bridge carries transfers again
+                    okay = 1'b0;
+                    for (int attempt = 0; attempt < 8 && !okay; attempt++) begin
+                        bus_request(1'b0, spine_address(SPINE_ID), 32'd0, 3'd2, 2'b10, 1'b0, EITHER, 1'b1,
+                                    SPINE_ID_VALUE, "SPINE_ID after a core reset of the sweep");
+                        okay = !response_error;
+                    end
+                    if (!okay)
+                        fail($sformatf("no OKAY transfer after the core reset %.3f ns after the address edge", delay));
+                end
+
+            $display("core reset sweep to %.3f ns after the address edge: SPINE_ID read %0d OKAY, %0d ERROR",
+                     sweep_steps * clk_period / SWEEP_FRACTION, sweep_answered, sweep_refused);
+            if (sweep_answered == 0 || sweep_refused == 0)
+                fail("the core reset sweep does not cross the answer of the SPINE_ID read");
+        endtask
+    endclass
+
+    bridge_sequences bridge_test = new;
