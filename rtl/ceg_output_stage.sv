// Output stage: line phase, start and stop, codeword boundaries, the
// 32-to-20 symbol gearbox, symbol values and the image register. Each image
// word passes three stages: in stage A (three cycles ahead) its phase is
// known, the boundary decisions are taken and the FIFO word of its new beat
// is read, in stage B the macro reads, and in stage C the registered beat is
// shifted into the 20 lanes and given its values. Because FIFO words are
// read just in time, a realigning line_sync, which comes only three cycles
// ahead of its phase-0 word, can still start the next map there.
module ceg_output_stage (
    input  logic         clk,
    input  logic         rst_n,

    // line and image
    input  logic         line_sync,
    output logic [199:0] img_data,

    // control register
    input  logic         ctrl_enable,
    input  logic         ctrl_rate_test,

    // engine and generators
    output logic         engine_run,
    output logic         engine_flush,
    output logic         run_start,
    output logic         prng_load,
    output logic         prng_step_values,
    input  logic [255:0] value_state,

    // status and events
    output logic         status_aligned,
    output logic         status_running,
    output logic         status_injecting,
    output logic         status_rate_active,
    output logic         event_codeword,
    output logic         event_underflow,
    output logic         event_discard,
    output logic         event_realign,

    // FIFO
    output logic         fifo_read,
    output logic         fifo_read_start,
    output logic         fifo_cut,
    input  logic         fifo_map_available,
    input  logic         fifo_word_available,
    input  logic [31:0]  fifo_read_flags,
    input  logic [9:0]   fifo_read_errors,

    // histogram
    output logic         hist_update,
    output logic [5:0]   hist_update_bin
);

    localparam int BLOCK_CYCLES = 136;
    localparam int BEATS = 17;
    localparam int LANES = 20;
    localparam int FLUSH_CYCLES = 4;

    // phases mod 8 whose word opens a new beat (0, 1, 3, 4 and 6)
    localparam logic [7:0] NEW_BEAT_PHASES = 8'b0101_1011;

    // entry registers
    // The control bits are used at a boundary as they stood eight cycles
    // before its first image word (stage A looks five cycles back). With the
    // register write three cycles after cfg_valid, a write is taken at a
    // boundary 11 to 38 cycles after it reaches the partition.
    logic       line_sync_reg;
    logic [4:0] enable_history;
    logic [4:0] rate_history;

    always_ff @(posedge clk) begin
        line_sync_reg <= rst_n & line_sync;
        enable_history <= {enable_history[3:0], ctrl_enable};
        rate_history <= {rate_history[3:0], ctrl_rate_test};
    end

    // run state
    logic       aligned;
    logic       running;
    logic       flushing;
    logic [1:0] flush_count;
    logic       injecting;
    logic       rate_mode;
    logic       sending;
    logic [4:0] rate_position;
    logic [4:0] discard_left;
    logic       stop_seen;

    // line phase of the stage A word
    logic [7:0] phase;
    logic [7:0] phase_next;
    logic       phase_zero;
    logic       phase_boundary;
    logic       phase_new_beat;
    logic [2:0] phase_offset;

    always_comb begin
        if (line_sync_reg)
            phase_next = 8'd1;
        else if (phase == 8'(BLOCK_CYCLES - 1))
            phase_next = '0;
        else
            phase_next = phase + 8'd1;
    end

    // Word p starts at stream symbol 20p, which is symbol 4 * (5p mod 8) of
    // its beat.
    always_ff @(posedge clk) begin
        if (!rst_n)
            phase <= '0;
        else
            phase <= phase_next;
        phase_zero <= phase_next == 8'd0;
        phase_boundary <= phase_next == 8'd0 || phase_next == 8'd27 || phase_next == 8'd54 || phase_next == 8'd81 || phase_next == 8'd108;
        phase_offset <= 3'(phase_next[2:0] * 3'd5);
        phase_new_beat <= NEW_BEAT_PHASES[phase_next[2:0]];
    end

    // stage A word
    logic       realign;
    logic       boundary;
    logic       block_start;
    logic       new_beat;
    logic [2:0] offset;

    assign realign = line_sync_reg & aligned & ~phase_zero;
    assign boundary = line_sync_reg | phase_boundary;
    assign block_start = line_sync_reg | phase_zero;
    assign new_beat = line_sync_reg | phase_new_beat;
    assign offset = line_sync_reg ? 3'd0 : phase_offset;

    // boundary decisions
    logic start;
    logic decide;
    logic stop;
    logic rate_next;
    logic to_normal;
    logic begin_injection;
    logic injecting_now;
    logic normal_boundary;
    logic discarding;
    logic partial_map;
    logic send;
    logic underflow;
    logic cut;
    logic rate_word;
    logic rate_read;
    logic discard_read;
    logic beat_read;
    logic rate_last;

    assign start = line_sync_reg & aligned & ~running & ~flushing & enable_history[0];
    assign decide = running & boundary;
    assign stop = decide & ~enable_history[4];
    assign rate_next = rate_history[4];
    assign to_normal = decide & ~stop & rate_mode & ~rate_next;
    assign begin_injection = decide & ~stop & block_start & ~injecting;
    assign injecting_now = injecting | begin_injection;
    assign normal_boundary = decide & ~stop & ~rate_mode & ~rate_next & injecting_now;
    assign discarding = discard_left != 5'd0;
    assign partial_map = rate_position != 5'd0;

    // A map is sent at a boundary when fifo_map_available is high in stage
    // A, three cycles before the boundary's image word. The flag is
    // registered after the last beat's write, so the map's last beat must
    // be written four or more cycles before that word.
    assign send = normal_boundary & fifo_map_available & ~discarding;
    assign underflow = (normal_boundary & ~send) | (to_normal & injecting_now);
    assign cut = realign & sending;

    // FIFO reads
    assign rate_word = running & ~stop & (boundary ? rate_next : rate_mode);
    assign discard_read = running & discarding & fifo_word_available;
    assign rate_read = rate_word & ~discarding & fifo_word_available;
    assign beat_read = boundary ? send : sending & new_beat;
    assign rate_last = rate_read & (rate_position == 5'(BEATS - 1));

    assign fifo_read = beat_read | rate_read | discard_read;
    assign fifo_read_start = send | (rate_read & ~partial_map);
    assign fifo_cut = cut;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            aligned <= 1'b0;
            running <= 1'b0;
            flushing <= 1'b0;
            flush_count <= '0;
            injecting <= 1'b0;
            rate_mode <= 1'b0;
            sending <= 1'b0;
            rate_position <= '0;
            discard_left <= '0;
            stop_seen <= 1'b0;
        end else begin
            stop_seen <= stop;

            if (line_sync_reg)
                aligned <= 1'b1;

            if (start) begin
                running <= 1'b1;
                injecting <= 1'b0;
                rate_mode <= rate_history[0];
                sending <= 1'b0;
                rate_position <= '0;
                discard_left <= '0;
            end

            if (decide && !stop) begin
                sending <= send;
                rate_mode <= rate_next;
                if (begin_injection)
                    injecting <= 1'b1;
            end

            // stop and flush
            if (stop) begin
                running <= 1'b0;
                flushing <= 1'b1;
                flush_count <= 2'(FLUSH_CYCLES - 1);
                sending <= 1'b0;
            end
            if (flushing) begin
                flush_count <= flush_count - 2'd1;
                if (flush_count == 2'd0)
                    flushing <= 1'b0;
            end

            // rate-test map position and discard
            if (rate_read)
                rate_position <= rate_last ? 5'd0 : rate_position + 5'd1;
            if (discard_read)
                discard_left <= discard_left - 5'd1;
            if (to_normal) begin
                rate_position <= '0;
                if (partial_map)
                    discard_left <= 5'(BEATS) - rate_position;
            end
        end
    end

    // engine control
    // The generators step from the cycle after the start decision, so the
    // stage C word of image cycle S + j sees the state after j + 1 steps.
    // They step one cycle past a stop, for the last words still in stages
    // B and C, and load their seeds after that.
    assign engine_run = running;
    assign engine_flush = flushing;
    assign prng_load = ~(running | stop_seen);
    assign prng_step_values = running | stop_seen;

    always_ff @(posedge clk) begin
        run_start <= rst_n & start;
    end

    // status and events
    assign status_aligned = aligned;
    assign status_running = running | flushing;
    assign status_injecting = running & injecting & ~rate_mode;
    assign status_rate_active = running & rate_mode;

    always_ff @(posedge clk) begin
        event_codeword <= send | rate_last;
        event_underflow <= underflow;
        event_discard <= cut | (to_normal & partial_map);
        event_realign <= realign;
    end

    // stages B and C
    logic       new_beat_b;
    logic       beat_sent_b;
    logic       map_first_b;
    logic [2:0] offset_b;
    logic       new_beat_c;
    logic       beat_sent_c;
    logic       map_first_c;
    logic [2:0] offset_c;

    always_ff @(posedge clk) begin
        new_beat_b <= new_beat;
        beat_sent_b <= beat_read;
        map_first_b <= send;
        offset_b <= offset;
        new_beat_c <= new_beat_b;
        beat_sent_c <= beat_sent_b;
        map_first_c <= map_first_b;
        offset_c <= offset_b;
    end

    // gearbox
    // A word spans at most two beats, the beat read for it and the beat
    // read last before it. A word at offset 0 lies in its own new beat.
    logic [31:0]      beat_flags;
    logic [31:0]      held_flags;
    logic [63:0]      window;
    logic [LANES-1:0] lane_errored;

    assign beat_flags = fifo_read_flags & {32{beat_sent_c}};
    assign window = {beat_flags, offset_c == 3'd0 ? beat_flags : held_flags};
    assign lane_errored = window[{1'b0, offset_c, 2'b00} +: LANES];

    always_ff @(posedge clk) begin
        if (new_beat_c)
            held_flags <= beat_flags;
    end

    // symbol values
    // 1 + ((r * 1023) >> 12) equals r[11:2] + 1 when r <= 1024 * r[1:0] and
    // r[11:2] otherwise, so a compare and a 10-bit increment replace the
    // multiplier.
    logic [199:0] image;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        logic [11:0] draw;
        logic        round_up;
        logic [9:0]  value;

        assign draw = value_state[12*lane +: 12];
        assign round_up = (draw[11:10] < draw[1:0]) || (draw[11:10] == draw[1:0] && draw[9:0] == 10'd0);
        assign value = draw[11:2] + 10'(round_up);
        assign image[10*lane +: 10] = value & {10{lane_errored[lane]}};
    end

    always_ff @(posedge clk) begin
        img_data <= image & {200{rst_n}};
    end

    // histogram update, bin min(n, 63) of the map's first beat
    always_ff @(posedge clk) begin
        hist_update <= map_first_c;
        hist_update_bin <= fifo_read_errors > 10'd63 ? 6'd63 : fifo_read_errors[5:0];
    end

    logic unused_value_bits;
    assign unused_value_bits = ^value_state[255:12*LANES];

endmodule
