// Placement ring of one stream. Up to four codeword slots circulate through
// the window, search, pick and mark stages, one stage a cycle, each slot
// carrying its map, and a slot makes one pass of the ring per burst. At the
// load point a slot marks its burst, hands off a finished map, reloads and
// takes its next burst draw. The finished map enters the writer's queue a
// cycle later from the load register. The ring never stops: a slot that
// cannot proceed passes empty, and so do the positions behind it until it is
// back, which gives the same order of passes as a ring that waits.
module ceg_place_ring #(
    parameter int CODEWORDS_IN_FLIGHT = 4
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         flush,
    input  logic         run,

    // draw queues
    input  logic         count_valid,
    input  logic [4:0]   count_value,
    output logic         count_take,
    input  logic         burst_valid,
    input  logic [5:0]   burst_length,
    input  logic [9:0]   burst_start,
    output logic         burst_take,

    // finished maps
    output logic         map_valid,
    output logic [543:0] map_data,
    output logic [9:0]   map_errors,
    input  logic         map_ready,

    // placement events
    output logic         burst_placed,
    output logic         burst_dropped
);

    // A slot is loaded once it holds a codeword. Active marks a burst in
    // flight, and fresh a codeword that started at the last load point while
    // the map and errors still hold the previous one. Count gives the bursts
    // not yet drawn, and last is set when it is zero.
    typedef struct packed {
        logic       loaded;
        logic       active;
        logic       fresh;
        logic       last;
        logic [4:0] count;
        logic [9:0] errors;
        logic [5:0] length;
    } slot_state_t;

    logic         clear;

    // stage registers, named after the stage that fills them
    slot_state_t  load_slot;
    logic [543:0] load_map;
    logic [4:0]   load_span;
    logic [9:0]   load_start;

    // The window and pick registers hold the map inverted. The library flop
    // has only an inverted output, so each plain copy of the map from stage
    // to stage would cost an inverter a symbol.
    slot_state_t  window_slot;
    logic [543:0] window_map_n;
    logic [543:0] window_bits;
    logic [9:0]   window_start;

    slot_state_t  search_slot;
    logic [543:0] search_map;
    logic [16:0]  search_group_found;
    logic [16:0][4:0] search_group_index;
    logic         search_start_found;
    logic [4:0]   search_start_index;
    logic [4:0]   search_start_group;

    slot_state_t  pick_slot;
    logic [543:0] pick_map_n;
    logic         pick_found;
    logic [9:0]   pick_position;

    // map queue to the writer
    logic         offer_valid;
    logic [543:0] offer_map;
    logic [9:0]   offer_errors;
    logic         spare_valid;
    logic [543:0] spare_map;
    logic [9:0]   spare_errors;
    logic         queue_full;

    assign clear = !rst_n || flush;

    // ring occupancy
    logic present;

    if (CODEWORDS_IN_FLIGHT == 4) begin : g_full
        assign present = 1'b1;
    end else begin : g_gap
        // occupancy of the load, window, search and pick registers
        logic [3:0] occupied;

        always_ff @(posedge clk) begin
            if (clear) begin
                occupied <= 4'b1110;
            end else begin
                occupied <= {occupied[2:0], occupied[3]};
            end
        end

        assign present = occupied[3];
    end

    // mark stage
    logic         place;
    logic [9:0]   next_errors;
    logic [543:0] marked_map;

    assign place = pick_slot.active && pick_found;
    assign next_errors = (pick_slot.fresh ? 10'd0 : pick_slot.errors) + (place ? 10'(pick_slot.length) : 10'd0);

    ceg_place_mark u_mark (
        .map      (~pick_map_n),
        .fresh    (pick_slot.fresh),
        .place    (place),
        .position (pick_position),
        .length   (pick_slot.length),
        .map_next (marked_map)
    );

    always_ff @(posedge clk) begin
        if (clear) begin
            burst_placed <= 1'b0;
            burst_dropped <= 1'b0;
        end else begin
            burst_placed <= place;
            burst_dropped <= pick_slot.active && !pick_found;
        end
    end

    // load point
    logic [1:0] skip;
    logic       finished;
    logic       need_count;
    logic       need_burst;
    logic       blocked;
    logic       turn;
    logic       proceed;
    logic       hand_off;
    logic [4:0] next_count;

    assign finished = pick_slot.loaded && pick_slot.last;
    assign need_count = !pick_slot.loaded || pick_slot.last;
    assign need_burst = !need_count || count_value != 5'd0;

    assign blocked = (finished && queue_full && !map_ready)
                  || (need_count && !count_valid)
                  || (need_burst && !burst_valid);

    assign turn = run && !clear && present && skip == 2'd0;
    assign proceed = turn && !blocked;
    assign hand_off = proceed && finished;

    assign count_take = proceed && need_count;
    assign burst_take = proceed && need_burst;

    // After a blocked slot the next three positions pass empty, so no slot
    // draws or hands off ahead of it. The blocked slot then tries again.
    always_ff @(posedge clk) begin
        if (clear) begin
            skip <= 2'd0;
        end else if (turn && blocked) begin
            skip <= 2'd3;
        end else if (skip != 2'd0) begin
            skip <= skip - 2'd1;
        end
    end

    // An empty pass still marks the burst in flight and keeps the rest of
    // the slot for its next turn.
    slot_state_t next_slot;

    assign next_count = need_count ? count_value : pick_slot.count;

    always_comb begin
        next_slot = pick_slot;
        next_slot.active = 1'b0;
        next_slot.fresh = 1'b0;
        next_slot.errors = next_errors;
        next_slot.length = burst_length;
        if (proceed) begin
            next_slot.loaded = 1'b1;
            next_slot.active = need_burst;
            next_slot.fresh = need_count;
            next_slot.last = next_count[4:1] == 4'd0;
            next_slot.count = next_count - 5'(need_burst);
        end
    end

    always_ff @(posedge clk) begin
        load_slot <= next_slot;
        load_map <= marked_map;
        load_span <= 5'(burst_length - 6'd1);
        load_start <= burst_start;
        if (clear) begin
            load_slot.loaded <= 1'b0;
            load_slot.active <= 1'b0;
        end
    end

    // Finished maps wait in a two-entry queue, head first. Worst-case
    // codewords finish in consecutive passes, and the queue together with the
    // copy in the writer keeps the ring from waiting on the writer.
    //
    // A handed-off map enters the queue a cycle later from the load register,
    // which holds it anyway. This keeps the late hand-off decision off the
    // load enables of both maps. A map in the load register counts as queued
    // when a slot asks for room.
    logic         handed_off;
    logic         take;
    logic         head_new;
    logic         head_spare;
    logic         spare_new;

    always_ff @(posedge clk) begin
        if (clear) begin
            handed_off <= 1'b0;
        end else begin
            handed_off <= hand_off;
        end
    end

    assign queue_full = spare_valid || (offer_valid && handed_off);

    assign take = offer_valid && map_ready && run;
    assign head_new = handed_off && (!offer_valid || (take && !spare_valid));
    assign head_spare = take && spare_valid;
    assign spare_new = handed_off && !head_new;

    always_ff @(posedge clk) begin
        if (clear) begin
            offer_valid <= 1'b0;
            spare_valid <= 1'b0;
        end else begin
            offer_valid <= head_new || head_spare || (offer_valid && !take);
            spare_valid <= spare_new || (spare_valid && !take);
        end
    end

    always_ff @(posedge clk) begin
        if (head_new) begin
            offer_map <= load_map;
            offer_errors <= load_slot.errors;
        end else if (head_spare) begin
            offer_map <= spare_map;
            offer_errors <= spare_errors;
        end
    end

    always_ff @(posedge clk) begin
        if (spare_new) begin
            spare_map <= load_map;
            spare_errors <= load_slot.errors;
        end
    end

    assign map_valid = offer_valid && run;
    assign map_data = offer_map;
    assign map_errors = offer_errors;

    // window stage
    logic [543:0] window;

    ceg_place_window u_window (
        .map    (load_map),
        .fresh  (load_slot.fresh),
        .span   (load_span),
        .window (window)
    );

    always_ff @(posedge clk) begin
        window_slot <= load_slot;
        window_map_n <= ~load_map;
        window_bits <= window;
        window_start <= load_start;
        if (clear) begin
            window_slot.loaded <= 1'b0;
            window_slot.active <= 1'b0;
        end
    end

    // search stage
    logic [16:0]      group_found;
    logic [16:0][4:0] group_index;
    logic             start_found;
    logic [4:0]       start_index;

    ceg_place_search u_search (
        .window      (window_bits),
        .start       (window_start),
        .group_found (group_found),
        .group_index (group_index),
        .start_found (start_found),
        .start_index (start_index)
    );

    always_ff @(posedge clk) begin
        search_slot <= window_slot;
        search_map <= ~window_map_n;
        search_group_found <= group_found;
        search_group_index <= group_index;
        search_start_found <= start_found;
        search_start_index <= start_index;
        search_start_group <= window_start[9:5];
        if (clear) begin
            search_slot.loaded <= 1'b0;
            search_slot.active <= 1'b0;
        end
    end

    // pick stage
    logic       found;
    logic [9:0] position;

    ceg_place_pick u_pick (
        .group_found (search_group_found),
        .group_index (search_group_index),
        .start_found (search_start_found),
        .start_index (search_start_index),
        .start_group (search_start_group),
        .found       (found),
        .position    (position)
    );

    always_ff @(posedge clk) begin
        pick_slot <= search_slot;
        pick_map_n <= ~search_map;
        pick_found <= found;
        pick_position <= position;
        if (clear) begin
            pick_slot.loaded <= 1'b0;
            pick_slot.active <= 1'b0;
        end
    end

endmodule
