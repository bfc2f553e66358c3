// Gated histogram storage against the released one, every input free and shared
module lp_hist_ram_miter #(
    parameter bit FAULT_SEARCH = 1'b0
) (
    input  logic        clk,
    input  logic        write_enable,
    input  logic [5:0]  write_address,
    input  logic [63:0] write_data,
    input  logic        read_enable,
    input  logic [5:0]  read_address
);

    logic [63:0] released_data;
    logic [63:0] gated_data;

    ceg_hist_ram_released released (
        .clk           (clk),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_data    (write_data),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_data     (released_data)
    );

    ceg_hist_ram gated (
        .clk           (clk),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_data    (write_data),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_data     (gated_data)
    );

    // Both macros start with the same words and the same read data, and the
    // clock starts low. The gates' latches are free.
    logic        initial_step;
    logic [63:0] words_equal;

    lp_initial_step u_initial_step (
        .initial_step (initial_step)
    );

    for (genvar word = 0; word < 64; word++) begin : g_word
        assign words_equal[word] = released.u_ram.memory[word] == gated.u_ram.memory[word];
    end

    always_comb begin
        if (initial_step) begin
            assume (!clk);
            assume (released_data == gated_data);
            assume (&words_equal);
        end
    end

    // ports
    always_comb
        assert (released_data == gated_data);

    // The stored words match in every step, which makes the proof inductive.
    // A fault run compares the ports alone.
    if (!FAULT_SEARCH) begin : g_strengthening
        for (genvar word = 0; word < 64; word++) begin : g_word
            always_comb
                assert (words_equal[word]);
        end
    end

endmodule
