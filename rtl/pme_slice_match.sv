// Slice match register, reject and encoder
module pme_slice_match #(
    parameter int PATTERN_BITS = 256
) (
    input  logic                         clk,
    input  logic                         rst_n,
    input  logic                         scan_en,
    input  logic                         slot_valid,
    input  logic [9:0]                   slot_number,
    input  logic [7:0][PATTERN_BITS-1:0] match_vector,
    input  logic [15:0]                  half_any,
    input  logic [15:0]                  half_multi,
    input  logic                         vector_any,
    input  logic                         room,
    output logic                         reject,
    output logic                         reject_pulse,
    output logic                         encode,
    output logic                         entry_valid,
    output logic [9:0]                   entry_beat,
    output logic [2:0]                   entry_lane,
    output logic [7:0]                   entry_bit,
    output logic                         held,
    output logic [9:0]                   held_beat,
    output logic [2:0]                   held_lane,
    output logic [9:0]                   commit_beat
);

    localparam int P = PATTERN_BITS;
    localparam int GROUPS = (P + 15) / 16;

    logic [P-1:0]  effective [8];
    logic          held_multi;
    logic [15:0]   flag_any;
    logic [15:0]   flag_multi;
    logic [7:0]    lane_flag_any;
    logic [7:0]    lane_flag_multi;
    logic          rejected_hold;
    logic [7:0]    clear_lane;
    logic [GROUPS-1:0] clear_high;
    logic [15:0]   clear_low;
    logic [9:0]    last_number;
    logic          last_rejected;
    logic          active;
    logic          free;
    logic          load;
    logic          refuse;
    logic [7:0]    lane_hit;
    logic [P-1:0]  bit_hit;
    logic [7:0]    left_any;
    logic [1:0]    left_three [8];
    logic [7:0]    lane_index [8];
    // The root's upper child steers no select
    /* verilator lint_off UNUSEDSIGNAL */
    logic [15:2]   node_any;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [15:1]   flag_node_any;
    logic [15:1]   flag_node_multi;
    logic [10:0]   node_index [1:15];
    logic [10:0]   first_index;

    // M is free from registered state only
    assign active = slot_valid & ~reject;
    assign free = ~held_multi & (~held | room);
    assign load = active & free;
    assign encode = held & room;

    // A beat whose matches find M busy is read again
    assign refuse = rst_n & active & ~free;

    // Clear the bit that the encoder took last cycle. It is held predecoded
    // in registers, so M's next state needs no priority logic, and the
    // encoder and counts below see M with that bit already removed.
    assign lane_hit = clear_lane;

    for (genvar i = 0; i < P; i++) begin : g_bit_hit
        assign bit_hit[i] = clear_high[i / 16] & clear_low[i % 16];
    end

    // Match register M, one clock gate per lane. M has no reset because the
    // flag held covers its contents.
    for (genvar k = 0; k < 8; k++) begin : g_lane
        logic         lane_clk;
        logic [P-1:0] stored;

        assign effective[k] = stored & ~(bit_hit & {P{lane_hit[k]}});

        pme_clock_gate u_gate (
            .clk         (clk),
            .enable      (load | lane_hit[k]),
            .test_enable (scan_en),
            .gated_clk   (lane_clk)
        );

        always_ff @(posedge lane_clk) begin
            if (load) begin
                stored <= match_vector[k];
            end else begin
                stored <= effective[k];
            end
        end

        pme_slice_encoder #(
            .WIDTH (P)
        ) u_encoder (
            .bits  (effective[k]),
            .any   (left_any[k]),
            .three (left_three[k]),
            .index (lane_index[k])
        );
    end

    // Lane select tree, lowest lane first
    for (genvar k = 0; k < 8; k++) begin : g_lane_leaf
        assign node_any[8 + k] = left_any[k];
        assign node_index[8 + k] = {3'd0, lane_index[k]};
    end

    for (genvar n = 1; n < 8; n++) begin : g_lane_node
        localparam int LEVEL = 4 - $clog2(n + 1);

        if (n > 1) begin : g_any
            assign node_any[n] = node_any[2*n] | node_any[2*n+1];
        end
        assign node_index[n] = node_any[2*n] ? node_index[2*n] : (node_index[2*n+1] | 11'(1 << (7 + LEVEL)));
    end

    assign first_index = node_index[1];
    assign held_lane = first_index[10:8];

    // Flags of M, one pair for each half of each lane
    // Each half's flags take the counts of its new vector, which are formed beside the lane, or
    // lose one bit when the encoder takes one from that half. M's own flags are then a fold of
    // 32 registers, which keeps the counts of the beat off the path to M's load.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            flag_any <= 16'd0;
            flag_multi <= 16'd0;
        end else if (load) begin
            flag_any <= half_any;
            flag_multi <= half_multi;
        end else if (encode) begin
            for (int k = 0; k < 8; k++) begin
                if (first_index[10:8] == 3'(k)) begin
                    if (flag_any[2*k]) begin
                        flag_any[2*k] <= flag_multi[2*k];
                        flag_multi[2*k] <= left_three[k][0];
                    end else begin
                        flag_any[2*k+1] <= flag_multi[2*k+1];
                        flag_multi[2*k+1] <= left_three[k][1];
                    end
                end
            end
        end
    end

    // Fold the flags, halves first
    for (genvar k = 0; k < 8; k++) begin : g_flag_leaf
        assign lane_flag_any[k] = flag_any[2*k] | flag_any[2*k+1];
        assign lane_flag_multi[k] = flag_multi[2*k] | flag_multi[2*k+1] | (flag_any[2*k] & flag_any[2*k+1]);
        assign flag_node_any[8 + k] = lane_flag_any[k];
        assign flag_node_multi[8 + k] = lane_flag_multi[k];
    end

    for (genvar n = 1; n < 8; n++) begin : g_flag_node
        assign flag_node_any[n] = flag_node_any[2*n] | flag_node_any[2*n+1];
        assign flag_node_multi[n] = flag_node_multi[2*n] | flag_node_multi[2*n+1] | (flag_node_any[2*n] & flag_node_any[2*n+1]);
    end

    assign held = flag_node_any[1];
    assign held_multi = flag_node_multi[1];

    // Reject, and the last slot's outcome held while no slot is active
    always_ff @(posedge clk) begin
        reject <= refuse & vector_any;
        rejected_hold <= rst_n & ~active & last_rejected;
    end

    assign last_rejected = reject | rejected_hold;

    // Encoder state, the reject pulse and the last slot
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            clear_lane <= 8'd0;
            entry_valid <= 1'b0;
            reject_pulse <= 1'b0;
            last_number <= 10'h3ff;
        end else begin
            clear_lane <= (encode & ~load) ? 8'(1 << first_index[10:8]) : 8'd0;
            entry_valid <= encode;
            reject_pulse <= reject;
            if (active) begin
                last_number <= slot_number;
            end
        end
    end

    // Next beat to commit, lane 0 after reset
    assign commit_beat = last_rejected ? last_number : last_number + 10'd1;

    // Beat of M and the encoder register
    always_ff @(posedge clk) begin
        if (load) begin
            held_beat <= slot_number;
        end
        if (encode) begin
            entry_beat <= held_beat;
            entry_lane <= first_index[10:8];
            entry_bit <= first_index[7:0];
            clear_high <= GROUPS'(1 << first_index[7:4]);
            clear_low <= 16'(1 << first_index[3:0]);
        end
    end

endmodule
