// Slice configuration access and masks
module pme_slice_config #(
    parameter int PATTERN_BITS = 256
) (
    input  logic                    clk,
    input  logic                    rst_n,
    input  logic                    scan_en,
    input  logic                    request,
    input  logic [2:0]              op,
    input  logic [2:0]              lane,
    input  logic [2:0]              word,
    input  logic [PATTERN_BITS-1:0] write_data,
    input  logic                    table_grant,
    input  logic [7:0][255:0]       table_data,
    output logic                    table_request,
    output logic                    table_write,
    output logic [PATTERN_BITS-2:0] boundary_mask,
    output logic [PATTERN_BITS-1:0] report_mask,
    output logic                    done,
    output logic [31:0]             read_data
);

    localparam int P = PATTERN_BITS;

    localparam logic [2:0] OP_WRITE_ENTRY = 3'd0;
    localparam logic [2:0] OP_READ_ENTRY = 3'd1;
    localparam logic [2:0] OP_WRITE_B = 3'd2;
    localparam logic [2:0] OP_WRITE_E = 3'd3;
    localparam logic [2:0] OP_READ_B = 3'd4;
    localparam logic [2:0] OP_READ_E = 3'd5;

    logic [P-1:0] boundary;
    logic         table_op;
    logic         write_b;
    logic         write_e;
    logic         mask_read;
    logic         table_read_pending;
    logic [255:0] boundary_word_source;
    logic [255:0] report_word_source;
    logic [31:0]  mask_word;
    logic [31:0]  lane_word [8];
    logic [31:0]  table_word;
    logic         boundary_clk;
    logic         report_clk;

    // Decode the captured request
    assign table_op = (op == OP_WRITE_ENTRY) | (op == OP_READ_ENTRY);
    assign table_write = (op == OP_WRITE_ENTRY);
    assign write_b = request & (op == OP_WRITE_B);
    assign write_e = request & (op == OP_WRITE_E);
    assign mask_read = request & ((op == OP_READ_B) | (op == OP_READ_E));

    // Table access waits for a cycle without replay
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            table_request <= 1'b0;
            table_read_pending <= 1'b0;
        end else begin
            if (request & table_op) begin
                table_request <= 1'b1;
            end else if (table_grant) begin
                table_request <= 1'b0;
            end
            table_read_pending <= table_grant & ~table_write;
        end
    end

    // Boundary mask B
    pme_clock_gate u_boundary_gate (
        .clk         (clk),
        .enable      (write_b | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (boundary_clk)
    );

    always_ff @(posedge boundary_clk) begin
        if (!rst_n) begin
            boundary <= '0;
        end else begin
            boundary <= write_data;
        end
    end

    // The top bit of B is stored for read-back only
    assign boundary_mask = boundary[P-2:0];

    // Report mask E
    pme_clock_gate u_report_gate (
        .clk         (clk),
        .enable      (write_e | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (report_clk)
    );

    always_ff @(posedge report_clk) begin
        if (!rst_n) begin
            report_mask <= '0;
        end else begin
            report_mask <= write_data;
        end
    end

    // Mask word, zero at and above PATTERN_BITS
    assign boundary_word_source = 256'(boundary);
    assign report_word_source = 256'(report_mask);
    assign mask_word = (op == OP_READ_B) ? boundary_word_source[32*word +: 32] : report_word_source[32*word +: 32];

    // Table word, one cycle after the macro read. The word is picked in each
    // lane's channel first, so that only 32 bits cross the macros to the band.
    for (genvar k = 0; k < 8; k++) begin : g_lane_word
        assign lane_word[k] = table_data[k][32*word +: 32];
    end

    assign table_word = lane_word[lane];

    // Completion and read data
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            done <= 1'b0;
        end else begin
            done <= (request & ~table_op) | (table_grant & table_write) | table_read_pending;
        end
    end

    always_ff @(posedge clk) begin
        if (table_read_pending) begin
            read_data <= table_word;
        end else if (mask_read) begin
            read_data <= mask_word;
        end
    end

endmodule
