// Codeword error generator top level: four ceg_stream partitions around the
// spine, which holds the AHB-Lite slave, the configuration bridge and master,
// the line phase unit and the transmit path.
module pemba_ceg (
    // core clock and reset
    input  logic         clk,
    input  logic         rst_n,

    // transmit line, north in and south out
    input  logic [799:0] tx_in_data,
    input  logic         tx_in_sync,
    output logic [799:0] tx_out_data,
    output logic         tx_out_sync,

    // analyzer receive bus, south in and north out
    input  logic [799:0] rx_in_data,
    output logic [799:0] rx_out_data,

    // AHB-Lite slave on the fabric clock
    input  logic         hclk,
    input  logic         hresetn,
    input  logic         ahb_hsel,
    input  logic [31:0]  ahb_haddr,
    input  logic [1:0]   ahb_htrans,
    input  logic         ahb_hwrite,
    input  logic [2:0]   ahb_hsize,
    input  logic [2:0]   ahb_hburst,
    input  logic [3:0]   ahb_hprot,
    input  logic [31:0]  ahb_hwdata,
    input  logic         ahb_hready,
    output logic         ahb_hreadyout,
    output logic         ahb_hresp,
    output logic [31:0]  ahb_hrdata,

    // scan: chains 0 to 15 run through the partitions (four each, stream s
    // on 4s to 4s+3), 16 to 18 are the spine's clk chains, 19 its hclk chain
    input  logic         scan_en,
    input  logic [19:0]  scan_in,
    output logic [19:0]  scan_out
);

endmodule
