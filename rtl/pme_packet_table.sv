// Open-packet table

module pme_packet_table (
  input  logic        clk_core,
  input  logic        reset_n,
  input  logic        test_enable,

  input  logic        open,
  input  logic        close,
  input  logic [9:0]  close_beat,
  input  logic [23:0] close_length,

  input  logic        free,
  input  logic        match_sent,

  output logic        room,
  output logic        oldest_closed,
  output logic [9:0]  oldest_last_beat,
  output logic [23:0] oldest_length,
  output logic [15:0] oldest_tag,
  output logic [15:0] oldest_count
);

  logic [2:0]  head;
  logic [2:0]  tail;
  logic [3:0]  count;
  logic [3:0]  count_next;
  logic [2:0]  close_index;
  logic [2:0]  head_after;
  logic [7:0]  closed;
  logic [7:0]  closed_next;
  logic [7:0]  write_enable;
  logic [7:0]  entry_clock;
  logic [7:0][9:0]  last_beat;
  logic [7:0][23:0] length;
  logic [7:0][9:0]  last_beat_next;
  logic [7:0][23:0] length_next;
  logic        stay_closed;
  logic        after_closed;

  // The unclosed packet is always the newest entry
  assign close_index = open ? tail : tail - 3'd1;
  assign head_after = head + 3'd1;
  assign count_next = count + {3'd0, open} - {3'd0, free};

  // Form the next state of every entry
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      write_enable[i] = close & (close_index == 3'(i));
      if (write_enable[i]) begin
        closed_next[i] = 1'b1;
        last_beat_next[i] = close_beat;
        length_next[i] = close_length;
      end else begin
        closed_next[i] = closed[i] & ~(open & (tail == 3'(i)));
        last_beat_next[i] = last_beat[i];
        length_next[i] = length[i];
      end
    end
  end

  assign stay_closed = closed_next[head];
  assign after_closed = closed_next[head_after];

  // Keep pointers, flags and the oldest packet's view
  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      head <= 3'd0;
      tail <= 3'd0;
      count <= 4'd0;
      closed <= 8'd0;
      room <= 1'b1;
      oldest_closed <= 1'b0;
      oldest_tag <= 16'd0;
      oldest_count <= 16'd0;
    end else begin
      if (open) begin
        tail <= tail + 3'd1;
      end
      if (free) begin
        head <= head_after;
        oldest_tag <= oldest_tag + 16'd1;
      end
      count <= count_next;
      closed <= closed_next;
      room <= (count_next != 4'd8);
      if (free) begin
        oldest_closed <= after_closed & (count_next != 4'd0);
      end else begin
        oldest_closed <= stay_closed & (count_next != 4'd0);
      end

      // Count the oldest packet's matches
      if (free) begin
        oldest_count <= 16'd0;
      end else if (match_sent & (oldest_count != 16'hFFFF)) begin
        oldest_count <= oldest_count + 16'd1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (free) begin
      oldest_last_beat <= last_beat_next[head_after];
      oldest_length <= length_next[head_after];
    end else begin
      oldest_last_beat <= last_beat_next[head];
      oldest_length <= length_next[head];
    end
  end

  // Store last beat and length of each entry
  for (genvar i = 0; i < 8; i++) begin : g_entry
    pme_clock_gate u_entry_gate (
      .clk         (clk_core),
      .enable      (write_enable[i]),
      .test_enable (test_enable),
      .gated_clk   (entry_clock[i])
    );

    logic [9:0]  stored_beat;
    logic [23:0] stored_length;

    always_ff @(posedge entry_clock[i]) begin
      stored_beat <= close_beat;
      stored_length <= close_length;
    end

    assign last_beat[i] = stored_beat;
    assign length[i] = stored_length;
  end

endmodule
