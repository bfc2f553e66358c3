// Lowest set bit of a 32-bit word, as a balanced tree.
module ceg_place_first_one (
    input  logic [31:0] bits,
    output logic        found,
    output logic [4:0]  index
);

    // Each level halves the nodes in place, node n combining nodes 2n and
    // 2n + 1 of the level below, so a node is read before it is replaced.
    logic [31:0]      node_found;
    logic [31:0][4:0] node_index;

    always_comb begin
        node_found = bits;
        node_index = '0;
        for (int level = 1; level < 6; level++) begin
            for (int node = 0; node < 16; node++) begin
                if (node < (32 >> level)) begin
                    if (node_found[2*node]) begin
                        node_index[node] = node_index[2*node];
                    end else begin
                        node_index[node] = node_index[2*node+1] | (5'd1 << (level - 1));
                    end
                    node_found[node] = node_found[2*node] | node_found[2*node+1];
                end
            end
        end
    end

    assign found = node_found[0];
    assign index = node_index[0];

endmodule
