// Slice match FIFO and progress report
module pme_slice_fifo (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       scan_en,
    input  logic       encode,
    input  logic       entry_valid,
    input  logic [9:0] entry_beat,
    input  logic [2:0] entry_lane,
    input  logic [7:0] entry_bit,
    input  logic       held,
    input  logic [9:0] held_beat,
    input  logic [2:0] held_lane,
    input  logic [9:0] commit_beat,
    input  logic       credit_return,
    output logic       room,
    output logic       match_valid,
    output logic [9:0] match_beat,
    output logic [2:0] match_lane,
    output logic [7:0] match_bit,
    output logic [9:0] progress_beat,
    output logic [2:0] progress_lane
);

    localparam int DEPTH = 8;
    localparam int CREDITS = 4;

    logic [20:0] entry [DEPTH];
    logic [20:0] head;
    logic [20:8] next_head;
    logic [2:0]  read_pointer;
    logic [2:0]  write_pointer;
    logic [3:0]  count;
    logic [2:0]  credits;
    logic        send;
    logic [3:0]  count_next;
    logic [2:0]  credits_next;
    logic        send_next;
    logic [3:0]  queued_next;

    // Send the head while the top has a free entry
    assign send = (count != 4'd0) & (credits != 3'd0);
    assign head = entry[read_pointer];
    assign next_head = entry[read_pointer + {2'd0, send}][20:8];

    assign count_next = count + {3'd0, entry_valid} - {3'd0, send};
    assign credits_next = credits + {2'd0, credit_return} - {2'd0, send};
    assign send_next = (count_next != 4'd0) & (credits_next != 3'd0);

    // Entries stored after the next edge, with the encoder's entry in transit
    assign queued_next = count_next + {3'd0, encode} - {3'd0, send_next};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_pointer <= 3'd0;
            write_pointer <= 3'd0;
            count <= 4'd0;
            credits <= 3'(CREDITS);
            room <= 1'b1;
        end else begin
            if (entry_valid) begin
                write_pointer <= write_pointer + 3'd1;
            end
            if (send) begin
                read_pointer <= read_pointer + 3'd1;
            end
            count <= count_next;
            credits <= credits_next;
            room <= (queued_next < 4'(DEPTH));
        end
    end

    // Storage, one clock gate per entry
    for (genvar j = 0; j < DEPTH; j++) begin : g_entry
        logic        entry_clk;
        logic [20:0] data;

        pme_clock_gate u_gate (
            .clk         (clk),
            .enable      (entry_valid & (write_pointer == 3'(j))),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            data <= {entry_beat, entry_lane, entry_bit};
        end

        assign entry[j] = data;
    end

    // Output register
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            match_valid <= 1'b0;
        end else begin
            match_valid <= send;
        end
    end

    always_ff @(posedge clk) begin
        if (send) begin
            {match_beat, match_lane, match_bit} <= head;
        end
    end

    // Progress: the oldest match that the top cannot see yet, else the commit point
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            progress_beat <= 10'd0;
            progress_lane <= 3'd0;
        end else if (count > {3'd0, send}) begin
            progress_beat <= next_head[20:11];
            progress_lane <= next_head[10:8];
        end else if (entry_valid) begin
            progress_beat <= entry_beat;
            progress_lane <= entry_lane;
        end else if (held) begin
            progress_beat <= held_beat;
            progress_lane <= held_lane;
        end else begin
            progress_beat <= commit_beat;
            progress_lane <= 3'd0;
        end
    end

endmodule
