// One 64-bit xorshift generator (shifts 13, 7, 17) with its seed load.
module ceg_xorshift64 #(
    parameter logic [63:0] ZERO_SEED = 64'h1
) (
    input  logic        clk,
    input  logic        load,
    input  logic        step,
    input  logic [63:0] seed,
    output logic [63:0] state
);

    logic [63:0] load_value;
    logic [63:0] shift_13;
    logic [63:0] shift_7;
    logic [63:0] next_state;

    // a zero seed would lock the generator
    assign load_value = (seed == 64'd0) ? ZERO_SEED : seed;

    assign shift_13 = state ^ (state << 13);
    assign shift_7 = shift_13 ^ (shift_13 >> 7);
    assign next_state = shift_7 ^ (shift_7 << 17);

    always_ff @(posedge clk) begin
        if (load)
            state <= load_value;
        else if (step)
            state <= next_state;
    end

endmodule
