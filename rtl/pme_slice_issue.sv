// Slice issue stage and replay buffer
module pme_slice_issue (
    input  logic            clk,
    input  logic            rst_n,
    input  logic            head_valid,
    input  logic [82:0]     head_beat,
    output logic            take,
    input  logic            reject,
    input  logic            table_request,
    input  logic            table_write,
    input  logic [7:0]      table_index,
    input  logic [2:0]      table_lane,
    output logic            table_grant,
    output logic [7:0]      sram_enable,
    output logic            sram_write,
    output logic [7:0][7:0] sram_address,
    output logic            slot_valid,
    output logic [9:0]      slot_number,
    output logic            sample_valid,
    output logic [7:0]      sample_lanes,
    output logic            sample_first
);

    // Beat record fields
    localparam int LANES_LSB = 64;
    localparam int FIRST_BIT = 72;
    localparam int NUMBER_LSB = 73;

    logic        address_valid;
    logic [82:0] address_beat;
    logic        newer_valid;
    logic [82:0] newer_beat;
    logic        older_valid;
    logic [82:0] older_beat;
    logic        replay_second;
    logic        replay_late;
    logic        replay_select;
    logic        replay_read;
    logic        keep_replay;
    logic        slot_live;
    logic        beat_select;
    logic        consume;
    logic        sampled_valid;
    logic [82:0] sampled_beat;

    // Select the macro source from flops only
    // A table access may take the macros in a reject cycle. The replay then starts one cycle
    // later (replay_late), and the replay buffer keeps its two beats through the access. The
    // access waits only in the second cycle of a replay and in the cycle after it took a reject
    // cycle, so it takes the macros at most one cycle after its request.
    assign replay_select = reject | replay_second | replay_late;
    assign table_grant = table_request & ~replay_second & ~replay_late;
    assign replay_read = replay_select & ~table_grant;
    assign keep_replay = table_grant & reject;
    assign beat_select = ~replay_select & ~table_request;
    assign consume = beat_select & address_valid;
    assign take = ~address_valid | consume;

    // Address register
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            address_valid <= 1'b0;
        end else if (take) begin
            address_valid <= head_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (take & head_valid) begin
            address_beat <= head_beat;
        end
    end

    // Macro address, enable and write
    for (genvar k = 0; k < 8; k++) begin : g_pin
        always_comb begin
            if (table_grant) begin
                sram_address[k] = table_index;
                sram_enable[k] = table_write | (table_lane == 3'(k));
            end else if (replay_select) begin
                sram_address[k] = older_beat[8*k +: 8];
                sram_enable[k] = older_valid & older_beat[LANES_LSB + k];
            end else begin
                sram_address[k] = address_beat[8*k +: 8];
                sram_enable[k] = address_valid & address_beat[LANES_LSB + k];
            end
        end
    end

    assign sram_write = table_grant & table_write;

    // Beat that the macros sample at this edge
    assign sampled_valid = replay_read ? older_valid : consume;
    assign sampled_beat = replay_read ? older_beat : address_beat;

    // Keep the last two samples for a replay; a table access leaves an empty slot, and one
    // that takes a reject cycle leaves the two samples in place for the replay that follows
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            newer_valid <= 1'b0;
            older_valid <= 1'b0;
            replay_second <= 1'b0;
            replay_late <= 1'b0;
            slot_live <= 1'b0;
        end else begin
            if (!keep_replay) begin
                newer_valid <= sampled_valid;
                older_valid <= newer_valid;
            end
            replay_second <= (reject & ~keep_replay) | replay_late;
            replay_late <= keep_replay;
            slot_live <= sampled_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (sampled_valid) begin
            newer_beat <= sampled_beat;
        end
        if (newer_valid & ~keep_replay) begin
            older_beat <= newer_beat;
        end
    end

    // Compute stage slot
    assign slot_valid = slot_live;
    assign slot_number = newer_beat[NUMBER_LSB +: 10];

    // Slot control as it is loaded, for the compute stage's own copies
    assign sample_valid = sampled_valid;
    assign sample_lanes = sampled_beat[LANES_LSB +: 8];
    assign sample_first = sampled_beat[FIRST_BIT];

endmodule
