diff -ruN a/tb/pemba_ceg_tb.sv b/tb/pemba_ceg_tb.sv
--- a/tb/pemba_ceg_tb.sv	2026-12-26 01:05:09.953410699 +0000
+++ b/tb/pemba_ceg_tb.sv	2026-12-26 01:05:10.221363353 +0000
@@ -2,6 +2,7 @@
 //
 // Runs (the harness appends +period_ns=0.941 to each):
 //   +test=workload
+//   +test=pam4
 //   +test=maps
 //   +test=dense
 //   +test=zero_seed
@@ -525,6 +526,7 @@
             value = running ? symbol_value(random_bits[12*lane +: 12]) : 10'd0;
             errored = expect_kind[s] != EXPECT_ZERO && expect_kind[s] != EXPECT_LATER_MAP && expect_flags[s][position];
             expected = errored ? value : 10'd0;
+            pam4_lane(s, word_cycle, lane, errored, random_bits[12*lane +: 12], seen, value, expected);
 
             if (tolerant)
                 good = seen == 10'd0 || seen == expected;
@@ -1289,7 +1291,7 @@
                 base = 32'(code) << 12;
                 if (code < 4) begin
                     expect_register(base, 32'd0, "CTRL");
-                    write_register(base, 32'hFFFF_FFFC);
+                    write_register(base, 32'hFFFF_FFF8);
                     expect_register(base, 32'd0, "CTRL after writing unused bits");
                 end else if (code == 4) begin
                     expect_register(base, SPINE_ID_VALUE, "SPINE_ID");
@@ -2538,6 +2540,8 @@
         endtask
     endclass
 
+    `include "pemba_ceg_tb_pam4.svh"
+
     bench_sequences sequences;
 
     // run
@@ -2552,6 +2556,7 @@
         sequences.power_on();
         case (test_name)
             "workload": sequences.test_workload();
+            "pam4": pam4_test.test_pam4();
             "maps": sequences.test_maps();
             "dense": sequences.test_dense();
             "zero_seed": sequences.test_zero_seed();
diff -ruN a/tb/pemba_ceg_tb_pam4.svh b/tb/pemba_ceg_tb_pam4.svh
--- a/tb/pemba_ceg_tb_pam4.svh	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/pemba_ceg_tb_pam4.svh	2026-12-26 01:05:10.138943929 +0000
@@ -0,0 +1,741 @@
+// PAM4 value mode in the pemba_ceg testbench: image scoring and the pam4 run
+
+    typedef enum int {PAM4_SETTLED, PAM4_IN_FLIGHT, PAM4_WRITTEN} pam4_write_t;
+    typedef enum int {SHOWN_ZERO, SHOWN_NORMAL, SHOWN_PAM4, SHOWN_EITHER, SHOWN_BOTH} shown_t;
+    typedef enum int {WATCH_NONE, WATCH_ZERO, WATCH_FIRST} watch_t;
+
+    // A CTRL write lands in the partition at most 17 cycles before its AHB
+    // transfer completes, and a codeword takes PAM4 as it stood eight cycles
+    // before its first image word. With a few cycles for the partition's
+    // offset from the transmit word, a boundary more than PAM4_EARLY cycles
+    // before the completion keeps the old mode and one more than PAM4_LATE
+    // after it has the new one. The window is shorter than a codeword, so at
+    // most one boundary falls inside it. Codewords that start while the write
+    // is still in flight may have either mode as well.
+    localparam int PAM4_EARLY = 14;
+    localparam int PAM4_LATE = 12;
+    localparam int IMAGE_WORDS = 7;
+
+    // rounds of combined CTRL writes: a rate-test entry, a rate-test exit and
+    // a stop with a PAM4 change, and two PAM4 changes alone, a stream and round
+    localparam int BOUNDARY_ROUNDS = 6;
+
+    bit pam4_run = 1'b0;
+    string pam4_cases = "tests/cases";
+    logic [31:0] pam4_table [4096];
+    logic [31:0] pam4_image_words [4*PHASES*IMAGE_WORDS];
+    bit pam4_golden [4] = '{0, 0, 0, 0};
+
+    // mode of each stream, and of the codeword being sent
+    bit pam4_mode [4] = '{0, 0, 0, 0};
+    bit pam4_old [4] = '{0, 0, 0, 0};
+    bit pam4_target [4] = '{0, 0, 0, 0};
+    pam4_write_t pam4_write [4] = '{PAM4_SETTLED, PAM4_SETTLED, PAM4_SETTLED, PAM4_SETTLED};
+    longint pam4_done [4];
+    int codeword_mode [4] = '{0, 0, 0, 0};
+    bit codeword_shown [4];
+    longint codeword_start [4];
+    longint shown_old [4];
+    longint shown_new [4];
+
+    // values shown by each codeword, whatever the scoreboard expects
+    int normal_symbols [4] = '{0, 0, 0, 0};
+    int pam4_only_symbols [4] = '{0, 0, 0, 0};
+    bit nonzero_seen [4] = '{0, 0, 0, 0};
+    longint previous_start [4] = '{-1, -1, -1, -1};
+    shown_t previous_shown [4] = '{SHOWN_ZERO, SHOWN_ZERO, SHOWN_ZERO, SHOWN_ZERO};
+
+    // boundary of a combined CTRL write
+    watch_t watch [4] = '{WATCH_NONE, WATCH_NONE, WATCH_NONE, WATCH_NONE};
+    string watch_name [4];
+    bit watch_mode [4];
+    bit watch_located [4];
+    longint watch_boundary [4];
+    longint watch_before [4];
+    realtime write_start [4];
+
+    // Start times of located switches relative to the first image word of
+    // the boundary that took the write (taken) and of the one before it
+    // (missed), by row and by ENABLE or RATE_TEST (0) and PAM4 (1)
+    realtime taken_latest [2][2];
+    realtime missed_earliest [2][2];
+    int located_switches [2][2];
+    bit pam4_timed [4] = '{0, 0, 0, 0};
+
+    // cycles of the boundary spacing where combined (0) and PAM4 (1) writes started
+    bit slot_tried [2][28];
+    bit slot_used [2][28];
+
+    // tallies of the run
+    int pam4_symbols [4] = '{0, 0, 0, 0};
+    int pam4_changed [4] = '{0, 0, 0, 0};
+    int golden_lanes [4] = '{0, 0, 0, 0};
+    int switches [4] = '{0, 0, 0, 0};
+    int switches_located [4] = '{0, 0, 0, 0};
+    int combined_writes [4] = '{0, 0, 0, 0};
+
+    function automatic logic [9:0] pam4_value(logic [9:0] value, logic r0);
+        logic [9:0] both;
+        both = value & (value >> 1) & 10'h155;
+        return r0 ? value & ~both : value & ~(both << 1);
+    endfunction
+
+    function automatic bit has_group_11(logic [9:0] value);
+        return (value & (value >> 1) & 10'h155) != 10'd0;
+    endfunction
+
+    function automatic shown_t mode_shown(bit pam4);
+        return pam4 ? SHOWN_PAM4 : SHOWN_NORMAL;
+    endfunction
+
+    function automatic string shown_text(shown_t shown);
+        case (shown)
+            SHOWN_ZERO: return "no errored symbol";
+            SHOWN_NORMAL: return "PAM4 = 0";
+            SHOWN_PAM4: return "PAM4 = 1";
+            SHOWN_EITHER: return "no value that tells the modes apart";
+            default: return "both modes";
+        endcase
+    endfunction
+
+    function automatic logic [9:0] reference_lane(int s, int index, int lane);
+        logic [32*IMAGE_WORDS-1:0] image;
+        for (int w = 0; w < IMAGE_WORDS; w++)
+            image[32*w +: 32] = pam4_image_words[IMAGE_WORDS * (PHASES * s + index) + w];
+        return image[10*lane +: 10];
+    endfunction
+
+    function automatic void pam4_open(int s, longint word_cycle);
+        codeword_start[s] = word_cycle;
+        codeword_shown[s] = 1'b0;
+        normal_symbols[s] = 0;
+        pam4_only_symbols[s] = 0;
+        nonzero_seen[s] = 1'b0;
+        if (pam4_write[s] == PAM4_WRITTEN && word_cycle > pam4_done[s] + PAM4_LATE) begin
+            pam4_mode[s] = pam4_target[s];
+            pam4_write[s] = PAM4_SETTLED;
+        end
+        codeword_mode[s] = (pam4_write[s] == PAM4_SETTLED) ? int'(pam4_mode[s]) : -1;
+    endfunction
+
+    // Every codeword shows one mode. A combined write must switch PAM4 at the
+    // boundary where its ENABLE or RATE_TEST change shows.
+    function automatic void pam4_close(int s);
+        shown_t shown;
+        if (!nonzero_seen[s])
+            shown = SHOWN_ZERO;
+        else if (normal_symbols[s] > 0 && pam4_only_symbols[s] > 0)
+            shown = SHOWN_BOTH;
+        else if (normal_symbols[s] > 0)
+            shown = SHOWN_NORMAL;
+        else if (pam4_only_symbols[s] > 0)
+            shown = SHOWN_PAM4;
+        else
+            shown = SHOWN_EITHER;
+
+        if (shown == SHOWN_BOTH)
+            fail($sformatf("stream %0d codeword from cycle %0d shows the normal value in %0d symbols and the PAM4 value in %0d",
+                           s, codeword_start[s], normal_symbols[s], pam4_only_symbols[s]));
+
+        case (watch[s])
+            WATCH_ZERO:
+                if (shown == SHOWN_ZERO) begin
+                    watch_boundary[s] = codeword_start[s];
+                    watch_before[s] = previous_start[s];
+                    watch_located[s] = previous_shown[s] == mode_shown(watch_mode[s])
+                                       && codeword_start[s] - previous_start[s] <= 28;
+                    watch[s] = WATCH_NONE;
+                end else if (shown == mode_shown(!watch_mode[s]))
+                    fail($sformatf("stream %0d codeword from cycle %0d is sent with PAM4 = %0d before %s, which the same CTRL write asks for",
+                                   s, codeword_start[s], !watch_mode[s], watch_name[s]));
+            WATCH_FIRST:
+                if (shown != SHOWN_ZERO) begin
+                    watch_boundary[s] = codeword_start[s];
+                    watch[s] = WATCH_NONE;
+                    if (shown != mode_shown(watch_mode[s]))
+                        fail($sformatf("stream %0d: the first codeword after %s (from cycle %0d) shows %s, the CTRL write set PAM4 = %0d",
+                                       s, watch_name[s], codeword_start[s], shown_text(shown), watch_mode[s]));
+                end
+            default: ;
+        endcase
+
+        previous_start[s] = codeword_start[s];
+        previous_shown[s] = shown;
+    endfunction
+
+    // called for every lane after the normal-mode scoring has set value and expected
+    function automatic void pam4_lane(int s, longint word_cycle, int lane, bit errored, logic [11:0] random,
+                                      logic [9:0] seen, inout logic [9:0] value, inout logic [9:0] expected);
+        int position;
+        logic [9:0] pam4;
+
+        if (!pam4_run)
+            return;
+        position = (LANES * stream_phase[s] + lane) % SYMBOLS;
+        if (position == 0)
+            pam4_open(s, word_cycle);
+
+        if (seen != 10'd0) begin
+            nonzero_seen[s] = 1'b1;
+            pam4 = pam4_value(value, random[0]);
+            if (value != 10'd0 && pam4 != value) begin
+                if (seen == value)
+                    normal_symbols[s]++;
+                else if (seen == pam4)
+                    pam4_only_symbols[s]++;
+            end
+        end
+
+        pam4_score(s, word_cycle, lane, position, errored, random, seen, value, expected);
+
+        if (position == SYMBOLS - 1)
+            pam4_close(s);
+    endfunction
+
+    // A codeword in the switching window is taken in whichever mode its first
+    // symbol with two different values shows, and every later symbol of it
+    // must agree.
+    function automatic void pam4_score(int s, longint word_cycle, int lane, int position, bit errored,
+                                       logic [11:0] random, logic [9:0] seen, inout logic [9:0] value,
+                                       inout logic [9:0] expected);
+        int index;
+        logic [9:0] normal;
+        logic [9:0] pam4;
+        logic [9:0] golden;
+
+        // first line block against the reference model
+        index = int'(word_cycle - start_cycle[s]) - PHASES;
+        if (pam4_golden[s] && run[s] == INJECTING && index >= 0 && index < PHASES) begin
+            golden = reference_lane(s, index, lane);
+            golden_lanes[s]++;
+            if (seen !== golden)
+                fail($sformatf("stream %0d image word %0d of the first block, lane %0d: image %h, reference model %h",
+                               s, index, lane, seen, golden));
+        end
+
+        if (value == 10'd0)
+            return;
+        normal = value;
+        pam4 = pam4_value(normal, random[0]);
+
+        if (codeword_mode[s] < 0 && errored && seen != 10'd0 && pam4 != normal) begin
+            if (seen == (pam4_target[s] ? pam4 : normal)) begin
+                codeword_mode[s] = int'(pam4_target[s]);
+                pam4_mode[s] = pam4_target[s];
+                pam4_write[s] = PAM4_SETTLED;
+            end else if (seen == (pam4_old[s] ? pam4 : normal))
+                codeword_mode[s] = int'(pam4_old[s]);
+            else
+                fail($sformatf("stream %0d codeword from cycle %0d symbol %0d (lane %0d): image %h is neither the normal value %h nor the PAM4 value %h",
+                               s, codeword_start[s], position, lane, seen, normal, pam4));
+        end
+
+        if (codeword_mode[s] == 1) begin
+            value = pam4;
+            if (errored)
+                expected = pam4;
+        end
+
+        if (errored && codeword_mode[s] >= 0 && pam4 != normal && seen == expected && !codeword_shown[s]) begin
+            codeword_shown[s] = 1'b1;
+            if (codeword_mode[s] == int'(pam4_target[s]) && pam4_target[s] != pam4_old[s]) begin
+                if (shown_new[s] < 0)
+                    shown_new[s] = codeword_start[s];
+            end else if (codeword_mode[s] == int'(pam4_old[s]))
+                shown_old[s] = codeword_start[s];
+        end
+
+        // every errored symbol in PAM4 mode
+        if (codeword_mode[s] == 1) begin
+            if (seen != 10'd0 && has_group_11(seen))
+                fail($sformatf("stream %0d codeword from cycle %0d symbol %0d (lane %0d): image %h has a group 11 in PAM4 mode",
+                               s, codeword_start[s], position, lane, seen));
+            if (errored) begin
+                pam4_symbols[s]++;
+                if (pam4 != normal)
+                    pam4_changed[s]++;
+                if (seen == 10'd0 && expect_kind[s] == EXPECT_MAP)
+                    fail($sformatf("stream %0d codeword from cycle %0d symbol %0d (lane %0d): errored symbol is zero in PAM4 mode",
+                                   s, codeword_start[s], position, lane));
+            end
+        end
+    endfunction
+
+    // position of a word in the boundary spacing: 0 to 26, and 27 for the
+    // last word of a line block
+    function automatic int boundary_slot(longint word_cycle);
+        int phase;
+        phase = int'((word_cycle - last_line_sync) % PHASES);
+        return (phase < 108) ? phase % 27 : phase - 108;
+    endfunction
+
+    function automatic void record_switch(int s, int kind, realtime start, longint boundary, longint previous);
+        realtime taken;
+        realtime missed;
+        taken = start - real'(boundary) * clk_period;
+        missed = start - real'(previous) * clk_period;
+        if (located_switches[s % 2][kind] == 0 || taken > taken_latest[s % 2][kind])
+            taken_latest[s % 2][kind] = taken;
+        if (located_switches[s % 2][kind] == 0 || missed < missed_earliest[s % 2][kind])
+            missed_earliest[s % 2][kind] = missed;
+        located_switches[s % 2][kind]++;
+    endfunction
+
+    function automatic void settle_pam4(int s, bit pam4);
+        pam4_mode[s] = pam4;
+        pam4_old[s] = pam4;
+        pam4_target[s] = pam4;
+        pam4_write[s] = PAM4_SETTLED;
+    endfunction
+
+    class pam4_sequences extends bench_sequences;
+
+        task automatic load_pam4_files();
+            string values_file;
+            string images_file;
+            int wrong;
+            values_file = {pam4_cases, "/pam4_values.memh"};
+            images_file = {pam4_cases, "/pam4_images.memh"};
+            if (!file_exists(values_file) || !file_exists(images_file)) begin
+                fail($sformatf("PAM4 case files %s and %s are missing", values_file, images_file));
+                return;
+            end
+            for (int word = 0; word < 4 * PHASES * IMAGE_WORDS; word++)
+                pam4_image_words[word] = 'x;
+            $readmemh(values_file, pam4_table);
+            $readmemh(images_file, pam4_image_words);
+
+            // own PAM4 value against the reference model for every draw
+            wrong = 0;
+            for (int r = 0; r < 4096; r++)
+                if (pam4_table[r] !== {22'd0, pam4_value(symbol_value(12'(r)), r[0])}) begin
+                    if (wrong == 0)
+                        fail($sformatf("draw %h: the bench's PAM4 value %h, reference %h", r,
+                                       pam4_value(symbol_value(12'(r)), r[0]), pam4_table[r]));
+                    wrong++;
+                end
+            if (wrong != 0)
+                fail($sformatf("the bench's PAM4 value differs from the reference for %0d draws", wrong));
+        endtask
+
+        task automatic start_pam4(int s, bit pam4, bit golden);
+            wait_phase_between(10, 60);
+            write_register(stream_address(s, REG_CTRL), {29'd0, pam4, 2'b01});
+            arm_stream(s, 1'b0, transfer_done_cycle);
+            settle_pam4(s, pam4);
+            pam4_golden[s] = golden;
+        endtask
+
+        // Write to CTRL from an hclk falling edge at least 16 cycles after the
+        // last transfer, so that the bridge's handshake has settled and the
+        // write lands a fixed time after it starts. A spread write (aim < 0)
+        // takes the first slot of the boundary spacing that its sweep has not
+        // tried. An aimed one takes an edge whose start falls between the
+        // latest start taken and the earliest missed so far for its row and
+        // kind, which narrows that interval, once it is known and wider than a
+        // third of a cycle.
+        task automatic write_spread(int s, int sweep, int aim, logic [31:0] data);
+            longint limit;
+            int row;
+            int missing;
+            bit aiming;
+            bit ready;
+            row = s % 2;
+            missing = 0;
+            for (int slot = 0; slot < 27; slot++)
+                if (!slot_tried[sweep][slot])
+                    missing++;
+            if (missing == 0)
+                for (int slot = 0; slot < 28; slot++)
+                    slot_tried[sweep][slot] = 1'b0;
+            aiming = aim >= 0 && located_switches[row][aim] >= 4
+                     && missed_earliest[row][aim] - taken_latest[row][aim] > clk_period / 3.0;
+            limit = cycle + PHASES;
+            forever begin
+                @(negedge hclk);
+                if (cycle < transfer_done_cycle + 16)
+                    continue;
+                if (aiming)
+                    ready = informative(row, aim, $realtime);
+                else
+                    ready = !slot_tried[sweep][boundary_slot(cycle)];
+                if (ready || cycle >= limit)
+                    break;
+            end
+            bus_request(1'b1, stream_address(s, REG_CTRL), data, 3'd2, 2'b10, 1'b1, OKAY, 1'b0, 32'd0, "CTRL");
+            if (!aiming) begin
+                slot_tried[sweep][boundary_slot(transfer_start_cycle)] = 1'b1;
+                slot_used[sweep][boundary_slot(transfer_start_cycle)] = 1'b1;
+            end
+            write_start[s] = address_time;
+        endtask
+
+        // A boundary ahead whose first image word puts a write starting now
+        // inside the interval, or inside its middle half while that is wider
+        // than three cycles, which halves the interval in a few writes.
+        function automatic bit informative(int row, int kind, realtime start);
+            realtime low;
+            realtime high;
+            realtime quarter;
+            longint first;
+            longint last;
+            int phase;
+            low = taken_latest[row][kind];
+            high = missed_earliest[row][kind];
+            quarter = (high - low) / 4.0;
+            if (quarter > 1.5 * clk_period) begin
+                low += quarter;
+                high -= quarter;
+            end
+            first = longint'($floor((start - high) / clk_period)) + 1;
+            last = longint'($floor((start - low) / clk_period));
+            for (longint word = first; word <= last; word++) begin
+                phase = int'((word - last_line_sync) % PHASES);
+                if (phase % 27 == 0 && phase < 135)
+                    return 1'b1;
+            end
+            return 1'b0;
+        endfunction
+
+        // the last change must show its old mode up to one codeword and its new mode from the next
+        task automatic check_switch(int s);
+            longint limit;
+            bit located;
+            if (pam4_old[s] == pam4_target[s])
+                return;
+            limit = pam4_done[s] + 300;
+            while ((pam4_write[s] != PAM4_SETTLED || shown_new[s] < 0) && cycle < limit)
+                @(negedge clk);
+            switches[s]++;
+            if (shown_new[s] < 0) begin
+                fail($sformatf("stream %0d: no codeword shows PAM4 = %0d after the write done in cycle %0d", s,
+                               pam4_target[s], pam4_done[s]));
+                pam4_old[s] = pam4_target[s];
+                return;
+            end
+            if (shown_new[s] < pam4_done[s] - PAM4_EARLY)
+                fail($sformatf("stream %0d: PAM4 = %0d shows in the codeword from cycle %0d, %0d cycles before its write completed",
+                               s, pam4_target[s], shown_new[s], pam4_done[s] - shown_new[s]));
+            located = shown_old[s] >= 0 && shown_new[s] - shown_old[s] <= 28;
+            if (located)
+                switches_located[s]++;
+            if (pam4_timed[s]) begin
+                if (located)
+                    record_switch(s, 1, write_start[s], shown_new[s], shown_old[s]);
+                else
+                    fail($sformatf("stream %0d: the PAM4 switch after the write done in cycle %0d is not between two adjacent codewords",
+                                   s, pam4_done[s]));
+            end else
+                $display("stream %0d: PAM4 = %0d from the codeword starting %0d cycles after the write completed, %0d before it%s",
+                         s, pam4_target[s], int'(shown_new[s] - pam4_done[s]), pam4_old[s],
+                         located ? $sformatf(" up to the one starting at %0d", int'(shown_old[s] - pam4_done[s]))
+                                 : " in no adjacent codeword");
+            pam4_old[s] = pam4_target[s];
+        endtask
+
+        task automatic set_pam4(int s, bit pam4, int sweep = -1, int aim = -1);
+            check_switch(s);
+            pam4_old[s] = pam4_mode[s];
+            pam4_target[s] = pam4;
+            shown_old[s] = codeword_shown[s] ? codeword_start[s] : -1;
+            shown_new[s] = -1;
+            pam4_write[s] = PAM4_IN_FLIGHT;
+            pam4_timed[s] = sweep >= 0;
+            if (sweep < 0)
+                write_register(stream_address(s, REG_CTRL), {29'd0, pam4, 2'b01});
+            else
+                write_spread(s, sweep, aim, {29'd0, pam4, 2'b01});
+            pam4_done[s] = transfer_done_cycle;
+            if (pam4_write[s] == PAM4_IN_FLIGHT)
+                pam4_write[s] = PAM4_WRITTEN;
+        endtask
+
+        // PAM4 together with RATE_TEST = 1 (rate) or with ENABLE = 0 (stop)
+        task automatic combined_write(int s, bit rate, bit pam4);
+            watch[s] = WATCH_ZERO;
+            watch_mode[s] = pam4_mode[s];
+            watch_name[s] = rate ? "the rate-test switch" : "the stop";
+            write_spread(s, 0, rate ? -1 : 0, {29'd0, pam4, rate, rate});
+            combined_writes[s]++;
+            if (rate) begin
+                switch_low[s] = transfer_done_cycle - 14;
+                switch_high[s] = transfer_done_cycle + 48;
+                search_high[s] = switch_high[s];
+                switch_pending[s] = 1'b1;
+            end else begin
+                stop_low[s] = transfer_done_cycle - 14;
+                stop_high[s] = transfer_done_cycle + 48;
+                stop_pending[s] = 1'b1;
+            end
+        endtask
+
+        task automatic finish_combined(int s);
+            longint limit;
+            limit = cycle + 200;
+            while (watch[s] != WATCH_NONE && cycle < limit)
+                @(negedge clk);
+            if (watch[s] != WATCH_NONE) begin
+                fail($sformatf("stream %0d: no error-free codeword shows %s", s, watch_name[s]));
+                watch[s] = WATCH_NONE;
+            end else if (watch_located[s])
+                record_switch(s, 0, write_start[s], watch_boundary[s], watch_before[s]);
+            else
+                fail($sformatf("stream %0d: the codeword before %s at cycle %0d does not show PAM4 = %0d", s,
+                               watch_name[s], watch_boundary[s], watch_mode[s]));
+        endtask
+
+        // RATE_TEST cleared together with a PAM4 change
+        task automatic leave_rate_test(int s, bit pam4);
+            settle_pam4(s, pam4);
+            watch[s] = WATCH_FIRST;
+            watch_mode[s] = pam4;
+            watch_name[s] = "leaving the rate test";
+            write_spread(s, 0, -1, {29'd0, pam4, 2'b01});
+            combined_writes[s]++;
+            switch_low[s] = transfer_done_cycle - 14;
+            switch_high[s] = transfer_done_cycle + 48;
+            search_high[s] = switch_high[s];
+            switch_pending[s] = 1'b1;
+        endtask
+
+        task automatic wait_first_map(int s, int more);
+            longint limit;
+            limit = cycle + 600;
+            while ((watch[s] != WATCH_NONE || search_mode[s]) && cycle < limit)
+                @(negedge clk);
+            if (watch[s] != WATCH_NONE || search_mode[s]) begin
+                fail($sformatf("stream %0d sends no map after leaving the rate test", s));
+                watch[s] = WATCH_NONE;
+                return;
+            end
+            wait_sent(s, sent[s] + more);
+        endtask
+
+        // Counters after a round: the rate-test maps follow from the first
+        // map after leaving the rate test, as without PAM4.
+        task automatic check_round_counters(int s, int rate_first, bit all);
+            logic [31:0] data;
+            logic [31:0] discards;
+            int rate_maps;
+            read_register(stream_address(s, REG_DISCARDS), discards);
+            if (discards > 32'd1)
+                fail($sformatf("stream %0d DISCARDS reads %0d after one rate test", s, discards));
+            rate_maps = first_found[s] - rate_first - int'(discards);
+            expect_register(stream_address(s, REG_CODEWORDS), 32'(sent[s] + rate_maps), "CODEWORDS");
+            expect_range(stream_address(s, REG_UNDERFLOWS), search_zero_late[s] > 1 ? search_zero_late[s] : 1,
+                         search_zero[s], "UNDERFLOWS", data);
+            expect_register(stream_address(s, REG_HIST + 126), 32'(histogram_expected[s][63]), "HIST_LO(63)");
+            if (all) begin
+                expect_register(stream_address(s, REG_REALIGNS), 32'd0, "REALIGNS");
+                expect_register(stream_address(s, REG_HIST), 32'(histogram_expected[s][0]), "HIST_LO(0)");
+                check_bursts(s);
+            end
+        endtask
+
+        // One round a stream, from normal injection in mode old: the rate
+        // test entered with PAM4 = !old, a stretch in it with PAM4 = old, left
+        // with PAM4 = !old, two PAM4 switches alone, and a stop with PAM4 =
+        // old while in mode !old.
+        task automatic boundary_round(bit old, bit last);
+            int rate_first [4];
+            longint limit;
+
+            for (int s = 0; s < 4; s++)
+                combined_write(s, 1'b1, !old);
+            for (int s = 0; s < 4; s++) begin
+                finish_combined(s);
+                limit = cycle + 60;
+                while (!rate_mode[s] && cycle < limit)
+                    @(negedge clk);
+                if (!rate_mode[s])
+                    fail($sformatf("stream %0d still injects after entering the rate test", s));
+                rate_first[s] = next_map[s];
+                settle_pam4(s, !old);
+            end
+
+            for (int s = 0; s < 4; s++) begin
+                expect_register(stream_address(s, REG_STATUS), STATUS_ALIGNED | STATUS_RUNNING | STATUS_RATE_ACTIVE,
+                                "STATUS in the rate test with PAM4 changed");
+                write_register(stream_address(s, REG_CTRL), {29'd0, old, 2'b11});
+                settle_pam4(s, old);
+            end
+
+            for (int s = 0; s < 4; s++)
+                leave_rate_test(s, !old);
+            for (int s = 0; s < 4; s++)
+                wait_first_map(s, 2);
+
+            for (int s = 0; s < 4; s++)
+                set_pam4(s, old, 1);
+            for (int s = 0; s < 4; s++)
+                set_pam4(s, !old, 1, 1);
+            for (int s = 0; s < 4; s++)
+                check_switch(s);
+
+            for (int s = 0; s < 4; s++)
+                combined_write(s, 1'b0, old);
+            for (int s = 0; s < 4; s++)
+                finish_combined(s);
+            for (int s = 0; s < 4; s++) begin
+                wait_stopped(s);
+                check_round_counters(s, rate_first[s], last);
+            end
+        endtask
+
+        task automatic test_boundaries();
+            bit old;
+            string name;
+            int slots;
+
+            for (int row = 0; row < 2; row++)
+                for (int kind = 0; kind < 2; kind++)
+                    located_switches[row][kind] = 0;
+            for (int sweep = 0; sweep < 2; sweep++)
+                for (int slot = 0; slot < 28; slot++) begin
+                    slot_tried[sweep][slot] = 1'b0;
+                    slot_used[sweep][slot] = 1'b0;
+                end
+
+            // at least three bursts in every codeword, so that every codeword shows its mode
+            for (int s = 0; s < 4; s++)
+                for (int entry = 0; entry < 64; entry++)
+                    if (entry < 3 || count_mirror[s][entry][5:0] < 6'd3)
+                        write_register(stream_address(s, REG_COUNT_TAB + entry), 32'h10);
+
+            old = 1'b0;
+            for (int round = 0; round < BOUNDARY_ROUNDS; round++) begin
+                for (int s = 0; s < 4; s++)
+                    start_pam4(s, old, 1'b0);
+                for (int s = 0; s < 4; s++)
+                    wait_sent(s, 2);
+                boundary_round(old, round == BOUNDARY_ROUNDS - 1);
+                old = !old;
+            end
+
+            // one delay from the write to its boundary for all three bits
+            for (int sweep = 0; sweep < 2; sweep++) begin
+                slots = 0;
+                for (int slot = 0; slot < 27; slot++)
+                    if (slot_used[sweep][slot])
+                        slots++;
+                name = (sweep == 0) ? "Combined" : "PAM4";
+                $display("%s writes spread over %0d of the 27 cycles of the boundary spacing", name, slots);
+                if (slots < 20)
+                    fail($sformatf("%s writes spread over only %0d of the 27 cycles of the boundary spacing", name, slots));
+            end
+            for (int row = 0; row < 2; row++) begin
+                realtime width [2];
+                name = (row == 0) ? "south" : "north";
+                for (int kind = 0; kind < 2; kind++) begin
+                    width[kind] = missed_earliest[row][kind] - taken_latest[row][kind];
+                    $display("%s row, %0d %s switches: a write starting %0.3f ns or more before a boundary's first image word is taken there, one starting %0.3f ns or less before it is not",
+                             name, located_switches[row][kind], kind == 0 ? string'("ENABLE or RATE_TEST") : string'("PAM4"),
+                             -taken_latest[row][kind], -missed_earliest[row][kind]);
+                end
+                if (located_switches[row][0] < 4 * BOUNDARY_ROUNDS || located_switches[row][1] < 4 * BOUNDARY_ROUNDS)
+                    fail($sformatf("%s row: %0d ENABLE or RATE_TEST and %0d PAM4 switches located, expected %0d each", name,
+                                   located_switches[row][0], located_switches[row][1], 4 * BOUNDARY_ROUNDS));
+                else if (width[0] <= 0.0 || width[1] <= 0.0)
+                    fail($sformatf("%s row: the switches do not follow one delay from the write", name));
+                else if (taken_latest[row][1] >= missed_earliest[row][0] || taken_latest[row][0] >= missed_earliest[row][1])
+                    fail($sformatf("%s row: PAM4 is taken by a boundary from writes starting %0.3f to %0.3f ns before it, ENABLE and RATE_TEST from %0.3f to %0.3f ns",
+                                   name, -missed_earliest[row][1], -taken_latest[row][1], -missed_earliest[row][0],
+                                   -taken_latest[row][0]));
+                else if (width[0] + width[1] >= 4.0 * clk_period)
+                    fail($sformatf("%s row: the switching delays are known to %0.3f and %0.3f ns only, too coarse to see a shift of four cycles",
+                                   name, width[0], width[1]));
+            end
+        endtask
+
+        task automatic test_pam4();
+            int located;
+            int changes;
+
+            pam4_run = 1'b1;
+            void'($value$plusargs("cases=%s", pam4_cases));
+            lock_line();
+            for (int s = 0; s < 4; s++)
+                read_stream_config(s);
+
+            // CTRL bit 2 alone starts nothing
+            for (int s = 0; s < 4; s++)
+                expect_register(stream_address(s, REG_CTRL), 32'd0, "CTRL at reset");
+            for (int s = 0; s < 4; s++)
+                write_register(stream_address(s, REG_CTRL), 32'h4);
+            for (int s = 0; s < 4; s++)
+                expect_register(stream_address(s, REG_CTRL), 32'h4, "CTRL with PAM4 alone");
+            wait_cycles(2 * PHASES);
+            for (int s = 0; s < 4; s++)
+                expect_register(stream_address(s, REG_STATUS), STATUS_ALIGNED, "STATUS with PAM4 alone");
+
+            load_pam4_files();
+            load_case("mixed", 4'b1111);
+
+            // the first line block of every stream in PAM4 mode
+            for (int s = 0; s < 4; s++)
+                start_pam4(s, 1'b1, 1'b1);
+            for (int s = 0; s < 4; s++)
+                wait_sent(s, 5);
+            for (int s = 0; s < 4; s++) begin
+                pam4_golden[s] = 1'b0;
+                expect_register(stream_address(s, REG_CTRL), 32'h5, "CTRL while injecting in PAM4 mode");
+                check_running(s, 1'b0);
+            end
+
+            // PAM4 cleared and set again while injecting, at random distances from the boundaries
+            for (int round = 0; round < 6; round++)
+                for (int s = 0; s < 4; s++) begin
+                    wait_cycles($urandom_range(0, 27));
+                    set_pam4(s, round % 2 == 1);
+                end
+            for (int s = 0; s < 4; s++)
+                check_switch(s);
+            for (int s = 0; s < 4; s++)
+                check_running(s, 1'b0);
+
+            for (int s = 0; s < 4; s++)
+                stop_stream(s);
+            for (int s = 0; s < 4; s++) begin
+                wait_stopped(s);
+                check_stopped_counters(s, 0, 0);
+            end
+            check_histogram(0);
+            check_histogram(3);
+
+            located = 0;
+            changes = 0;
+            for (int s = 0; s < 4; s++) begin
+                $display("stream %0d: %0d maps, %0d errored symbols in PAM4 mode (%0d with a group 11 in normal mode), %0d lanes against the reference",
+                         s, sent[s], pam4_symbols[s], pam4_changed[s], golden_lanes[s]);
+                if (golden_lanes[s] != PHASES * LANES)
+                    fail($sformatf("stream %0d: %0d lanes of the first block compared with the reference model", s,
+                                   golden_lanes[s]));
+                if (pam4_changed[s] < 50)
+                    fail($sformatf("stream %0d: only %0d PAM4 values differ from the normal ones", s, pam4_changed[s]));
+                located += switches_located[s];
+                changes += switches[s];
+            end
+            $display("PAM4 changes: %0d, with the switching boundary between two adjacent codewords in %0d", changes,
+                     located);
+            if (changes != 24 || 2 * located < changes)
+                fail($sformatf("the switching boundary was found in %0d of %0d changes", located, changes));
+
+            // PAM4 changed in the same CTRL write as ENABLE or RATE_TEST
+            test_boundaries();
+            for (int s = 0; s < 4; s++)
+                if (combined_writes[s] != 3 * BOUNDARY_ROUNDS)
+                    fail($sformatf("stream %0d: %0d combined CTRL writes, expected %0d", s, combined_writes[s],
+                                   3 * BOUNDARY_ROUNDS));
+
+            // the core reset clears PAM4
+            for (int s = 0; s < 4; s++)
+                write_register(stream_address(s, REG_CTRL), 32'h4);
+            core_reset_pulse();
+            wait_cycles(40);
+            for (int s = 0; s < 4; s++)
+                expect_register(stream_address(s, REG_CTRL), 32'd0, "CTRL after a core reset");
+        endtask
+
+    endclass
+
+    pam4_sequences pam4_test = new;
