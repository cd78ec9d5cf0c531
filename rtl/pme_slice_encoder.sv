// Lowest set bit of one lane and whether each half holds three or more
module pme_slice_encoder #(
    parameter int WIDTH = 256
) (
    input  logic [WIDTH-1:0] bits,
    output logic             any,
    output logic [1:0]       three,
    output logic [7:0]       index
);

    logic [511:1] node_any;
    logic [511:4] node_multi;
    logic [511:2] node_three;
    logic [7:0]   node_index [1:511];

    // Leaves, zero above WIDTH
    for (genvar i = 0; i < 256; i++) begin : g_leaf
        if (i < WIDTH) begin : g_bit
            assign node_any[256 + i] = bits[i];
        end else begin : g_pad
            assign node_any[256 + i] = 1'b0;
        end
        assign node_multi[256 + i] = 1'b0;
        assign node_three[256 + i] = 1'b0;
        assign node_index[256 + i] = 8'd0;
    end

    // Pairwise tree; the lower half wins, and its flag steers the index
    for (genvar n = 1; n < 256; n++) begin : g_node
        localparam int LEVEL = 9 - $clog2(n + 1);

        assign node_any[n] = node_any[2*n] | node_any[2*n+1];
        if (n > 3) begin : g_multi
            assign node_multi[n] = node_multi[2*n] | node_multi[2*n+1] | (node_any[2*n] & node_any[2*n+1]);
        end
        if (n > 1) begin : g_three
            assign node_three[n] = node_three[2*n] | node_three[2*n+1] | (node_multi[2*n] & node_any[2*n+1]) | (node_any[2*n] & node_multi[2*n+1]);
        end
        assign node_index[n] = node_any[2*n] ? node_index[2*n] : (node_index[2*n+1] | 8'(1 << (LEVEL - 1)));
    end

    assign any = node_any[1];
    assign three = node_three[3:2];
    assign index = node_index[1];

endmodule
