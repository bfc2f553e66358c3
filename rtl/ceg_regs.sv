// Stream registers and configuration port. A transfer is registered on
// entry, decoded in the next cycle and executed in the one after, where
// local registers are written and read and table or histogram accesses are
// handed to their owners. Whichever answer comes back is registered on exit.
module ceg_regs #(
    parameter int CODEWORDS_IN_FLIGHT = 4
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    // configuration port
    input  logic         cfg_valid,
    input  logic         cfg_write,
    input  logic [9:0]   cfg_addr,
    input  logic [31:0]  cfg_wdata,
    output logic [31:0]  cfg_rdata,
    output logic         cfg_done,
    output logic         cfg_error,

    input  logic [1:0]   stream_id,

    // status and events
    input  logic         status_aligned,
    input  logic         status_running,
    input  logic         status_injecting,
    input  logic         status_rate_active,
    input  logic         run_start,
    input  logic         event_codeword,
    input  logic         event_underflow,
    input  logic         event_discard,
    input  logic         event_realign,
    input  logic         burst_placed,
    input  logic         burst_dropped,

    // control and seeds
    output logic         ctrl_enable,
    output logic         ctrl_rate_test,
    output logic [447:0] seeds,

    // alias tables
    output logic         count_table_request,
    output logic         length_table_request,
    output logic         table_write,
    output logic [5:0]   table_address,
    output logic [27:0]  table_write_data,
    input  logic         count_table_done,
    input  logic [27:0]  count_table_read_data,
    input  logic         length_table_done,
    input  logic [27:0]  length_table_read_data,

    // histogram
    output logic         hist_req,
    output logic         hist_write,
    output logic [5:0]   hist_bin,
    output logic         hist_high,
    input  logic         hist_done,
    input  logic [31:0]  hist_rdata
);

    // local read words: CTRL, STATUS, CONFIG, seven counters, fourteen seed words
    localparam int WORDS = 24;
    localparam int COUNTERS = 7;
    localparam int FIRST_COUNTER = 3;
    localparam int FIRST_SEED = 10;

    // zero-seed constants K(g), G6 in the top word
    localparam logic [447:0] ZERO_SEEDS = {
        64'hBD64A5D9ADEFE000,
        64'h63033B0CA389C35A,
        64'h6E73E372E2338ACA,
        64'h1D0B14E4DB018FED,
        64'h975835DE1C9756CE,
        64'h910A2DEC89025CC1,
        64'hE220A8397B1DCDAF
    };

    // entry stage
    logic        request_valid;
    logic        request_write;
    logic [9:0]  request_address;
    logic [31:0] request_data;
    logic        request_clk;

    always_ff @(posedge clk) begin
        request_valid <= rst_n & cfg_valid;
    end

    ceg_clock_gate u_request_gate (
        .clk       (clk),
        .enable    (cfg_valid | ~rst_n),
        .scan_en   (scan_en),
        .gated_clk (request_clk)
    );

    always_ff @(posedge request_clk) begin
        request_write <= cfg_write;
        request_address <= cfg_addr;
        request_data <= cfg_wdata;
    end

    // The request registers hold until the next transfer, so the table and
    // histogram owners read address and data straight from them.
    assign table_write = request_write;
    assign table_address = request_address[5:0];
    assign table_write_data = request_data[27:0];
    assign hist_write = request_write;
    assign hist_bin = request_address[6:1];
    assign hist_high = request_address[0];

    // address decode
    logic [WORDS-1:0] word_hit;
    logic             read_only_hit;
    logic             count_table_hit;
    logic             length_table_hit;
    logic             hist_hit;

    for (genvar k = 0; k < WORDS; k++) begin : g_word_hit
        localparam int ADDRESS = (k < FIRST_COUNTER) ? k : (k < FIRST_SEED) ? k + 1 : k + 6;
        assign word_hit[k] = request_address == 10'(ADDRESS);
    end

    assign read_only_hit = (request_address >= 10'h001 && request_address <= 10'h002) || (request_address >= 10'h004 && request_address <= 10'h00A);
    assign count_table_hit = request_address[9:6] == 4'b0100;
    assign length_table_hit = request_address[9:6] == 4'b0101;
    assign hist_hit = request_address[9:7] == 3'b100;

    logic             decode_valid;
    logic [WORDS-1:0] decode_word;
    logic             decode_count_table;
    logic             decode_length_table;
    logic             decode_hist;
    logic             decode_error;

    always_ff @(posedge clk) begin
        decode_valid <= rst_n & request_valid;
        decode_word <= word_hit;
        decode_count_table <= count_table_hit;
        decode_length_table <= length_table_hit;
        decode_hist <= hist_hit;
        decode_error <= ~(|word_hit || count_table_hit || length_table_hit || hist_hit) || (request_write && read_only_hit);
    end

    // write strobes
    logic                local_write;
    logic                ctrl_write;
    logic [6:0]          seed_low_write;
    logic [6:0]          seed_high_write;

    assign local_write = decode_valid & request_write & ~decode_error;
    assign ctrl_write = local_write & decode_word[0];

    for (genvar g = 0; g < 7; g++) begin : g_seed_strobe
        assign seed_low_write[g] = local_write & decode_word[FIRST_SEED + 2*g];
        assign seed_high_write[g] = local_write & decode_word[FIRST_SEED + 2*g + 1];
    end

    // CTRL
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ctrl_enable <= 1'b0;
            ctrl_rate_test <= 1'b0;
        end else if (ctrl_write) begin
            ctrl_enable <= request_data[0];
            ctrl_rate_test <= request_data[1];
        end
    end

    // seeds and their holding registers
    for (genvar g = 0; g < 7; g++) begin : g_seed
        logic        hold_clk;
        logic        seed_clk;
        logic [31:0] hold;
        logic [63:0] seed;

        ceg_clock_gate u_hold_gate (
            .clk       (clk),
            .enable    (seed_low_write[g] | ~rst_n),
            .scan_en   (scan_en),
            .gated_clk (hold_clk)
        );

        always_ff @(posedge hold_clk) begin
            if (!rst_n)
                hold <= '0;
            else
                hold <= request_data;
        end

        ceg_clock_gate u_seed_gate (
            .clk       (clk),
            .enable    (seed_high_write[g] | ~rst_n),
            .scan_en   (scan_en),
            .gated_clk (seed_clk)
        );

        // reset value K(g) XOR (stream_id * 0x5555555555555555)
        always_ff @(posedge seed_clk) begin
            if (!rst_n)
                seed <= ZERO_SEEDS[64*g +: 64] ^ {32{stream_id}};
            else
                seed <= {request_data, hold};
        end

        assign seeds[64*g +: 64] = seed;
    end

    // status and event inputs
    logic [3:0]          status;
    logic                clear;
    logic [COUNTERS-1:0] count_event;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            status <= '0;
            clear <= 1'b1;
            count_event <= '0;
        end else begin
            status <= {status_rate_active, status_injecting, status_running, status_aligned};
            clear <= run_start;
            count_event <= {status_running, event_realign, event_discard, event_underflow, burst_dropped, burst_placed, event_codeword};
        end
    end

    // counters
    // Each counter is split into two 16-bit halves. A registered flag marks
    // a full low half, so the high half increments without the low carry
    // chain in front of it and the 32-bit value is exact in every cycle.
    logic [31:0] counter [COUNTERS];
    logic        wipe;

    assign wipe = clear | ~rst_n;

    for (genvar c = 0; c < COUNTERS; c++) begin : g_counter
        logic        counter_clk;
        logic [31:0] count;
        logic [15:0] low_next;
        logic [15:0] high_next;
        logic        low_full;

        ceg_clock_gate u_counter_gate (
            .clk       (clk),
            .enable    (count_event[c] | wipe),
            .scan_en   (scan_en),
            .gated_clk (counter_clk)
        );

        assign low_next = (wipe ? 16'd0 : count[15:0]) + 16'(count_event[c]);
        assign high_next = wipe ? 16'd0 : count[31:16] + 16'(count_event[c] & low_full);

        always_ff @(posedge counter_clk) begin
            count <= {high_next, low_next};
            low_full <= ~wipe & (&count[15:1]) & (count[0] ^ count_event[c]);
        end

        assign counter[c] = count;
    end

    // read multiplexer
    logic [31:0] word [WORDS];
    logic [31:0] read_word;

    assign word[0] = {30'd0, ctrl_rate_test, ctrl_enable};
    assign word[1] = {28'd0, status};
    assign word[2] = {25'd0, 3'(CODEWORDS_IN_FLIGHT), 2'd0, stream_id};

    for (genvar c = 0; c < COUNTERS; c++) begin : g_counter_word
        assign word[FIRST_COUNTER + c] = counter[c];
    end

    for (genvar g = 0; g < 7; g++) begin : g_seed_word
        assign word[FIRST_SEED + 2*g] = seeds[64*g +: 32];
        assign word[FIRST_SEED + 2*g + 1] = seeds[64*g + 32 +: 32];
    end

    always_comb begin
        read_word = '0;
        for (int k = 0; k < WORDS; k++) begin
            read_word = read_word | (word[k] & {32{decode_word[k]}});
        end
    end

    // execute stage
    logic        local_done;
    logic        local_error;
    logic [31:0] local_data;
    logic        local_clk;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            local_done <= 1'b0;
            count_table_request <= 1'b0;
            length_table_request <= 1'b0;
            hist_req <= 1'b0;
        end else begin
            local_done <= decode_valid & ~(decode_count_table | decode_length_table | decode_hist);
            count_table_request <= decode_valid & decode_count_table;
            length_table_request <= decode_valid & decode_length_table;
            hist_req <= decode_valid & decode_hist;
        end
    end

    ceg_clock_gate u_local_gate (
        .clk       (clk),
        .enable    (decode_valid | ~rst_n),
        .scan_en   (scan_en),
        .gated_clk (local_clk)
    );

    always_ff @(posedge local_clk) begin
        local_error <= decode_error;
        local_data <= read_word;
    end

    // exit stage
    logic        answer;
    logic [31:0] answer_data;
    logic        answer_clk;

    assign answer = local_done | count_table_done | length_table_done | hist_done;

    always_comb begin
        answer_data = local_data;
        if (count_table_done)
            answer_data = {4'd0, count_table_read_data};
        if (length_table_done)
            answer_data = {4'd0, length_table_read_data};
        if (hist_done)
            answer_data = hist_rdata;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cfg_done <= 1'b0;
            cfg_error <= 1'b0;
        end else begin
            cfg_done <= answer;
            cfg_error <= local_done & local_error;
        end
    end

    ceg_clock_gate u_answer_gate (
        .clk       (clk),
        .enable    (answer | ~rst_n),
        .scan_en   (scan_en),
        .gated_clk (answer_clk)
    );

    always_ff @(posedge answer_clk) begin
        if (request_write || (local_done && local_error))
            cfg_rdata <= '0;
        else
            cfg_rdata <= answer_data;
    end

endmodule
