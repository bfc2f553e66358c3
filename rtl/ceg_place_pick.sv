// Burst position from the group search: the first valid position from the
// start on, else the first one from symbol 0.
module ceg_place_pick (
    input  logic [16:0] group_found,
    input  logic [16:0][4:0] group_index,
    input  logic        start_found,
    input  logic [4:0]  start_index,
    input  logic [4:0]  start_group,
    output logic        found,
    output logic [9:0]  position
);

    // groups after the start group
    logic [16:0] later;

    assign later = group_found & (17'h1_FFFF << (start_group + 5'd1));

    logic       later_found;
    logic [4:0] later_group;
    logic [4:0] later_offset;
    logic       any_found;
    logic [4:0] any_group;
    logic [4:0] any_offset;

    ceg_place_first_group u_later (
        .request      (later),
        .offset       (group_index),
        .found        (later_found),
        .group        (later_group),
        .group_offset (later_offset)
    );

    ceg_place_first_group u_any (
        .request      (group_found),
        .offset       (group_index),
        .found        (any_found),
        .group        (any_group),
        .group_offset (any_offset)
    );

    // masked search first, then the wrap to symbol 0
    always_comb begin
        if (start_found) begin
            position = {start_group, start_index};
        end else if (later_found) begin
            position = {later_group, later_offset};
        end else begin
            position = {any_group, any_offset};
        end
    end

    assign found = start_found | any_found;

endmodule
