// Pattern slice
module pme_slice #(
    parameter int PATTERN_BITS = 192
) (
    input  logic         clk_core,
    input  logic         rst_core_n,
    input  logic         scan_en,
    input  logic [7:0]   scan_in,
    output logic [7:0]   scan_out,
    input  logic         beat_valid,
    input  logic [63:0]  beat_data,
    input  logic [7:0]   beat_lanes,
    input  logic         beat_first,
    input  logic [9:0]   beat_number,
    output logic         beat_credit,
    output logic         match_valid,
    output logic [9:0]   match_beat,
    output logic [2:0]   match_lane,
    output logic [7:0]   match_bit,
    input  logic         match_credit,
    output logic [9:0]   progress_beat,
    output logic [2:0]   progress_lane,
    output logic         reject_pulse,
    input  logic         cfg_valid,
    input  logic [2:0]   cfg_op,
    input  logic [7:0]   cfg_index,
    input  logic [2:0]   cfg_lane,
    input  logic [2:0]   cfg_word,
    input  logic [255:0] cfg_wdata,
    output logic         cfg_done,
    output logic [31:0]  cfg_rdata
);

    localparam int P = PATTERN_BITS;

    logic                 reset_n;
    logic                 beat_valid_q;
    logic [82:0]          beat_q;
    logic                 match_credit_q;
    logic                 cfg_valid_q;
    logic [2:0]           cfg_op_q;
    logic [7:0]           cfg_index_q;
    logic [2:0]           cfg_lane_q;
    logic [2:0]           cfg_word_q;
    logic [255:0]         cfg_wdata_q;
    logic                 cfg_take;
    logic [2:0]           cfg_op_in;
    logic [7:0]           cfg_index_in;
    logic [2:0]           cfg_lane_in;
    logic [2:0]           cfg_word_in;
    logic [255:0]         cfg_wdata_in;
    logic [2:0]           cfg_op_held;
    logic [7:0]           cfg_index_held;
    logic [2:0]           cfg_lane_held;
    logic [2:0]           cfg_word_held;
    logic [255:0]         cfg_wdata_held;
    logic                 cfg_clk;

    logic                 head_valid;
    logic [82:0]          head_beat;
    logic                 take;

    logic                 table_request;
    logic                 table_write;
    logic                 table_grant;
    logic [7:0]           sram_enable;
    logic                 sram_write;
    logic [7:0][7:0]      sram_address;
    logic [7:0][255:0]    table_data;
    logic [7:0][P-1:0]    table_bits;

    logic                 slot_valid;
    logic [9:0]           slot_number;
    logic                 sample_valid;
    logic [7:0]           sample_lanes;
    logic                 sample_first;
    logic [P-2:0]         boundary_mask;
    logic [P-1:0]         report_mask;
    logic [7:0][P-1:0]    match_vector;
    logic                 vector_any;
    logic [15:0]          half_any;
    logic [15:0]          half_multi;

    logic                 reject;
    logic                 encode;
    logic                 entry_valid;
    logic [9:0]           entry_beat;
    logic [2:0]           entry_lane;
    logic [7:0]           entry_bit;
    logic                 held;
    logic [9:0]           held_beat;
    logic [2:0]           held_lane;
    logic [9:0]           commit_beat;
    logic                 room;

    logic                 unused_scan;

    // Scan chains are stitched after placement
    assign scan_out = 8'd0;
    assign unused_scan = ^scan_in;

    // Register the reset once before use
    always_ff @(posedge clk_core) begin
        reset_n <= rst_core_n;
    end

    // Capture the ports
    always_ff @(posedge clk_core) begin
        if (!reset_n) begin
            beat_valid_q <= 1'b0;
            match_credit_q <= 1'b0;
            cfg_valid_q <= 1'b0;
        end else begin
            beat_valid_q <= beat_valid;
            match_credit_q <= match_credit;
            cfg_valid_q <= cfg_valid;
        end
    end

    always_ff @(posedge clk_core) begin
        beat_q <= {beat_number, beat_first, beat_lanes, beat_data};
    end

    // Capture the request fields at the pins on every cycle
    always_ff @(posedge clk_core) begin
        cfg_take <= cfg_valid;
        cfg_op_in <= cfg_op;
        cfg_index_in <= cfg_index;
        cfg_lane_in <= cfg_lane;
        cfg_word_in <= cfg_word;
        cfg_wdata_in <= cfg_wdata;
    end

    // Hold the fields of the last request. The pin's request only selects
    // through a register, because a clock gate or an enable on 262 registers
    // cannot be reached from a pin within its share of the cycle.
    pme_clock_gate u_cfg_gate (
        .clk         (clk_core),
        .enable      (cfg_take),
        .test_enable (scan_en),
        .gated_clk   (cfg_clk)
    );

    always_ff @(posedge cfg_clk) begin
        cfg_op_held <= cfg_op_in;
        cfg_index_held <= cfg_index_in;
        cfg_lane_held <= cfg_lane_in;
        cfg_word_held <= cfg_word_in;
        cfg_wdata_held <= cfg_wdata_in;
    end

    assign cfg_op_q = cfg_take ? cfg_op_in : cfg_op_held;
    assign cfg_index_q = cfg_take ? cfg_index_in : cfg_index_held;
    assign cfg_lane_q = cfg_take ? cfg_lane_in : cfg_lane_held;
    assign cfg_word_q = cfg_take ? cfg_word_in : cfg_word_held;
    assign cfg_wdata_q = cfg_take ? cfg_wdata_in : cfg_wdata_held;

    // Beat queue
    pme_slice_queue u_queue (
        .clk        (clk_core),
        .rst_n      (reset_n),
        .scan_en    (scan_en),
        .in_valid   (beat_valid_q),
        .in_beat    (beat_q),
        .take       (take),
        .head_valid (head_valid),
        .head_beat  (head_beat),
        .credit     (beat_credit)
    );

    // Issue stage and replay buffer
    pme_slice_issue u_issue (
        .clk           (clk_core),
        .rst_n         (reset_n),
        .head_valid    (head_valid),
        .head_beat     (head_beat),
        .take          (take),
        .reject        (reject),
        .table_request (table_request),
        .table_write   (table_write),
        .table_index   (cfg_index_q),
        .table_lane    (cfg_lane_q),
        .table_grant   (table_grant),
        .sram_enable   (sram_enable),
        .sram_write    (sram_write),
        .sram_address  (sram_address),
        .slot_valid    (slot_valid),
        .slot_number   (slot_number),
        .sample_valid  (sample_valid),
        .sample_lanes  (sample_lanes),
        .sample_first  (sample_first)
    );

    // Lane tables
    for (genvar k = 0; k < 8; k++) begin : g_lane
        pme_lane_table u_table (
            .clk          (clk_core),
            .enable       (sram_enable[k]),
            .write_enable (sram_write),
            .address      (sram_address[k]),
            .write_data   (cfg_wdata_q),
            .read_data    (table_data[k])
        );

        assign table_bits[k] = table_data[k][P-1:0];
    end

    // Shift-or compute and state
    pme_slice_compute #(
        .PATTERN_BITS (P)
    ) u_compute (
        .clk           (clk_core),
        .rst_n         (reset_n),
        .scan_en       (scan_en),
        .table_data    (table_bits),
        .slot_valid    (slot_valid),
        .sample_valid  (sample_valid),
        .sample_lanes  (sample_lanes),
        .sample_first  (sample_first),
        .reject        (reject),
        .boundary_mask (boundary_mask),
        .report_mask   (report_mask),
        .match_vector  (match_vector),
        .half_any      (half_any),
        .half_multi    (half_multi),
        .vector_any    (vector_any)
    );

    // Match register and encoder
    pme_slice_match #(
        .PATTERN_BITS (P)
    ) u_match (
        .clk          (clk_core),
        .rst_n        (reset_n),
        .scan_en      (scan_en),
        .slot_valid   (slot_valid),
        .slot_number  (slot_number),
        .match_vector (match_vector),
        .half_any     (half_any),
        .half_multi   (half_multi),
        .vector_any   (vector_any),
        .room         (room),
        .reject       (reject),
        .reject_pulse (reject_pulse),
        .encode       (encode),
        .entry_valid  (entry_valid),
        .entry_beat   (entry_beat),
        .entry_lane   (entry_lane),
        .entry_bit    (entry_bit),
        .held         (held),
        .held_beat    (held_beat),
        .held_lane    (held_lane),
        .commit_beat  (commit_beat)
    );

    // Match FIFO, output register and progress
    pme_slice_fifo u_fifo (
        .clk           (clk_core),
        .rst_n         (reset_n),
        .scan_en       (scan_en),
        .encode        (encode),
        .entry_valid   (entry_valid),
        .entry_beat    (entry_beat),
        .entry_lane    (entry_lane),
        .entry_bit     (entry_bit),
        .held          (held),
        .held_beat     (held_beat),
        .held_lane     (held_lane),
        .commit_beat   (commit_beat),
        .credit_return (match_credit_q),
        .room          (room),
        .match_valid   (match_valid),
        .match_beat    (match_beat),
        .match_lane    (match_lane),
        .match_bit     (match_bit),
        .progress_beat (progress_beat),
        .progress_lane (progress_lane)
    );

    // Configuration access and masks
    pme_slice_config #(
        .PATTERN_BITS (P)
    ) u_config (
        .clk           (clk_core),
        .rst_n         (reset_n),
        .scan_en       (scan_en),
        .request       (cfg_valid_q),
        .op            (cfg_op_q),
        .lane          (cfg_lane_q),
        .word          (cfg_word_q),
        .write_data    (cfg_wdata_q[P-1:0]),
        .table_grant   (table_grant),
        .table_data    (table_data),
        .table_request (table_request),
        .table_write   (table_write),
        .boundary_mask (boundary_mask),
        .report_mask   (report_mask),
        .done          (cfg_done),
        .read_data     (cfg_rdata)
    );

endmodule
