// Formal model of ICGx1_ASAP7_75t_R, the kit's latch-based clock gate. Its
// latch is open while CLK is low and takes ENA | SE, and GCLK is CLK AND the
// latch, as in the cell's Liberty statetable. The kit's own Verilog model is
// built on a user-defined primitive, which Yosys cannot read.
module ICGx1_ASAP7_75t_R (
    input  logic CLK,
    input  logic ENA,
    input  logic SE,
    output logic GCLK
);

    logic enabled;

    always_latch begin
        if (!CLK)
            enabled = ENA | SE;
    end

    assign GCLK = CLK & enabled;

endmodule
