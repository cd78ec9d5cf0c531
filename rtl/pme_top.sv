// Tiznit-PME top level

module pme_top (
  input  logic         clk_core,
  input  logic         clk_axi,
  input  logic         rst_core_n,
  input  logic         rst_axi_n,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  input  logic [15:0]  in_keep,
  input  logic         in_sop,
  input  logic         in_eop,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [63:0]  out_record,

  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [15:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [15:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,

  input  logic         scan_en,
  // Chains 64 to 71 belong to the top's own flops and are stitched later
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [71:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [71:0]  scan_out
);

  localparam int PATTERN_BITS = 192;

  // Reset registers
  logic         reset_core_q;
  logic         reset_axi_q;

  // Payload path
  logic         word_valid;
  logic [127:0] word_data;
  logic [15:0]  word_keep;
  logic         word_sop;
  logic         word_eop;
  logic         word_pop;
  logic         gear_valid;
  logic [63:0]  gear_data;
  logic [7:0]   gear_lanes;
  logic         gear_first;
  logic         gear_last;
  logic [23:0]  gear_length;
  logic         gear_advance;
  logic         error_keep;
  logic         error_sop;
  logic         error_empty;
  logic         packet_taken;

  // Open-packet table
  logic         table_open;
  logic         table_close;
  logic [9:0]   table_beat;
  logic [23:0]  table_length;
  logic         table_room;
  logic         table_free;
  logic         table_match;
  logic         oldest_closed;
  logic [9:0]   oldest_last_beat;
  logic [23:0]  oldest_length;
  logic [15:0]  oldest_tag;
  logic [15:0]  oldest_count;
  logic [9:0]   frontier_beat;
  logic         match_taken;

  // Beat broadcast to the slices
  logic         slice_beat_valid;
  logic [63:0]  slice_beat_data;
  logic [7:0]   slice_beat_lanes;
  logic         slice_beat_first;
  logic [9:0]   slice_beat_number;
  logic [7:0]   slice_beat_credit;

  // Matches and progress from the slices
  logic [7:0]   slice_match_valid;
  logic [79:0]  slice_match_beat;
  logic [23:0]  slice_match_lane;
  logic [63:0]  slice_match_bit;
  logic [7:0]   slice_match_credit;
  logic [79:0]  slice_progress_beat;
  logic [23:0]  slice_progress_lane;
  logic [7:0]   slice_reject;

  // Slice configuration
  logic [7:0]   cfg_valid;
  logic [2:0]   cfg_op;
  logic [7:0]   cfg_index;
  logic [2:0]   cfg_lane;
  logic [2:0]   cfg_word;
  logic [255:0] cfg_wdata;
  logic [7:0]   slice_cfg_done;
  logic [255:0] slice_cfg_rdata;
  logic [63:0]  slice_scan_out;

  // Register port
  logic         request;
  logic         request_write;
  logic [13:0]  request_address;
  logic [31:0]  request_wdata;
  logic [3:0]   request_strobe;
  logic         done;
  logic         done_error;
  logic [31:0]  done_rdata;
  logic         core_busy;
  logic         clear_busy;
  logic         scan_enable;

  // Register the resets
  always_ff @(posedge clk_core) begin
    reset_core_q <= rst_core_n;
  end

  always_ff @(posedge clk_axi) begin
    reset_axi_q <= rst_axi_n;
  end

  assign scan_out = {8'd0, slice_scan_out};

  pme_input_buffer u_input_buffer (
    .clk_core     (clk_core),
    .reset_n      (reset_core_q),
    .port_reset_n (rst_core_n),
    .test_enable  (scan_en),
    .scan_enable  (scan_enable),
    .in_valid     (in_valid),
    .in_ready     (in_ready),
    .in_data      (in_data),
    .in_keep      (in_keep),
    .in_sop       (in_sop),
    .in_eop       (in_eop),
    .pop          (word_pop),
    .word_valid   (word_valid),
    .word_data    (word_data),
    .word_keep    (word_keep),
    .word_sop     (word_sop),
    .word_eop     (word_eop)
  );

  pme_gearbox u_gearbox (
    .clk_core    (clk_core),
    .reset_n     (reset_core_q),
    .word_valid  (word_valid),
    .word_data   (word_data),
    .word_keep   (word_keep),
    .word_sop    (word_sop),
    .word_eop    (word_eop),
    .pop         (word_pop),
    .advance     (gear_advance),
    .beat_valid  (gear_valid),
    .beat_data   (gear_data),
    .beat_lanes  (gear_lanes),
    .beat_first  (gear_first),
    .beat_last   (gear_last),
    .beat_length (gear_length),
    .error_keep  (error_keep),
    .error_sop   (error_sop),
    .error_empty (error_empty)
  );

  pme_broadcast u_broadcast (
    .clk_core          (clk_core),
    .reset_n           (reset_core_q),
    .gear_valid        (gear_valid),
    .gear_data         (gear_data),
    .gear_lanes        (gear_lanes),
    .gear_first        (gear_first),
    .gear_last         (gear_last),
    .gear_length       (gear_length),
    .advance           (gear_advance),
    .beat_credit       (slice_beat_credit),
    .table_room        (table_room),
    .frontier_beat     (frontier_beat),
    .table_open        (table_open),
    .table_close       (table_close),
    .table_beat        (table_beat),
    .table_length      (table_length),
    .slice_beat_valid  (slice_beat_valid),
    .slice_beat_data   (slice_beat_data),
    .slice_beat_lanes  (slice_beat_lanes),
    .slice_beat_first  (slice_beat_first),
    .slice_beat_number (slice_beat_number),
    .packet_taken      (packet_taken)
  );

  pme_packet_table u_packet_table (
    .clk_core         (clk_core),
    .reset_n          (reset_core_q),
    .test_enable      (scan_en),
    .open             (table_open),
    .close            (table_close),
    .close_beat       (table_beat),
    .close_length     (table_length),
    .free             (table_free),
    .match_sent       (table_match),
    .room             (table_room),
    .oldest_closed    (oldest_closed),
    .oldest_last_beat (oldest_last_beat),
    .oldest_length    (oldest_length),
    .oldest_tag       (oldest_tag),
    .oldest_count     (oldest_count)
  );

  pme_merge u_merge (
    .clk_core         (clk_core),
    .reset_n          (reset_core_q),
    .port_reset_n     (rst_core_n),
    .match_valid      (slice_match_valid),
    .match_beat       (slice_match_beat),
    .match_lane       (slice_match_lane),
    .match_bit        (slice_match_bit),
    .progress_beat    (slice_progress_beat),
    .progress_lane    (slice_progress_lane),
    .match_credit     (slice_match_credit),
    .oldest_closed    (oldest_closed),
    .oldest_last_beat (oldest_last_beat),
    .oldest_length    (oldest_length),
    .oldest_tag       (oldest_tag),
    .oldest_count     (oldest_count),
    .table_free       (table_free),
    .table_match      (table_match),
    .frontier_beat    (frontier_beat),
    .out_valid        (out_valid),
    .out_ready        (out_ready),
    .out_record       (out_record),
    .match_taken      (match_taken)
  );

  pme_axi_slave u_axi_slave (
    .clk_axi         (clk_axi),
    .port_reset_n    (rst_axi_n),
    .reset_n         (reset_axi_q),
    .core_reset_n    (reset_core_q),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_awaddr      (axi_awaddr),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_bresp       (axi_bresp),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_araddr      (axi_araddr),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .request_strobe  (request_strobe),
    .done            (done),
    .done_error      (done_error),
    .done_rdata      (done_rdata),
    .core_busy       (core_busy),
    .clear_busy      (clear_busy),
    .scan_enable     (scan_enable)
  );

  pme_registers #(
    .PATTERN_BITS (PATTERN_BITS)
  ) u_registers (
    .clk_core        (clk_core),
    .reset_n         (reset_core_q),
    .axi_reset_n     (reset_axi_q),
    .test_enable     (scan_en),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .request_strobe  (request_strobe),
    .done            (done),
    .done_error      (done_error),
    .done_rdata      (done_rdata),
    .core_busy       (core_busy),
    .clear_busy      (clear_busy),
    .scan_enable     (scan_enable),
    .packet_taken    (packet_taken),
    .match_taken     (match_taken),
    .error_keep      (error_keep),
    .error_sop       (error_sop),
    .error_empty     (error_empty),
    .reject_pulse    (slice_reject),
    .cfg_valid       (cfg_valid),
    .cfg_op          (cfg_op),
    .cfg_index       (cfg_index),
    .cfg_lane        (cfg_lane),
    .cfg_word        (cfg_word),
    .cfg_wdata       (cfg_wdata),
    .cfg_done        (slice_cfg_done),
    .cfg_rdata       (slice_cfg_rdata)
  );

  pme_slice u_slice0 (
    .clk_core      (clk_core),
    .rst_core_n    (reset_core_q),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:0]),
    .scan_out      (slice_scan_out[7:0]),
    .beat_valid    (slice_beat_valid),
    .beat_data     (slice_beat_data),
    .beat_lanes    (slice_beat_lanes),
    .beat_first    (slice_beat_first),
    .beat_number   (slice_beat_number),
    .beat_credit   (slice_beat_credit[0]),
    .match_valid   (slice_match_valid[0]),
    .match_beat    (slice_match_beat[9:0]),
    .match_lane    (slice_match_lane[2:0]),
    .match_bit     (slice_match_bit[7:0]),
    .match_credit  (slice_match_credit[0]),
    .progress_beat (slice_progress_beat[9:0]),
    .progress_lane (slice_progress_lane[2:0]),
    .reject_pulse  (slice_reject[0]),
    .cfg_valid     (cfg_valid[0]),
    .cfg_op        (cfg_op),
    .cfg_index     (cfg_index),
    .cfg_lane      (cfg_lane),
    .cfg_word      (cfg_word),
    .cfg_wdata     (cfg_wdata),
    .cfg_done      (slice_cfg_done[0]),
    .cfg_rdata     (slice_cfg_rdata[31:0])
  );

  pme_slice u_slice1 (
    .clk_core      (clk_core),
    .rst_core_n    (reset_core_q),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:8]),
    .scan_out      (slice_scan_out[15:8]),
    .beat_valid    (slice_beat_valid),
    .beat_data     (slice_beat_data),
    .beat_lanes    (slice_beat_lanes),
    .beat_first    (slice_beat_first),
    .beat_number   (slice_beat_number),
    .beat_credit   (slice_beat_credit[1]),
    .match_valid   (slice_match_valid[1]),
    .match_beat    (slice_match_beat[19:10]),
    .match_lane    (slice_match_lane[5:3]),
    .match_bit     (slice_match_bit[15:8]),
    .match_credit  (slice_match_credit[1]),
    .progress_beat (slice_progress_beat[19:10]),
    .progress_lane (slice_progress_lane[5:3]),
    .reject_pulse  (slice_reject[1]),
    .cfg_valid     (cfg_valid[1]),
    .cfg_op        (cfg_op),
    .cfg_index     (cfg_index),
    .cfg_lane      (cfg_lane),
    .cfg_word      (cfg_word),
    .cfg_wdata     (cfg_wdata),
    .cfg_done      (slice_cfg_done[1]),
    .cfg_rdata     (slice_cfg_rdata[63:32])
  );

  pme_slice u_slice2 (
    .clk_core      (clk_core),
    .rst_core_n    (reset_core_q),
    .scan_en       (scan_en),
    .scan_in       (scan_in[23:16]),
    .scan_out      (slice_scan_out[23:16]),
    .beat_valid    (slice_beat_valid),
    .beat_data     (slice_beat_data),
    .beat_lanes    (slice_beat_lanes),
    .beat_first    (slice_beat_first),
    .beat_number   (slice_beat_number),
    .beat_credit   (slice_beat_credit[2]),
    .match_valid   (slice_match_valid[2]),
    .match_beat    (slice_match_beat[29:20]),
    .match_lane    (slice_match_lane[8:6]),
    .match_bit     (slice_match_bit[23:16]),
    .match_credit  (slice_match_credit[2]),
    .progress_beat (slice_progress_beat[29:20]),
    .progress_lane (slice_progress_lane[8:6]),
    .reject_pulse  (slice_reject[2]),
    .cfg_valid     (cfg_valid[2]),
    .cfg_op        (cfg_op),
    .cfg_index     (cfg_index),
    .cfg_lane      (cfg_lane),
    .cfg_word      (cfg_word),
    .cfg_wdata     (cfg_wdata),
    .cfg_done      (slice_cfg_done[2]),
    .cfg_rdata     (slice_cfg_rdata[95:64])
  );

  pme_slice u_slice3 (
    .clk_core      (clk_core),
    .rst_core_n    (reset_core_q),
    .scan_en       (scan_en),
    .scan_in       (scan_in[31:24]),
    .scan_out      (slice_scan_out[31:24]),
    .beat_valid    (slice_beat_valid),
    .beat_data     (slice_beat_data),
    .beat_lanes    (slice_beat_lanes),
    .beat_first    (slice_beat_first),
    .beat_number   (slice_beat_number),
    .beat_credit   (slice_beat_credit[3]),
    .match_valid   (slice_match_valid[3]),
    .match_beat    (slice_match_beat[39:30]),
    .match_lane    (slice_match_lane[11:9]),
    .match_bit     (slice_match_bit[31:24]),
    .match_credit  (slice_match_credit[3]),
    .progress_beat (slice_progress_beat[39:30]),
    .progress_lane (slice_progress_lane[11:9]),
    .reject_pulse  (slice_reject[3]),
    .cfg_valid     (cfg_valid[3]),
    .cfg_op        (cfg_op),
    .cfg_index     (cfg_index),
    .cfg_lane      (cfg_lane),
    .cfg_word      (cfg_word),
    .cfg_wdata     (cfg_wdata),
    .cfg_done      (slice_cfg_done[3]),
    .cfg_rdata     (slice_cfg_rdata[127:96])
  );

  pme_slice u_slice4 (
    .clk_core      (clk_core),
    .rst_core_n    (reset_core_q),
    .scan_en       (scan_en),
    .scan_in       (scan_in[39:32]),
    .scan_out      (slice_scan_out[39:32]),
    .beat_valid    (slice_beat_valid),
    .beat_data     (slice_beat_data),
    .beat_lanes    (slice_beat_lanes),
    .beat_first    (slice_beat_first),
    .beat_number   (slice_beat_number),
    .beat_credit   (slice_beat_credit[4]),
    .match_valid   (slice_match_valid[4]),
    .match_beat    (slice_match_beat[49:40]),
    .match_lane    (slice_match_lane[14:12]),
    .match_bit     (slice_match_bit[39:32]),
    .match_credit  (slice_match_credit[4]),
    .progress_beat (slice_progress_beat[49:40]),
    .progress_lane (slice_progress_lane[14:12]),
    .reject_pulse  (slice_reject[4]),
    .cfg_valid     (cfg_valid[4]),
    .cfg_op        (cfg_op),
    .cfg_index     (cfg_index),
    .cfg_lane      (cfg_lane),
    .cfg_word      (cfg_word),
    .cfg_wdata     (cfg_wdata),
    .cfg_done      (slice_cfg_done[4]),
    .cfg_rdata     (slice_cfg_rdata[159:128])
  );

  pme_slice u_slice5 (
    .clk_core      (clk_core),
    .rst_core_n    (reset_core_q),
    .scan_en       (scan_en),
    .scan_in       (scan_in[47:40]),
    .scan_out      (slice_scan_out[47:40]),
    .beat_valid    (slice_beat_valid),
    .beat_data     (slice_beat_data),
    .beat_lanes    (slice_beat_lanes),
    .beat_first    (slice_beat_first),
    .beat_number   (slice_beat_number),
    .beat_credit   (slice_beat_credit[5]),
    .match_valid   (slice_match_valid[5]),
    .match_beat    (slice_match_beat[59:50]),
    .match_lane    (slice_match_lane[17:15]),
    .match_bit     (slice_match_bit[47:40]),
    .match_credit  (slice_match_credit[5]),
    .progress_beat (slice_progress_beat[59:50]),
    .progress_lane (slice_progress_lane[17:15]),
    .reject_pulse  (slice_reject[5]),
    .cfg_valid     (cfg_valid[5]),
    .cfg_op        (cfg_op),
    .cfg_index     (cfg_index),
    .cfg_lane      (cfg_lane),
    .cfg_word      (cfg_word),
    .cfg_wdata     (cfg_wdata),
    .cfg_done      (slice_cfg_done[5]),
    .cfg_rdata     (slice_cfg_rdata[191:160])
  );

  pme_slice u_slice6 (
    .clk_core      (clk_core),
    .rst_core_n    (reset_core_q),
    .scan_en       (scan_en),
    .scan_in       (scan_in[55:48]),
    .scan_out      (slice_scan_out[55:48]),
    .beat_valid    (slice_beat_valid),
    .beat_data     (slice_beat_data),
    .beat_lanes    (slice_beat_lanes),
    .beat_first    (slice_beat_first),
    .beat_number   (slice_beat_number),
    .beat_credit   (slice_beat_credit[6]),
    .match_valid   (slice_match_valid[6]),
    .match_beat    (slice_match_beat[69:60]),
    .match_lane    (slice_match_lane[20:18]),
    .match_bit     (slice_match_bit[55:48]),
    .match_credit  (slice_match_credit[6]),
    .progress_beat (slice_progress_beat[69:60]),
    .progress_lane (slice_progress_lane[20:18]),
    .reject_pulse  (slice_reject[6]),
    .cfg_valid     (cfg_valid[6]),
    .cfg_op        (cfg_op),
    .cfg_index     (cfg_index),
    .cfg_lane      (cfg_lane),
    .cfg_word      (cfg_word),
    .cfg_wdata     (cfg_wdata),
    .cfg_done      (slice_cfg_done[6]),
    .cfg_rdata     (slice_cfg_rdata[223:192])
  );

  pme_slice u_slice7 (
    .clk_core      (clk_core),
    .rst_core_n    (reset_core_q),
    .scan_en       (scan_en),
    .scan_in       (scan_in[63:56]),
    .scan_out      (slice_scan_out[63:56]),
    .beat_valid    (slice_beat_valid),
    .beat_data     (slice_beat_data),
    .beat_lanes    (slice_beat_lanes),
    .beat_first    (slice_beat_first),
    .beat_number   (slice_beat_number),
    .beat_credit   (slice_beat_credit[7]),
    .match_valid   (slice_match_valid[7]),
    .match_beat    (slice_match_beat[79:70]),
    .match_lane    (slice_match_lane[23:21]),
    .match_bit     (slice_match_bit[63:56]),
    .match_credit  (slice_match_credit[7]),
    .progress_beat (slice_progress_beat[79:70]),
    .progress_lane (slice_progress_lane[23:21]),
    .reject_pulse  (slice_reject[7]),
    .cfg_valid     (cfg_valid[7]),
    .cfg_op        (cfg_op),
    .cfg_index     (cfg_index),
    .cfg_lane      (cfg_lane),
    .cfg_word      (cfg_word),
    .cfg_wdata     (cfg_wdata),
    .cfg_done      (slice_cfg_done[7]),
    .cfg_rdata     (slice_cfg_rdata[255:224])
  );

endmodule
