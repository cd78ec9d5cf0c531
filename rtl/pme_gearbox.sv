// Word to beat gearbox

module pme_gearbox (
  input  logic         clk_core,
  input  logic         reset_n,

  input  logic         word_valid,
  input  logic [127:0] word_data,
  input  logic [15:0]  word_keep,
  input  logic         word_sop,
  input  logic         word_eop,
  output logic         pop,

  input  logic         advance,
  output logic         beat_valid,
  output logic [63:0]  beat_data,
  output logic [7:0]   beat_lanes,
  output logic         beat_first,
  output logic         beat_last,
  output logic [23:0]  beat_length,

  output logic         error_keep,
  output logic         error_sop,
  output logic         error_empty
);

  localparam logic [23:0] LengthLimit = 24'hFF_FFFF;

  logic        high_half;
  logic        in_packet;
  logic [23:0] length_before;
  logic [4:0]  keep_count;
  logic [24:0] length_wide;
  logic [23:0] length_sum;
  logic        keep_prefix;
  logic        keep_error;
  logic        low_last;
  logic        take;
  logic        take_low;

  // Count enabled bytes of the word
  always_comb begin
    keep_count = 5'd0;
    for (int j = 0; j < 16; j++) begin
      keep_count = keep_count + {4'd0, word_keep[j]};
    end
  end

  assign length_wide = {1'b0, length_before} + {20'd0, keep_count};
  assign length_sum = length_wide[24] ? LengthLimit : length_wide[23:0];

  // Check the enables once per word
  assign keep_prefix = (((word_keep + 16'd1) & word_keep) == 16'd0);
  assign keep_error = ~keep_prefix | (~word_eop & (word_keep != 16'hFFFF));

  // Drop the high beat of a last word without enabled high bytes
  assign low_last = word_eop & (word_keep[15:8] == 8'd0);

  assign take = (~beat_valid | advance) & word_valid;
  assign take_low = take & ~high_half;
  assign pop = take & (high_half | low_last);

  // Advance the word state
  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      beat_valid <= 1'b0;
      high_half <= 1'b0;
      in_packet <= 1'b0;
      length_before <= 24'd0;
      error_keep <= 1'b0;
      error_sop <= 1'b0;
      error_empty <= 1'b0;
    end else begin
      if (take) begin
        beat_valid <= 1'b1;
      end else if (advance) begin
        beat_valid <= 1'b0;
      end

      if (pop) begin
        high_half <= 1'b0;
      end else if (take_low) begin
        high_half <= 1'b1;
      end

      if (pop) begin
        in_packet <= ~word_eop;
        length_before <= word_eop ? 24'd0 : length_sum;
      end

      error_keep <= take_low & keep_error;
      error_sop <= take_low & (word_sop == in_packet);
      error_empty <= pop & word_eop & (length_sum == 24'd0);
    end
  end

  // Load the beat register
  always_ff @(posedge clk_core) begin
    if (take) begin
      beat_length <= length_sum;
      if (high_half) begin
        beat_data <= word_data[127:64];
        beat_lanes <= word_keep[15:8];
        beat_first <= 1'b0;
        beat_last <= word_eop;
      end else begin
        beat_data <= word_data[63:0];
        beat_lanes <= word_keep[7:0];
        beat_first <= ~in_packet;
        beat_last <= low_last;
      end
    end
  end

endmodule
