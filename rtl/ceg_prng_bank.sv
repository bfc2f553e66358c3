// Seven xorshift generators: G0 to G3 for symbol values, G4 for counts, G5
// for lengths and G6 for burst starts. Load wins over step, and reset loads
// the seeds. G4 to G6 step only on draws, so they sit behind clock gates.
module ceg_prng_bank (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         load,
    input  logic         step_values,
    input  logic         step_count,
    input  logic         step_burst,
    input  logic [447:0] seeds,
    output logic [255:0] value_state,
    output logic [63:0]  count_state,
    output logic [63:0]  length_state,
    output logic [63:0]  start_state
);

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

    logic load_any;
    logic count_clk;
    logic burst_clk;

    assign load_any = load | ~rst_n;

    // value generators
    for (genvar g = 0; g < 4; g++) begin : g_value
        ceg_xorshift64 #(
            .ZERO_SEED (ZERO_SEEDS[64*g +: 64])
        ) u_generator (
            .clk   (clk),
            .load  (load_any),
            .step  (step_values),
            .seed  (seeds[64*g +: 64]),
            .state (value_state[64*g +: 64])
        );
    end

    // count generator
    ceg_clock_gate u_count_gate (
        .clk       (clk),
        .enable    (load_any | step_count),
        .scan_en   (scan_en),
        .gated_clk (count_clk)
    );

    ceg_xorshift64 #(
        .ZERO_SEED (ZERO_SEEDS[64*4 +: 64])
    ) u_count_generator (
        .clk   (count_clk),
        .load  (load_any),
        .step  (1'b1),
        .seed  (seeds[64*4 +: 64]),
        .state (count_state)
    );

    // length and start generators
    ceg_clock_gate u_burst_gate (
        .clk       (clk),
        .enable    (load_any | step_burst),
        .scan_en   (scan_en),
        .gated_clk (burst_clk)
    );

    ceg_xorshift64 #(
        .ZERO_SEED (ZERO_SEEDS[64*5 +: 64])
    ) u_length_generator (
        .clk   (burst_clk),
        .load  (load_any),
        .step  (1'b1),
        .seed  (seeds[64*5 +: 64]),
        .state (length_state)
    );

    ceg_xorshift64 #(
        .ZERO_SEED (ZERO_SEEDS[64*6 +: 64])
    ) u_start_generator (
        .clk   (burst_clk),
        .load  (load_any),
        .step  (1'b1),
        .seed  (seeds[64*6 +: 64]),
        .state (start_state)
    );

endmodule
