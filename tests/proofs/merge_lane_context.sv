// Merge lane proof context

module merge_lane_context #(
  // 0 checks every part, 1 to 6 one part each, and 7 the outputs alone
  parameter int Part = 0
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        scan_en,

  input  logic        encode,
  input  logic        entry_valid,
  input  logic [9:0]  entry_beat,
  input  logic [2:0]  entry_lane,
  input  logic [7:0]  entry_bit,
  input  logic        held,
  input  logic [9:0]  held_beat,
  input  logic [2:0]  held_lane,
  input  logic [9:0]  commit_beat,

  input  logic [7:0]  other_valid,
  input  logic [79:0] other_beat,
  input  logic [23:0] other_lane,
  input  logic [63:0] other_bit,
  input  logic [79:0] other_progress_beat,
  input  logic [23:0] other_progress_lane,

  input  logic        oldest_closed,
  input  logic [9:0]  oldest_last_beat,
  input  logic [23:0] oldest_length,
  input  logic [15:0] oldest_tag,
  input  logic [15:0] oldest_count,
  input  logic        out_ready
);

  localparam int Slice = 5;

  // Reset and credit registers of the top and the slice
  logic reset_core_q;
  logic slice_reset_n;
  logic match_credit_q;

  // Slice FIFO outputs
  logic       fifo_valid;
  logic [9:0] fifo_beat;
  logic [2:0] fifo_lane;
  logic [7:0] fifo_bit;
  logic [9:0] fifo_progress_beat;
  logic [2:0] fifo_progress_lane;
  logic       fifo_room;

  // Merge inputs, slice 5 from its FIFO and the others free
  logic [7:0]  match_valid;
  logic [79:0] match_beat;
  logic [23:0] match_lane;
  logic [63:0] match_bit;
  logic [79:0] progress_beat;
  logic [23:0] progress_lane;

  // Outputs of both merges
  logic [7:0]  gold_credit,       mutant_credit;
  logic        gold_table_free,   mutant_table_free;
  logic        gold_table_match,  mutant_table_match;
  logic [9:0]  gold_frontier,     mutant_frontier;
  logic        gold_out_valid,    mutant_out_valid;
  logic [63:0] gold_out_record,   mutant_out_record;
  logic        gold_match_taken,  mutant_match_taken;

  always_ff @(posedge clk_core) begin
    reset_core_q <= rst_core_n;
    slice_reset_n <= reset_core_q;
  end

  always_ff @(posedge clk_core) begin
    if (!slice_reset_n) begin
      match_credit_q <= 1'b0;
    end else begin
      match_credit_q <= gold_credit[Slice];
    end
  end

  pme_slice_fifo u_fifo (
    .clk           (clk_core),
    .rst_n         (slice_reset_n),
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
    .room          (fifo_room),
    .match_valid   (fifo_valid),
    .match_beat    (fifo_beat),
    .match_lane    (fifo_lane),
    .match_bit     (fifo_bit),
    .progress_beat (fifo_progress_beat),
    .progress_lane (fifo_progress_lane)
  );

  always_comb begin
    match_valid = other_valid;
    match_beat = other_beat;
    match_lane = other_lane;
    match_bit = other_bit;
    progress_beat = other_progress_beat;
    progress_lane = other_progress_lane;
    match_valid[Slice] = fifo_valid;
    match_beat[10*Slice +: 10] = fifo_beat;
    match_lane[3*Slice +: 3] = fifo_lane;
    match_bit[8*Slice +: 8] = fifo_bit;
    progress_beat[10*Slice +: 10] = fifo_progress_beat;
    progress_lane[3*Slice +: 3] = fifo_progress_lane;
  end

  pme_merge u_gold (
    .clk_core         (clk_core),
    .reset_n          (reset_core_q),
    .port_reset_n     (rst_core_n),
    .match_valid      (match_valid),
    .match_beat       (match_beat),
    .match_lane       (match_lane),
    .match_bit        (match_bit),
    .progress_beat    (progress_beat),
    .progress_lane    (progress_lane),
    .match_credit     (gold_credit),
    .oldest_closed    (oldest_closed),
    .oldest_last_beat (oldest_last_beat),
    .oldest_length    (oldest_length),
    .oldest_tag       (oldest_tag),
    .oldest_count     (oldest_count),
    .table_free       (gold_table_free),
    .table_match      (gold_table_match),
    .frontier_beat    (gold_frontier),
    .out_valid        (gold_out_valid),
    .out_ready        (out_ready),
    .out_record       (gold_out_record),
    .match_taken      (gold_match_taken)
  );

  pme_merge_mutant u_mutant (
    .clk_core         (clk_core),
    .reset_n          (reset_core_q),
    .port_reset_n     (rst_core_n),
    .match_valid      (match_valid),
    .match_beat       (match_beat),
    .match_lane       (match_lane),
    .match_bit        (match_bit),
    .progress_beat    (progress_beat),
    .progress_lane    (progress_lane),
    .match_credit     (mutant_credit),
    .oldest_closed    (oldest_closed),
    .oldest_last_beat (oldest_last_beat),
    .oldest_length    (oldest_length),
    .oldest_tag       (oldest_tag),
    .oldest_count     (oldest_count),
    .table_free       (mutant_table_free),
    .table_match      (mutant_table_match),
    .frontier_beat    (mutant_frontier),
    .out_valid        (mutant_out_valid),
    .out_ready        (out_ready),
    .out_record       (mutant_out_record),
    .match_taken      (mutant_match_taken)
  );

  // Hold the core reset for four cycles
  // The interface asks for two clk_axi cycles. A shorter pulse lets the slice send a match
  // that the merge takes after its own reset, which can overfill the merge's queue.
  logic [3:0] reset_history = 4'd0;
  logic       started = 1'b0;

  always_ff @(posedge clk_core) begin
    reset_history <= {reset_history[2:0], rst_core_n};
    started <= 1'b1;
  end

  always_comb begin
    if (rst_core_n & ~reset_history[0]) begin
      assume (reset_history == 4'd0);
    end
  end

  // Count the credits of slice 5
  // The FIFO sends only on a credit, and a credit comes back only after a pop. While both
  // levels are out of reset, every one of the four credits is in exactly one of these places.
  logic [3:0] credit_sum;

  assign credit_sum = 4'(u_fifo.credits) + 4'(fifo_valid) + 4'(u_gold.capture_valid[Slice])
                    + 4'(u_gold.queue_count[Slice]) + 4'(gold_credit[Slice]) + 4'(match_credit_q);

  // Hold the invariants that make the proof inductive
  // Entry 3 of slice 5 is full only when all four credits sit in the queue, so the FIFO has
  // sent nothing since that entry was captured, and the captured lane still equals it.
  logic control_holds;

  always_comb begin
    control_holds = (reset_core_q == reset_history[0]) && (slice_reset_n == reset_history[1])
                  && (started || reset_history == 4'd0)
                  && (!(reset_history[0] & ~reset_history[1]) || reset_history[3:2] == 2'd0)
                  && (!(reset_history[1] & ~reset_history[2]) || ~reset_history[3])
                  && u_gold.queue_count[Slice] <= 3'd4;
    if (!slice_reset_n) begin
      control_holds &= u_gold.queue_count[Slice] == 3'd0 && !u_gold.capture_valid[Slice]
                     && !gold_credit[Slice];
    end
    if (started & ~reset_history[2]) begin
      control_holds &= u_fifo.credits == 3'd4 && u_fifo.count == 4'd0 && !fifo_valid
                     && !match_credit_q;
    end
    if (reset_core_q & slice_reset_n) begin
      control_holds &= credit_sum == 4'd4 && (fifo_valid || u_gold.capture_lane[Slice] == fifo_lane);
    end
    if (u_gold.queue_count[Slice] == 3'd4) begin
      control_holds &= u_gold.queue_lane[Slice][3] == u_gold.capture_lane[Slice];
    end
  end

  // Match the state of the two merges
  // An entry at or above its queue's count is never read, so the mutant may change it.
  logic capture_holds;
  logic queue_holds;
  logic frontier_holds;
  logic output_holds;
  logic select_holds;

  always_comb begin
    capture_holds = u_gold.capture_valid == u_mutant.capture_valid
                 && u_gold.capture_beat == u_mutant.capture_beat
                 && u_gold.capture_lane == u_mutant.capture_lane
                 && u_gold.capture_bit == u_mutant.capture_bit
                 && u_gold.capture_progress_beat == u_mutant.capture_progress_beat
                 && u_gold.capture_progress_lane == u_mutant.capture_progress_lane
                 && u_gold.held_progress_beat == u_mutant.held_progress_beat
                 && u_gold.held_progress_lane == u_mutant.held_progress_lane;

    queue_holds = u_gold.queue_count == u_mutant.queue_count
               && u_gold.queue_beat == u_mutant.queue_beat
               && u_gold.queue_bit == u_mutant.queue_bit;
    for (int s = 0; s < 8; s++) begin
      for (int e = 0; e < 4; e++) begin
        if (s != Slice || 3'(e) < u_gold.queue_count[s]) begin
          queue_holds &= u_gold.queue_lane[s][e] == u_mutant.queue_lane[s][e];
        end
      end
    end

    frontier_holds = u_gold.count_beat == u_mutant.count_beat
                  && u_gold.count_value == u_mutant.count_value
                  && gold_frontier == mutant_frontier
                  && gold_credit == mutant_credit;

    output_holds = u_gold.skid_valid == u_mutant.skid_valid
                && u_gold.skid_record == u_mutant.skid_record
                && gold_out_valid == mutant_out_valid
                && gold_out_record == mutant_out_record
                && gold_match_taken == mutant_match_taken;

    select_holds = u_gold.win == u_mutant.win
                && u_gold.send == u_mutant.send
                && gold_table_free == mutant_table_free
                && gold_table_match == mutant_table_match
                && (!u_gold.send || u_gold.merge_record == u_mutant.merge_record)
                && u_gold.frontier_next == u_mutant.frontier_next;
  end

  // Compare the outputs alone, for a search from reset
  logic ports_hold;

  assign ports_hold = gold_credit == mutant_credit && gold_table_free == mutant_table_free
                   && gold_table_match == mutant_table_match && gold_frontier == mutant_frontier
                   && gold_out_valid == mutant_out_valid && gold_out_record == mutant_out_record
                   && gold_match_taken == mutant_match_taken;

  // Check the chosen part, or all of them
  // A part checked alone takes every part as true in the cycle before, and the parts listed
  // ahead of it as true in the same cycle. Together the parts then prove what all of them
  // prove at once, since in the first cycle where any part failed, the first such part
  // would have had all its assumptions met.
  logic [5:0] holds;
  logic [5:0] held_before = '1;

  assign holds = {select_holds, output_holds, frontier_holds, queue_holds, capture_holds,
                  control_holds};

  always_ff @(posedge clk_core) begin
    held_before <= holds;
  end

  always_comb begin
    if (Part == 7) begin
      assert (ports_hold);
    end else begin
      for (int part = 1; part <= 6; part++) begin
        if (Part == 0 || Part == part) begin
          assert (holds[part - 1]);
        end else begin
          assume (held_before[part - 1]);
          if (part < Part) begin
            assume (holds[part - 1]);
          end
        end
      end
    end
  end

endmodule
