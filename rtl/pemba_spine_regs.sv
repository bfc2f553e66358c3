// Spine registers behind the configuration master
module pemba_spine_regs (
    input  logic        clk,
    input  logic        rst_n,

    // access from the configuration master
    input  logic        valid,
    input  logic        write,
    input  logic [9:0]  word,
    input  logic [31:0] wdata,
    output logic        done,
    output logic [31:0] rdata,
    output logic        error,

    // line phase unit
    input  logic        locked,
    input  logic [31:0] sync_missed,
    input  logic [31:0] sync_moved
);

    localparam logic [31:0] SPINE_ID = 32'h5045_4D42;

    logic [31:0] scratch;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            done    <= 1'b0;
            scratch <= '0;
        end else begin
            done <= valid;
            if (valid && write && word == 10'h004) begin
                scratch <= wdata;
            end
        end
    end

    // read data and error, valid with done
    always_ff @(posedge clk) begin
        rdata <= '0;
        error <= 1'b0;
        if (valid) begin
            case (word)
                10'h000: begin
                    rdata <= write ? '0 : SPINE_ID;
                    error <= write;
                end
                10'h001: begin
                    rdata <= write ? '0 : {31'd0, locked};
                    error <= write;
                end
                10'h002: begin
                    rdata <= write ? '0 : sync_missed;
                    error <= write;
                end
                10'h003: begin
                    rdata <= write ? '0 : sync_moved;
                    error <= write;
                end
                10'h004: begin
                    rdata <= write ? '0 : scratch;
                end
                default: begin
                    error <= 1'b1;
                end
            endcase
        end
    end

endmodule
