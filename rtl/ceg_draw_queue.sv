// Short shift queue of draws, head in entry 0
module ceg_draw_queue #(
    parameter int DEPTH = 4,
    parameter int WIDTH = 5
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             flush,
    input  logic             push,
    input  logic [WIDTH-1:0] push_value,
    input  logic             take,
    output logic             head_valid,
    output logic [WIDTH-1:0] head_value
);

    logic [DEPTH-1:0] queue_valid;
    logic [DEPTH-1:0] above_valid;
    logic [WIDTH-1:0] queue_value [DEPTH];
    logic [WIDTH-1:0] above_value [DEPTH];
    logic [DEPTH-1:0] shifted_valid;
    logic [DEPTH-1:0] write_here;

    for (genvar k = 0; k < DEPTH; k++) begin : g_queue
        if (k == DEPTH - 1) begin : g_tail
            assign above_valid[k] = 1'b0;
            assign above_value[k] = '0;
        end else begin : g_inner
            assign above_valid[k] = queue_valid[k + 1];
            assign above_value[k] = queue_value[k + 1];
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
                queue_value[k] <= push_value;
            else if (take)
                queue_value[k] <= above_value[k];
        end
    end

    assign head_valid = queue_valid[0];
    assign head_value = queue_value[0];

endmodule
