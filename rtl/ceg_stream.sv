// One codeword stream of the error generator: PRNG bank, alias samplers,
// placement ring, writer, FIFO, output stage, histogram and registers, with
// the receive feedthrough register stage.
module ceg_stream #(
    parameter int CODEWORDS_IN_FLIGHT = 4
) (
    input  logic         clk,
    input  logic         rst_n,

    // receive feedthrough
    input  logic [399:0] rx_in_data,
    output logic [399:0] rx_out_data,

    // error image to the spine
    output logic [199:0] img_data,
    input  logic         line_sync,

    // configuration port
    input  logic         cfg_valid,
    input  logic         cfg_write,
    input  logic [9:0]   cfg_addr,
    input  logic [31:0]  cfg_wdata,
    output logic [31:0]  cfg_rdata,
    output logic         cfg_done,
    output logic         cfg_error,

    input  logic [1:0]   stream_id,

    // scan, stitched in layout
    input  logic         scan_en,
    input  logic [3:0]   scan_in,
    output logic [3:0]   scan_out
);

endmodule
