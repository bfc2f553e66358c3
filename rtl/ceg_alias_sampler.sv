// Alias-method sampler. It steps its generator, reads the table column that
// the draw picks, compares the draw with the column threshold and queues the
// saturated outcome. A configuration access takes the table port for one
// cycle, and a draw waiting for its read then keeps the generator held, so
// draws leave the queue in generator order.
module ceg_alias_sampler #(
    parameter int DEPTH = 4,
    parameter int VALUE_WIDTH = 5,
    parameter int MAX_OUTCOME = 16,
    parameter int OFFSET = 0
) (
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   run,
    input  logic                   flush,

    // generator
    output logic                   step,
    input  logic [27:0]            draw,
    output logic                   read_accept,

    // configuration access
    input  logic                   table_request,
    input  logic                   table_write,
    input  logic [5:0]             table_address,
    input  logic [27:0]            table_write_data,
    output logic                   table_done,
    output logic [27:0]            table_read_data,

    // queue head
    output logic                   head_valid,
    output logic [VALUE_WIDTH-1:0] head_value,
    input  logic                   take
);

    localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

    logic                   pending;
    logic [COUNT_WIDTH-1:0] outstanding;
    logic                   lookup_valid;
    logic [27:0]            lookup_draw;
    logic                   lookup_config;
    logic                   entry_valid;
    logic [27:0]            entry_draw;
    logic [27:0]            entry;
    logic [27:0]            read_data;

    // draw issue
    // Credit covers the draws in flight and in the queue, so the queue never
    // overflows. A take frees its entry for a step in the same cycle, which
    // lets four entries carry one draw a cycle.
    assign step = run & ~flush & ((outstanding < COUNT_WIDTH'(DEPTH)) | take) & ~(pending & table_request);
    assign read_accept = pending & ~table_request;

    always_ff @(posedge clk) begin
        if (!rst_n || flush) begin
            pending <= 1'b0;
            outstanding <= '0;
        end else begin
            pending <= step | (pending & table_request);
            outstanding <= outstanding + COUNT_WIDTH'(step) - COUNT_WIDTH'(take);
        end
    end

    // table port
    ceg_table_ram u_table (
        .clk        (clk),
        .enable     (table_request | pending),
        .write      (table_request & table_write),
        .address    (table_request ? table_address : draw[27:22]),
        .write_data (table_write_data),
        .read_data  (read_data)
    );

    // read stage
    always_ff @(posedge clk) begin
        if (!rst_n || flush)
            lookup_valid <= 1'b0;
        else
            lookup_valid <= read_accept;
    end

    always_ff @(posedge clk) begin
        if (!rst_n)
            lookup_config <= 1'b0;
        else
            lookup_config <= table_request;
    end

    always_ff @(posedge clk) begin
        if (read_accept)
            lookup_draw <= draw;
    end

    // entry stage, the macro output registered before any logic
    always_ff @(posedge clk) begin
        if (!rst_n || flush)
            entry_valid <= 1'b0;
        else
            entry_valid <= lookup_valid;
    end

    always_ff @(posedge clk) begin
        if (!rst_n)
            table_done <= 1'b0;
        else
            table_done <= lookup_config;
    end

    always_ff @(posedge clk) begin
        if (lookup_valid || lookup_config)
            entry <= read_data;
        if (lookup_valid)
            entry_draw <= lookup_draw;
    end

    assign table_read_data = entry;

    // outcome
    logic [5:0]             outcome;
    logic [VALUE_WIDTH-1:0] outcome_value;

    assign outcome = (entry_draw[21:0] < entry[27:6]) ? entry_draw[27:22] : entry[5:0];
    assign outcome_value = (outcome > 6'(MAX_OUTCOME)) ? VALUE_WIDTH'(MAX_OUTCOME + OFFSET) : VALUE_WIDTH'(outcome) + VALUE_WIDTH'(OFFSET);

    // queue, head in entry 0
    logic                   push;
    logic [DEPTH-1:0]       queue_valid;
    logic [DEPTH-1:0]       above_valid;
    logic [VALUE_WIDTH-1:0] queue_value [DEPTH];
    logic [VALUE_WIDTH-1:0] above_value [DEPTH];
    logic [DEPTH-1:0]       shifted_valid;
    logic [DEPTH-1:0]       write_here;

    assign push = entry_valid & ~flush;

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
                queue_value[k] <= outcome_value;
            else if (take)
                queue_value[k] <= above_value[k];
        end
    end

    assign head_valid = queue_valid[0];
    assign head_value = queue_value[0];

endmodule
