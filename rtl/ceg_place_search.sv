// First valid position of every 32-symbol group of the window, and of the
// start group from the burst start on.
module ceg_place_search (
    input  logic [543:0] window,
    input  logic [9:0]   start,
    output logic [16:0]  group_found,
    output logic [16:0][4:0] group_index,
    output logic         start_found,
    output logic [4:0]   start_index
);

    localparam int GROUPS = 17;

    // whole window by group
    for (genvar group = 0; group < GROUPS; group++) begin : g_group
        ceg_place_first_one u_first (
            .bits  (window[32*group +: 32]),
            .found (group_found[group]),
            .index (group_index[group])
        );
    end

    // start group select
    logic [GROUPS-1:0] start_select;
    logic [31:0]       start_word;
    logic [31:0]       start_mask;

    for (genvar group = 0; group < GROUPS; group++) begin : g_select
        assign start_select[group] = start[9:5] == 5'(group);
    end

    always_comb begin
        start_word = '0;
        for (int group = 0; group < GROUPS; group++) begin
            start_word = start_word | (window[32*group +: 32] & {32{start_select[group]}});
        end
    end

    // positions from the start on
    assign start_mask = 32'hFFFF_FFFF << start[4:0];

    ceg_place_first_one u_start_first (
        .bits  (start_word & start_mask),
        .found (start_found),
        .index (start_index)
    );

endmodule
