// Core side of the configuration bridge and the configuration master. A
// request seen through the req synchronizer is captured from the held
// registers and sent to the partition or spine window that address bits 14:12
// select. The answer is held with ack high until req falls, and busy covers
// the whole exchange so that the fabric side never takes an old ack as its own.
module pemba_cfg_master (
    input  logic         clk,
    input  logic         rst_n,

    // bridge from the fabric side
    input  logic         req,
    input  logic [14:2]  held_addr,
    input  logic         held_write,
    input  logic [31:0]  held_wdata,
    output logic         ack,
    output logic         busy,
    output logic         blocked,
    output logic [31:0]  answer_rdata,
    output logic         answer_error,

    // partition configuration ports, stream s in bit s or bits 32s+31:32s
    output logic [3:0]   cfg_valid,
    output logic         cfg_write,
    output logic [9:0]   cfg_addr,
    output logic [31:0]  cfg_wdata,
    input  logic [127:0] cfg_rdata,
    input  logic [3:0]   cfg_done,
    input  logic [3:0]   cfg_error,

    // line phase unit
    input  logic         locked,
    input  logic [31:0]  sync_missed,
    input  logic [31:0]  sync_moved
);

    typedef enum logic [1:0] {
        IDLE,
        ISSUE,
        WAIT_DONE,
        ANSWER
    } state_t;

    state_t state;

    logic req_sync;

    pemba_sync2 u_sync_req (
        .clk (clk),
        .d   (req),
        .q   (req_sync)
    );

    // Requests are taken only once req has been seen low since the reset.
    // Blocked stays high until then, so a transfer that was waiting across a
    // short core reset ends with ERROR on the fabric side instead of hanging.
    logic armed;
    logic take;

    assign take = state == IDLE && armed && req_sync;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            armed   <= 1'b0;
            blocked <= 1'b1;
        end else begin
            armed   <= armed || !req_sync;
            blocked <= !armed && req_sync;
        end
    end

    logic [2:0] window;

    always_ff @(posedge clk) begin
        if (take) begin
            window    <= held_addr[14:12];
            cfg_addr  <= held_addr[11:2];
            cfg_write <= held_write;
            cfg_wdata <= held_wdata;
        end
    end

    // partition answers, registered at the spine edge
    logic [3:0]   done_q;
    logic [3:0]   error_q;
    logic [127:0] rdata_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            done_q <= '0;
        end else begin
            done_q <= cfg_done;
        end
    end

    always_ff @(posedge clk) begin
        error_q <= cfg_error;
        rdata_q <= cfg_rdata;
    end

    // spine registers
    logic        spine_valid;
    logic        spine_done;
    logic [31:0] spine_rdata;
    logic        spine_error;

    pemba_spine_regs u_spine_regs (
        .clk         (clk),
        .rst_n       (rst_n),
        .valid       (spine_valid),
        .write       (cfg_write),
        .word        (cfg_addr),
        .wdata       (cfg_wdata),
        .done        (spine_done),
        .rdata       (spine_rdata),
        .error       (spine_error),
        .locked      (locked),
        .sync_missed (sync_missed),
        .sync_moved  (sync_moved)
    );

    // answer of the selected target
    logic        target_done;
    logic [31:0] target_rdata;
    logic        target_error;

    assign target_done  = window[2] ? spine_done : done_q[window[1:0]];
    assign target_rdata = window[2] ? spine_rdata : rdata_q[32*window[1:0] +: 32];
    assign target_error = window[2] ? spine_error : error_q[window[1:0]];

    // transfer sequence
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state        <= IDLE;
            ack          <= 1'b0;
            busy         <= 1'b0;
            cfg_valid    <= '0;
            spine_valid  <= 1'b0;
            answer_rdata <= '0;
            answer_error <= 1'b0;
        end else begin
            cfg_valid   <= '0;
            spine_valid <= 1'b0;
            case (state)
                IDLE: begin
                    if (take) begin
                        state <= ISSUE;
                        busy  <= 1'b1;
                    end
                end
                ISSUE: begin
                    if (window[2] && window[1:0] != 2'd0) begin
                        state        <= ANSWER;
                        ack          <= 1'b1;
                        answer_rdata <= '0;
                        answer_error <= 1'b1;
                    end else begin
                        state       <= WAIT_DONE;
                        cfg_valid   <= window[2] ? 4'b0000 : 4'b0001 << window[1:0];
                        spine_valid <= window[2];
                    end
                end
                WAIT_DONE: begin
                    if (target_done) begin
                        state        <= ANSWER;
                        ack          <= 1'b1;
                        answer_rdata <= target_rdata;
                        answer_error <= target_error;
                    end
                end
                ANSWER: begin
                    if (!req_sync) begin
                        state <= IDLE;
                        ack   <= 1'b0;
                        busy  <= 1'b0;
                    end
                end
            endcase
        end
    end

endmodule
