// Gated placement ring against the released one, every input free and shared
module lp_place_ring_miter #(
    parameter int CODEWORDS_IN_FLIGHT = 4,
    parameter bit FAULT_SEARCH = 1'b0
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         flush,
    input  logic         run,
    input  logic         count_valid,
    input  logic [4:0]   count_value,
    input  logic         burst_valid,
    input  logic [5:0]   burst_length,
    input  logic [9:0]   burst_start,
    input  logic         map_ready
);

    logic         released_count_take;
    logic         released_burst_take;
    logic         released_map_valid;
    logic [543:0] released_map_data;
    logic [9:0]   released_map_errors;
    logic         released_burst_placed;
    logic         released_burst_dropped;

    logic         gated_count_take;
    logic         gated_burst_take;
    logic         gated_map_valid;
    logic [543:0] gated_map_data;
    logic [9:0]   gated_map_errors;
    logic         gated_burst_placed;
    logic         gated_burst_dropped;

    ceg_place_ring_released #(
        .CODEWORDS_IN_FLIGHT (CODEWORDS_IN_FLIGHT)
    ) released (
        .clk           (clk),
        .rst_n         (rst_n),
        .flush         (flush),
        .run           (run),
        .count_valid   (count_valid),
        .count_value   (count_value),
        .count_take    (released_count_take),
        .burst_valid   (burst_valid),
        .burst_length  (burst_length),
        .burst_start   (burst_start),
        .burst_take    (released_burst_take),
        .map_valid     (released_map_valid),
        .map_data      (released_map_data),
        .map_errors    (released_map_errors),
        .map_ready     (map_ready),
        .burst_placed  (released_burst_placed),
        .burst_dropped (released_burst_dropped)
    );

    ceg_place_ring #(
        .CODEWORDS_IN_FLIGHT (CODEWORDS_IN_FLIGHT)
    ) gated (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .flush         (flush),
        .run           (run),
        .count_valid   (count_valid),
        .count_value   (count_value),
        .count_take    (gated_count_take),
        .burst_valid   (burst_valid),
        .burst_length  (burst_length),
        .burst_start   (burst_start),
        .burst_take    (gated_burst_take),
        .map_valid     (gated_map_valid),
        .map_data      (gated_map_data),
        .map_errors    (gated_map_errors),
        .map_ready     (map_ready),
        .burst_placed  (gated_burst_placed),
        .burst_dropped (gated_burst_dropped)
    );

    // Both copies start with every register equal and the clock low, and the
    // reset is held until the first rising clock edge. The gate's latch is free.
    logic initial_step;
    logic clocked = 1'b0;
    logic occupancy_equal;
    logic registers_equal;

    lp_initial_step u_initial_step (
        .initial_step (initial_step)
    );

    always_ff @(posedge clk)
        clocked <= 1'b1;

    if (CODEWORDS_IN_FLIGHT == 4) begin : g_full
        assign occupancy_equal = 1'b1;
    end else begin : g_gap
        assign occupancy_equal = released.g_gap.occupied == gated.g_gap.occupied;
    end

    assign registers_equal = released.load_slot == gated.load_slot
                          && released.load_map == gated.load_map
                          && released.load_span == gated.load_span
                          && released.load_start == gated.load_start
                          && released.window_slot == gated.window_slot
                          && released.window_map_n == gated.window_map_n
                          && released.window_bits == gated.window_bits
                          && released.window_start == gated.window_start
                          && released.search_slot == gated.search_slot
                          && released.search_map == gated.search_map
                          && released.search_group_found == gated.search_group_found
                          && released.search_group_index == gated.search_group_index
                          && released.search_start_found == gated.search_start_found
                          && released.search_start_index == gated.search_start_index
                          && released.search_start_group == gated.search_start_group
                          && released.pick_slot == gated.pick_slot
                          && released.pick_map_n == gated.pick_map_n
                          && released.pick_found == gated.pick_found
                          && released.pick_position == gated.pick_position
                          && released.offer_valid == gated.offer_valid
                          && released.offer_map == gated.offer_map
                          && released.offer_errors == gated.offer_errors
                          && released.spare_valid == gated.spare_valid
                          && released.spare_map == gated.spare_map
                          && released.spare_errors == gated.spare_errors
                          && released.handed_off == gated.handed_off
                          && released.skip == gated.skip
                          && released.burst_placed == gated.burst_placed
                          && released.burst_dropped == gated.burst_dropped
                          && occupancy_equal;

    always_comb begin
        if (initial_step) begin
            assume (!clk);
            assume (registers_equal);
        end
        if (!clocked)
            assume (!rst_n);
    end

    // ports
    always_comb begin
        assert (released_count_take == gated_count_take);
        assert (released_burst_take == gated_burst_take);
        assert (released_map_valid == gated_map_valid);
        assert (released_map_data == gated_map_data);
        assert (released_map_errors == gated_map_errors);
        assert (released_burst_placed == gated_burst_placed);
        assert (released_burst_dropped == gated_burst_dropped);
    end

    // A fault run compares the ports alone, on a narrowed stimulus that keeps
    // its search for a counterexample short: one burst of one symbol from
    // symbol 0 for each codeword, every draw and the writer ready, and scan_en
    // and flush low.
    if (FAULT_SEARCH) begin : g_fault_search
        always_comb begin
            assume (!scan_en && !flush && map_ready);
            assume (count_valid && count_value == 5'd1);
            assume (burst_valid && burst_length == 6'd1 && burst_start == 10'd0);
        end
    end else begin : g_strengthening
        // Strengthening for the induction. Until the first edge nothing has been
        // clocked. After it, the queue, skip and event registers match, and so
        // does every slot's occupancy. A loaded slot matches in all but the map
        // and errors of a codeword just started from an empty slot, which fresh
        // masks. The stopped released ring turns empty slots that the gated one
        // holds, so empty slots are left free.
        always_comb begin
            if (!clocked)
                assert (registers_equal);
        end

        always_comb begin
            if (clocked) begin
                assert (released.offer_valid == gated.offer_valid);
                assert (released.offer_map == gated.offer_map);
                assert (released.offer_errors == gated.offer_errors);
                assert (released.spare_valid == gated.spare_valid);
                assert (released.spare_map == gated.spare_map);
                assert (released.spare_errors == gated.spare_errors);
                assert (released.handed_off == gated.handed_off);
                assert (released.skip == gated.skip);
                assert (occupancy_equal);
                assert (!released.handed_off || released.load_slot.loaded);
            end
        end

        // load stage
        always_comb begin
            if (clocked) begin
                assert (released.load_slot.loaded == gated.load_slot.loaded);
                assert (released.load_slot.active == gated.load_slot.active);
                assert (!released.load_slot.active || released.load_slot.loaded);
                if (released.load_slot.loaded) begin
                    assert (released.load_slot.fresh == gated.load_slot.fresh);
                    assert (released.load_slot.last == gated.load_slot.last);
                    assert (released.load_slot.count == gated.load_slot.count);
                    assert (released.load_slot.length == gated.load_slot.length);
                    assert (released.load_span == gated.load_span);
                    assert (released.load_start == gated.load_start);
                    if (!released.load_slot.fresh || released.handed_off) begin
                        assert (released.load_slot.errors == gated.load_slot.errors);
                        assert (released.load_map == gated.load_map);
                    end
                end
            end
        end

        // window stage
        always_comb begin
            if (clocked) begin
                assert (released.window_slot.loaded == gated.window_slot.loaded);
                assert (released.window_slot.active == gated.window_slot.active);
                assert (!released.window_slot.active || released.window_slot.loaded);
                if (released.window_slot.loaded) begin
                    assert (released.window_slot.fresh == gated.window_slot.fresh);
                    assert (released.window_slot.last == gated.window_slot.last);
                    assert (released.window_slot.count == gated.window_slot.count);
                    assert (released.window_slot.length == gated.window_slot.length);
                    assert (released.window_bits == gated.window_bits);
                    assert (released.window_start == gated.window_start);
                    if (!released.window_slot.fresh) begin
                        assert (released.window_slot.errors == gated.window_slot.errors);
                        assert (released.window_map_n == gated.window_map_n);
                    end
                end
            end
        end

        // search stage
        always_comb begin
            if (clocked) begin
                assert (released.search_slot.loaded == gated.search_slot.loaded);
                assert (released.search_slot.active == gated.search_slot.active);
                assert (!released.search_slot.active || released.search_slot.loaded);
                if (released.search_slot.loaded) begin
                    assert (released.search_slot.fresh == gated.search_slot.fresh);
                    assert (released.search_slot.last == gated.search_slot.last);
                    assert (released.search_slot.count == gated.search_slot.count);
                    assert (released.search_slot.length == gated.search_slot.length);
                    assert (released.search_group_found == gated.search_group_found);
                    assert (released.search_group_index == gated.search_group_index);
                    assert (released.search_start_found == gated.search_start_found);
                    assert (released.search_start_index == gated.search_start_index);
                    assert (released.search_start_group == gated.search_start_group);
                    if (!released.search_slot.fresh) begin
                        assert (released.search_slot.errors == gated.search_slot.errors);
                        assert (released.search_map == gated.search_map);
                    end
                end
            end
        end

        // pick stage
        always_comb begin
            if (clocked) begin
                assert (released.pick_slot.loaded == gated.pick_slot.loaded);
                assert (released.pick_slot.active == gated.pick_slot.active);
                assert (!released.pick_slot.active || released.pick_slot.loaded);
                if (released.pick_slot.loaded) begin
                    assert (released.pick_slot.fresh == gated.pick_slot.fresh);
                    assert (released.pick_slot.last == gated.pick_slot.last);
                    assert (released.pick_slot.count == gated.pick_slot.count);
                    assert (released.pick_slot.length == gated.pick_slot.length);
                    assert (released.pick_found == gated.pick_found);
                    assert (released.pick_position == gated.pick_position);
                    if (!released.pick_slot.fresh) begin
                        assert (released.pick_slot.errors == gated.pick_slot.errors);
                        assert (released.pick_map_n == gated.pick_map_n);
                    end
                end
            end
        end
    end

endmodule
