// Receive feedthrough register stage, never reset.
module ceg_rx_stage (
    input  logic         clk,
    input  logic [399:0] rx_in_data,
    output logic [399:0] rx_out_data
);

    always_ff @(posedge clk) begin
        rx_out_data <= rx_in_data;
    end

endmodule
