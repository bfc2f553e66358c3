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

    // reset, registered once on entry
    logic reset_n;

    always_ff @(posedge clk) begin
        reset_n <= rst_n;
    end

    // receive feedthrough
    ceg_rx_stage u_rx (
        .clk         (clk),
        .rx_in_data  (rx_in_data),
        .rx_out_data (rx_out_data)
    );

    // registers
    logic         engine_run;
    logic         engine_flush;
    logic         run_start;
    logic         prng_load;
    logic         prng_step_values;
    logic         status_aligned;
    logic         status_running;
    logic         status_injecting;
    logic         status_rate_active;
    logic         event_codeword;
    logic         event_underflow;
    logic         event_discard;
    logic         event_realign;
    logic         burst_placed;
    logic         burst_dropped;
    logic         ctrl_enable;
    logic         ctrl_rate_test;
    logic [447:0] seeds;
    logic         count_table_request;
    logic         length_table_request;
    logic         table_write;
    logic [5:0]   table_address;
    logic [27:0]  table_write_data;
    logic         count_table_done;
    logic [27:0]  count_table_read_data;
    logic         length_table_done;
    logic [27:0]  length_table_read_data;
    logic         hist_req;
    logic         hist_write;
    logic [5:0]   hist_bin;
    logic         hist_high;
    logic         hist_done;
    logic [31:0]  hist_rdata;

    ceg_regs #(
        .CODEWORDS_IN_FLIGHT (CODEWORDS_IN_FLIGHT)
    ) u_regs (
        .clk                    (clk),
        .rst_n                  (reset_n),
        .scan_en                (scan_en),
        .cfg_valid              (cfg_valid),
        .cfg_write              (cfg_write),
        .cfg_addr               (cfg_addr),
        .cfg_wdata              (cfg_wdata),
        .cfg_rdata              (cfg_rdata),
        .cfg_done               (cfg_done),
        .cfg_error              (cfg_error),
        .stream_id              (stream_id),
        .status_aligned         (status_aligned),
        .status_running         (status_running),
        .status_injecting       (status_injecting),
        .status_rate_active     (status_rate_active),
        .run_start              (run_start),
        .event_codeword         (event_codeword),
        .event_underflow        (event_underflow),
        .event_discard          (event_discard),
        .event_realign          (event_realign),
        .burst_placed           (burst_placed),
        .burst_dropped          (burst_dropped),
        .ctrl_enable            (ctrl_enable),
        .ctrl_rate_test         (ctrl_rate_test),
        .seeds                  (seeds),
        .count_table_request    (count_table_request),
        .length_table_request   (length_table_request),
        .table_write            (table_write),
        .table_address          (table_address),
        .table_write_data       (table_write_data),
        .count_table_done       (count_table_done),
        .count_table_read_data  (count_table_read_data),
        .length_table_done      (length_table_done),
        .length_table_read_data (length_table_read_data),
        .hist_req               (hist_req),
        .hist_write             (hist_write),
        .hist_bin               (hist_bin),
        .hist_high              (hist_high),
        .hist_done              (hist_done),
        .hist_rdata             (hist_rdata)
    );

    // generators
    logic         step_count;
    logic         step_burst;
    logic [255:0] value_state;
    logic [63:0]  count_state;
    logic [63:0]  length_state;
    logic [63:0]  start_state;

    ceg_prng_bank u_prng (
        .clk          (clk),
        .rst_n        (reset_n),
        .scan_en      (scan_en),
        .load         (prng_load),
        .step_values  (prng_step_values),
        .step_count   (step_count),
        .step_burst   (step_burst),
        .seeds        (seeds),
        .value_state  (value_state),
        .count_state  (count_state),
        .length_state (length_state),
        .start_state  (start_state)
    );

    // draw queues
    logic       count_valid;
    logic [4:0] count_value;
    logic       count_take;
    logic       burst_valid;
    logic [5:0] burst_length;
    logic [9:0] burst_start;
    logic       burst_take;
    logic       count_read_accept;
    logic       length_read_accept;

    ceg_alias_sampler #(
        .DEPTH       (4),
        .VALUE_WIDTH (5),
        .MAX_OUTCOME (16),
        .OFFSET      (0)
    ) u_count_sampler (
        .clk              (clk),
        .rst_n            (reset_n),
        .run              (engine_run),
        .flush            (engine_flush),
        .step             (step_count),
        .draw             (count_state[27:0]),
        .read_accept      (count_read_accept),
        .table_request    (count_table_request),
        .table_write      (table_write),
        .table_address    (table_address),
        .table_write_data (table_write_data),
        .table_done       (count_table_done),
        .table_read_data  (count_table_read_data),
        .head_valid       (count_valid),
        .head_value       (count_value),
        .take             (count_take)
    );

    ceg_alias_sampler #(
        .DEPTH       (4),
        .VALUE_WIDTH (6),
        .MAX_OUTCOME (31),
        .OFFSET      (1)
    ) u_length_sampler (
        .clk              (clk),
        .rst_n            (reset_n),
        .run              (engine_run),
        .flush            (engine_flush),
        .step             (step_burst),
        .draw             (length_state[27:0]),
        .read_accept      (length_read_accept),
        .table_request    (length_table_request),
        .table_write      (table_write),
        .table_address    (table_address),
        .table_write_data (table_write_data),
        .table_done       (length_table_done),
        .table_read_data  (length_table_read_data),
        .head_valid       (burst_valid),
        .head_value       (burst_length),
        .take             (burst_take)
    );

    ceg_start_queue #(
        .DEPTH (4)
    ) u_start_queue (
        .clk         (clk),
        .rst_n       (reset_n),
        .flush       (engine_flush),
        .read_accept (length_read_accept),
        .draw        (start_state[19:0]),
        .head_start  (burst_start),
        .take        (burst_take)
    );

    // placement ring
    logic         map_valid;
    logic [543:0] map_data;
    logic [9:0]   map_errors;
    logic         map_ready;

    ceg_place_ring #(
        .CODEWORDS_IN_FLIGHT (CODEWORDS_IN_FLIGHT)
    ) u_ring (
        .clk           (clk),
        .rst_n         (reset_n),
        .flush         (engine_flush),
        .run           (engine_run),
        .count_valid   (count_valid),
        .count_value   (count_value),
        .count_take    (count_take),
        .burst_valid   (burst_valid),
        .burst_length  (burst_length),
        .burst_start   (burst_start),
        .burst_take    (burst_take),
        .map_valid     (map_valid),
        .map_data      (map_data),
        .map_errors    (map_errors),
        .map_ready     (map_ready),
        .burst_placed  (burst_placed),
        .burst_dropped (burst_dropped)
    );

    // writer and FIFO
    logic        fifo_reserve;
    logic        fifo_room;
    logic        fifo_write;
    logic [63:0] fifo_write_data;
    logic        fifo_read;
    logic        fifo_read_start;
    logic        fifo_cut;
    logic        fifo_map_available;
    logic        fifo_word_available;
    logic [31:0] fifo_read_flags;
    logic [9:0]  fifo_read_errors;
    logic        fifo_ram_write_enable;
    logic [6:0]  fifo_ram_write_address;
    logic [63:0] fifo_ram_write_data;
    logic        fifo_ram_read_enable;
    logic [6:0]  fifo_ram_read_address;
    logic [63:0] fifo_ram_read_data;

    ceg_writer u_writer (
        .clk             (clk),
        .rst_n           (reset_n),
        .scan_en         (scan_en),
        .flush           (engine_flush),
        .map_valid       (map_valid),
        .map_data        (map_data),
        .map_errors      (map_errors),
        .map_ready       (map_ready),
        .fifo_reserve    (fifo_reserve),
        .fifo_room       (fifo_room),
        .fifo_write      (fifo_write),
        .fifo_write_data (fifo_write_data)
    );

    ceg_fifo_ctrl u_fifo_ctrl (
        .clk               (clk),
        .rst_n             (reset_n),
        .flush             (engine_flush),
        .reserve           (fifo_reserve),
        .room              (fifo_room),
        .write             (fifo_write),
        .write_data        (fifo_write_data),
        .read              (fifo_read),
        .read_start        (fifo_read_start),
        .cut               (fifo_cut),
        .map_available     (fifo_map_available),
        .word_available    (fifo_word_available),
        .read_flags        (fifo_read_flags),
        .read_errors       (fifo_read_errors),
        .ram_write_enable  (fifo_ram_write_enable),
        .ram_write_address (fifo_ram_write_address),
        .ram_write_data    (fifo_ram_write_data),
        .ram_read_enable   (fifo_ram_read_enable),
        .ram_read_address  (fifo_ram_read_address),
        .ram_read_data     (fifo_ram_read_data)
    );

    ceg_fifo_ram u_fifo (
        .clk           (clk),
        .write_enable  (fifo_ram_write_enable),
        .write_address (fifo_ram_write_address),
        .write_data    (fifo_ram_write_data),
        .read_enable   (fifo_ram_read_enable),
        .read_address  (fifo_ram_read_address),
        .read_data     (fifo_ram_read_data)
    );

    // output stage
    logic       hist_update;
    logic [5:0] hist_update_bin;

    ceg_output_stage u_output (
        .clk                 (clk),
        .rst_n               (reset_n),
        .line_sync           (line_sync),
        .img_data            (img_data),
        .ctrl_enable         (ctrl_enable),
        .ctrl_rate_test      (ctrl_rate_test),
        .engine_run          (engine_run),
        .engine_flush        (engine_flush),
        .run_start           (run_start),
        .prng_load           (prng_load),
        .prng_step_values    (prng_step_values),
        .value_state         (value_state),
        .status_aligned      (status_aligned),
        .status_running      (status_running),
        .status_injecting    (status_injecting),
        .status_rate_active  (status_rate_active),
        .event_codeword      (event_codeword),
        .event_underflow     (event_underflow),
        .event_discard       (event_discard),
        .event_realign       (event_realign),
        .fifo_read           (fifo_read),
        .fifo_read_start     (fifo_read_start),
        .fifo_cut            (fifo_cut),
        .fifo_map_available  (fifo_map_available),
        .fifo_word_available (fifo_word_available),
        .fifo_read_flags     (fifo_read_flags),
        .fifo_read_errors    (fifo_read_errors),
        .hist_update         (hist_update),
        .hist_update_bin     (hist_update_bin)
    );

    // histogram
    logic        hist_ram_write_enable;
    logic [5:0]  hist_ram_write_address;
    logic [63:0] hist_ram_write_data;
    logic        hist_ram_read_enable;
    logic [5:0]  hist_ram_read_address;
    logic [63:0] hist_ram_read_data;

    ceg_hist_ctrl u_hist_ctrl (
        .clk               (clk),
        .rst_n             (reset_n),
        .clear_all         (run_start),
        .update            (hist_update),
        .update_bin        (hist_update_bin),
        .hist_req          (hist_req),
        .hist_write        (hist_write),
        .hist_bin          (hist_bin),
        .hist_high         (hist_high),
        .hist_done         (hist_done),
        .hist_rdata        (hist_rdata),
        .ram_write_enable  (hist_ram_write_enable),
        .ram_write_address (hist_ram_write_address),
        .ram_write_data    (hist_ram_write_data),
        .ram_read_enable   (hist_ram_read_enable),
        .ram_read_address  (hist_ram_read_address),
        .ram_read_data     (hist_ram_read_data)
    );

    ceg_hist_ram u_histogram (
        .clk           (clk),
        .write_enable  (hist_ram_write_enable),
        .write_address (hist_ram_write_address),
        .write_data    (hist_ram_write_data),
        .read_enable   (hist_ram_read_enable),
        .read_address  (hist_ram_read_address),
        .read_data     (hist_ram_read_data)
    );

    // scan chains are stitched in layout
    assign scan_out = '0;

    // generator bits that no consumer draws on
    logic unused_bits;

    assign unused_bits = ^{count_read_accept, count_state[63:28], length_state[63:28], start_state[63:20], scan_in};

endmodule
