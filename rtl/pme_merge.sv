// Match merge and record output

module pme_merge (
  input  logic        clk_core,
  input  logic        reset_n,
  input  logic        port_reset_n,

  input  logic [7:0]  match_valid,
  input  logic [79:0] match_beat,
  input  logic [23:0] match_lane,
  input  logic [63:0] match_bit,
  input  logic [79:0] progress_beat,
  input  logic [23:0] progress_lane,
  output logic [7:0]  match_credit,

  input  logic        oldest_closed,
  input  logic [9:0]  oldest_last_beat,
  input  logic [23:0] oldest_length,
  input  logic [15:0] oldest_tag,
  input  logic [15:0] oldest_count,
  output logic        table_free,
  output logic        table_match,

  output logic [9:0]  frontier_beat,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_record,
  output logic        match_taken
);

  localparam logic [23:0] OffsetLimit = 24'hFF_FFFF;
  localparam logic [21:0] IndexLimit = 22'h20_0000;

  // Slice outputs as captured at the boundary
  logic [7:0]        capture_valid;
  logic [7:0][9:0]   capture_beat;
  logic [7:0][2:0]   capture_lane;
  logic [7:0][7:0]   capture_bit;
  logic [7:0][9:0]   capture_progress_beat;
  logic [7:0][2:0]   capture_progress_lane;

  // Progress delayed to line up with the queue write
  logic [7:0][9:0]   held_progress_beat;
  logic [7:0][2:0]   held_progress_lane;

  // Queue of each slice, entry 0 is the head
  logic [7:0][2:0]        queue_count;
  logic [7:0][3:0][9:0]   queue_beat;
  logic [7:0][3:0][2:0]   queue_lane;
  logic [7:0][3:0][7:0]   queue_bit;
  logic [7:0]             queue_busy;

  // Selection
  logic [8:0][14:0]  key;
  logic [8:0]        present;
  logic [8:0]        candidate;
  logic [8:0][8:0]   behind;
  logic [14:0]       difference;
  logic [8:0]        win;
  logic              space;
  logic              send;
  logic [7:0]        pop;

  // Byte offsets
  logic [9:0]        count_beat;
  logic [21:0]       count_value;
  logic [9:0]        advance_beats;
  logic [21:0]       count_sum;
  logic [7:0][9:0]   head_delta;
  logic [7:0][21:0]  head_index;
  logic [7:0][23:0]  head_offset;

  // Output stage
  logic              record_end;
  logic [23:0]       record_field;
  logic [15:0]       record_low;
  logic [63:0]       merge_record;
  logic [9:0]        frontier_next;
  logic              skid_valid;
  logic [63:0]       skid_record;
  logic              out_load;

  // Capture the slice outputs
  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      capture_valid <= 8'd0;
      capture_progress_beat <= '0;
      capture_progress_lane <= '0;
      held_progress_beat <= '0;
      held_progress_lane <= '0;
    end else begin
      capture_valid <= match_valid;
      capture_progress_beat <= progress_beat;
      capture_progress_lane <= progress_lane;
      held_progress_beat <= capture_progress_beat;
      held_progress_lane <= capture_progress_lane;
    end
  end

  always_ff @(posedge clk_core) begin
    capture_beat <= match_beat;
    capture_lane <= match_lane;
    capture_bit <= match_bit;
  end

  // Build one key per slice and one for the end record
  // A key is beat, lane, end flag and candidate flag. An empty queue offers
  // its slice's progress as a blocking key, which sorts before a match at the
  // same position, so a match waits until that slice is strictly past it.
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      queue_busy[s] = (queue_count[s] != 3'd0);
      present[s] = 1'b1;
      candidate[s] = queue_busy[s];
      if (queue_busy[s]) begin
        key[s] = {queue_beat[s][0], queue_lane[s][0], 1'b0, 1'b1};
      end else begin
        key[s] = {held_progress_beat[s], held_progress_lane[s], 1'b0, 1'b0};
      end
    end
    present[8] = oldest_closed;
    candidate[8] = 1'b1;
    key[8] = {oldest_last_beat, 3'd7, 1'b1, 1'b1};
  end

  // Compare every pair as serial numbers, ties to the lower index
  always_comb begin
    behind = '0;
    difference = '0;
    for (int i = 0; i < 9; i++) begin
      for (int j = i + 1; j < 9; j++) begin
        difference = key[i] - key[j];
        behind[i][j] = (difference != 15'd0) & ~difference[14];
        behind[j][i] = ~behind[i][j];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 9; i++) begin
      win[i] = present[i];
      for (int j = 0; j < 9; j++) begin
        if (j != i) begin
          win[i] = win[i] & (~present[j] | ~behind[i][j]);
        end
      end
    end
  end

  assign space = ~skid_valid;
  assign send = |(win & candidate) & space;
  assign pop = {8{send}} & win[7:0];
  assign table_free = send & win[8];
  assign table_match = send & (|win[7:0]);

  // Form the byte offset of every head
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      head_delta[s] = queue_beat[s][0] - count_beat;
      head_index[s] = count_value + {12'd0, head_delta[s]};
      if (head_index[s][21]) begin
        head_offset[s] = OffsetLimit;
      end else begin
        head_offset[s] = {head_index[s][20:0], queue_lane[s][0]};
      end
    end
  end

  // Select the record and the frontier
  always_comb begin
    record_end = win[8];
    record_field = win[8] ? oldest_length : 24'd0;
    record_low = win[8] ? oldest_count : 16'd0;
    frontier_next = win[8] ? oldest_last_beat : 10'd0;
    for (int s = 0; s < 8; s++) begin
      if (win[s]) begin
        record_field = record_field | head_offset[s];
        record_low = record_low | {5'd0, 3'(s), queue_bit[s][0]};
        frontier_next = frontier_next | key[s][14:5];
      end
    end
  end

  assign merge_record = {record_end, 7'd0, oldest_tag, record_field, record_low};

  // Update the queues
  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      queue_count <= '0;
      match_credit <= 8'd0;
    end else begin
      for (int s = 0; s < 8; s++) begin
        queue_count[s] <= queue_count[s] + {2'd0, capture_valid[s]} - {2'd0, pop[s]};
      end
      match_credit <= pop;
    end
  end

  always_ff @(posedge clk_core) begin
    for (int s = 0; s < 8; s++) begin
      for (int e = 0; e < 4; e++) begin
        if (pop[s]) begin
          if (capture_valid[s] & (queue_count[s] == 3'(e + 1))) begin
            queue_beat[s][e] <= capture_beat[s];
            queue_lane[s][e] <= capture_lane[s];
            queue_bit[s][e] <= capture_bit[s];
          end else if (e < 3) begin
            queue_beat[s][e] <= queue_beat[s][(e + 1) % 4];
            queue_lane[s][e] <= queue_lane[s][(e + 1) % 4];
            queue_bit[s][e] <= queue_bit[s][(e + 1) % 4];
          end
        end else if (capture_valid[s] & (queue_count[s] == 3'(e))) begin
          queue_beat[s][e] <= capture_beat[s];
          queue_lane[s][e] <= capture_lane[s];
          queue_bit[s][e] <= capture_bit[s];
        end
      end
    end
  end

  // Track the oldest packet's beat count at the frontier
  // The frontier is one cycle old here and can sit one beat behind the count
  // just after an end record, so only forward moves are taken.
  assign advance_beats = frontier_beat - count_beat;
  assign count_sum = count_value + {12'd0, advance_beats};

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      frontier_beat <= 10'd0;
      count_beat <= 10'd0;
      count_value <= 22'd0;
    end else begin
      frontier_beat <= frontier_next;
      if (table_free) begin
        count_beat <= oldest_last_beat + 10'd1;
        count_value <= 22'd0;
      end else if (~advance_beats[9]) begin
        count_beat <= frontier_beat;
        count_value <= count_sum[21] ? IndexLimit : count_sum;
      end
    end
  end

  // Output register with a skid entry
  assign out_load = ~out_valid | out_ready;

  always_ff @(posedge clk_core) begin
    if (!reset_n | !port_reset_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      out_record <= 64'd0;
      match_taken <= 1'b0;
    end else begin
      match_taken <= out_valid & out_ready & ~out_record[63];
      if (out_load) begin
        out_valid <= skid_valid | send;
        skid_valid <= 1'b0;
        if (skid_valid) begin
          out_record <= skid_record;
        end else if (send) begin
          out_record <= merge_record;
        end
      end else if (send) begin
        skid_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (~out_load & send) begin
      skid_record <= merge_record;
    end
  end

endmodule
