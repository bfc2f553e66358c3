// Histogram control for 64 bins of 64-bit counts in one register file.
// An update reads the bin, registers the data and then the increment and
// writes it back, and a low-word read answers from the registered data.
// One operation runs at a time, in the order start clear, queued updates,
// register access, so a read never meets a write of the same word and a
// clear that meets an update is written after the update's write back.
module ceg_hist_ctrl (
    input  logic        clk,
    input  logic        rst_n,

    // output stage
    input  logic        clear_all,
    input  logic        update,
    input  logic [5:0]  update_bin,

    // register port
    input  logic        hist_req,
    input  logic        hist_write,
    input  logic [5:0]  hist_bin,
    input  logic        hist_high,
    output logic        hist_done,
    output logic [31:0] hist_rdata,

    // histogram macro
    output logic        ram_write_enable,
    output logic [5:0]  ram_write_address,
    output logic [63:0] ram_write_data,
    output logic        ram_read_enable,
    output logic [5:0]  ram_read_address,
    input  logic [63:0] ram_read_data
);

    // Updates come once a codeword, but a burst of realignments can start
    // a map in every cycle. Eight entries hold such a burst, because the
    // FIFO holds at most seven complete maps and an update takes four
    // cycles.
    localparam int QUEUE_DEPTH = 8;

    // clear of every bin, after reset and at the start
    logic       clearing;
    logic [5:0] clear_bin;

    // update queue
    logic [5:0] queue [QUEUE_DEPTH];
    logic [3:0] queue_head;
    logic [3:0] queue_tail;
    logic       queue_empty;
    logic [5:0] queue_bin;

    assign queue_empty = queue_head == queue_tail;
    assign queue_bin = queue[queue_head[2:0]];

    // register request, held until it is served
    logic       request_pending;
    logic       request_write;
    logic       request_high;
    logic [5:0] request_bin;

    // operation in flight
    logic        read_issued;
    logic        read_returned;
    logic        operation_update;
    logic [5:0]  operation_bin;
    logic [63:0] read_word;
    logic        write_pending;
    logic [63:0] write_word;
    logic [31:0] high_latch;

    // scheduler
    logic free;
    logic clear_step;
    logic update_start;
    logic request_start;
    logic request_clear;
    logic request_high_read;
    logic request_low_read;
    logic write_back;
    logic low_answer;

    assign free = ~read_issued & ~read_returned & ~write_pending;
    assign clear_step = free & clearing;
    assign update_start = free & ~clearing & ~queue_empty;
    assign request_start = free & ~clearing & queue_empty & request_pending;
    assign request_clear = request_start & request_write;
    assign request_high_read = request_start & ~request_write & request_high;
    assign request_low_read = request_start & ~request_write & ~request_high;
    assign write_back = read_returned & operation_update;
    assign low_answer = read_returned & ~operation_update;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            clearing <= 1'b1;
            clear_bin <= '0;
            queue_head <= '0;
            queue_tail <= '0;
            request_pending <= 1'b0;
            read_issued <= 1'b0;
            read_returned <= 1'b0;
            write_pending <= 1'b0;
            high_latch <= '0;
        end else begin
            if (clear_step) begin
                clear_bin <= clear_bin + 6'd1;
                if (clear_bin == 6'd63)
                    clearing <= 1'b0;
            end

            if (update_start)
                queue_head <= queue_head + 4'd1;
            if (update)
                queue_tail <= queue_tail + 4'd1;

            // Stale updates are dropped at the start.
            if (clear_all) begin
                clearing <= 1'b1;
                clear_bin <= '0;
                queue_head <= queue_tail;
            end

            if (hist_req)
                request_pending <= 1'b1;
            if (request_start)
                request_pending <= 1'b0;

            read_issued <= update_start | request_low_read;
            read_returned <= read_issued;
            write_pending <= write_back;

            if (low_answer)
                high_latch <= read_word[63:32];
        end
    end

    always_ff @(posedge clk) begin
        if (update)
            queue[queue_tail[2:0]] <= update_bin;
        if (hist_req) begin
            request_write <= hist_write;
            request_high <= hist_high;
            request_bin <= hist_bin;
        end
        if (update_start | request_low_read) begin
            operation_update <= update_start;
            operation_bin <= update_start ? queue_bin : request_bin;
        end
        if (read_issued)
            read_word <= ram_read_data;
    end

    // increment
    // Bit k toggles when every bit below it is one. The carry is built from
    // byte-wide ANDs and registered before the write back, which keeps the
    // 64-bit carry out of the macro's setup path.
    logic [6:0]  byte_full;
    logic [63:0] incremented;

    for (genvar g = 0; g < 7; g++) begin : g_byte
        assign byte_full[g] = &read_word[8*g +: 8];
    end

    for (genvar k = 0; k < 64; k++) begin : g_increment
        logic bytes_below;
        logic bits_below;

        if (k < 8) begin : g_low_byte
            assign bytes_below = 1'b1;
        end else begin : g_high_byte
            assign bytes_below = &byte_full[k/8-1:0];
        end

        if (k % 8 == 0) begin : g_byte_start
            assign bits_below = 1'b1;
        end else begin : g_in_byte
            assign bits_below = &read_word[k-1:8*(k/8)];
        end

        assign incremented[k] = read_word[k] ^ (bytes_below & bits_below);
    end

    always_ff @(posedge clk) begin
        if (write_back)
            write_word <= incremented;
    end

    // macro ports
    assign ram_read_enable = update_start | request_low_read;
    assign ram_read_address = update_start ? queue_bin : request_bin;
    assign ram_write_enable = clear_step | request_clear | write_pending;
    assign ram_write_data = write_pending ? write_word : 64'd0;

    always_comb begin
        if (write_pending)
            ram_write_address = operation_bin;
        else if (clearing)
            ram_write_address = clear_bin;
        else
            ram_write_address = request_bin;
    end

    // answer
    always_ff @(posedge clk) begin
        if (!rst_n)
            hist_done <= 1'b0;
        else
            hist_done <= request_clear | request_high_read | low_answer;
        if (request_high_read)
            hist_rdata <= high_latch;
        else if (low_answer)
            hist_rdata <= read_word[31:0];
        else if (request_clear)
            hist_rdata <= '0;
    end

endmodule
