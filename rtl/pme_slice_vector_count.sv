// Saturating bit count of one lane's match vector
module pme_slice_vector_count #(
    parameter int WIDTH = 256
) (
    input  logic [WIDTH-1:0] bits,
    output logic             any,
    output logic             multi
);

    logic [511:1] node_any;
    logic [255:1] pair;

    // Leaves, zero above WIDTH
    for (genvar i = 0; i < 256; i++) begin : g_leaf
        if (i < WIDTH) begin : g_bit
            assign node_any[256 + i] = bits[i];
        end else begin : g_pad
            assign node_any[256 + i] = 1'b0;
        end
    end

    // Pairwise any tree. Two or more bits are set exactly when some node
    // has a bit on both sides, so the count is one wide OR of the pairs and
    // needs no chain through the levels.
    for (genvar n = 1; n < 256; n++) begin : g_node
        assign node_any[n] = node_any[2*n] | node_any[2*n+1];
        assign pair[n] = node_any[2*n] & node_any[2*n+1];
    end

    assign any = node_any[1];
    assign multi = |pair;

endmodule
