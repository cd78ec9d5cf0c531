// Any and two or more bits in each half of one lane's match vector
module pme_slice_vector_count #(
    parameter int WIDTH = 256
) (
    input  logic [WIDTH-1:0] bits,
    output logic [1:0]       any,
    output logic [1:0]       multi
);

    logic [511:2] node_any;
    logic [255:2] pair;

    // Leaves, zero above WIDTH
    for (genvar i = 0; i < 256; i++) begin : g_leaf
        if (i < WIDTH) begin : g_bit
            assign node_any[256 + i] = bits[i];
        end else begin : g_pad
            assign node_any[256 + i] = 1'b0;
        end
    end

    // Pairwise any tree for each half. Two or more bits are set exactly when
    // some node has a bit on both sides, so the count is one wide OR of the
    // pairs and needs no chain through the levels.
    for (genvar n = 2; n < 256; n++) begin : g_node
        assign node_any[n] = node_any[2*n] | node_any[2*n+1];
        assign pair[n] = node_any[2*n] & node_any[2*n+1];
    end

    // Halves are the subtrees of nodes 2 (bits 0 to 127) and 3 (128 to 255)
    for (genvar h = 0; h < 2; h++) begin : g_half
        logic [127:0] half_pairs;

        for (genvar level = 0; level < 7; level++) begin : g_level
            localparam int FIRST = (2 + h) << level;

            for (genvar j = 0; j < (1 << level); j++) begin : g_node
                assign half_pairs[(1 << level) - 1 + j] = pair[FIRST + j];
            end
        end

        assign half_pairs[127] = 1'b0;
        assign any[h] = node_any[2 + h];
        assign multi[h] = |half_pairs;
    end

endmodule
