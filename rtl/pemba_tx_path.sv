// Transmit path. R1 to R4 carry the line from the north pins to the south
// pins without reset. The north row's images are XORed in at R2 and the south
// row's at R3, one cycle later, each through a capture register. The line
// phase mask for the word in R1 gates the north images at the R2 input and the
// south images at their capture. The core reset holds the mask high, so it
// clears the images without a reset on the capture registers.
module pemba_tx_path (
    input  logic         clk,

    input  logic [799:0] tx_in_data,
    input  logic         tx_in_sync,
    output logic [799:0] tx_out_data,
    output logic         tx_out_sync,

    input  logic         image_mask,
    input  logic [199:0] stream0_image,
    input  logic [199:0] stream1_image,
    input  logic [199:0] stream2_image,
    input  logic [199:0] stream3_image
);

    // image capture
    logic [199:0] stream0_capture;
    logic [199:0] stream1_capture;
    logic [199:0] stream2_capture;
    logic [199:0] stream3_capture;

    always_ff @(posedge clk) begin
        stream0_capture <= image_mask ? '0 : stream0_image;
        stream1_capture <= stream1_image;
        stream2_capture <= image_mask ? '0 : stream2_image;
        stream3_capture <= stream3_image;
    end

    // images in line order, lane j of stream s on symbol 4j+s
    logic [799:0] north_images;
    logic [799:0] south_images;

    for (genvar lane = 0; lane < 20; lane++) begin : g_lane
        assign north_images[40*lane      +: 10] = '0;
        assign north_images[40*lane + 10 +: 10] = stream1_capture[10*lane +: 10];
        assign north_images[40*lane + 20 +: 10] = '0;
        assign north_images[40*lane + 30 +: 10] = stream3_capture[10*lane +: 10];

        assign south_images[40*lane      +: 10] = stream0_capture[10*lane +: 10];
        assign south_images[40*lane + 10 +: 10] = '0;
        assign south_images[40*lane + 20 +: 10] = stream2_capture[10*lane +: 10];
        assign south_images[40*lane + 30 +: 10] = '0;
    end

    // R1 to R4
    logic [799:0] r1_data;
    logic [799:0] r2_data;
    logic [799:0] r3_data;
    logic         r1_sync;
    logic         r2_sync;
    logic         r3_sync;

    always_ff @(posedge clk) begin
        r1_data     <= tx_in_data;
        r1_sync     <= tx_in_sync;
        r2_data     <= r1_data ^ (image_mask ? '0 : north_images);
        r2_sync     <= r1_sync;
        r3_data     <= r2_data ^ south_images;
        r3_sync     <= r2_sync;
        tx_out_data <= r3_data;
        tx_out_sync <= r3_sync;
    end

endmodule
