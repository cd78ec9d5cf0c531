// Slice issue proof context

module slice_issue_context #(
  // 0 checks every part, 1 to 6 one part each, and 7 the outputs alone
  parameter int Part = 0,
  // 1 leaves scan_en free instead of holding it low
  parameter int ScanFree = 0,
  // 0 leaves the macro outputs free, shared reads aside, and 1 keeps the macros' contents for a search
  parameter int Memory = 0
) (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  input  logic         beat_valid,
  input  logic [63:0]  beat_data,
  input  logic [7:0]   beat_lanes,
  input  logic         beat_first,
  input  logic [9:0]   beat_number,
  input  logic         match_credit,
  input  logic         cfg_valid,
  input  logic [2:0]   cfg_op,
  input  logic [7:0]   cfg_index,
  input  logic [2:0]   cfg_lane,
  input  logic [2:0]   cfg_word,
  input  logic [255:0] cfg_wdata
);

  // Outputs of both slices
  logic [7:0]  gold_scan_out,      mutant_scan_out;
  logic        gold_beat_credit,   mutant_beat_credit;
  logic        gold_match_valid,   mutant_match_valid;
  logic [9:0]  gold_match_beat,    mutant_match_beat;
  logic [2:0]  gold_match_lane,    mutant_match_lane;
  logic [7:0]  gold_match_bit,     mutant_match_bit;
  logic [9:0]  gold_progress_beat, mutant_progress_beat;
  logic [2:0]  gold_progress_lane, mutant_progress_lane;
  logic        gold_reject_pulse,  mutant_reject_pulse;
  logic        gold_cfg_done,      mutant_cfg_done;
  logic [31:0] gold_cfg_rdata,     mutant_cfg_rdata;

  pme_slice u_gold (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (gold_scan_out),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_lanes    (beat_lanes),
    .beat_first    (beat_first),
    .beat_number   (beat_number),
    .beat_credit   (gold_beat_credit),
    .match_valid   (gold_match_valid),
    .match_beat    (gold_match_beat),
    .match_lane    (gold_match_lane),
    .match_bit     (gold_match_bit),
    .match_credit  (match_credit),
    .progress_beat (gold_progress_beat),
    .progress_lane (gold_progress_lane),
    .reject_pulse  (gold_reject_pulse),
    .cfg_valid     (cfg_valid),
    .cfg_op        (cfg_op),
    .cfg_index     (cfg_index),
    .cfg_lane      (cfg_lane),
    .cfg_word      (cfg_word),
    .cfg_wdata     (cfg_wdata),
    .cfg_done      (gold_cfg_done),
    .cfg_rdata     (gold_cfg_rdata)
  );

  pme_slice_mutant u_mutant (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (mutant_scan_out),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_lanes    (beat_lanes),
    .beat_first    (beat_first),
    .beat_number   (beat_number),
    .beat_credit   (mutant_beat_credit),
    .match_valid   (mutant_match_valid),
    .match_beat    (mutant_match_beat),
    .match_lane    (mutant_match_lane),
    .match_bit     (mutant_match_bit),
    .match_credit  (match_credit),
    .progress_beat (mutant_progress_beat),
    .progress_lane (mutant_progress_lane),
    .reject_pulse  (mutant_reject_pulse),
    .cfg_valid     (cfg_valid),
    .cfg_op        (cfg_op),
    .cfg_index     (cfg_index),
    .cfg_lane      (cfg_lane),
    .cfg_word      (cfg_word),
    .cfg_wdata     (cfg_wdata),
    .cfg_done      (mutant_cfg_done),
    .cfg_rdata     (mutant_cfg_rdata)
  );

  // Hold scan_en low in functional operation
  // With scan_en high the stitched netlist shifts its chains, which the RTL does not model.
  always_comb begin
    if (ScanFree == 0) begin
      assume (!scan_en);
    end
  end

  // Send a configuration request only when none is outstanding
  // A request is outstanding from its cfg_valid until its cfg_done, or until a cycle with
  // rst_core_n low, after which the top sends nothing for the lost request.
  logic outstanding = 1'b0;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      outstanding <= 1'b0;
    end else if (cfg_valid) begin
      outstanding <= 1'b1;
    end else if (gold_cfg_done) begin
      outstanding <= 1'b0;
    end
  end

  always_comb begin
    if (outstanding) begin
      assume (!cfg_valid);
    end
  end

  // Pins and read values of the 16 macros of each slice
  logic [15:0]        gold_enable,  mutant_enable;
  logic [15:0]        gold_write,   mutant_write;
  logic [15:0][7:0]   gold_address, mutant_address;
  logic [15:0][127:0] gold_data,    mutant_data;
  logic [15:0][127:0] gold_value,   mutant_value;
  logic [15:0][127:0] gold_read,    mutant_read;
  logic [15:0]        shared;
  wire  [15:0][127:0] mutant_free;

  for (genvar k = 0; k < 8; k++) begin : g_pins
    assign gold_enable[2*k] = u_gold.g_lane[k].u_table.u_low.u_macro.ce_in;
    assign gold_write[2*k] = u_gold.g_lane[k].u_table.u_low.u_macro.we_in;
    assign gold_address[2*k] = u_gold.g_lane[k].u_table.u_low.u_macro.addr_in;
    assign gold_data[2*k] = u_gold.g_lane[k].u_table.u_low.u_macro.wd_in;
    assign gold_read[2*k] = u_gold.g_lane[k].u_table.u_low.u_macro.rd_out;
    assign gold_enable[2*k+1] = u_gold.g_lane[k].u_table.u_high.u_macro.ce_in;
    assign gold_write[2*k+1] = u_gold.g_lane[k].u_table.u_high.u_macro.we_in;
    assign gold_address[2*k+1] = u_gold.g_lane[k].u_table.u_high.u_macro.addr_in;
    assign gold_data[2*k+1] = u_gold.g_lane[k].u_table.u_high.u_macro.wd_in;
    assign gold_read[2*k+1] = u_gold.g_lane[k].u_table.u_high.u_macro.rd_out;

    assign mutant_enable[2*k] = u_mutant.g_lane[k].u_table.u_low.u_macro.ce_in;
    assign mutant_write[2*k] = u_mutant.g_lane[k].u_table.u_low.u_macro.we_in;
    assign mutant_address[2*k] = u_mutant.g_lane[k].u_table.u_low.u_macro.addr_in;
    assign mutant_data[2*k] = u_mutant.g_lane[k].u_table.u_low.u_macro.wd_in;
    assign mutant_read[2*k] = u_mutant.g_lane[k].u_table.u_low.u_macro.rd_out;
    assign mutant_enable[2*k+1] = u_mutant.g_lane[k].u_table.u_high.u_macro.ce_in;
    assign mutant_write[2*k+1] = u_mutant.g_lane[k].u_table.u_high.u_macro.we_in;
    assign mutant_address[2*k+1] = u_mutant.g_lane[k].u_table.u_high.u_macro.addr_in;
    assign mutant_data[2*k+1] = u_mutant.g_lane[k].u_table.u_high.u_macro.wd_in;
    assign mutant_read[2*k+1] = u_mutant.g_lane[k].u_table.u_high.u_macro.rd_out;
  end

  // Share the word that both copies of a macro read
  // Both copies start equal and take the same writes (checked below), so a read of the same
  // address in the same cycle returns the same word. A read by one copy alone, or a second
  // read of an unchanged word, is left free, which covers every value the macro can return.
  // The mutant's macros take the gold word by wire rather than by an assumption, so that the
  // solver sees the same net in both copies. The output after an edge without ce_in is left
  // free as well, in each copy on its own, which covers both the testbench's model (held) and
  // the kit's model (X).
  if (Memory == 0) begin : g_words
    for (genvar k = 0; k < 8; k++) begin : g_gold_read
      assign gold_value[2*k] = u_gold.g_lane[k].u_table.u_low.u_macro.read_value;
      assign gold_value[2*k+1] = u_gold.g_lane[k].u_table.u_high.u_macro.read_value;
    end

    for (genvar m = 0; m < 16; m++) begin : g_share
      assign shared[m] = gold_enable[m] & mutant_enable[m] & (gold_address[m] == mutant_address[m]);
      assign mutant_value[m] = shared[m] ? gold_value[m] : mutant_free[m];
    end
  end else begin : g_memory
    // Keep one copy of each macro's contents, written by the gold slice and read by both
    // A trace found with it can be run on the real macros, with their initial contents.
    for (genvar m = 0; m < 16; m++) begin : g_macro
      logic [127:0] words [256];

      always_ff @(posedge clk_core) begin
        if (gold_enable[m] & gold_write[m]) begin
          words[gold_address[m]] <= gold_data[m];
        end
      end

      assign shared[m] = 1'b0;
      assign gold_value[m] = words[gold_address[m]];
      assign mutant_value[m] = words[mutant_address[m]];
    end

    for (genvar k = 0; k < 8; k++) begin : g_gold_read
      assign u_gold.g_lane[k].u_table.u_low.u_macro.read_value = gold_value[2*k];
      assign u_gold.g_lane[k].u_table.u_high.u_macro.read_value = gold_value[2*k+1];
    end

    // Hold the outputs without ce_in, as the testbench's model does
    for (genvar k = 0; k < 8; k++) begin : g_hold
      assign u_gold.g_lane[k].u_table.u_low.u_macro.idle_value = gold_read[2*k];
      assign u_gold.g_lane[k].u_table.u_high.u_macro.idle_value = gold_read[2*k+1];
      assign u_mutant.g_lane[k].u_table.u_low.u_macro.idle_value = mutant_read[2*k];
      assign u_mutant.g_lane[k].u_table.u_high.u_macro.idle_value = mutant_read[2*k+1];
    end
  end

  for (genvar k = 0; k < 8; k++) begin : g_mutant_read
    assign u_mutant.g_lane[k].u_table.u_low.u_macro.read_value = mutant_value[2*k];
    assign u_mutant.g_lane[k].u_table.u_high.u_macro.read_value = mutant_value[2*k+1];
  end

  // Check that both copies write the macros alike
  // The shared read above is sound only while this holds, and it is checked in every part.
  logic writes_hold;

  always_comb begin
    writes_hold = 1'b1;
    for (int m = 0; m < 16; m++) begin
      writes_hold &= (gold_enable[m] & gold_write[m]) == (mutant_enable[m] & mutant_write[m]);
      if (gold_enable[m] & gold_write[m]) begin
        writes_hold &= gold_address[m] == mutant_address[m] && gold_data[m] == mutant_data[m];
      end
    end
  end

  // Match the state of the two slices, macro outputs and lane words aside
  logic       ports_hold;
  logic       issue_holds;
  logic       compute_holds;
  logic       control_holds;
  logic [7:0] stored_hold;

  for (genvar k = 0; k < 8; k++) begin : g_stored
    assign stored_hold[k] = u_gold.u_match.g_lane[k].stored == u_mutant.u_match.g_lane[k].stored;
  end

  always_comb begin
    ports_hold = gold_scan_out == mutant_scan_out && gold_beat_credit == mutant_beat_credit
              && gold_match_valid == mutant_match_valid && gold_match_beat == mutant_match_beat
              && gold_match_lane == mutant_match_lane && gold_match_bit == mutant_match_bit
              && gold_progress_beat == mutant_progress_beat
              && gold_progress_lane == mutant_progress_lane
              && gold_reject_pulse == mutant_reject_pulse && gold_cfg_done == mutant_cfg_done
              && gold_cfg_rdata == mutant_cfg_rdata;

    // Port registers, beat queue and issue stage
    issue_holds = u_gold.reset_n == u_mutant.reset_n
               && u_gold.beat_valid_q == u_mutant.beat_valid_q
               && u_gold.beat_q == u_mutant.beat_q
               && u_gold.match_credit_q == u_mutant.match_credit_q
               && u_gold.cfg_valid_q == u_mutant.cfg_valid_q
               && u_gold.cfg_take == u_mutant.cfg_take
               && u_gold.cfg_op_in == u_mutant.cfg_op_in
               && u_gold.cfg_index_in == u_mutant.cfg_index_in
               && u_gold.cfg_lane_in == u_mutant.cfg_lane_in
               && u_gold.cfg_word_in == u_mutant.cfg_word_in
               && u_gold.cfg_wdata_in == u_mutant.cfg_wdata_in
               && u_gold.cfg_op_held == u_mutant.cfg_op_held
               && u_gold.cfg_index_held == u_mutant.cfg_index_held
               && u_gold.cfg_lane_held == u_mutant.cfg_lane_held
               && u_gold.cfg_word_held == u_mutant.cfg_word_held
               && u_gold.cfg_wdata_held == u_mutant.cfg_wdata_held
               && u_gold.u_queue.read_pointer == u_mutant.u_queue.read_pointer
               && u_gold.u_queue.write_pointer == u_mutant.u_queue.write_pointer
               && u_gold.u_queue.count == u_mutant.u_queue.count
               && u_gold.u_queue.credit == u_mutant.u_queue.credit
               && u_gold.u_issue.address_valid == u_mutant.u_issue.address_valid
               && u_gold.u_issue.address_beat == u_mutant.u_issue.address_beat
               && u_gold.u_issue.newer_valid == u_mutant.u_issue.newer_valid
               && u_gold.u_issue.newer_beat == u_mutant.u_issue.newer_beat
               && u_gold.u_issue.older_valid == u_mutant.u_issue.older_valid
               && u_gold.u_issue.older_beat == u_mutant.u_issue.older_beat
               && u_gold.u_issue.replay_second == u_mutant.u_issue.replay_second
               && u_gold.u_issue.replay_late == u_mutant.u_issue.replay_late
               && u_gold.u_issue.slot_live == u_mutant.u_issue.slot_live;
    for (int j = 0; j < 6; j++) begin
      issue_holds &= u_gold.u_queue.entry[j] == u_mutant.u_queue.entry[j];
    end

    // Compute stage and match register
    compute_holds = u_gold.u_compute.slot_lanes == u_mutant.u_compute.slot_lanes
                 && u_gold.u_compute.slot_first == u_mutant.u_compute.slot_first
                 && u_gold.u_compute.fresh == u_mutant.u_compute.fresh
                 && u_gold.u_compute.state == u_mutant.u_compute.state
                 && u_gold.u_compute.saved == u_mutant.u_compute.saved
                 && u_gold.u_match.flag_any == u_mutant.u_match.flag_any
                 && u_gold.u_match.flag_multi == u_mutant.u_match.flag_multi
                 && u_gold.u_match.reject == u_mutant.u_match.reject
                 && u_gold.u_match.rejected_hold == u_mutant.u_match.rejected_hold
                 && u_gold.u_match.clear_lane == u_mutant.u_match.clear_lane
                 && u_gold.u_match.entry_valid == u_mutant.u_match.entry_valid
                 && u_gold.u_match.reject_pulse == u_mutant.u_match.reject_pulse
                 && u_gold.u_match.last_number == u_mutant.u_match.last_number
                 && u_gold.u_match.held_beat == u_mutant.u_match.held_beat
                 && u_gold.u_match.entry_beat == u_mutant.u_match.entry_beat
                 && u_gold.u_match.entry_lane == u_mutant.u_match.entry_lane
                 && u_gold.u_match.entry_bit == u_mutant.u_match.entry_bit
                 && u_gold.u_match.clear_high == u_mutant.u_match.clear_high
                 && u_gold.u_match.clear_low == u_mutant.u_match.clear_low;
    compute_holds &= stored_hold == 8'hff;

    // Match FIFO and configuration
    control_holds = u_gold.u_fifo.read_pointer == u_mutant.u_fifo.read_pointer
                 && u_gold.u_fifo.write_pointer == u_mutant.u_fifo.write_pointer
                 && u_gold.u_fifo.count == u_mutant.u_fifo.count
                 && u_gold.u_fifo.credits == u_mutant.u_fifo.credits
                 && u_gold.u_fifo.room == u_mutant.u_fifo.room
                 && u_gold.u_config.table_request == u_mutant.u_config.table_request
                 && u_gold.u_config.table_read_pending == u_mutant.u_config.table_read_pending
                 && u_gold.u_config.table_word_ready == u_mutant.u_config.table_word_ready
                 && u_gold.u_config.mask_word_ready == u_mutant.u_config.mask_word_ready
                 && u_gold.u_config.boundary == u_mutant.u_config.boundary
                 && u_gold.u_config.report_mask == u_mutant.u_config.report_mask
                 && u_gold.u_config.mask_word_q == u_mutant.u_config.mask_word_q
                 && ports_hold;
    for (int j = 0; j < 8; j++) begin
      control_holds &= u_gold.u_fifo.entry[j] == u_mutant.u_fifo.entry[j];
    end
  end

  // Relate the macro outputs and lane words to their readers
  // A slot reads only lanes that its beat enabled in both copies in the cycle before, and a
  // table read takes only the lane that its grant enabled. No new request can change that
  // lane before the read word is registered, because the last one is still outstanding.
  logic [2:0] request_lane;
  logic       request_stage_any;
  logic [5:0] request_stage;
  logic       read_holds;

  assign request_lane = u_gold.cfg_lane_q;
  assign request_stage = {u_gold.cfg_valid_q, u_gold.u_config.table_request,
                          u_gold.u_config.table_read_pending, u_gold.u_config.table_word_ready,
                          u_gold.u_config.mask_word_ready, gold_cfg_done};
  assign request_stage_any = |request_stage;

  always_comb begin
    read_holds = 1'b1;
    if (u_gold.reset_n) begin
      read_holds &= (request_stage & (request_stage - 6'd1)) == 6'd0;
      read_holds &= !request_stage_any || outstanding;
    end
    for (int k = 0; k < 8; k++) begin
      if (u_gold.u_issue.slot_live & u_gold.u_compute.slot_lanes[k]) begin
        read_holds &= gold_read[2*k] == mutant_read[2*k] && gold_read[2*k+1] == mutant_read[2*k+1];
      end
    end
    if (u_gold.u_config.table_read_pending) begin
      read_holds &= gold_read[2*request_lane] == mutant_read[2*request_lane]
                 && gold_read[2*request_lane+1] == mutant_read[2*request_lane+1];
    end
    if (u_gold.u_config.table_word_ready) begin
      read_holds &= u_gold.u_config.lane_word[request_lane]
                 == u_mutant.u_config.lane_word[request_lane];
    end
  end

  // Follow a valid slot through both compute stages
  // These hold within the cycle, and they split the step from one state to the next into
  // parts small enough for the solver: equal table words give equal steps, and equal steps
  // give equal match vectors.
  logic chain_holds;
  logic vector_holds;

  always_comb begin
    chain_holds = 1'b1;
    vector_holds = 1'b1;
    if (u_gold.u_issue.slot_live) begin
      for (int k = 0; k < 8; k++) begin
        chain_holds &= u_gold.u_compute.lane_table[k] == u_mutant.u_compute.lane_table[k];
      end
      for (int k = 1; k <= 8; k++) begin
        chain_holds &= u_gold.u_compute.chain[k] == u_mutant.u_compute.chain[k];
      end
      vector_holds = u_gold.match_vector == u_mutant.match_vector
                  && u_gold.half_any == u_mutant.half_any
                  && u_gold.half_multi == u_mutant.half_multi
                  && u_gold.vector_any == u_mutant.vector_any;
    end
  end

  // Check the chosen part, or all of them
  // A part checked alone takes every part as true in the cycle before, and the parts listed
  // ahead of it as true in the same cycle, which together prove what all of them prove at once.
  logic [5:0] holds;
  logic [5:0] held_before = '1;

  assign holds = {vector_holds, chain_holds, read_holds, control_holds, compute_holds, issue_holds};

  always_ff @(posedge clk_core) begin
    held_before <= holds;
  end

  always_comb begin
    writes : assert (writes_hold);
    if (Part == 7) begin
      ports : assert (ports_hold);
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

// Table macro, read data only
// The output takes read_value at an edge with ce_in and idle_value at one without. The context
// drives both nets or leaves them free.
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  wire [127:0] read_value;
  wire [127:0] idle_value;

  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= read_value;
    end else begin
      rd_out <= idle_value;
    end
  end

endmodule
