// Beat broadcast to the slices

module pme_broadcast (
  input  logic        clk_core,
  input  logic        reset_n,

  input  logic        gear_valid,
  input  logic [63:0] gear_data,
  input  logic [7:0]  gear_lanes,
  input  logic        gear_first,
  input  logic        gear_last,
  input  logic [23:0] gear_length,
  output logic        advance,

  input  logic [7:0]  beat_credit,
  input  logic        table_room,
  input  logic [9:0]  frontier_beat,

  output logic        table_open,
  output logic        table_close,
  output logic [9:0]  table_beat,
  output logic [23:0] table_length,

  output logic        slice_beat_valid,
  output logic [63:0] slice_beat_data,
  output logic [7:0]  slice_beat_lanes,
  output logic        slice_beat_first,
  output logic [9:0]  slice_beat_number,

  output logic        packet_taken
);

  localparam logic [2:0] CreditStart = 3'd6;
  localparam logic [9:0] StopDistance = 10'd496;

  logic [7:0] credit_pulse;
  logic [7:0][2:0] credit_count;
  logic [7:0] credit_ready;
  logic       send;
  logic [9:0] next_beat;
  logic [9:0] next_beat_after;
  logic [9:0] distance_after;
  logic       stop;

  // Check every slice for a credit
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      credit_ready[s] = (credit_count[s] != 3'd0);
    end
  end

  assign send = gear_valid & (&credit_ready) & (table_room | ~gear_first) & ~stop;
  assign advance = send;

  // Enter the packet in the open-packet table
  assign table_open = send & gear_first;
  assign table_close = send & gear_last;
  assign table_beat = next_beat;
  assign table_length = gear_length;

  // Apply the stop rule to the beat after this edge
  // The frontier arrives registered and late, so the distance is an upper bound.
  assign next_beat_after = next_beat + {9'd0, send};
  assign distance_after = next_beat_after - frontier_beat;

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      credit_pulse <= 8'd0;
      for (int s = 0; s < 8; s++) begin
        credit_count[s] <= CreditStart;
      end
      next_beat <= 10'd0;
      stop <= 1'b0;
      slice_beat_valid <= 1'b0;
      packet_taken <= 1'b0;
    end else begin
      credit_pulse <= beat_credit;
      for (int s = 0; s < 8; s++) begin
        credit_count[s] <= credit_count[s] - {2'd0, send} + {2'd0, credit_pulse[s]};
      end
      next_beat <= next_beat_after;
      stop <= (distance_after > StopDistance);
      slice_beat_valid <= send;
      packet_taken <= send & gear_last;
    end
  end

  // Load the broadcast register
  always_ff @(posedge clk_core) begin
    if (send) begin
      slice_beat_data <= gear_data;
      slice_beat_lanes <= gear_lanes;
      slice_beat_first <= gear_first;
      slice_beat_number <= next_beat;
    end
  end

endmodule
