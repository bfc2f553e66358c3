// Two-flop synchronizer for a level crossing into the clk domain given
module pemba_sync2 (
    input  logic clk,
    input  logic d,
    output logic q
);

    logic first_stage;

    always_ff @(posedge clk) begin
        first_stage <= d;
        q           <= first_stage;
    end

endmodule
