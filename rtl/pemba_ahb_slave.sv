// AHB-Lite slave and the fabric side of the configuration bridge. A word
// transfer that passes the address checks is copied into the held registers
// and req is raised once ack and busy from the core side are both low. The
// core side's answer is taken when the synchronized ack rises. Every AHB
// output comes from a register, because the bus leaves little of the cycle.
module pemba_ahb_slave (
    input  logic        hclk,
    input  logic        hresetn,

    // AHB-Lite
    input  logic        hsel,
    input  logic [14:0] haddr,
    input  logic        htrans1,
    input  logic        hwrite,
    input  logic [2:0]  hsize,
    input  logic [31:0] hwdata,
    input  logic        hready,
    output logic        hreadyout,
    output logic        hresp,
    output logic [31:0] hrdata,

    // bridge to the core side
    output logic        req,
    output logic [14:2] held_addr,
    output logic        held_write,
    output logic [31:0] held_wdata,
    input  logic        ack,
    input  logic        busy,
    input  logic        core_blocked,
    input  logic [31:0] core_rdata,
    input  logic        core_error
);

    typedef enum logic [1:0] {
        IDLE,
        LAUNCH,
        WAIT_ACK,
        ERROR
    } state_t;

    state_t state;

    // core side levels
    logic ack_sync;
    logic busy_sync;
    logic blocked_sync;

    pemba_sync2 u_sync_ack (
        .clk (hclk),
        .d   (ack),
        .q   (ack_sync)
    );

    pemba_sync2 u_sync_busy (
        .clk (hclk),
        .d   (busy),
        .q   (busy_sync)
    );

    pemba_sync2 u_sync_blocked (
        .clk (hclk),
        .d   (core_blocked),
        .q   (blocked_sync)
    );

    // address phase checks
    logic taken;
    logic rejected;

    assign taken = hsel && hready && htrans1 && state == IDLE;
    assign rejected = hsize != 3'd2 || haddr[1:0] != 2'd0 || (haddr[14] && haddr[13:12] != 2'd0) || blocked_sync;

    logic [14:2] request_addr;
    logic        request_write;

    always_ff @(posedge hclk) begin
        if (taken) begin
            request_addr  <= haddr[14:2];
            request_write <= hwrite;
        end
    end

    // held values, kept through the fabric reset
    logic launch;

    assign launch = state == LAUNCH && !blocked_sync && !ack_sync && !busy_sync;

    always_ff @(posedge hclk) begin
        if (launch) begin
            held_addr  <= request_addr;
            held_write <= request_write;
            held_wdata <= hwdata;
        end
    end

    // transfer sequence
    always_ff @(posedge hclk) begin
        if (!hresetn) begin
            state     <= IDLE;
            req       <= 1'b0;
            hreadyout <= 1'b1;
            hresp     <= 1'b0;
            hrdata    <= '0;
        end else begin
            hrdata <= '0;
            case (state)
                IDLE: begin
                    hreadyout <= !taken;
                    hresp     <= taken && rejected;
                    if (taken && rejected) begin
                        state <= ERROR;
                    end else if (taken) begin
                        state <= LAUNCH;
                    end
                end
                LAUNCH: begin
                    if (blocked_sync) begin
                        state <= ERROR;
                        hresp <= 1'b1;
                    end else if (launch) begin
                        state <= WAIT_ACK;
                        req   <= 1'b1;
                    end
                end
                WAIT_ACK: begin
                    if (blocked_sync || (ack_sync && core_error)) begin
                        state <= ERROR;
                        req   <= 1'b0;
                        hresp <= 1'b1;
                    end else if (ack_sync) begin
                        state     <= IDLE;
                        req       <= 1'b0;
                        hreadyout <= 1'b1;
                        hrdata    <= core_rdata;
                    end
                end
                ERROR: begin
                    state     <= IDLE;
                    hreadyout <= 1'b1;
                end
            endcase
        end
    end

endmodule
