// Lowest group with a valid position, and that position within the group.
module ceg_place_first_group (
    input  logic [16:0]      request,
    input  logic [16:0][4:0] offset,
    output logic             found,
    output logic [4:0]       group,
    output logic [4:0]       group_offset
);

    // Balanced tree over 32 leaves, the upper 15 without a request. Each
    // level halves the nodes in place, as in the first-one search.
    logic [31:0]      node_found;
    logic [31:0][4:0] node_group;
    logic [31:0][4:0] node_offset;

    always_comb begin
        node_found = {15'd0, request};
        node_group = '0;
        node_offset = {75'd0, offset};
        for (int level = 1; level < 6; level++) begin
            for (int node = 0; node < 16; node++) begin
                if (node < (32 >> level)) begin
                    if (node_found[2*node]) begin
                        node_group[node] = node_group[2*node];
                        node_offset[node] = node_offset[2*node];
                    end else begin
                        node_group[node] = node_group[2*node+1] | (5'd1 << (level - 1));
                        node_offset[node] = node_offset[2*node+1];
                    end
                    node_found[node] = node_found[2*node] | node_found[2*node+1];
                end
            end
        end
    end

    assign found = node_found[0];
    assign group = node_group[0];
    assign group_offset = node_offset[0];

endmodule
