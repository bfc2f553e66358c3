// Burst start draws from G6, s = (r[19:0] * 544) >> 20. The queue runs in
// lockstep with the length sampler's pipeline and queue, so the two heads
// always belong to the same burst draw.
module ceg_start_queue #(
    parameter int DEPTH = 4
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        flush,
    input  logic        read_accept,
    input  logic [19:0] draw,
    output logic [9:0]  head_start,
    input  logic        take
);

    // verilator lint_off UNUSEDSIGNAL
    logic [29:0] product;
    // verilator lint_on UNUSEDSIGNAL
    logic        lookup_valid;
    logic [9:0]  lookup_start;
    logic        entry_valid;
    logic [9:0]  entry_start;

    // 544 = 512 + 32
    assign product = {draw, 9'd0} + {5'd0, draw, 5'd0};

    // stages matching the length sampler
    always_ff @(posedge clk) begin
        if (!rst_n || flush) begin
            lookup_valid <= 1'b0;
            entry_valid <= 1'b0;
        end else begin
            lookup_valid <= read_accept;
            entry_valid <= lookup_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (read_accept)
            lookup_start <= product[29:20];
        if (lookup_valid)
            entry_start <= lookup_start;
    end

    // queue, head in entry 0
    logic             push;
    logic [DEPTH-1:0] queue_valid;
    logic [DEPTH-1:0] above_valid;
    logic [9:0]       queue_start [DEPTH];
    logic [9:0]       above_start [DEPTH];
    logic [DEPTH-1:0] shifted_valid;
    logic [DEPTH-1:0] write_here;

    assign push = entry_valid & ~flush;

    for (genvar k = 0; k < DEPTH; k++) begin : g_queue
        if (k == DEPTH - 1) begin : g_tail
            assign above_valid[k] = 1'b0;
            assign above_start[k] = '0;
        end else begin : g_inner
            assign above_valid[k] = queue_valid[k + 1];
            assign above_start[k] = queue_start[k + 1];
        end

        assign shifted_valid[k] = take ? above_valid[k] : queue_valid[k];
        if (k == 0) begin : g_head
            assign write_here[k] = push & ~shifted_valid[k];
        end else begin : g_body
            assign write_here[k] = push & ~shifted_valid[k] & shifted_valid[k - 1];
        end

        always_ff @(posedge clk) begin
            if (!rst_n || flush)
                queue_valid[k] <= 1'b0;
            else
                queue_valid[k] <= shifted_valid[k] | write_here[k];
        end

        always_ff @(posedge clk) begin
            if (write_here[k])
                queue_start[k] <= entry_start;
            else if (take)
                queue_start[k] <= above_start[k];
        end
    end

    assign head_start = queue_start[0];

endmodule
