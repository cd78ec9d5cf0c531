// Payload input buffer

module pme_input_buffer (
  input  logic         clk_core,
  input  logic         reset_n,
  input  logic         port_reset_n,
  input  logic         test_enable,
  input  logic         scan_enable,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  input  logic [15:0]  in_keep,
  input  logic         in_sop,
  input  logic         in_eop,

  input  logic         pop,
  output logic         word_valid,
  output logic [127:0] word_data,
  output logic [15:0]  word_keep,
  output logic         word_sop,
  output logic         word_eop
);

  localparam int WordBits = 146;

  logic [1:0]          count;
  logic [1:0]          count_next;
  logic                push;
  logic                head_from_port;
  logic                head_from_second;
  logic                head_enable;
  logic                second_enable;
  logic                head_clock;
  logic                second_clock;
  logic [WordBits-1:0] port_word;
  logic [WordBits-1:0] head_word;
  logic [WordBits-1:0] second_word;

  assign push = in_valid & in_ready;
  assign port_word = {in_eop, in_sop, in_keep, in_data};

  // Select the entry that takes the word
  assign head_from_port = push & ((count == 2'd0) | ((count == 2'd1) & pop));
  assign head_from_second = pop & (count == 2'd2);
  assign head_enable = head_from_port | head_from_second;
  assign second_enable = push & (count == 2'd1) & ~pop;

  assign count_next = count + {1'b0, push} - {1'b0, pop};

  // Count words and register the ready
  // in_ready also falls at the first edge that samples rst_core_n low, one
  // edge before the registered reset reaches this block.
  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      count <= 2'd0;
      in_ready <= 1'b0;
    end else begin
      count <= count_next;
      in_ready <= port_reset_n & scan_enable & (count_next != 2'd2);
    end
  end

  // Store the two entries
  pme_clock_gate u_head_gate (
    .clk         (clk_core),
    .enable      (head_enable),
    .test_enable (test_enable),
    .gated_clk   (head_clock)
  );

  pme_clock_gate u_second_gate (
    .clk         (clk_core),
    .enable      (second_enable),
    .test_enable (test_enable),
    .gated_clk   (second_clock)
  );

  always_ff @(posedge head_clock) begin
    if (head_from_port) begin
      head_word <= port_word;
    end else begin
      head_word <= second_word;
    end
  end

  always_ff @(posedge second_clock) begin
    second_word <= port_word;
  end

  assign word_valid = (count != 2'd0);
  assign word_data = head_word[127:0];
  assign word_keep = head_word[143:128];
  assign word_sop = head_word[144];
  assign word_eop = head_word[145];

endmodule
