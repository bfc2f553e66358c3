// Marks a placed burst into the codeword map.
module ceg_place_mark (
    input  logic [543:0] map,
    input  logic         fresh,
    input  logic         place,
    input  logic [9:0]   position,
    input  logic [5:0]   length,
    output logic [543:0] map_next
);

    localparam int GROUPS = 17;

    // A burst of at most 32 symbols covers the group of its first symbol and
    // at most the next one, so we build the mark over 64 symbols and place it
    // on those two groups.
    logic [5:0]  end_offset;
    logic [63:0] pattern;

    assign end_offset = {1'b0, position[4:0]} + length;

    assign pattern = (64'hFFFF_FFFF_FFFF_FFFF << position[4:0]) & ~(64'hFFFF_FFFF_FFFF_FFFF << end_offset);

    // first and second group of the burst
    logic [GROUPS-1:0] head;
    logic [GROUPS-1:0] tail;

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
        assign head[group] = place && (position[9:5] == 5'(group));
        if (group == 0) begin : g_first
            assign tail[group] = 1'b0;
        end else begin : g_next
            assign tail[group] = head[group-1];
        end
        assign map_next[32*group +: 32] = (map[32*group +: 32] & {32{!fresh}})
                                        | (pattern[31:0] & {32{head[group]}})
                                        | (pattern[63:32] & {32{tail[group]}});
    end

endmodule
