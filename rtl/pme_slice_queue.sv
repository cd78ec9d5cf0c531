// Slice beat queue
module pme_slice_queue (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        in_valid,
    input  logic [82:0] in_beat,
    input  logic        take,
    output logic        head_valid,
    output logic [82:0] head_beat,
    output logic        credit
);

    localparam int DEPTH = 6;

    logic [82:0] entry [8];
    logic [2:0]  read_pointer;
    logic [2:0]  write_pointer;
    logic [2:0]  count;
    logic        empty;
    logic        bypass;
    logic        push;
    logic        pop;

    // Head comes from the input register when the queue is empty
    assign empty = (count == 3'd0);
    assign head_valid = in_valid | ~empty;
    assign head_beat = empty ? in_beat : entry[read_pointer];

    assign bypass = take & empty;
    assign push = in_valid & ~bypass;
    assign pop = take & ~empty;

    // Pointers and fill level
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_pointer <= 3'd0;
            write_pointer <= 3'd0;
            count <= 3'd0;
        end else begin
            if (push) begin
                write_pointer <= (write_pointer == 3'(DEPTH - 1)) ? 3'd0 : write_pointer + 3'd1;
            end
            if (pop) begin
                read_pointer <= (read_pointer == 3'(DEPTH - 1)) ? 3'd0 : read_pointer + 3'd1;
            end
            count <= count + {2'd0, push} - {2'd0, pop};
        end
    end

    // Storage, one clock gate per entry
    for (genvar j = 0; j < DEPTH; j++) begin : g_entry
        logic        entry_clk;
        logic [82:0] data;

        pme_clock_gate u_gate (
            .clk         (clk),
            .enable      (push & (write_pointer == 3'(j))),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            data <= in_beat;
        end

        assign entry[j] = data;
    end

    // Tie the two pointer codes that are never used
    assign entry[6] = '0;
    assign entry[7] = '0;

    // Credit for every beat that leaves for the issue stage
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            credit <= 1'b0;
        end else begin
            credit <= take & head_valid;
        end
    end

endmodule
