// Window of valid burst positions in one codeword map.
module ceg_place_window (
    input  logic [543:0] map,
    input  logic         fresh,
    input  logic [4:0]   span,
    output logic [543:0] window
);

    localparam int SYMBOLS = 544;

    // A burst of span + 1 symbols fits at p when a free run of one symbol at
    // the end is extended, for each set bit j of span, by a free run of 2^j
    // symbols in front of it. Positions beyond the last symbol count as
    // occupied, so a span never runs off the end of the codeword.
    logic [SYMBOLS-1:0] power [5];
    logic [SYMBOLS-1:0] run [6];

    // free symbols
    assign power[0] = ~map | {SYMBOLS{fresh}};

    // free runs of 2, 4, 8 and 16 symbols
    for (genvar level = 0; level < 4; level++) begin : g_power
        localparam int STEP = 1 << level;
        assign power[level+1] = power[level] & {{STEP{1'b0}}, power[level][SYMBOLS-1:STEP]};
    end

    // runs of the burst length
    assign run[0] = power[0];
    for (genvar level = 0; level < 5; level++) begin : g_run
        localparam int STEP = 1 << level;
        logic [SYMBOLS-1:0] following;
        assign following = {{STEP{1'b0}}, run[level][SYMBOLS-1:STEP]};
        assign run[level+1] = span[level] ? (power[level] & following) : run[level];
    end

    assign window = run[5];

endmodule
