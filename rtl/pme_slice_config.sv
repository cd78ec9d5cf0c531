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
    logic [31:0]  mask_word_q;
    logic [31:0]  lane_word [8];
    logic         table_word_ready;
    logic         mask_word_ready;
    logic         lane_word_clk;
    logic         mask_word_clk;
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
            table_word_ready <= 1'b0;
            mask_word_ready <= 1'b0;
        end else begin
            if (request & table_op) begin
                table_request <= 1'b1;
            end else if (table_grant) begin
                table_request <= 1'b0;
            end
            table_read_pending <= table_grant & ~table_write;
            table_word_ready <= table_read_pending;
            mask_word_ready <= mask_read;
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
    // The word is registered before it joins the table word, because the masks fan out over
    // the whole slice and their read mux has no room for the final select in the same cycle.
    assign boundary_word_source = 256'(boundary);
    assign report_word_source = 256'(report_mask);
    assign mask_word = (op == OP_READ_B) ? boundary_word_source[32*word +: 32] : report_word_source[32*word +: 32];

    pme_clock_gate u_mask_word_gate (
        .clk         (clk),
        .enable      (mask_read),
        .test_enable (scan_en),
        .gated_clk   (mask_word_clk)
    );

    always_ff @(posedge mask_word_clk) begin
        mask_word_q <= mask_word;
    end

    // Table word, registered in each lane one cycle after the macro read
    // Each lane keeps its selected word beside its macros, so that only the lane select crosses
    // the macro pairs, in the following cycle.
    pme_clock_gate u_lane_word_gate (
        .clk         (clk),
        .enable      (table_read_pending),
        .test_enable (scan_en),
        .gated_clk   (lane_word_clk)
    );

    for (genvar k = 0; k < 8; k++) begin : g_lane_word
        always_ff @(posedge lane_word_clk) begin
            lane_word[k] <= table_data[k][32*word +: 32];
        end
    end

    // Completion and read data
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            done <= 1'b0;
        end else begin
            done <= (request & ~table_op & ~mask_read) | (table_grant & table_write) | table_word_ready | mask_word_ready;
        end
    end

    always_ff @(posedge clk) begin
        if (table_word_ready) begin
            read_data <= lane_word[lane];
        end else if (mask_word_ready) begin
            read_data <= mask_word_q;
        end
    end

endmodule
