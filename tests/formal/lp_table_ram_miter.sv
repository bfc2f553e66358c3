// Gated alias table storage against the released one, every input free and shared
module lp_table_ram_miter #(
    parameter bit FAULT_SEARCH = 1'b0
) (
    input  logic        clk,
    input  logic        enable,
    input  logic        write,
    input  logic [5:0]  address,
    input  logic [27:0] write_data
);

    logic [27:0] released_data;
    logic [27:0] gated_data;

    ceg_table_ram_released released (
        .clk        (clk),
        .enable     (enable),
        .write      (write),
        .address    (address),
        .write_data (write_data),
        .read_data  (released_data)
    );

    ceg_table_ram gated (
        .clk        (clk),
        .enable     (enable),
        .write      (write),
        .address    (address),
        .write_data (write_data),
        .read_data  (gated_data)
    );

    // Both macros start with the same words and the same read data, and the
    // clock starts low. The gate's latch is free.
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
