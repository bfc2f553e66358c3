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

    // reset synchronizers
    logic core_rst_n;
    logic fabric_rst_n;

    pemba_sync2 u_sync_core_reset (
        .clk (clk),
        .d   (rst_n),
        .q   (core_rst_n)
    );

    pemba_sync2 u_sync_fabric_reset (
        .clk (hclk),
        .d   (hresetn),
        .q   (fabric_rst_n)
    );

    // One reset register per partition, so that each can be placed next to its
    // partition. The keep attribute stops synthesis from merging the four.
    logic stream0_rst_n;
    logic stream1_rst_n;
    logic stream2_rst_n;
    logic stream3_rst_n;

    (* keep *)
    always_ff @(posedge clk) begin
        stream0_rst_n <= core_rst_n;
        stream1_rst_n <= core_rst_n;
        stream2_rst_n <= core_rst_n;
        stream3_rst_n <= core_rst_n;
    end

    // configuration bridge
    logic        bridge_req;
    logic [14:2] bridge_addr;
    logic        bridge_write;
    logic [31:0] bridge_wdata;
    logic        bridge_ack;
    logic        bridge_busy;
    logic        bridge_blocked;
    logic [31:0] bridge_rdata;
    logic        bridge_error;

    pemba_ahb_slave u_ahb_slave (
        .hclk         (hclk),
        .hresetn      (fabric_rst_n),
        .hsel         (ahb_hsel),
        .haddr        (ahb_haddr[14:0]),
        .htrans1      (ahb_htrans[1]),
        .hwrite       (ahb_hwrite),
        .hsize        (ahb_hsize),
        .hwdata       (ahb_hwdata),
        .hready       (ahb_hready),
        .hreadyout    (ahb_hreadyout),
        .hresp        (ahb_hresp),
        .hrdata       (ahb_hrdata),
        .req          (bridge_req),
        .held_addr    (bridge_addr),
        .held_write   (bridge_write),
        .held_wdata   (bridge_wdata),
        .ack          (bridge_ack),
        .busy         (bridge_busy),
        .core_blocked (bridge_blocked),
        .core_rdata   (bridge_rdata),
        .core_error   (bridge_error)
    );

    // configuration master
    logic [3:0]   cfg_valid;
    logic         cfg_write;
    logic [9:0]   cfg_addr;
    logic [31:0]  cfg_wdata;
    logic [127:0] cfg_rdata;
    logic [3:0]   cfg_done;
    logic [3:0]   cfg_error;

    logic        locked;
    logic [31:0] sync_missed;
    logic [31:0] sync_moved;

    pemba_cfg_master u_cfg_master (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .req          (bridge_req),
        .held_addr    (bridge_addr),
        .held_write   (bridge_write),
        .held_wdata   (bridge_wdata),
        .ack          (bridge_ack),
        .busy         (bridge_busy),
        .blocked      (bridge_blocked),
        .answer_rdata (bridge_rdata),
        .answer_error (bridge_error),
        .cfg_valid    (cfg_valid),
        .cfg_write    (cfg_write),
        .cfg_addr     (cfg_addr),
        .cfg_wdata    (cfg_wdata),
        .cfg_rdata    (cfg_rdata),
        .cfg_done     (cfg_done),
        .cfg_error    (cfg_error),
        .locked       (locked),
        .sync_missed  (sync_missed),
        .sync_moved   (sync_moved)
    );

    // line phase
    logic line_sync_north;
    logic line_sync_south;
    logic image_mask;

    pemba_line_phase u_line_phase (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .tx_in_sync      (tx_in_sync),
        .line_sync_north (line_sync_north),
        .line_sync_south (line_sync_south),
        .image_mask      (image_mask),
        .locked          (locked),
        .sync_missed     (sync_missed),
        .sync_moved      (sync_moved)
    );

    // transmit path
    logic [199:0] stream0_image;
    logic [199:0] stream1_image;
    logic [199:0] stream2_image;
    logic [199:0] stream3_image;

    pemba_tx_path u_tx_path (
        .clk           (clk),
        .tx_in_data    (tx_in_data),
        .tx_in_sync    (tx_in_sync),
        .tx_out_data   (tx_out_data),
        .tx_out_sync   (tx_out_sync),
        .image_mask    (image_mask),
        .stream0_image (stream0_image),
        .stream1_image (stream1_image),
        .stream2_image (stream2_image),
        .stream3_image (stream3_image)
    );

    // receive bus, west column rising and east column mirrored
    logic [399:0] west_rx_middle;
    logic [399:0] west_rx_out;
    logic [399:0] east_rx_in;
    logic [399:0] east_rx_middle;
    logic [399:0] east_rx_out;

    for (genvar bit_index = 0; bit_index < 400; bit_index++) begin : g_east_rx
        assign east_rx_in[bit_index]        = rx_in_data[799 - bit_index];
        assign rx_out_data[799 - bit_index] = east_rx_out[bit_index];
    end

    assign rx_out_data[399:0] = west_rx_out;

    // partitions

    ceg_stream u_stream0 (
        .clk         (clk),
        .rst_n       (stream0_rst_n),
        .rx_in_data  (rx_in_data[399:0]),
        .rx_out_data (west_rx_middle),
        .img_data    (stream0_image),
        .line_sync   (line_sync_south),
        .cfg_valid   (cfg_valid[0]),
        .cfg_write   (cfg_write),
        .cfg_addr    (cfg_addr),
        .cfg_wdata   (cfg_wdata),
        .cfg_rdata   (cfg_rdata[31:0]),
        .cfg_done    (cfg_done[0]),
        .cfg_error   (cfg_error[0]),
        .stream_id   (2'd0),
        .scan_en     (scan_en),
        .scan_in     (scan_in[3:0]),
        .scan_out    (scan_out[3:0])
    );

    ceg_stream u_stream1 (
        .clk         (clk),
        .rst_n       (stream1_rst_n),
        .rx_in_data  (west_rx_middle),
        .rx_out_data (west_rx_out),
        .img_data    (stream1_image),
        .line_sync   (line_sync_north),
        .cfg_valid   (cfg_valid[1]),
        .cfg_write   (cfg_write),
        .cfg_addr    (cfg_addr),
        .cfg_wdata   (cfg_wdata),
        .cfg_rdata   (cfg_rdata[63:32]),
        .cfg_done    (cfg_done[1]),
        .cfg_error   (cfg_error[1]),
        .stream_id   (2'd1),
        .scan_en     (scan_en),
        .scan_in     (scan_in[7:4]),
        .scan_out    (scan_out[7:4])
    );

    ceg_stream u_stream2 (
        .clk         (clk),
        .rst_n       (stream2_rst_n),
        .rx_in_data  (east_rx_in),
        .rx_out_data (east_rx_middle),
        .img_data    (stream2_image),
        .line_sync   (line_sync_south),
        .cfg_valid   (cfg_valid[2]),
        .cfg_write   (cfg_write),
        .cfg_addr    (cfg_addr),
        .cfg_wdata   (cfg_wdata),
        .cfg_rdata   (cfg_rdata[95:64]),
        .cfg_done    (cfg_done[2]),
        .cfg_error   (cfg_error[2]),
        .stream_id   (2'd2),
        .scan_en     (scan_en),
        .scan_in     (scan_in[11:8]),
        .scan_out    (scan_out[11:8])
    );

    ceg_stream u_stream3 (
        .clk         (clk),
        .rst_n       (stream3_rst_n),
        .rx_in_data  (east_rx_middle),
        .rx_out_data (east_rx_out),
        .img_data    (stream3_image),
        .line_sync   (line_sync_north),
        .cfg_valid   (cfg_valid[3]),
        .cfg_write   (cfg_write),
        .cfg_addr    (cfg_addr),
        .cfg_wdata   (cfg_wdata),
        .cfg_rdata   (cfg_rdata[127:96]),
        .cfg_done    (cfg_done[3]),
        .cfg_error   (cfg_error[3]),
        .stream_id   (2'd3),
        .scan_en     (scan_en),
        .scan_in     (scan_in[15:12]),
        .scan_out    (scan_out[15:12])
    );

    // The spine's chains are stitched in layout.
    assign scan_out[19:16] = '0;

    // inputs without a function
    logic unused_inputs;

    assign unused_inputs = ^{ahb_haddr[31:15], ahb_htrans[0], ahb_hburst, ahb_hprot, scan_in[19:16]};

endmodule
