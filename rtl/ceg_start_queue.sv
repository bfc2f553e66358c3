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

    // queue; its valid flags equal the length sampler's
    // verilator lint_off PINCONNECTEMPTY
    ceg_draw_queue #(
        .DEPTH (DEPTH),
        .WIDTH (10)
    ) u_queue (
        .clk        (clk),
        .rst_n      (rst_n),
        .flush      (flush),
        .push       (entry_valid & ~flush),
        .push_value (entry_start),
        .take       (take),
        .head_valid (),
        .head_value (head_start)
    );
    // verilator lint_on PINCONNECTEMPTY

endmodule
