// Image of the ECO output stage against a variant with another held_pam4 load
module held_pam4_check (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         line_sync,
    input  logic         ctrl_enable,
    input  logic         ctrl_rate_test,
    input  logic         ctrl_pam4,
    input  logic [255:0] value_state,
    input  logic         fifo_map_available,
    input  logic         fifo_word_available,
    input  logic [31:0]  fifo_read_flags,
    input  logic [9:0]   fifo_read_errors
);
    logic [199:0] image;
    logic [199:0] image_variant;

    ceg_output_stage dut (
        .clk                 (clk),
        .rst_n               (rst_n),
        .line_sync           (line_sync),
        .img_data            (image),
        .ctrl_enable         (ctrl_enable),
        .ctrl_rate_test      (ctrl_rate_test),
        .ctrl_pam4           (ctrl_pam4),
        .engine_run          (),
        .engine_flush        (),
        .run_start           (),
        .prng_load           (),
        .prng_step_values    (),
        .value_state         (value_state),
        .status_aligned      (),
        .status_running      (),
        .status_injecting    (),
        .status_rate_active  (),
        .event_codeword      (),
        .event_underflow     (),
        .event_discard       (),
        .event_realign       (),
        .fifo_read           (),
        .fifo_read_start     (),
        .fifo_cut            (),
        .fifo_map_available  (fifo_map_available),
        .fifo_word_available (fifo_word_available),
        .fifo_read_flags     (fifo_read_flags),
        .fifo_read_errors    (fifo_read_errors),
        .hist_update         (),
        .hist_update_bin     ()
    );

    ceg_output_stage_variant variant (
        .clk                 (clk),
        .rst_n               (rst_n),
        .line_sync           (line_sync),
        .img_data            (image_variant),
        .ctrl_enable         (ctrl_enable),
        .ctrl_rate_test      (ctrl_rate_test),
        .ctrl_pam4           (ctrl_pam4),
        .engine_run          (),
        .engine_flush        (),
        .run_start           (),
        .prng_load           (),
        .prng_step_values    (),
        .value_state         (value_state),
        .status_aligned      (),
        .status_running      (),
        .status_injecting    (),
        .status_rate_active  (),
        .event_codeword      (),
        .event_underflow     (),
        .event_discard       (),
        .event_realign       (),
        .fifo_read           (),
        .fifo_read_start     (),
        .fifo_cut            (),
        .fifo_map_available  (fifo_map_available),
        .fifo_word_available (fifo_word_available),
        .fifo_read_flags     (fifo_read_flags),
        .fifo_read_errors    (fifo_read_errors),
        .hist_update         (),
        .hist_update_bin     ()
    );

    // Start in reset, and hold every reset for its specified 16 cycles at
    // least, since the pipelines that feed the image have no reset of their own.
    logic [4:0] reset_cycles = 5'd0;

    always_ff @(posedge clk)
        if (!rst_n)
            reset_cycles <= reset_cycles == 5'd16 ? 5'd16 : reset_cycles + 5'd1;
        else
            reset_cycles <= 5'd0;

    always_comb begin
        if ($initstate)
            assume (!rst_n);
        if (rst_n && reset_cycles != 5'd0)
            assume (reset_cycles == 5'd16);
        if (!$initstate)
            assert (image == image_variant);
    end
endmodule
