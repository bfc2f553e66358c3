// Map writer. A finished map from the placement ring is copied into a shift
// buffer and written to the FIFO as 17 beats of 32 symbols, one a cycle.
// We take a map only when the FIFO has 17 words left besides those already
// reserved, so a map is never held up half written, and we can take the
// next map on the last beat, which keeps the beats of two maps back to back.
module ceg_writer (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         flush,

    // placement ring
    input  logic         map_valid,
    input  logic [543:0] map_data,
    input  logic [9:0]   map_errors,
    output logic         map_ready,

    // FIFO
    output logic         fifo_reserve,
    input  logic         fifo_room,
    output logic         fifo_write,
    output logic [63:0]  fifo_write_data
);

    localparam int BEATS = 17;

    logic         take;
    logic         busy;
    logic [4:0]   beat;
    logic         last;
    logic         busy_next;
    logic [4:0]   beat_next;
    logic         buffer_clk;
    logic [543:0] buffer;
    logic [9:0]   errors;

    assign take = map_valid & map_ready;
    assign last = beat == 5'(BEATS - 1);

    // beat sequence
    always_comb begin
        busy_next = busy;
        beat_next = beat;
        if (busy) begin
            beat_next = beat + 5'd1;
            if (last)
                busy_next = 1'b0;
        end
        if (take) begin
            busy_next = 1'b1;
            beat_next = '0;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n || flush) begin
            busy <= 1'b0;
            beat <= '0;
            map_ready <= 1'b0;
        end else begin
            busy <= busy_next;
            beat <= beat_next;
            map_ready <= fifo_room & (~busy_next | (beat_next == 5'(BEATS - 1)));
        end
    end

    // map buffer, clocked only while it loads or shifts
    ceg_clock_gate u_buffer_gate (
        .clk       (clk),
        .enable    (take | busy | ~rst_n),
        .scan_en   (scan_en),
        .gated_clk (buffer_clk)
    );

    always_ff @(posedge buffer_clk) begin
        if (take) begin
            buffer <= map_data;
            errors <= map_errors;
        end else begin
            buffer <= {32'd0, buffer[543:32]};
        end
    end

    // FIFO word
    assign fifo_reserve = take;
    assign fifo_write = busy;
    assign fifo_write_data = {16'd0, errors, last, beat, buffer[31:0]};

endmodule
