// Slice shift-or compute stage
module pme_slice_compute #(
    parameter int PATTERN_BITS = 256
) (
    input  logic                           clk,
    input  logic                           rst_n,
    input  logic                           scan_en,
    input  logic [7:0][PATTERN_BITS-1:0]   table_data,
    input  logic                           slot_valid,
    input  logic                           sample_valid,
    input  logic [7:0]                     sample_lanes,
    input  logic                           sample_first,
    input  logic                           reject,
    input  logic [PATTERN_BITS-2:0]        boundary_mask,
    input  logic [PATTERN_BITS-1:0]        report_mask,
    output logic [7:0][PATTERN_BITS-1:0]   match_vector,
    output logic [15:0]                    half_any,
    output logic [15:0]                    half_multi,
    output logic                           vector_any
);

    localparam int P = PATTERN_BITS;

    logic [P-1:0]   state;
    logic [P-1:0]   saved;
    logic [P-1:0]   chain [9];
    (* keep *) logic [P-1:0] channel_out [3];
    (* keep *) logic [P-2:0] link_mask [8];
    logic [P-1:0]   lane_table [8];
    logic [P-1:0]   lane_report [8];
    logic [7:0]     lane_any;
    logic [7:0]     total_any;
    logic [7:0]     slot_lanes;
    logic           slot_first;
    logic           fresh;
    logic           state_clk;
    logic           saved_clk;

    // Keep the slot's lane-valid bits once for each channel and its first
    // bit beside lane 0. These are copies of the issue stage's slot register
    // and load with it, so that each channel's control fans out locally.
    for (genvar c = 0; c < 4; c++) begin : g_channel
        logic [1:0] lanes;

        always_ff @(posedge clk) begin
            if (sample_valid) begin
                lanes <= sample_lanes[2*c +: 2];
            end
        end

        assign slot_lanes[2*c +: 2] = lanes;
    end

    always_ff @(posedge clk) begin
        if (sample_valid) begin
            slot_first <= sample_first;
        end
    end

    // Start each packet, and the first beat after reset, from all ones
    assign chain[0] = state | {P{slot_first | fresh}};

    // Eight masked shift-or steps; an invalid lane passes the state through.
    // The state between lane pairs is kept as one net a bit, because it
    // crosses a pair of macros there and M6 has room for one wire a bit.
    // The link mask is kept as a net too, so that each step maps to one
    // AND-OR gate with the state on its fastest inputs.
    for (genvar k = 0; k < 8; k++) begin : g_step
        logic [P-1:0] step_in;

        if (k == 2 || k == 4 || k == 6) begin : g_pair
            assign channel_out[k/2 - 1] = chain[k];
            assign step_in = channel_out[k/2 - 1];
        end else begin : g_inner
            assign step_in = chain[k];
        end

        assign link_mask[k] = boundary_mask & {(P-1){slot_lanes[k]}};
        assign lane_report[k] = report_mask & {P{slot_lanes[k]}};
        assign lane_table[k] = table_data[k] & {P{slot_lanes[k]}};
        assign chain[k+1] = lane_table[k] | {step_in[P-2:0] & link_mask[k], 1'b0} | (step_in & {P{~slot_lanes[k]}});

        // Take the matches from the step's inputs, one gate ahead of its output
        // A valid lane has no pass term, and an invalid lane reports nothing.
        assign match_vector[k] = lane_report[k] & ~lane_table[k] & ~{step_in[P-2:0] & link_mask[k], 1'b0};

        pme_slice_vector_count #(
            .WIDTH (P)
        ) u_count (
            .bits  (match_vector[k]),
            .any   (half_any[2*k +: 2]),
            .multi (half_multi[2*k +: 2])
        );

        assign lane_any[k] = |half_any[2*k +: 2];
    end

    // Fold lanes in order so that lane 7, the latest, passes one step
    assign total_any[0] = lane_any[0];

    for (genvar k = 1; k < 8; k++) begin : g_fold
        assign total_any[k] = total_any[k-1] | lane_any[k];
    end

    assign vector_any = total_any[7];

    // Clear the state by flag, which keeps the reset off the recurrence
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fresh <= 1'b1;
        end else if (slot_valid & ~reject) begin
            fresh <= 1'b0;
        end
    end

    // State R advances on every slot and returns to R_prev after a reject
    pme_clock_gate u_state_gate (
        .clk         (clk),
        .enable      (slot_valid | reject),
        .test_enable (scan_en),
        .gated_clk   (state_clk)
    );

    always_ff @(posedge state_clk) begin
        if (reject) begin
            state <= saved;
        end else begin
            state <= chain[8];
        end
    end

    // Saved state R_prev
    pme_clock_gate u_saved_gate (
        .clk         (clk),
        .enable      (slot_valid & ~reject),
        .test_enable (scan_en),
        .gated_clk   (saved_clk)
    );

    always_ff @(posedge saved_clk) begin
        saved <= state;
    end

endmodule
