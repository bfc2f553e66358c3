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

    // queue
    ceg_draw_queue #(
        .DEPTH (DEPTH),
        .WIDTH (VALUE_WIDTH)
    ) u_queue (
        .clk        (clk),
        .rst_n      (rst_n),
        .flush      (flush),
        .push       (entry_valid & ~flush),
        .push_value (outcome_value),
        .take       (take),
        .head_valid (head_valid),
        .head_value (head_value)
    );

endmodule
