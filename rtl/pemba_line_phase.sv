// Line phase unit. We count the phase of the word on the tx_in_data pins
// from tx_in_sync, which the unit registers itself so that the image mask for
// a word is ready in the cycle that R1 holds it. The mask gates the images
// that meet a word while the unit is unlocked and from a moved sync up to the
// next phase-0 word. line_sync is sent ahead of the phase-0 word so that the
// images arrive in line order, north in the phase-132 cycle, south one later.
module pemba_line_phase (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        tx_in_sync,

    output logic        line_sync_north,
    output logic        line_sync_south,
    output logic        image_mask,
    output logic        locked,
    output logic [31:0] sync_missed,
    output logic [31:0] sync_moved
);

    localparam logic [7:0] LAST_PHASE = 8'd135;
    localparam logic [7:0] NORTH_SYNC_PHASE = 8'd132;

    // phase of the previous word
    logic [7:0] phase;
    logic       block_end;
    logic       moving;

    // the word on the pins now
    logic       word_locked;
    logic       word_phase_zero;
    logic       word_moved;
    logic       word_missed;
    logic       word_moving;
    logic [7:0] word_phase;

    assign word_locked = locked || tx_in_sync;
    assign word_phase_zero = tx_in_sync || block_end;
    assign word_moved = locked && tx_in_sync && !block_end;
    assign word_missed = locked && block_end && !tx_in_sync;
    assign word_moving = word_moved || (moving && !word_phase_zero);
    assign word_phase = word_phase_zero ? 8'd0 : phase + 8'd1;

    logic missed_event;
    logic moved_event;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            locked          <= 1'b0;
            phase           <= '0;
            block_end       <= 1'b0;
            moving          <= 1'b0;
            image_mask      <= 1'b1;
            line_sync_north <= 1'b0;
            line_sync_south <= 1'b0;
            missed_event    <= 1'b0;
            moved_event     <= 1'b0;
        end else begin
            locked          <= word_locked;
            phase           <= word_phase;
            block_end       <= word_phase == LAST_PHASE;
            moving          <= word_moving;
            image_mask      <= !word_locked || word_moving;
            line_sync_north <= locked && word_phase == NORTH_SYNC_PHASE - 8'd1;
            line_sync_south <= line_sync_north;
            missed_event    <= word_missed;
            moved_event     <= word_moved;
        end
    end

    // sync counters
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            sync_missed <= '0;
            sync_moved  <= '0;
        end else begin
            if (missed_event) begin
                sync_missed <= sync_missed + 32'd1;
            end
            if (moved_event) begin
                sync_moved <= sync_moved + 32'd1;
            end
        end
    end

endmodule
