// Engine top-level testbench
`timescale 1ns/1ps
module pme_tb;
  import pme_tb_patterns::*;

  // Register map
  localparam logic [15:0] REG_ID          = 16'h0000;
  localparam logic [15:0] REG_PARAMS      = 16'h0004;
  localparam logic [15:0] REG_CONTROL     = 16'h0008;
  localparam logic [15:0] REG_STATUS      = 16'h000C;
  localparam logic [15:0] REG_COMMAND     = 16'h0010;
  localparam logic [15:0] REG_READ_SELECT = 16'h0014;
  localparam logic [15:0] REG_PACKETS     = 16'h0018;
  localparam logic [15:0] REG_MATCHES     = 16'h001C;
  localparam logic [15:0] REG_ERR_KEEP    = 16'h0020;
  localparam logic [15:0] REG_ERR_SOP     = 16'h0024;
  localparam logic [15:0] REG_ERR_EMPTY   = 16'h0028;
  localparam logic [15:0] REG_REJECTS     = 16'h002C;
  localparam logic [15:0] REG_STAGING     = 16'h0040;
  localparam logic [15:0] REG_READ        = 16'h0080;

  localparam logic [31:0] ID_VALUE = 32'h504D_0100;
  localparam logic [31:0] PARAMS_VALUE = 32'h0000_80C0;
  localparam int PATTERN_BITS = 192;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam int OP_WRITE_ENTRY  = 0;
  localparam int OP_WRITE_B      = 1;
  localparam int OP_WRITE_E      = 2;
  localparam int OP_CLEAR_TABLES = 3;

  localparam int TARGET_TABLE = 0;
  localparam int TARGET_B     = 1;
  localparam int TARGET_E     = 2;

  localparam int FLAG_NO_SOP   = 1;
  localparam int FLAG_LATE_SOP = 2;

  localparam int SINK_HIGH   = 0;
  localparam int SINK_LOW    = 1;
  localparam int SINK_RANDOM = 2;
  localparam int SINK_BURSTY = 3;

  localparam int MANDATORY = 0;
  localparam int OPTIONAL  = 1;
  localparam int ABSENT    = 2;

  localparam int LENGTH_MAX = 24'hFF_FFFF;

  // Ports
  logic         clk_core;
  logic         clk_axi;
  logic         rst_core_n;
  logic         rst_axi_n;
  logic         in_valid;
  logic         in_ready;
  logic [127:0] in_data;
  logic [15:0]  in_keep;
  logic         in_sop;
  logic         in_eop;
  logic         out_valid;
  logic         out_ready;
  logic [63:0]  out_record;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [15:0]  axi_awaddr;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [15:0]  axi_araddr;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         scan_en;
  logic [71:0]  scan_in;
  logic [71:0]  scan_out;

  pme_top dut (
    .clk_core    (clk_core),
    .clk_axi     (clk_axi),
    .rst_core_n  (rst_core_n),
    .rst_axi_n   (rst_axi_n),
    .in_valid    (in_valid),
    .in_ready    (in_ready),
    .in_data     (in_data),
    .in_keep     (in_keep),
    .in_sop      (in_sop),
    .in_eop      (in_eop),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .out_record  (out_record),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Run state

  typedef struct {
    logic [127:0] data;
    logic [15:0]  keep;
    bit           sop;
    bit           eop;
    int           gap;
    int           serial;
  } word_t;

  typedef struct {
    bit is_end;
    int tag;
    int field;
    int index;
    int group;
    int first_word;
    int last_word;
    bit word_end;
  } expect_t;

  typedef struct {
    logic [1:0] resp;
    bit         aborted;
    bit         reset_edge;
    bit         reset_response;
    int         aw_edge;
    int         w_edge;
    int         ar_edge;
    int         done_edge;
    int         request_cycle;
    int         take_cycle;
    int         response_cycle;
    int         response_edge;
  } axi_result_t;

  real period_ns = 0.941;
  real high_ns = 0.470;
  real low_ns = 0.471;
  int  cycle = 0;
  int  axi_cycle = 0;
  int  errors = 0;
  bit  bench_live = 1'b0;
  int  max_cycles = 400000;
  int  test_deadline = 0;
  bit  trace = 1'b0;
  logic [1:0] last_write_resp = 2'b00;
  int  response_hold = 0;
  axi_result_t last_write;
  int  pattern_bits = 192;
  logic [255:0] mask_bits = '1;
  string test_name = "";

  // handshakes of the AXI master, for tests that act a set time after them
  int read_address_edge = -1;
  int write_accept_edge = -1;
  int write_accept_cycle = -1;

  logic [31:0] rng [4];

  // reset observation, sampled at the clock edges
  bit core_reset_seen = 1'b0;
  bit axi_saw_axi_reset = 1'b0;
  int axi_reset_first_edge = -1;

  // The AXI side sees the core in reset at each clk_axi edge at which the top's core reset register
  // is asserted. core_reset_register follows that register from the port.
  logic core_reset_register = 1'b0;
  bit   axi_sees_core_reset = 1'b1;
  int   reset_seen_first_edge = -1;
  int   reset_seen_last_edge = -1;
  logic [2:0] readys_before = '0;

  // payload source
  word_t word_queue[$];
  word_t current;
  bit    have_word = 1'b0;
  int    gap_left = 0;
  bit    will_accept = 1'b0;
  int    next_serial = 0;
  int    accept_cycle[int];
  int    words_accepted = 0;
  int    last_accept_cycle = 0;
  int    gap_percent = 0;
  int    gap_max = 0;

  // throughput window
  bit    measure_on = 1'b0;
  bit    measure_started = 1'b0;
  int    measure_first = 0;
  int    measure_last = 0;
  int    measure_last_beats = 0;
  longint measure_bytes = 0;

  // record sink
  int    sink_mode = SINK_HIGH;
  int    sink_percent = 100;
  int    sink_stall_max = 50;
  bit    sink_state = 1'b1;
  int    sink_run_left = 0;
  bit    held_valid = 1'b0;
  logic [63:0] held_record;
  int    first_valid = 0;

  // scoreboard
  expect_t expected[$];
  Pattern  active[$];
  Pattern  ending_with[256][$];
  int      next_tag = 0;
  int      packet_matches = 0;
  bit      scoreboard_broken = 1'b0;
  int      records_taken = 0;
  int      group_records [3];
  int      records_after_skip = 0;
  logic [63:0] last_end_record;

  // order assertion
  bit have_last = 1'b0;
  bit last_end = 1'b0;
  int last_tag = 0;
  int last_offset = 0;
  int last_index = 0;

  // latency
  bit latency_on = 1'b0;
  int latency_max = -1;
  int latency_samples = 0;

  // table update window
  int update_clear_request [8];
  int update_clear_response [8];
  int update_entry_response [8];
  int update_set_request [8];
  int update_set_response [8];

  // scan enable state seen from the ports
  bit core_quiet = 1'b0;
  bit scan_off = 1'b0;

  // register shadows
  logic [255:0] table_shadow [8][256];
  bit           tables_known = 1'b0;
  logic [255:0] boundary_shadow [8];
  logic [255:0] report_shadow [8];
  logic [31:0]  staging_shadow [8];

  // counters expected from the traffic
  int model_packets = 0;
  int model_matches = 0;
  int model_err_keep = 0;
  int model_err_sop = 0;
  int model_err_empty = 0;

  // packet under construction
  bit [7:0] packet_byte[$];
  bit       packet_enable[$];
  bit [7:0] filler_byte[$];

  bit traffic_run = 1'b0;
  int traffic_kind = 0;
  PatternSet traffic_set;

  // bit groups of the tree test, one byte value each
  int tree_group_count = 0;
  int tree_group_size [128];
  int tree_group_bit [128][12];
  bit tree_bit_used [PATTERN_BITS];

  // bit groups of the count test, one byte value each
  int count_group_count = 0;
  int count_group_size [32];
  int count_group_bit [32][3];

  // ---------------------------------------------------------------------------
  // Messages

  function automatic void note(string text);
    $display("%8d  %s", cycle, text);
  endfunction

  function automatic void fail(string text);
    errors++;
    if (errors <= 25) $display("%8d  ERROR %s: %s", cycle, test_name, text);
  endfunction

  function automatic void finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish(0);
  endfunction

  // ---------------------------------------------------------------------------
  // Random numbers, one stream each for generation, idle data and the sink

  function automatic logic [31:0] rand32(int stream);
    logic [31:0] x;
    x = rng[stream];
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    rng[stream] = x;
    return x;
  endfunction

  function automatic int rand_range(int stream, int low, int high);
    return low + int'(rand32(stream) % 32'(high - low + 1));
  endfunction

  function automatic bit chance(int stream, int percent);
    return rand_range(stream, 0, 99) < percent;
  endfunction

  // ---------------------------------------------------------------------------
  // Clocks: clk_axi rises with every second clk_core rising edge

  initial begin
    clk_core = 1'b0;
    clk_axi = 1'b0;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    low_ns = period_ns - high_ns;
    forever begin
      #(low_ns);
      clk_core = 1'b1;
      clk_axi = ~clk_axi;
      #(high_ns);
      clk_core = 1'b0;
    end
  end

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    core_reset_seen <= !rst_core_n;
    core_reset_register <= rst_core_n;
  end

  // Both blocks run at a shared edge, and the nonblocking update leaves the register's old value here
  always @(posedge clk_axi) begin
    axi_cycle <= axi_cycle + 1;
    axi_sees_core_reset <= !core_reset_register;
    if (!core_reset_register && !axi_sees_core_reset) reset_seen_first_edge <= axi_cycle + 1;
    if (!core_reset_register) reset_seen_last_edge <= axi_cycle + 1;
    axi_saw_axi_reset <= !rst_axi_n;
    if (!rst_axi_n && !axi_saw_axi_reset) axi_reset_first_edge <= axi_cycle + 1;
  end

  // ---------------------------------------------------------------------------
  // Core-side step at every falling clk_core edge: source, sink and checks

  always @(negedge clk_core) begin
    if (bench_live) core_step();
  end

  // Response channels stay idle while the AXI side is in reset
  always @(negedge clk_core) begin
    if (bench_live && clk_axi && axi_saw_axi_reset && (axi_bvalid !== 1'b0 || axi_rvalid !== 1'b0))
      fail("bvalid or rvalid high during AXI reset");
  end

  // No ready rises at a clk_axi edge where the AXI side sees the core in reset
  always @(negedge clk_core) begin
    if (bench_live && clk_axi) begin
      logic [2:0] readys;
      readys = {axi_awready === 1'b1, axi_wready === 1'b1, axi_arready === 1'b1};
      if (axi_sees_core_reset && rst_axi_n && (readys & ~readys_before) != 3'b000)
        fail($sformatf("ready rose at clk_axi edge %0d, where the AXI side sees the core in reset", axi_cycle));
      readys_before = readys;
    end
  end

  function automatic void core_flush();
    word_queue.delete();
    have_word = 1'b0;
    will_accept = 1'b0;
    expected.delete();
    packet_matches = 0;
    next_tag = 0;
    have_last = 1'b0;
    held_valid = 1'b0;
    for (int w = 0; w < 8; w++) staging_shadow[w] = '0;
    for (int s = 0; s < 8; s++) begin
      boundary_shadow[s] = '0;
      report_shadow[s] = '0;
    end
    model_packets = 0;
    model_matches = 0;
    model_err_keep = 0;
    model_err_sop = 0;
    model_err_empty = 0;
    core_quiet = 1'b1;
    scan_off = 1'b0;
  endfunction

  function automatic void idle_payload();
    in_valid = 1'b0;
    in_data = {rand32(1), rand32(1), rand32(1), rand32(1)};
    in_keep = rand32(1);
    in_sop = rand32(1) & 1;
    in_eop = rand32(1) & 1;
  endfunction

  function automatic void core_step();
    if (cycle > max_cycles || (test_deadline > 0 && cycle > test_deadline)) begin
      fail($sformatf("watchdog: test still running at cycle %0d", cycle));
      finish_run();
    end
    if (errors > 40) finish_run();

    if (core_reset_seen) begin
      core_flush();
      if (in_ready !== 1'b0) fail("in_ready high during core reset");
      if (out_valid !== 1'b0) fail("out_valid high during core reset");
      idle_payload();
      out_ready = rand32(2) & 1;
      return;
    end

    drive_payload();
    take_records();

    if (core_quiet) begin
      if (in_ready !== 1'b0) fail("in_ready high after a core reset before SCAN_ENABLE was set");
      if (out_valid !== 1'b0) fail("out_valid high after a core reset before SCAN_ENABLE was set");
    end
    if (scan_off && in_ready !== 1'b0) fail("in_ready high with SCAN_ENABLE clear");
  endfunction

  function automatic void drive_payload();
    if (will_accept) begin
      if (trace) $display("%8d  word %0d taken, keep %h%s%s", cycle, current.serial, current.keep,
                          current.sop ? " sop" : "", current.eop ? " eop" : "");
      accept_cycle[current.serial] = cycle;
      words_accepted++;
      last_accept_cycle = cycle;
      if (measure_on) begin
        if (!measure_started) begin
          measure_started = 1'b1;
          measure_first = cycle;
        end
        measure_last = cycle;
        measure_bytes += $countones(current.keep);
        measure_last_beats = (current.keep[15:8] != 0) ? 2 : 1;
      end
      have_word = 1'b0;
    end

    if (!have_word && word_queue.size() != 0) begin
      current = word_queue.pop_front();
      have_word = 1'b1;
      gap_left = current.gap;
    end

    if (have_word && gap_left == 0) begin
      in_valid = 1'b1;
      in_data = current.data;
      in_keep = current.keep;
      in_sop = current.sop;
      in_eop = current.eop;
    end else begin
      if (have_word) gap_left--;
      idle_payload();
    end
    will_accept = in_valid && (in_ready === 1'b1);
  endfunction

  function automatic void take_records();
    bit ready;
    case (sink_mode)
      SINK_LOW:    ready = 1'b0;
      SINK_RANDOM: ready = chance(2, sink_percent);
      SINK_BURSTY: begin
        if (sink_run_left <= 0) begin
          sink_state = !sink_state;
          sink_run_left = sink_state ? rand_range(2, 1, 60) : rand_range(2, 1, sink_stall_max);
        end
        sink_run_left--;
        ready = sink_state;
      end
      default:     ready = 1'b1;
    endcase
    out_ready = ready;

    // records are held until taken
    if (held_valid) begin
      if (out_valid !== 1'b1) fail("record withdrawn before it was taken");
      else if (out_record !== held_record)
        fail($sformatf("record changed from %h to %h before it was taken", held_record, out_record));
    end
    if (out_valid === 1'b1 && !held_valid) first_valid = cycle;
    if (out_valid === 1'b1 && ready) begin
      score(out_record, first_valid);
      held_valid = 1'b0;
    end else if (out_valid === 1'b1) begin
      held_valid = 1'b1;
      held_record = out_record;
    end else begin
      held_valid = 1'b0;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Scoreboard

  function automatic string describe(bit is_end, int tag, int field, int low);
    if (is_end) return $sformatf("end(tag %0d, length %0d, count %0d)", tag, field, low);
    return $sformatf("match(tag %0d, offset %0d, pattern %0d)", tag, field, low);
  endfunction

  function automatic string describe_expect(expect_t item);
    return describe(item.is_end, item.tag, item.field, item.index);
  endfunction

  function automatic int word_time(int serial);
    if (accept_cycle.exists(serial)) return accept_cycle[serial];
    return 32'h7FFF_FFFF;
  endfunction

  // Decide whether a record of a changing pattern must, may or must not appear. Times are the
  // cycles in which words were taken and responses first seen; a request that is not yet made at
  // scoring time cannot have acted on the record being scored.
  function automatic int classify(expect_t item);
    int slice;
    int first;
    int last;
    if (item.is_end || item.group == 0) return MANDATORY;
    slice = item.index / INDEX_STRIDE;
    first = word_time(item.first_word);
    last = word_time(item.last_word);

    // report bits clear and not yet set again
    if (update_clear_response[slice] >= 0 && last > update_clear_response[slice] && update_set_request[slice] < 0)
      return ABSENT;

    // old pattern: gone once the packet or the last byte is scanned with the new entries alone
    if (item.group == 1) begin
      if (update_clear_request[slice] < 0) return MANDATORY;
      if ((update_entry_response[slice] >= 0 && first > update_entry_response[slice]) ||
          (update_set_response[slice] >= 0 && last > update_set_response[slice]))
        return ABSENT;
      return OPTIONAL;
    end

    // new pattern: certain once every byte sees the new entries and the last byte the set mask
    if (update_clear_request[slice] < 0) return ABSENT;
    if (update_set_response[slice] >= 0 && last > update_set_response[slice] &&
        update_entry_response[slice] >= 0 && first > update_entry_response[slice])
      return MANDATORY;
    return OPTIONAL;
  endfunction

  function automatic void check_order(bit is_end, int tag, int field, int low);
    if (!have_last) begin
      if (tag != 0) fail($sformatf("first record after reset has tag %0d", tag));
    end else if (last_end) begin
      if (tag != ((last_tag + 1) & 16'hFFFF))
        fail($sformatf("%s follows the end record of tag %0d", describe(is_end, tag, field, low), last_tag));
    end else if (tag != last_tag) begin
      fail($sformatf("%s arrives before the end record of tag %0d", describe(is_end, tag, field, low), last_tag));
    end else if (!is_end && (field < last_offset || (field == last_offset && low <= last_index))) begin
      fail($sformatf("%s goes backwards from offset %0d, pattern %0d", describe(is_end, tag, field, low),
                     last_offset, last_index));
    end
    have_last = 1'b1;
    last_end = is_end;
    last_tag = tag;
    last_offset = field;
    last_index = low;
  endfunction

  function automatic void score(logic [63:0] record, int valid_cycle);
    bit is_end;
    int tag;
    int field;
    int low;
    expect_t head;
    int status;
    bit skipped;

    is_end = record[63];
    tag = record[55:40];
    field = record[39:16];
    low = is_end ? int'(record[15:0]) : int'(record[10:0]);
    records_taken++;
    if (trace) $display("%8d  record %s, first valid at %0d", cycle, describe(is_end, tag, field, low), valid_cycle);
    if ($isunknown(record)) fail($sformatf("record %h has unknown bits", record));
    if (record[62:56] != 0) fail($sformatf("record %h has reserved bits 62:56 set", record));
    if (!is_end && record[15:11] != 0) fail($sformatf("match record %h has bits 15:11 set", record));
    check_order(is_end, tag, field, low);
    if (scoreboard_broken) return;

    skipped = 1'b0;
    forever begin
      if (expected.size() == 0) begin
        fail($sformatf("extra record %s", describe(is_end, tag, field, low)));
        scoreboard_broken = 1'b1;
        return;
      end
      head = expected[0];
      status = classify(head);
      if (status == ABSENT) begin
        void'(expected.pop_front());
        continue;
      end
      if (head.is_end == is_end && head.tag == tag && head.field == field && (is_end || head.index == low)) break;
      if (status == OPTIONAL) begin
        void'(expected.pop_front());
        skipped = 1'b1;
        continue;
      end
      fail($sformatf("got %s, expected %s", describe(is_end, tag, field, low), describe_expect(head)));
      scoreboard_broken = 1'b1;
      return;
    end

    void'(expected.pop_front());
    if (skipped && !is_end) records_after_skip++;
    if (is_end) begin
      int count;
      count = packet_matches > 65535 ? 65535 : packet_matches;
      if (low != count) fail($sformatf("%s: %0d match records were sent", describe(is_end, tag, field, low), count));
      packet_matches = 0;
      last_end_record = record;
    end else begin
      packet_matches++;
      model_matches++;
      group_records[head.group]++;
      if (latency_on && head.word_end) begin
        int latency;
        latency = valid_cycle - word_time(head.last_word);
        latency_samples++;
        if (latency > latency_max) latency_max = latency;
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Payload generation and the reference search

  function automatic bit [7:0] filler();
    return filler_byte[rand32(0) % filler_byte.size()];
  endfunction

  function automatic void set_filler(int low, int high);
    filler_byte.delete();
    for (int v = low; v <= high; v++) filler_byte.push_back(v);
  endfunction

  function automatic void set_filler_text(string text);
    filler_byte.delete();
    for (int i = 0; i < text.len(); i++) filler_byte.push_back(text[i]);
  endfunction

  function automatic void packet_begin(int length);
    packet_byte.delete();
    packet_enable.delete();
    for (int i = 0; i < length; i++) begin
      packet_byte.push_back(filler());
      packet_enable.push_back(1'b1);
    end
  endfunction

  // Place literal text so that it ends on the given offset
  function automatic void packet_put(int end_offset, string text);
    for (int k = 0; k < text.len(); k++) packet_byte[end_offset - text.len() + 1 + k] = text[k];
  endfunction

  function automatic bit [7:0] pick(byte_set_t set);
    for (int tries = 0; tries < 64; tries++) begin
      bit [7:0] v;
      v = rand32(0);
      if (set[v]) return v;
    end
    for (int v = 0; v < 256; v++) if (set[v]) return v;
    return 0;
  endfunction

  // Place an instance of a pattern, a random member of each byte set
  function automatic void packet_put_pattern(int end_offset, Pattern p);
    for (int k = 0; k < p.size(); k++) packet_byte[end_offset - p.size() + 1 + k] = pick(p.position[k]);
  endfunction

  function automatic int pick_gap();
    if (gap_percent == 0 || !chance(0, gap_percent)) return 0;
    return rand_range(0, 1, gap_max);
  endfunction

  function automatic bit keep_is_prefix(logic [15:0] keep);
    logic [15:0] next;
    next = keep + 16'd1;
    return (keep & next) == 16'd0;
  endfunction

  function automatic void use_patterns(PatternSet set);
    active.delete();
    foreach (set.pattern[n]) begin
      int at;
      at = active.size();
      while (at > 0 && active[at - 1].index() > set.pattern[n].index()) at--;
      active.insert(at, set.pattern[n]);
    end

    // List the patterns that each byte value can end, in ascending index
    for (int v = 0; v < 256; v++) begin
      ending_with[v].delete();
      foreach (active[n]) if (active[n].position[active[n].size() - 1][v]) ending_with[v].push_back(active[n]);
    end
  endfunction

  // Send the packet under construction and add its records to the scoreboard
  function automatic void packet_send(int flags);
    int words;
    int first_serial;
    int offset_of[$];
    bit [7:0] value_of[$];
    int last_enabled[$];
    expect_t item;

    words = (packet_byte.size() + 15) / 16;
    if (words == 0) words = 1;
    first_serial = next_serial;

    for (int w = 0; w < words; w++) begin
      word_t word;
      int last_j;
      last_j = -1;
      word.data = {rand32(0), rand32(0), rand32(0), rand32(0)};
      word.keep = '0;
      for (int j = 0; j < 16; j++) begin
        int o;
        o = 16 * w + j;
        if (o < packet_byte.size()) begin
          word.data[8 * j +: 8] = packet_byte[o];
          if (packet_enable[o]) begin
            word.keep[j] = 1'b1;
            last_j = j;
          end
        end
      end
      last_enabled.push_back(last_j);
      word.sop = (w == 0);
      word.eop = (w == words - 1);
      if ((flags & FLAG_NO_SOP) != 0 && w == 0) word.sop = 1'b0;
      if ((flags & FLAG_LATE_SOP) != 0 && w == words - 1 && words > 1) word.sop = 1'b1;
      word.gap = pick_gap();
      word.serial = next_serial++;
      if (!keep_is_prefix(word.keep) || (word.keep != 16'hFFFF && !word.eop)) model_err_keep++;
      if (word.sop != (w == 0)) model_err_sop++;
      word_queue.push_back(word);
    end

    // enabled bytes in order, with their offsets
    for (int o = 0; o < packet_byte.size(); o++) begin
      if (packet_enable[o]) begin
        offset_of.push_back(o);
        value_of.push_back(packet_byte[o]);
      end
    end

    // plain search: a pattern matches where its last byte lands
    for (int i = 0; i < offset_of.size(); i++) begin
      bit [7:0] last;
      last = value_of[i];
      foreach (ending_with[last][n]) begin
        Pattern p;
        int length;
        bit hit;
        p = ending_with[last][n];
        length = p.size();
        if (i + 1 < length) continue;
        hit = 1'b1;
        for (int k = 0; k < length; k++) begin
          if (!p.position[k][value_of[i - length + 1 + k]]) begin
            hit = 1'b0;
            break;
          end
        end
        if (!hit) continue;
        item.is_end = 1'b0;
        item.tag = next_tag;
        item.field = offset_of[i] > LENGTH_MAX ? LENGTH_MAX : offset_of[i];
        item.index = p.index();
        item.group = p.group;
        item.first_word = first_serial + offset_of[i - length + 1] / 16;
        item.last_word = first_serial + offset_of[i] / 16;
        item.word_end = (offset_of[i] % 16) == last_enabled[offset_of[i] / 16];
        expected.push_back(item);
      end
    end

    item.is_end = 1'b1;
    item.tag = next_tag;
    item.field = offset_of.size() > LENGTH_MAX ? LENGTH_MAX : offset_of.size();
    item.index = 0;
    item.group = 0;
    item.first_word = first_serial;
    item.last_word = first_serial + words - 1;
    item.word_end = 1'b0;
    expected.push_back(item);

    next_tag = (next_tag + 1) & 16'hFFFF;
    model_packets++;
    if (offset_of.size() == 0) model_err_empty++;
  endfunction

  function automatic void send_filler_packet(int length);
    packet_begin(length);
    packet_send(0);
  endfunction

  // ---------------------------------------------------------------------------
  // Waiting

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  // The middle of a clk_axi cycle, where the AXI master drives and samples
  task automatic axi_mid();
    @(posedge clk_axi);
    @(negedge clk_core);
  endtask

  // A falling clk_core edge in the given clk_axi phase (late: a clk_axi edge comes next)
  task automatic wait_phase(bit late);
    @(negedge clk_core);
    while ((clk_axi == 1'b0) != late) @(negedge clk_core);
  endtask

  task automatic drain(int limit);
    int waited;
    waited = 0;
    while ((expected.size() != 0 || word_queue.size() != 0 || have_word) && waited < limit && !scoreboard_broken) begin
      @(negedge clk_core);
      waited++;
    end
    if (scoreboard_broken) return;
    if (expected.size() != 0 || word_queue.size() != 0 || have_word) begin
      if (expected.size() != 0)
        fail($sformatf("%0d records missing after %0d cycles, next %s", expected.size(), limit,
                       describe_expect(expected[0])));
      else
        fail($sformatf("%0d words not taken after %0d cycles", word_queue.size() + have_word, limit));
      scoreboard_broken = 1'b1;
    end
  endtask

  // ---------------------------------------------------------------------------
  // AXI4-Lite master

  function automatic void control_before(logic [15:0] address, logic [31:0] data, logic [3:0] strobe);
    if (address[15:2] == REG_CONTROL[15:2] && strobe[0] && data[0]) begin
      core_quiet = 1'b0;
      scan_off = 1'b0;
    end
  endfunction

  function automatic void control_after(logic [15:0] address, logic [31:0] data, logic [3:0] strobe,
                                        logic [1:0] resp);
    if (address[15:2] == REG_CONTROL[15:2] && strobe[0] && !data[0] && resp == OKAY) scan_off = 1'b1;
  endfunction

  task automatic axi_write_full(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                input int data_lag, output axi_result_t result);
    int address_wait;
    int data_wait;
    int steps;
    bit address_done;
    bit data_done;
    bit address_take;
    bit data_take;
    bit response_take;
    bit response_shown;
    bit response_waiting;
    int hold_left;
    logic [1:0] response;
    int address_seen;
    int data_seen;

    address_seen = -1;
    data_seen = -1;
    address_wait = data_lag < 0 ? -data_lag : 0;
    data_wait = data_lag > 0 ? data_lag : 0;
    address_done = 1'b0;
    data_done = 1'b0;
    response_waiting = 1'b0;
    hold_left = response_hold;
    steps = 0;
    result.resp = 2'bxx;
    result.aborted = 1'b0;
    result.reset_edge = 1'b0;
    result.reset_response = 1'b0;
    result.aw_edge = -1;
    result.w_edge = -1;
    result.ar_edge = -1;
    result.done_edge = -1;
    result.request_cycle = cycle;
    result.take_cycle = -1;
    result.response_cycle = -1;
    result.response_edge = -1;
    control_before(address, data, strobe);

    forever begin
      if (!rst_axi_n) begin
        result.aborted = 1'b1;
        break;
      end
      axi_awvalid = !address_done && address_wait == 0;
      axi_awaddr = axi_awvalid ? address : 16'(rand32(1));
      axi_wvalid = !data_done && data_wait == 0;
      axi_wdata = axi_wvalid ? data : rand32(1);
      axi_wstrb = axi_wvalid ? strobe : 4'(rand32(1));
      if (axi_awvalid && address_seen < 0) address_seen = axi_cycle + 1;
      if (axi_wvalid && data_seen < 0) data_seen = axi_cycle + 1;
      address_take = axi_awvalid && axi_awready === 1'b1;
      data_take = axi_wvalid && axi_wready === 1'b1;
      if ((address_take && address_seen == axi_cycle + 1) || (data_take && data_seen == axi_cycle + 1))
        fail($sformatf("write %h taken at the edge where its valid is first seen", address));

      // take the response, after holding bready low for response_hold cycles
      response_shown = axi_bvalid === 1'b1;
      if (response_waiting && (!response_shown || axi_bresp !== response))
        fail($sformatf("write %h: response withdrawn or changed before it was taken", address));
      response = axi_bresp;
      if (response_shown && !(address_done && data_done)) fail($sformatf("write %h: response before the write was taken", address));
      if (response_shown && result.response_cycle < 0) begin
        result.response_cycle = cycle;
        result.response_edge = axi_cycle;
        result.reset_response = axi_sees_core_reset;
      end
      axi_bready = !(response_shown && hold_left > 0);
      if (!axi_bready) hold_left--;
      response_take = response_shown && axi_bready;
      response_waiting = response_shown && !response_take;
      axi_mid();
      if (address_wait > 0) address_wait--;
      if (data_wait > 0) data_wait--;
      if (address_take) begin
        address_done = 1'b1;
        result.aw_edge = axi_cycle;
      end
      if (data_take) begin
        data_done = 1'b1;
        result.w_edge = axi_cycle;
      end
      if (address_take || data_take) begin
        result.take_cycle = cycle;
        if (axi_sees_core_reset) result.reset_edge = 1'b1;
        if (address_done && data_done) begin
          write_accept_edge = axi_cycle;
          write_accept_cycle = cycle;
        end
      end
      if (axi_saw_axi_reset) begin
        result.aborted = 1'b1;
        break;
      end
      if (response_take) begin
        result.resp = response;
        result.done_edge = axi_cycle;
        break;
      end
      steps++;
      if (steps > 3000) begin
        fail($sformatf("write %h: no response after %0d clk_axi cycles", address, steps));
        result.aborted = 1'b1;
        break;
      end
    end
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_bready = 1'b0;
    if (!result.aborted && result.resp !== OKAY && result.resp !== SLVERR)
      fail($sformatf("write %h: response %b", address, result.resp));
    if (!result.aborted && result.reset_edge && result.resp !== SLVERR)
      fail($sformatf("write %h taken at a clk_axi edge where the AXI side sees the core in reset: response %b",
                     address, result.resp));
    if (!result.aborted) control_after(address, data, strobe, result.resp);
  endtask

  task automatic axi_read_full(input logic [15:0] address, output axi_result_t result, output logic [31:0] data);
    int steps;
    bit address_done;
    bit address_take;
    bit data_take;
    bit data_shown;
    bit data_waiting;
    int hold_left;
    logic [1:0] response;
    logic [31:0] value;
    int address_seen;

    address_seen = -1;
    address_done = 1'b0;
    data_waiting = 1'b0;
    hold_left = response_hold;
    steps = 0;
    data = 'x;
    result.resp = 2'bxx;
    result.aborted = 1'b0;
    result.reset_edge = 1'b0;
    result.reset_response = 1'b0;
    result.aw_edge = -1;
    result.w_edge = -1;
    result.ar_edge = -1;
    result.done_edge = -1;
    result.request_cycle = cycle;
    result.take_cycle = -1;
    result.response_cycle = -1;
    result.response_edge = -1;

    forever begin
      if (!rst_axi_n) begin
        result.aborted = 1'b1;
        break;
      end
      axi_arvalid = !address_done;
      axi_araddr = axi_arvalid ? address : 16'(rand32(1));
      if (axi_arvalid && address_seen < 0) address_seen = axi_cycle + 1;
      address_take = axi_arvalid && axi_arready === 1'b1;
      if (address_take && address_seen == axi_cycle + 1)
        fail($sformatf("read %h taken at the edge where its valid is first seen", address));

      // take the data, after holding rready low for response_hold cycles
      data_shown = axi_rvalid === 1'b1;
      if (data_waiting && (!data_shown || axi_rresp !== response || axi_rdata !== value))
        fail($sformatf("read %h: data withdrawn or changed before it was taken", address));
      response = axi_rresp;
      value = axi_rdata;
      if (data_shown && !address_done) fail($sformatf("read %h: data before the address was taken", address));
      if (data_shown && result.response_cycle < 0) begin
        result.response_cycle = cycle;
        result.response_edge = axi_cycle;
        result.reset_response = axi_sees_core_reset;
      end
      axi_rready = !(data_shown && hold_left > 0);
      if (!axi_rready) hold_left--;
      data_take = data_shown && axi_rready;
      data_waiting = data_shown && !data_take;
      axi_mid();
      if (address_take) begin
        address_done = 1'b1;
        result.ar_edge = axi_cycle;
        result.take_cycle = cycle;
        read_address_edge = axi_cycle;
        if (axi_sees_core_reset) result.reset_edge = 1'b1;
      end
      if (axi_saw_axi_reset) begin
        result.aborted = 1'b1;
        break;
      end
      if (data_take) begin
        result.resp = response;
        result.done_edge = axi_cycle;
        data = value;
        break;
      end
      steps++;
      if (steps > 3000) begin
        fail($sformatf("read %h: no data after %0d clk_axi cycles", address, steps));
        result.aborted = 1'b1;
        break;
      end
    end
    axi_arvalid = 1'b0;
    axi_rready = 1'b0;
    if (!result.aborted && result.resp !== OKAY && result.resp !== SLVERR)
      fail($sformatf("read %h: response %b", address, result.resp));
    if (!result.aborted && result.reset_edge && result.resp !== SLVERR)
      fail($sformatf("read %h taken at a clk_axi edge where the AXI side sees the core in reset: response %b",
                     address, result.resp));
  endtask

  task automatic reg_write_resp(logic [15:0] address, logic [31:0] data, logic [3:0] strobe, logic [1:0] want);
    axi_result_t result;
    axi_write_full(address, data, strobe, 0, result);
    last_write = result;
    last_write_resp = result.aborted ? 2'b11 : result.resp;
    if (trace) $display("%8d  write %h = %h, strobes %b: response %b", cycle, address, data, strobe, result.resp);
    if (result.aborted) fail($sformatf("write %h abandoned", address));
    else if (result.resp !== want)
      fail($sformatf("write %h = %h (strobes %b): response %b, expected %b", address, data, strobe, result.resp, want));
  endtask

  task automatic reg_write(logic [15:0] address, logic [31:0] data);
    reg_write_resp(address, data, 4'hF, OKAY);
  endtask

  task automatic reg_read_resp(logic [15:0] address, output logic [31:0] data, input logic [1:0] want);
    axi_result_t result;
    axi_read_full(address, result, data);
    if (result.aborted) fail($sformatf("read %h abandoned", address));
    else if (result.resp !== want)
      fail($sformatf("read %h: response %b, expected %b", address, result.resp, want));
  endtask

  task automatic reg_read(logic [15:0] address, output logic [31:0] data);
    reg_read_resp(address, data, OKAY);
  endtask

  task automatic reg_expect_mask(logic [15:0] address, logic [31:0] want, logic [31:0] mask);
    logic [31:0] value;
    reg_read(address, value);
    if ((value & mask) !== (want & mask))
      fail($sformatf("read %h = %h, expected %h under mask %h", address, value, want, mask));
  endtask

  task automatic reg_expect(logic [15:0] address, logic [31:0] want);
    reg_expect_mask(address, want, 32'hFFFF_FFFF);
  endtask

  // ---------------------------------------------------------------------------
  // Tables, masks and control

  function automatic logic [31:0] command_word(int op, int slice, int value);
    return {8'h00, 8'(value), 5'b0, 3'(slice), 6'b0, 2'(op)};
  endfunction

  function automatic logic [31:0] select_word(int target, int lane, int slice, int value);
    return {8'h00, 8'(value), 5'b0, 3'(slice), 1'b0, 3'(lane), 2'b0, 2'(target)};
  endfunction

  task automatic stage(logic [255:0] value);
    for (int w = 0; w < 8; w++) begin
      if (staging_shadow[w] !== value[32 * w +: 32]) begin
        reg_write(REG_STAGING + 16'(4 * w), value[32 * w +: 32]);
        if (last_write_resp == OKAY) staging_shadow[w] = value[32 * w +: 32];
      end
    end
  endtask

  task automatic write_entry(int slice, int value, logic [255:0] content);
    stage(content);
    reg_write(REG_COMMAND, command_word(OP_WRITE_ENTRY, slice, value));
    if (last_write_resp == OKAY) table_shadow[slice][value] = content;
  endtask

  task automatic write_boundary(int slice, logic [255:0] content);
    stage(content);
    reg_write(REG_COMMAND, command_word(OP_WRITE_B, slice, 0));
    if (last_write_resp == OKAY) boundary_shadow[slice] = content;
  endtask

  task automatic write_report(int slice, logic [255:0] content);
    stage(content);
    reg_write(REG_COMMAND, command_word(OP_WRITE_E, slice, 0));
    if (last_write_resp == OKAY) report_shadow[slice] = content;
  endtask

  // Poll CLEAR_BUSY until the clear ends, and bound its time from the polls.
  // The clear starts between the command's handshake and its response, and it ends after the last
  // poll that saw CLEAR_BUSY set was taken and before the first poll that saw it clear answered.
  task automatic time_clear(input axi_result_t command, output int shortest, output int longest);
    logic [31:0] status;
    axi_result_t poll;
    int busy_taken;
    busy_taken = -1;
    shortest = -1;
    longest = -1;
    do begin
      axi_read_full(REG_STATUS, poll, status);
      if (poll.aborted || poll.resp !== OKAY) fail($sformatf("STATUS read while CLEAR_BUSY is set: response %b", poll.resp));
      if (status[2]) busy_taken = poll.take_cycle;
    end while (status[2] && cycle - command.response_cycle < 8000);
    if (status[2]) begin
      fail("CLEAR_BUSY still set 8,000 cycles after CLEAR_TABLES");
      return;
    end
    shortest = busy_taken < 0 ? 1 : busy_taken + 1 - command.response_cycle;
    longest = poll.response_cycle - command.take_cycle;
  endtask

  // A time of about 1,300 core cycles is taken as one that rounds to 1,300, 1,250 to 1,349
  function automatic void check_clear_time(int shortest, int longest);
    if (longest < 1250 || shortest > 1349)
      fail($sformatf("CLEAR_TABLES took %0d to %0d core cycles, against about 1,300", shortest, longest));
  endfunction

  task automatic wait_clear_done(axi_result_t command);
    int shortest;
    int longest;
    time_clear(command, shortest, longest);
    if (longest < 0) return;
    if (trace || test_name == "registers")
      note($sformatf("clear: CLEAR_TABLES took %0d to %0d core cycles", shortest, longest));
    check_clear_time(shortest, longest);
  endtask

  task automatic clear_tables();
    reg_write(REG_COMMAND, command_word(OP_CLEAR_TABLES, 0, 0));
    wait_clear_done(last_write);
    for (int s = 0; s < 8; s++)
      for (int v = 0; v < 256; v++) table_shadow[s][v] = '1;
    tables_known = 1'b1;
  endtask

  task automatic load_masks(PatternSet set);
    for (int s = 0; s < 8; s++) begin
      if (set.boundary[s] !== boundary_shadow[s]) write_boundary(s, set.boundary[s]);
      if (set.report[s] !== report_shadow[s]) write_report(s, set.report[s]);
    end
  endtask

  // Write the entries that differ from what the tables hold, then the masks
  task automatic load_patterns(PatternSet set, int skip_group);
    int writes;
    writes = 0;
    set.build(skip_group);
    if (!tables_known) clear_tables();

    // Clear the tables first where that saves more entry writes than the clear takes
    if (tables_known) begin
      int changed;
      int set_entries;
      changed = 0;
      set_entries = 0;
      for (int s = 0; s < 8; s++) begin
        for (int v = 0; v < 256; v++) begin
          if (set.entry[s][v] !== table_shadow[s][v]) changed++;
          if (set.entry[s][v] !== '1) set_entries++;
        end
      end
      if (changed > set_entries + 100) clear_tables();
    end

    for (int s = 0; s < 8; s++) begin
      for (int v = 0; v < 256; v++) begin
        if (set.entry[s][v] !== table_shadow[s][v]) begin
          write_entry(s, v, set.entry[s][v]);
          writes++;
        end
      end
    end
    load_masks(set);
    note($sformatf("%s: %0d patterns loaded, %0d entries written", test_name, set.pattern.size(), writes));
  endtask

  task automatic read_select(int target, int lane, int slice, int value, output logic [255:0] content);
    logic [31:0] word;
    reg_write(REG_READ_SELECT, select_word(target, lane, slice, value));
    for (int w = 0; w < 8; w++) begin
      reg_read(REG_READ + 16'(4 * w), word);
      content[32 * w +: 32] = word;
    end
  endtask

  task automatic expect_entry(int slice, int value, int lane, logic [255:0] want);
    logic [255:0] content;
    read_select(TARGET_TABLE, lane, slice, value, content);
    if (content !== want)
      fail($sformatf("entry %02h of slice %0d, lane %0d reads %h, expected %h", value, slice, lane, content, want));
  endtask

  task automatic expect_mask(int target, int slice, logic [255:0] want);
    logic [255:0] content;
    read_select(target, rand_range(0, 0, 7), slice, rand_range(0, 0, 255), content);
    want = want & mask_bits;
    if (content !== want)
      fail($sformatf("mask %s of slice %0d reads %h, expected %h", target == TARGET_B ? "B" : "E", slice, content, want));
  endtask

  task automatic enable_scan();
    reg_write(REG_CONTROL, 32'h1);
  endtask

  task automatic disable_scan();
    reg_write(REG_CONTROL, 32'h0);
  endtask

  task automatic expect_counters();
    reg_expect(REG_PACKETS, model_packets);
    reg_expect(REG_MATCHES, model_matches);
    reg_expect(REG_ERR_KEEP, model_err_keep);
    reg_expect(REG_ERR_SOP, model_err_sop);
    reg_expect(REG_ERR_EMPTY, model_err_empty);
  endtask

  task automatic clear_status();
    reg_write(REG_STATUS, 32'h1);
    reg_expect_mask(REG_STATUS, 32'h0, 32'h1);
  endtask

  // ---------------------------------------------------------------------------
  // Resets

  task automatic core_reset(int low_cycles);
    rst_core_n = 1'b0;
    wait_cycles(low_cycles);
    rst_core_n = 1'b1;
    wait_cycles(2);
  endtask

  task automatic axi_reset(int low_cycles);
    rst_axi_n = 1'b0;
    repeat (low_cycles) axi_mid();
    rst_axi_n = 1'b1;
  endtask

  // Hold rst_axi_n low for exactly the clk_axi edge given
  task automatic axi_reset_at(int reset_edge);
    while (axi_cycle < reset_edge - 1) axi_mid();
    rst_axi_n = 1'b0;
    axi_mid();
    rst_axi_n = 1'b1;
    if (axi_reset_first_edge != reset_edge)
      fail($sformatf("AXI reset meant for clk_axi edge %0d was first seen at edge %0d", reset_edge, axi_reset_first_edge));
  endtask

  // Wait for the AXI master's next read address or write handshake
  task automatic wait_handshake(bit write, int last_edge);
    for (int waited = 0; (write ? write_accept_edge : read_address_edge) == last_edge; waited++) begin
      if (waited > 2000) begin
        fail(write ? "write not taken within 2,000 cycles" : "read address not taken within 2,000 cycles");
        return;
      end
      @(negedge clk_core);
    end
  endtask

  task automatic power_on_reset();
    rst_core_n = 1'b0;
    rst_axi_n = 1'b0;
    in_valid = 1'b0;
    in_data = '0;
    in_keep = '0;
    in_sop = 1'b0;
    in_eop = 1'b0;
    out_ready = 1'b0;
    axi_awvalid = 1'b0;
    axi_awaddr = '0;
    axi_wvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_bready = 1'b0;
    axi_arvalid = 1'b0;
    axi_araddr = '0;
    axi_rready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    @(posedge clk_core);
    @(negedge clk_core);
    bench_live = 1'b1;
    wait_cycles(8);
    rst_core_n = 1'b1;
    rst_axi_n = 1'b1;
    wait_cycles(4);
  endtask

  // ---------------------------------------------------------------------------
  // Background traffic

  // Fill the source queue with packets from one of the test generators
  task automatic traffic();
    while (traffic_run) begin
      if (word_queue.size() < 24) begin
        case (traffic_kind)
          1: make_mixed_packet(traffic_set, 400);
          2: make_mixed_packet(traffic_set, 96);
          default: make_mixed_packet(traffic_set, 200);
        endcase
      end
      @(negedge clk_core);
    end
  endtask

  // A packet of filler with a few instances of the set's patterns
  function automatic void make_mixed_packet(PatternSet set, int length_max);
    int length;
    int plants;
    length = rand_range(0, 1, length_max);
    packet_begin(length);
    plants = rand_range(0, 0, 1 + length / 40);
    for (int n = 0; n < plants; n++) begin
      Pattern p;
      p = set.pattern[rand_range(0, 0, set.pattern.size() - 1)];
      if (p.size() <= length) packet_put_pattern(rand_range(0, p.size() - 1, length - 1), p);
    end
    packet_send(0);
  endfunction

  // ---------------------------------------------------------------------------
  // Pattern sets

  function automatic PatternSet directed_set();
    PatternSet set;
    set = new();
    void'(set.add("abc", 0, 0));
    void'(set.add("hello", 1, 0));
    void'(set.add("kq", 0, 0));
    void'(set.add("jm", 0, 0));
    void'(set.add("[0-9][0-9]x", 0, 1));
    void'(set.add("uv", 0, 1));
    void'(set.add("\\xff\\x00", 0, 2));
    void'(set.add("z", 0, 3));
    void'(set.add("[a-c]b[0-3]", 0, 4));
    void'(set.add("cmd", 1, 5));
    void'(set.add("wxyz", 0, 6));
    void'(set.add("xyz", 0, 6));
    void'(set.add("yz", 0, 7));
    void'(set.add_at("top!", 0, 3, 188));
    void'(set.add_at("[#%]7", 0, 7, 190));
    return set;
  endfunction

  // ---------------------------------------------------------------------------
  // Test: registers

  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] words [8];
    axi_result_t write_result;
    axi_result_t read_result;
    axi_result_t clear_command;
    PatternSet set;

    note("registers: ID and PARAMS");
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_ID | 16'h3, ID_VALUE);
    reg_expect(REG_PARAMS | 16'h2, PARAMS_VALUE);

    note("registers: STATUS after the power-on resets");
    reg_expect_mask(REG_STATUS, 32'h1, 32'h7);
    reg_write_resp(REG_STATUS, 32'h1, 4'h1, SLVERR);
    reg_expect_mask(REG_STATUS, 32'h1, 32'h1);
    clear_status();

    note("registers: CONTROL and in_ready");
    reg_expect(REG_CONTROL, 32'h0);
    reg_write_resp(REG_CONTROL, 32'h1, 4'hE, OKAY);
    reg_expect(REG_CONTROL, 32'h0);
    if (in_ready !== 1'b0) fail("in_ready high before SCAN_ENABLE");
    enable_scan();
    reg_expect(REG_CONTROL, 32'h1);
    reg_expect_mask(REG_STATUS, 32'h2, 32'h6);
    if (in_ready !== 1'b1) fail("in_ready low with SCAN_ENABLE set and the engine idle");
    disable_scan();
    reg_expect(REG_CONTROL, 32'h0);
    reg_expect_mask(REG_STATUS, 32'h0, 32'h6);

    note("registers: counters after reset");
    reg_expect(REG_PACKETS, 0);
    reg_expect(REG_MATCHES, 0);
    reg_expect(REG_ERR_KEEP, 0);
    reg_expect(REG_ERR_SOP, 0);
    reg_expect(REG_ERR_EMPTY, 0);
    reg_expect(REG_REJECTS, 0);

    note("registers: staging register and strobes");
    for (int w = 0; w < 8; w++) begin
      words[w] = rand32(0);
      reg_write(REG_STAGING + 16'(4 * w), words[w]);
    end
    for (int w = 0; w < 8; w++) reg_expect(REG_STAGING + 16'(4 * w), words[w]);
    reg_write_resp(REG_STAGING + 16'hC, 32'hA1B2_C3D4, 4'b0101, OKAY);
    words[3] = (words[3] & 32'hFF00_FF00) | 32'h00B2_00D4;
    reg_expect(REG_STAGING + 16'hC, words[3]);
    reg_write_resp(REG_STAGING + 16'h1C, 32'h5566_7788, 4'b1000, OKAY);
    words[7] = (words[7] & 32'h00FF_FFFF) | 32'h5500_0000;
    reg_expect(REG_STAGING + 16'h1C, words[7]);
    for (int w = 0; w < 8; w++) staging_shadow[w] = words[w];

    note("registers: READ_SELECT");
    reg_write(REG_READ_SELECT, select_word(TARGET_E, 6, 5, 8'hA5));
    reg_expect(REG_READ_SELECT, select_word(TARGET_E, 6, 5, 8'hA5));
    reg_write_resp(REG_READ_SELECT, select_word(TARGET_B, 1, 2, 8'h3C), 4'b0001, OKAY);
    reg_expect(REG_READ_SELECT, select_word(TARGET_B, 1, 5, 8'hA5));
    reg_write_resp(REG_READ_SELECT, select_word(TARGET_TABLE, 3, 6, 8'h11), 4'b0110, OKAY);
    reg_expect(REG_READ_SELECT, select_word(TARGET_B, 1, 6, 8'h11));

    note("registers: responses held by bready and rready");
    response_hold = 3;
    value = rand32(0);
    reg_write(REG_STAGING + 16'h18, value);
    reg_expect(REG_STAGING + 16'h18, value);
    staging_shadow[6] = value;
    reg_write_resp(REG_ID, 32'h0, 4'hF, SLVERR);
    reg_expect_mask(REG_STATUS, 32'h0, 32'h7);
    reg_read_resp(16'h0030, value, SLVERR);
    response_hold = 0;

    note("registers: read-only and unmapped offsets");
    reg_write_resp(REG_ID, 32'h0, 4'hF, SLVERR);
    reg_expect(REG_ID, ID_VALUE);
    reg_write_resp(REG_PARAMS, 32'h0, 4'hF, SLVERR);
    reg_write_resp(REG_PACKETS, 32'h5, 4'hF, SLVERR);
    reg_write_resp(REG_MATCHES, 32'h5, 4'hF, SLVERR);
    reg_write_resp(REG_ERR_KEEP, 32'h5, 4'hF, SLVERR);
    reg_write_resp(REG_REJECTS, 32'h5, 4'hF, SLVERR);
    reg_expect(REG_PACKETS, 0);
    reg_write_resp(REG_READ, 32'h5, 4'hF, SLVERR);
    reg_write_resp(REG_READ + 16'h1C, 32'h5, 4'hF, SLVERR);
    reg_write_resp(16'h0030, 32'h5, 4'hF, SLVERR);
    reg_write_resp(16'h0060, 32'h5, 4'hF, SLVERR);
    reg_write_resp(16'h8000, 32'h5, 4'hF, SLVERR);
    foreach (words[n]) begin
      logic [15:0] address;
      address = (n == 0) ? 16'h0030 : (n == 1) ? 16'h003C : (n == 2) ? 16'h0060 : (n == 3) ? 16'h00A0 :
                (n == 4) ? 16'h0100 : (n == 5) ? 16'h1000 : (n == 6) ? 16'h8084 : 16'hFFFC;
      reg_read_resp(address, value, SLVERR);
      if (value !== 32'h0) fail($sformatf("unmapped read %h returns %h", address, value));
    end

    note("registers: READn with READ_SELECT out of range");
    reg_write(REG_READ_SELECT, select_word(3, 0, 0, 0));
    reg_read_resp(REG_READ, value, SLVERR);
    reg_read_resp(REG_READ + 16'h14, value, SLVERR);

    note("registers: a write and a read at the same edge");
    value = rand32(0);
    fork
      axi_write_full(REG_STAGING + 16'h8, value, 4'hF, 0, write_result);
      begin
        logic [31:0] read_value;
        axi_read_full(REG_STAGING + 16'h8, read_result, read_value);
        if (read_result.resp !== OKAY || read_value !== value)
          fail($sformatf("read at the edge of a write returns %h (response %b), expected %h", read_value,
                         read_result.resp, value));
      end
    join
    if (write_result.resp !== OKAY) fail("write at the edge of a read failed");
    staging_shadow[2] = value;

    note("registers: address before data, data before address");
    value = rand32(0);
    axi_write_full(REG_STAGING + 16'h10, value, 4'hF, 3, write_result);
    if (write_result.resp !== OKAY) fail("write with late data failed");
    reg_expect(REG_STAGING + 16'h10, value);
    staging_shadow[4] = value;
    value = rand32(0);
    axi_write_full(REG_STAGING + 16'h14, value, 4'hF, -3, write_result);
    if (write_result.resp !== OKAY) fail("write with late address failed");
    reg_expect(REG_STAGING + 16'h14, value);
    staging_shadow[5] = value;

    note("registers: CLEAR_TABLES and commands while it runs");
    reg_write(REG_COMMAND, command_word(OP_CLEAR_TABLES, 5, 8'h77));
    clear_command = last_write;
    reg_expect_mask(REG_STATUS, 32'h4, 32'h4);
    stage({8{32'h0F0F_0F0F}});
    reg_write_resp(REG_COMMAND, command_word(OP_WRITE_ENTRY, 3, 8'h41), 4'hF, SLVERR);
    reg_write_resp(REG_COMMAND, command_word(OP_WRITE_E, 3, 0), 4'hF, SLVERR);
    reg_write_resp(REG_COMMAND, command_word(OP_CLEAR_TABLES, 0, 0), 4'hF, SLVERR);
    reg_write(REG_READ_SELECT, select_word(TARGET_E, 0, 3, 0));
    reg_expect(REG_READ + 16'h4, 32'h0);
    wait_clear_done(clear_command);
    for (int s = 0; s < 8; s++)
      for (int v = 0; v < 256; v++) table_shadow[s][v] = '1;
    tables_known = 1'b1;
    expect_entry(3, 8'h41, 4, '1);
    expect_entry(7, 8'h00, 0, '1);
    expect_mask(TARGET_E, 3, '0);

    note("registers: table entries and masks read back");
    set = directed_set();
    load_patterns(set, 0);
    for (int lane = 0; lane < 8; lane++) expect_entry(0, "a", lane, table_shadow[0]["a"]);
    expect_entry(1, "5", 3, table_shadow[1]["5"]);
    expect_entry(5, "C", 7, table_shadow[5]["C"]);
    expect_entry(2, 8'hFF, 2, table_shadow[2][8'hFF]);
    expect_mask(TARGET_B, 0, boundary_shadow[0]);
    expect_mask(TARGET_E, 0, report_shadow[0]);
    expect_mask(TARGET_B, 6, boundary_shadow[6]);
    expect_mask(TARGET_E, 6, report_shadow[6]);

    note("registers: bits at and above PATTERN_BITS");
    write_boundary(7, {8{32'hFFFF_FFFF}});
    expect_mask(TARGET_B, 7, '1);
    write_boundary(7, set.boundary[7]);
    write_entry(7, 8'hC5, {32'h8000_0001, {6{32'h0}}, 32'hFFFF_FFFE});
    expect_entry(7, 8'hC5, 6, {32'h8000_0001, {6{32'h0}}, 32'hFFFF_FFFE});
    write_entry(7, 8'hC5, '1);

    note("registers: COMMAND without all strobes");
    stage({8{32'h1234_5678}});
    reg_write_resp(REG_COMMAND, command_word(OP_WRITE_ENTRY, 0, "a"), 4'h7, SLVERR);
    reg_write_resp(REG_COMMAND, command_word(OP_WRITE_E, 0, 0), 4'hE, SLVERR);
    expect_entry(0, "a", 5, table_shadow[0]["a"]);
    expect_mask(TARGET_E, 0, report_shadow[0]);
  endtask

  // ---------------------------------------------------------------------------
  // Test: offsets, empty packets and enables that break the rules

  task automatic test_packets();
    PatternSet set;
    set = directed_set();
    load_patterns(set, 0);
    use_patterns(set);
    set_filler(8'h80, 8'hFE);
    enable_scan();
    sink_mode = SINK_RANDOM;
    sink_percent = 80;
    gap_percent = 30;
    gap_max = 3;

    note("packets: offsets across words");
    packet_begin(300);
    packet_put(0, "z");
    packet_put(2, "abc");
    packet_put(15, "abc");
    packet_put(16, "z");
    packet_put(17, "z");
    packet_put(31, "abc");
    packet_put(32, "z");
    packet_put(68, "HeLLo");
    packet_put(100, "hello");
    packet_put(120, "top!");
    packet_put(140, "%7");
    packet_byte[149] = 8'hFF;
    packet_byte[150] = 8'h00;
    packet_put(200, "42x");
    packet_put(250, "wxyz");
    packet_put(260, "ab2");
    packet_put(299, "abc");
    packet_send(0);
    for (int length = 1; length <= 33; length += 4) begin
      packet_begin(length);
      packet_put(length - 1, "z");
      packet_send(0);
    end
    drain(4000);

    note("packets: empty packets");
    packet_begin(0);
    packet_send(0);
    packet_begin(32);
    for (int o = 0; o < 32; o++) packet_enable[o] = 1'b0;
    packet_send(0);
    packet_begin(32);
    packet_put(15, "abc");
    for (int o = 16; o < 32; o++) packet_enable[o] = 1'b0;
    packet_send(0);
    packet_begin(0);
    packet_send(0);
    drain(4000);

    note("packets: enables that are not a prefix");
    packet_begin(40);
    packet_put(1, "a");
    packet_put(2, "c");
    packet_enable[2] = 1'b0;
    packet_put(3, "b");
    for (int o = 4; o < 7; o++) packet_enable[o] = 1'b0;
    packet_put(7, "c");
    packet_put(21, "ab");
    packet_put(22, "c");
    packet_enable[22] = 1'b0;
    packet_put(23, "c");
    packet_put(39, "z");
    packet_enable[39] = 1'b0;
    packet_send(0);

    note("packets: partial word without in_eop");
    packet_begin(48);
    packet_put(7, "ab");
    for (int o = 8; o < 16; o++) packet_enable[o] = 1'b0;
    packet_put(16, "c");
    packet_put(47, "z");
    packet_send(0);

    note("packets: in_sop missing and in_sop late");
    packet_begin(20);
    packet_put(19, "abc");
    packet_send(FLAG_NO_SOP);
    packet_begin(45);
    packet_put(44, "z");
    packet_send(FLAG_LATE_SOP);
    packet_begin(3);
    packet_put(2, "abc");
    packet_send(FLAG_NO_SOP);
    drain(4000);

    note("packets: random enables and lengths");
    for (int n = 0; n < 40; n++) begin
      int length;
      length = rand_range(0, 0, 120);
      packet_begin(length);
      for (int k = 0; k < length / 12; k++) begin
        Pattern p;
        p = set.pattern[rand_range(0, 0, set.pattern.size() - 1)];
        if (p.size() <= length) packet_put_pattern(rand_range(0, p.size() - 1, length - 1), p);
      end
      if (chance(0, 20)) for (int k = 0; k < 4; k++) if (length > 0) packet_enable[rand_range(0, 0, length - 1)] = 1'b0;
      packet_send(chance(0, 10) ? FLAG_NO_SOP : 0);
    end
    drain(8000);

    note("packets: counters");
    expect_counters();
    disable_scan();
  endtask

  // ---------------------------------------------------------------------------
  // DR-5: a match on the last valid lane of a partial beat

  task automatic test_dr5();
    PatternSet set;
    set = directed_set();
    load_patterns(set, 0);
    use_patterns(set);
    set_filler(8'h80, 8'hFE);
    enable_scan();
    sink_mode = SINK_HIGH;
    gap_percent = 0;

    note("dr5: 11-byte packet ending in CMD");
    packet_begin(11);
    packet_put(10, "CMD");
    packet_send(0);
    drain(2000);
    if (last_end_record[15:0] !== 16'd1 || last_end_record[39:16] !== 24'd11)
      fail($sformatf("11-byte packet ending in CMD gives end record %h", last_end_record));

    note("dr5: partial beats ending in cmd, every length");
    for (int length = 3; length <= 24; length++) begin
      packet_begin(length);
      packet_put(length - 1, length % 2 ? "cMd" : "CmD");
      packet_send(0);
      drain(2000);
      if (last_end_record[15:0] !== 16'd1)
        fail($sformatf("%0d-byte packet ending in cmd gives end record %h", length, last_end_record));
    end
    disable_scan();
  endtask

  // ---------------------------------------------------------------------------
  // DR-2: matches of the last beat of a packet, and a later slice's match

  task automatic test_dr2();
    PatternSet set;
    set = directed_set();
    load_patterns(set, 0);
    use_patterns(set);
    set_filler(8'h80, 8'hFE);

    // Restart the beat numbers so that packet P ends on beat 10
    note("dr2: core reset, masks reloaded");
    core_reset(4);
    load_masks(set);
    enable_scan();
    sink_mode = SINK_HIGH;
    gap_percent = 0;

    note("dr2: beat 10 ends P with slice-0 matches at lanes 2 and 6 and a slice-1 match at lane 7");
    packet_begin(88);
    packet_put(82, "kq");
    packet_put(86, "jm");
    packet_put(87, "uv");
    packet_send(0);
    packet_begin(24);
    packet_put(15, "uv");
    packet_send(0);
    drain(2000);

    note("dr2: the same beats with matches in the next beat and a stalled output");
    sink_mode = SINK_BURSTY;
    sink_stall_max = 30;
    for (int n = 0; n < 6; n++) begin
      packet_begin(88);
      packet_put(82, "kq");
      packet_put(86, "jm");
      packet_put(87, "uv");
      packet_send(0);
      packet_begin(24);
      if (n % 2) packet_put(2, "kq");
      packet_put(15, "uv");
      packet_put(23, "z");
      packet_send(0);
    end
    drain(6000);
    sink_mode = SINK_HIGH;
    expect_counters();
    disable_scan();
  endtask

  // ---------------------------------------------------------------------------
  // Latency without contention

  task automatic test_latency();
    PatternSet set;
    set = new();
    for (int s = 0; s < 8; s++) void'(set.add($sformatf("L%0d!", s), 0, s));
    load_patterns(set, 0);
    use_patterns(set);
    set_filler(8'h80, 8'hFE);
    enable_scan();
    sink_mode = SINK_HIGH;
    gap_percent = 0;
    latency_on = 1'b1;
    latency_max = -1;
    latency_samples = 0;

    note("latency: one-word packets, match on the last byte");
    for (int length = 3; length <= 16; length++) begin
      for (int s = 0; s < 8; s += (length % 2) ? 7 : 3) begin
        packet_begin(length);
        packet_put(length - 1, $sformatf("L%0d!", s));
        packet_send(0);
        drain(500);
        wait_cycles(4);
      end
    end

    note("latency: matches on the last byte of a middle word");
    for (int s = 0; s < 8; s++) begin
      packet_begin(48);
      packet_put(15, $sformatf("L%0d!", s));
      packet_put(31, $sformatf("L%0d!", 7 - s));
      packet_put(47, $sformatf("L%0d!", s));
      packet_send(0);
      drain(500);
      wait_cycles(4);
    end
    latency_on = 1'b0;

    if (latency_samples == 0) begin
      fail("no latency sample");
    end else begin
      note($sformatf("latency: %0d samples, worst %0d cycles", latency_samples, latency_max));
      $display("FIGURE latency_cycles %0d", latency_max);
      if (latency_max > 20) fail($sformatf("latency %0d cycles exceeds 20", latency_max));
    end

    // M holds one bit at a time and the FIFO has room for all six entries, so no beat waits
    note("latency: six beats in a row with one match each");
    for (int s = 0; s < 8; s++) begin
      packet_begin(64);
      for (int b = 1; b <= 6; b++) packet_put(8 * b + (3 * b + s) % 8, $sformatf("L%0d!", s));
      packet_send(0);
      drain(500);
    end

    // A beat without matches commits while M is busy with two
    note("latency: a beat with two matches, then beats without any");
    for (int s = 0; s < 8; s++) begin
      packet_begin(64);
      packet_put(10, $sformatf("L%0d!", s));
      packet_put(13, $sformatf("L%0d!", s));
      packet_send(0);
      drain(500);
    end

    // Single matches never find M busy, so no beat is read again
    reg_expect(REG_REJECTS, 0);
    disable_scan();

    test_match_counts();
  endtask

  // Write the entries of the byte values below value_count, then B, then E, each to all slices in
  // turn, so that slices with the same contents share one staging load. load_patterns writes the
  // rest afterwards.
  task automatic write_shared(PatternSet set, int value_count);
    set.build(0);
    if (!tables_known) clear_tables();
    for (int v = 0; v < value_count; v++)
      for (int s = 0; s < 8; s++)
        if (set.entry[s][v] !== table_shadow[s][v]) write_entry(s, v, set.entry[s][v]);
    for (int s = 0; s < 8; s++)
      if (set.boundary[s] !== boundary_shadow[s]) write_boundary(s, set.boundary[s]);
    for (int s = 0; s < 8; s++)
      if (set.report[s] !== report_shadow[s]) write_report(s, set.report[s]);
  endtask

  // Load every slice with a one-byte pattern at each pattern bit that has a class of byte values,
  // and scan with the output held high
  task automatic load_byte_classes(string classes [PATTERN_BITS], int value_count);
    PatternSet set;
    set = new();
    for (int s = 0; s < 8; s++)
      for (int b = 0; b < PATTERN_BITS; b++)
        if (classes[b] != "") void'(set.add_at({"[", classes[b], "]"}, 0, s, b));

    write_shared(set, value_count);
    load_patterns(set, 0);
    use_patterns(set);
    set_filler(8'h80, 8'hFE);
    enable_scan();
    sink_mode = SINK_HIGH;
    gap_percent = 0;
  endtask

  // ---------------------------------------------------------------------------
  // Counts of M: two and three matches in one half of a lane

  // Record a group of pattern bits, all in one half of a lane (bits 0 to 127 or 128 to 191)
  function automatic void count_group(int bits[$]);
    if (count_group_count == $size(count_group_size) || bits.size() > $size(count_group_bit, 2))
      $fatal(1, "count test: too many groups or bits");
    foreach (bits[i]) count_group_bit[count_group_count][i] = bits[i];
    count_group_size[count_group_count] = bits.size();
    count_group_count++;
  endfunction

  // Group 0 is a single bit. Then pairs in each half that split at every level of the half's
  // trees, one across the middle of a subtree and one across its whole span, at a subtree that
  // moves with the level. Then the pair 172 and 173 with 174 and 175 clear, the pair 85 and 86
  // across the middle of bits 84 to 87, and triples in each half.
  function automatic void plan_count_groups();
    count_group_count = 0;
    count_group('{40});
    for (int level = 1; level <= 7; level++) begin
      int width;
      int base;
      width = 1 << level;
      base = ((5 * level) % (128 / width)) * width;
      count_group('{base + width / 2 - 1, base + width / 2});
      if (level > 1) count_group('{base, base + width - 1});
    end
    for (int level = 1; level <= 6; level++) begin
      int width;
      int base;
      width = 1 << level;
      base = 128 + ((3 * level + 1) % (64 / width)) * width;
      count_group('{base + width / 2 - 1, base + width / 2});
      if (level > 1) count_group('{base, base + width - 1});
    end
    count_group('{172, 173});
    count_group('{85, 86});
    count_group('{172, 173, 174});
    count_group('{0, 64, 127});
    count_group('{128, 160, 191});
  endfunction

  // Wait for the records, and once the record stream is wrong, for the words alone, since drain
  // no longer waits then
  task automatic settle(int limit);
    drain(limit);
    if (scoreboard_broken) begin
      while (word_queue.size() != 0 || have_word) @(negedge clk_core);
      wait_cycles(300);
    end
  endtask

  // Give each of the last words of the source queue a gap of some cycles before it, so that no
  // beat comes close behind the beats of the word before
  function automatic void space_words(int count, int cycles);
    for (int w = word_queue.size() - count; w < word_queue.size(); w++) word_queue[w].gap = cycles;
  endfunction

  // M takes a beat with two or three matches in one half of one lane, in every lane of every slice.
  // The encoder takes one bit a cycle, and M's two-or-more and three-or-more counts decide when it
  // is empty and when it is free again. With no beat behind, every match comes out once and
  // nothing else does. A beat with a match right behind it finds M busy with two or more bits and
  // is read again exactly once, because two cycles later M holds at most one bit; so every slice
  // adds one to REJECTS for each such beat. The same holds for one bit in each of two lanes.
  // Further values match two adjacent bits in one or both halves, and every bit at once.
  task automatic test_match_counts();
    string classes [PATTERN_BITS];
    logic [31:0] value;
    int rejects_before;
    int pair_value;
    int every_value;
    plan_count_groups();
    foreach (classes[b]) classes[b] = "";
    for (int g = 0; g < count_group_count; g++)
      for (int i = 0; i < count_group_size[g]; i++)
        classes[count_group_bit[g][i]] = {classes[count_group_bit[g][i]], $sformatf("\\x%02x", g)};

    // Byte value pair_value + g matches the adjacent bits at offset 4(g mod 4) of 16-bit group g,
    // and of group g + 8 where there is one
    pair_value = count_group_count;
    for (int group = 0; group < PATTERN_BITS / 16; group++) begin
      int base;
      base = 16 * group + 4 * (group % 4);
      for (int b = base; b <= base + 1; b++) classes[b] = {classes[b], $sformatf("\\x%02x", pair_value + group % 8)};
    end
    every_value = pair_value + 8;
    foreach (classes[b]) classes[b] = {classes[b], $sformatf("\\x%02x", every_value)};
    load_byte_classes(classes, every_value + 1);
    reg_read(REG_REJECTS, value);
    rejects_before = value;

    // Words 32 cycles apart, more than the records of a word take at the output, so the FIFOs
    // always have room and M is empty before the next word
    note($sformatf("counts: %0d groups, each in every lane with no beat behind", count_group_count - 1));
    for (int g = 1; g < count_group_count; g++) begin
      packet_begin(128);
      for (int w = 0; w < 8; w++) packet_byte[16 * w + 8 * (w % 2) + w] = 8'(g);
      packet_send(0);
      space_words(8, 32);
      drain(4000);
    end
    reg_read(REG_REJECTS, value);
    if (value != rejects_before)
      fail($sformatf("counts: REJECTS went from %0d to %0d with no match behind a beat", rejects_before, value));
    rejects_before = value;

    note("counts: each group in every lane with a single match in the next beat");
    for (int g = 1; g < count_group_count; g++) begin
      packet_begin(128);
      for (int w = 0; w < 8; w++) begin
        packet_byte[16 * w + w] = 8'(g);
        packet_byte[16 * w + 8 + (w + 5) % 8] = 8'd0;
      end
      packet_send(0);
      space_words(8, 32);
      settle(4000);
      reg_read(REG_REJECTS, value);
      if (value != rejects_before + 64) begin
        string bits;
        bits = "";
        for (int i = 0; i < count_group_size[g]; i++) bits = {bits, $sformatf(" %0d", count_group_bit[g][i])};
        fail($sformatf("counts: bits%s in each lane, then a match: REJECTS rose by %0d, expected 64",
                       bits, value - rejects_before));
      end
      rejects_before = value;
    end

    // The lane is the only one with matches in its beat, so M must stay busy until both bits of
    // each half are out
    note("counts: two adjacent bits in one or both halves, in every lane");
    for (int g = 0; g < 8; g++) begin
      packet_begin(128);
      for (int w = 0; w < 8; w++) packet_byte[16 * w + 8 * (w % 2) + w] = 8'(pair_value + g);
      packet_send(0);
    end
    settle(6000);

    // Lanes w and w + 1 split at every node of the tree over the lanes
    note("counts: one bit in each of two neighbouring lanes, with a single match in the next beat");
    reg_read(REG_REJECTS, value);
    rejects_before = value;
    packet_begin(112);
    for (int w = 0; w < 7; w++) begin
      packet_byte[16 * w + w] = 8'd0;
      packet_byte[16 * w + w + 1] = 8'd0;
      packet_byte[16 * w + 8 + (w + 5) % 8] = 8'd0;
    end
    packet_send(0);
    space_words(7, 32);
    settle(4000);
    reg_read(REG_REJECTS, value);
    if (value != rejects_before + 56)
      fail($sformatf("counts: one bit in each of two lanes, then a match: REJECTS rose by %0d, expected 56",
                     value - rejects_before));

    // The encoder clears only the bit it took, so each of the 192 comes out once
    note("counts: every pattern bit in one lane");
    packet_begin(16);
    packet_byte[5] = 8'(every_value);
    packet_send(0);
    drain(4000);
    reg_read(REG_REJECTS, value);
    note($sformatf("counts: %0d records, REJECTS %0d", records_taken, value));
    expect_counters();
    disable_scan();
  endtask

  // ---------------------------------------------------------------------------
  // Sustained workload

  task automatic test_workload();
    PatternSet set;
    longint target_bytes;
    longint queued_bytes;
    int packets;
    int cycles;
    real bytes_per_cycle;
    real gbps;

    set = new();
    for (int s = 0; s < 8; s++) begin
      for (int n = 0; n < 2; n++) begin
        string text;
        text = "";
        for (int k = 0; k < 6 + n; k++) text = {text, $sformatf("\\x%02x", rand_range(0, 1, 254))};
        void'(set.add(text, 0, s));
      end
    end
    load_patterns(set, 0);
    use_patterns(set);
    set_filler(0, 255);
    enable_scan();
    sink_mode = SINK_HIGH;
    gap_percent = 0;

    target_bytes = 176_000;
    if ($value$plusargs("bytes=%d", target_bytes)) note("workload: size from +bytes");
    queued_bytes = 0;
    packets = 0;
    while (queued_bytes < target_bytes) begin
      int length;
      int plants;
      length = 8 * rand_range(0, 8, 188);
      packet_begin(length);
      plants = length / 512;
      if (rand_range(0, 0, 511) < length % 512) plants++;
      for (int n = 0; n < plants; n++) begin
        Pattern p;
        p = set.pattern[rand_range(0, 0, set.pattern.size() - 1)];
        packet_put_pattern(rand_range(0, p.size() - 1, length - 1), p);
      end
      packet_send(0);
      queued_bytes += length;
      packets++;
    end
    note($sformatf("workload: %0d packets, %0d bytes, %0d records queued", packets, queued_bytes, expected.size()));

    measure_on = 1'b1;
    measure_started = 1'b0;
    measure_bytes = 0;
    drain(2 * int'(target_bytes / 8) + 2000);
    measure_on = 1'b0;

    cycles = measure_last - measure_first + measure_last_beats;
    if (!measure_started || cycles <= 0) begin
      fail("workload: no words taken");
      return;
    end
    bytes_per_cycle = real'(measure_bytes) / real'(cycles);
    gbps = real'(measure_bytes) * 8.0 / (real'(cycles) * period_ns);
    note($sformatf("workload: %0d payload bytes in %0d cycles, %0.4f bytes per cycle", measure_bytes, cycles,
                   bytes_per_cycle));
    $display("FIGURE payload_gbps %0.3f", gbps);
    if (bytes_per_cycle < 8.0 * (1.0 - 1.0 / 5000.0))
      fail($sformatf("workload: %0.4f bytes per cycle, the engine must take one beat per cycle", bytes_per_cycle));
    expect_counters();
    disable_scan();
  endtask

  // ---------------------------------------------------------------------------
  // DR-1: a burst of matches in one slice, with matches in others

  function automatic PatternSet burst_set();
    PatternSet set;
    set = new();
    void'(set.add("AA", 1, 0));
    void'(set.add("AAAA", 1, 0));
    void'(set.add("AAAAAAAA", 1, 0));
    for (int n = 0; n < 40; n++) begin
      string text;
      text = "";
      for (int k = 0; k < n % 6; k++) text = {text, "[a-c]"};
      void'(set.add({text, "a"}, 1, 1));
    end
    void'(set.add("aaa", 0, 4));
    void'(set.add("ab", 0, 7));
    void'(set.add("xy", 0, 3));
    void'(set.add("q", 0, 5));
    void'(set.add("w[0-9]", 0, 2));
    return set;
  endfunction

  task automatic test_dr1();
    PatternSet set;
    int rejects_before;
    logic [31:0] value;
    set = burst_set();
    load_patterns(set, 0);
    use_patterns(set);
    set_filler(8'h80, 8'hFE);
    enable_scan();
    gap_percent = 0;
    reg_read(REG_REJECTS, value);
    rejects_before = value;

    note("dr1: 64 bytes of 'a', up to 344 matches in a beat, output ready");
    sink_mode = SINK_HIGH;
    packet_begin(96);
    for (int o = 4; o < 68; o++) packet_byte[o] = "a";
    packet_put(69, "ab");
    packet_put(80, "w7");
    packet_put(95, "xy");
    packet_send(0);
    send_filler_packet(40);
    drain(20000);
    note($sformatf("dr1: %0d records so far", records_taken));

    note("dr1: mixed-case burst with random output stalls");
    sink_mode = SINK_RANDOM;
    sink_percent = 50;
    packet_begin(64);
    for (int o = 0; o < 48; o++) packet_byte[o] = (o % 3) ? "a" : "A";
    packet_put(49, "AB");
    packet_put(63, "w0");
    packet_send(0);
    packet_begin(32);
    packet_put(7, "w1");
    packet_put(8, "q");
    packet_put(31, "xy");
    packet_send(0);
    drain(20000);

    note("dr1: burst under a 600-cycle output stall, then random stalls");
    sink_mode = SINK_LOW;
    packet_begin(40);
    for (int o = 0; o < 40; o++) packet_byte[o] = (o % 9 == 8) ? "b" : "a";
    packet_send(0);
    for (int n = 0; n < 12; n++) begin
      packet_begin(24);
      packet_put(5 + n, "w5");
      packet_send(0);
    end
    wait_cycles(600);
    if (in_ready !== 1'b0) fail("in_ready still high after a 600-cycle stall in a match burst");
    sink_mode = SINK_BURSTY;
    sink_stall_max = 100;
    drain(30000);
    sink_mode = SINK_HIGH;

    reg_read(REG_REJECTS, value);
    note($sformatf("dr1: %0d records, REJECTS went from %0d to %0d", records_taken, rejects_before, value));
    if (value == rejects_before) fail("REJECTS did not count after beats with many matches");
    expect_counters();
    disable_scan();

    test_tree_positions();
  endtask

  // ---------------------------------------------------------------------------
  // Match positions over the whole of M

  // Record a group of pattern bits. An exclusive group is left out if any of its bits is taken.
  function automatic void tree_group(int bits[$], bit exclusive);
    if (exclusive) begin
      foreach (bits[i]) if (tree_bit_used[bits[i]]) return;
    end
    foreach (bits[i]) begin
      tree_bit_used[bits[i]] = 1'b1;
      tree_group_bit[tree_group_count][i] = bits[i];
    end
    tree_group_size[tree_group_count] = bits.size();
    tree_group_count++;
  endfunction

  // First free pattern bit at or above a bit, wrapping at the top
  function automatic int tree_free_bit(int start);
    for (int d = 0; d < PATTERN_BITS; d++) begin
      if (!tree_bit_used[(start + d) % PATTERN_BITS]) begin
        tree_bit_used[(start + d) % PATTERN_BITS] = 1'b1;
        return (start + d) % PATTERN_BITS;
      end
    end
    return 0;
  endfunction

  // Split the pattern bits into groups of one to three. Pairs inside one 16-bit group end on every
  // low index, and pairs across groups share one. Triples and further pairs take spans of 1 to
  // 128 bits, so that the pairs and triples split at every level of the trees over M.
  function automatic void plan_tree_groups();
    foreach (tree_bit_used[b]) tree_bit_used[b] = 1'b0;
    tree_group_count = 0;
    for (int l = 1; l < 16; l++) tree_group('{16 * ((5 * l) % 12) + l - 1, 16 * ((5 * l) % 12) + l}, 1'b1);
    for (int l = 0; l < 16; l++) begin
      int low_group;
      int high_group;
      low_group = (3 * l + 1) % 12;
      high_group = (low_group + 1 + l % 11) % 12;
      tree_group('{16 * low_group + l, 16 * high_group + l}, 1'b1);
    end
    for (int k = 0; k < 20; k++) begin
      int first;
      int second;
      int third;
      first = tree_free_bit((61 * k) % PATTERN_BITS);
      second = tree_free_bit(first + (1 << (k % 8)));
      third = tree_free_bit(second + (1 << ((k / 8 + 3 * k) % 8)));
      tree_group('{first, second, third}, 1'b0);
    end
    for (int k = 0; k < 20; k++) begin
      int first;
      int second;
      first = tree_free_bit((37 * k + 11) % PATTERN_BITS);
      second = tree_free_bit(first + (1 << (k % 8)));
      tree_group('{first, second}, 1'b0);
    end
    for (int b = 0; b < PATTERN_BITS; b++) if (!tree_bit_used[b]) tree_group('{b}, 1'b0);

    // four bits in one 16-bit group, four in the end words, and one in every 16-bit group
    tree_group('{113, 116, 121, 126}, 1'b0);
    tree_group('{0, 63, 128, 191}, 1'b0);
    tree_group('{3, 24, 45, 50, 71, 92, 97, 118, 139, 144, 165, 186}, 1'b0);
  endfunction

  // Every pattern bit of every slice is a one-byte pattern, matched by the value of each group
  // that holds the bit. Each group is sent alone in every lane in turn, then several share a beat.
  task automatic test_tree_positions();
    string classes [PATTERN_BITS];
    plan_tree_groups();
    foreach (classes[b]) classes[b] = "";
    for (int g = 0; g < tree_group_count; g++)
      for (int i = 0; i < tree_group_size[g]; i++)
        classes[tree_group_bit[g][i]] = {classes[tree_group_bit[g][i]], $sformatf("\\x%02x", g)};
    load_byte_classes(classes, tree_group_count);

    note($sformatf("tree: %0d bit groups, each alone in every lane of a packet", tree_group_count));
    for (int g = 0; g < tree_group_count; g++) begin
      packet_begin(64);
      for (int lane = 0; lane < 8; lane++) packet_byte[9 * lane] = 8'(g);
      packet_send(0);
      while (word_queue.size() > 32) @(negedge clk_core);
    end
    drain(40000);

    note("tree: groups in several lanes of one beat");
    packet_begin(64);
    for (int o = 0; o < 64; o++) packet_byte[o] = 8'((o * 7 + o / 8) % tree_group_count);
    packet_send(0);
    drain(8000);
    note($sformatf("tree: %0d records", records_taken));
    expect_counters();
    disable_scan();
  endtask

  // ---------------------------------------------------------------------------
  // DR-4: back-to-back matching beats, and table access in a burst

  task automatic test_dr4();
    PatternSet set;
    logic [255:0] content;
    logic [255:0] spare;
    set = burst_set();
    load_patterns(set, 0);
    use_patterns(set);
    set_filler(8'h80, 8'hFE);
    enable_scan();
    gap_percent = 0;

    note("dr4: every beat matches in two slices");
    sink_mode = SINK_HIGH;
    packet_begin(512);
    for (int o = 0; o < 512; o++) packet_byte[o] = (o % 8 == 7) ? "q" : ((o % 2) ? "y" : "x");
    packet_send(0);
    note("dr4: one match in every beat");
    packet_begin(512);
    for (int o = 7; o < 512; o += 8) packet_byte[o] = "q";
    packet_send(0);
    drain(8000);

    note("dr4: table and mask access in the middle of a burst");
    sink_mode = SINK_RANDOM;
    sink_percent = 70;
    packet_begin(4096);
    for (int o = 0; o < 4096; o++) packet_byte[o] = (o % 8 == 7) ? "q" : ((o % 2) ? "y" : "x");
    packet_send(0);
    wait_cycles(60);
    expect_entry(3, "x", 2, table_shadow[3]["x"]);
    spare = {rand32(0), rand32(0), rand32(0), rand32(0), rand32(0), rand32(0), rand32(0), rand32(0)};
    write_entry(3, 8'h7E, spare);
    expect_entry(3, 8'h7E, 5, spare);
    expect_mask(TARGET_E, 5, report_shadow[5]);
    write_report(6, '0);
    write_entry(3, 8'h7E, '1);
    expect_entry(3, 8'h7E, 1, '1);
    if (expected.size() == 0) fail("dr4: the burst ended before the table accesses did");
    else note($sformatf("dr4: table accesses done with %0d records still to come", expected.size()));
    drain(20000);

    // Mark the bits above the last pattern of each slice with a different value in every word of
    // B and E. Their table bits are all ones and no pattern starts above them, so the marks change
    // no match.
    note("dr4: every word of B and E of every slice read back during traffic");
    for (int s = 0; s < 8; s++) begin
      logic [255:0] above;
      logic [255:0] mark;
      above = '0;
      for (int b = set.next_bit[s]; b < PATTERN_BITS; b++) above[b] = 1'b1;
      for (int w = 0; w < 8; w++) mark[32 * w +: 32] = rand32(0);
      write_boundary(s, set.boundary[s] | (mark & above));
      for (int w = 0; w < 8; w++) mark[32 * w +: 32] = rand32(0);
      write_report(s, report_shadow[s] | (mark & above));
    end
    traffic_set = set;
    traffic_kind = 1;
    traffic_run = 1'b1;
    fork
      traffic();
      begin
        for (int s = 0; s < 8; s++) begin
          expect_mask(TARGET_B, s, boundary_shadow[s]);
          expect_mask(TARGET_E, s, report_shadow[s]);
        end
        if (expected.size() == 0) fail("dr4: the traffic ended before the mask reads did");
        traffic_run = 1'b0;
      end
    join
    drain(20000);
    sink_mode = SINK_HIGH;
    expect_counters();
    disable_scan();
  endtask

  // ---------------------------------------------------------------------------
  // Every pattern bit of every slice in use

  // Two-byte patterns "xy" and "yx" take all 192 bits of each slice, so every entry bit, mask bit and
  // lane of the recurrence carries a match, and one byte ends 48 matches in every slice. Then the
  // same patterns one bit up, so that over both placements every bit of B below 191 links a first
  // byte to a last one. In both, a run of one last byte alone reports nothing.
  task automatic test_full_slices();
    PatternSet set;
    logic [31:0] value;
    set = new();
    for (int s = 0; s < 8; s++)
      for (int k = 0; k < PATTERN_BITS / 2; k++) void'(set.add(k % 2 ? "yx" : "xy", 0, s));
    write_shared(set, 256);
    load_patterns(set, 0);
    use_patterns(set);
    set_filler(8'h80, 8'hFE);
    enable_scan();
    gap_percent = 0;

    note("full: matches ending on every lane, output ready");
    sink_mode = SINK_HIGH;
    packet_begin(16);
    for (int o = 3; o < 13; o++) packet_byte[o] = (o % 2) ? "x" : "y";
    packet_send(0);
    drain(20000);

    note("full: matches ending on every lane, random output stalls");
    sink_mode = SINK_BURSTY;
    sink_stall_max = 40;
    packet_begin(24);
    packet_put(1, "xy");
    packet_put(12, "yxy");
    packet_put(23, "x");
    packet_send(0);
    send_filler_packet(20);
    drain(20000);
    sink_mode = SINK_HIGH;

    note("full: runs of x and of y alone in every lane");
    send_run_packets();

    // Bits 0 and 191 stay unused
    set = new();
    for (int s = 0; s < 8; s++) begin
      void'(set.add_at("xy", 0, s, 1));
      for (int k = 1; k < PATTERN_BITS / 2 - 1; k++) void'(set.add(k % 2 ? "yx" : "xy", 0, s));
    end
    write_shared(set, 256);
    load_patterns(set, 0);
    use_patterns(set);

    note("full: the patterns one bit up, one byte ending each kind, then runs alone");
    packet_begin(8);
    packet_put(6, "xyx");
    packet_send(0);
    drain(4000);
    send_run_packets();
    expect_counters();
    reg_read(REG_REJECTS, value);
    note($sformatf("full: %0d records, REJECTS %0d", records_taken, value));
    disable_scan();
  endtask

  // Sixteen bytes of x, then sixteen of y, in two packets. Each byte follows one that is not the
  // first byte of its pattern, so neither packet has a match.
  task automatic send_run_packets();
    for (int n = 0; n < 2; n++) begin
      packet_begin(16);
      for (int o = 0; o < 16; o++) packet_byte[o] = n ? "y" : "x";
      packet_send(0);
    end
    drain(2000);
  endtask

  // ---------------------------------------------------------------------------
  // DR-3: output stalls reach in_ready

  task automatic test_dr3();
    PatternSet set;
    int words_before;
    int accepted;
    int stall_start;

    set = new();
    void'(set.add("needle", 0, 2));
    void'(set.add("hay", 1, 6));
    load_patterns(set, 0);
    use_patterns(set);
    set_filler(8'h80, 8'hFE);
    enable_scan();
    gap_percent = 0;

    // With out_ready low the engine takes what the broadcast sends, one more beat in the gearbox and
    // two words in the input buffer. The counts below follow from the stop rules of Flow control.
    note("dr3: out_ready low for 1,200 cycles, 150 match-free 64-byte packets offered");
    sink_mode = SINK_LOW;
    for (int n = 0; n < 150; n++) send_filler_packet(64);
    stall_start = cycle;
    words_before = words_accepted;
    wait_cycles(1200);
    accepted = words_accepted - words_before;
    note($sformatf("dr3: %0d words taken during the stall, the last at cycle %0d", accepted, last_accept_cycle));
    if (in_ready !== 1'b0) fail("in_ready still high after 1,200 cycles of output stall");
    if (out_valid !== 1'b1) fail("no record offered during the output stall");

    // Eight packets wait for their end records and two end records wait in the output stage
    if (accepted != 42)
      fail($sformatf("%0d words of 64-byte packets taken with out_ready low, expected 42", accepted));
    if (last_accept_cycle - stall_start > 300) fail("in_ready fell only late in the stall");
    sink_mode = SINK_HIGH;
    drain(4000);

    note("dr3: a long packet with matches and 20 short packets under an output stall");
    sink_mode = SINK_LOW;
    packet_begin(8800);
    packet_put(10, "needle");
    packet_put(2000, "HAY");
    packet_put(8005, "needle");
    packet_put(8245, "hay");
    packet_put(8700, "needle");
    packet_send(0);
    for (int n = 0; n < 20; n++) send_filler_packet(64);
    words_before = words_accepted;
    wait_cycles(1500);
    accepted = words_accepted - words_before;
    note($sformatf("dr3: %0d words taken behind the held matches", accepted));
    if (in_ready !== 1'b0) fail("in_ready still high behind a held match");

    // The matches at offsets 10 and 2000 fill the output stage, so the frontier stays at the match
    // at offset 8005 (beat 1000) and all 1,100 beats of the packet are within 496 of it. Seven short
    // packets follow before eight packets wait, and the eighth one's first beat waits in the gearbox.
    if (accepted != 550 + 7 * 4 + 2)
      fail($sformatf("%0d words taken behind the held matches, expected %0d", accepted, 550 + 7 * 4 + 2));

    note("dr3: release, then hold the match near beat 1000 across the beat-number wrap");
    sink_mode = SINK_HIGH;
    while (expected.size() != 0 && !(expected[0].is_end == 0 && expected[0].field == 8005) && !scoreboard_broken)
      @(negedge clk_core);
    sink_mode = SINK_LOW;
    words_before = words_accepted;
    wait_cycles(1500);
    note($sformatf("dr3: %0d words taken behind the match at offset 8005", words_accepted - words_before));
    if (in_ready !== 1'b0) fail("in_ready still high behind the held match at offset 8005");
    sink_mode = SINK_BURSTY;
    sink_stall_max = 200;
    drain(20000);

    note("dr3: a held match stops the broadcast 496 beats later");
    sink_mode = SINK_LOW;
    packet_begin(6000);
    packet_put(10, "needle");
    packet_put(20, "needle");
    packet_put(100, "needle");
    packet_put(5000, "needle");
    packet_send(0);
    words_before = words_accepted;
    wait_cycles(1200);
    accepted = words_accepted - words_before;
    note($sformatf("dr3: %0d words taken behind the match at beat 12", accepted));
    if (in_ready !== 1'b0) fail("in_ready still high behind the match at beat 12");

    // The matches at offsets 10 and 20 fill the output stage and the one at offset 100 (beat 12)
    // is the frontier. Beats 0 to 508 are sent, beat 509 waits in the gearbox, and the buffer holds
    // words 255 and 256.
    if (accepted != 257)
      fail($sformatf("%0d words taken behind a held match at beat 12, expected 257", accepted));
    sink_mode = SINK_HIGH;
    drain(4000);
    expect_counters();
    disable_scan();

    fill_beat_queues();
  endtask

  // Byte E0+s matches only in slice s and byte F0 in every slice. Every beat of a packet holds one
  // of them, in a lane that moves from beat to beat, so that a beat lost or read twice from a
  // queue shows as a missing or repeated record.
  task automatic fill_beat_queues();
    PatternSet set;
    int words_before;
    set = new();
    for (int s = 0; s < 8; s++) begin
      void'(set.add_at("\\xf0", 0, s, 5 + 9 * s));
      void'(set.add_at($sformatf("\\x%02x", 8'hE0 + s), 0, s, 120 + 9 * s));
    end
    load_patterns(set, 0);
    use_patterns(set);
    set_filler(8'h80, 8'hDF);
    enable_scan();
    gap_percent = 0;

    // Stall one slice at a time behind its held matches, then all of them
    for (int s = 0; s <= 8; s++) begin
      note($sformatf("queues: output held low, matches in %0s", s == 8 ? "every slice" : $sformatf("slice %0d alone", s)));
      sink_mode = SINK_LOW;
      packet_begin(8 * 48);
      for (int b = 0; b < 48; b++) packet_byte[8 * b + (3 * b + s) % 8] = (s == 8) ? 8'hF0 : 8'(8'hE0 + s);
      packet_send(0);
      words_before = words_accepted;
      wait_cycles(160);
      if (in_ready !== 1'b0) fail("queues: in_ready still high 160 cycles into an output stall with a match in every beat");
      if (words_accepted - words_before >= 24) fail("queues: the whole packet was taken while the output was held low");

      // release in short bursts, so that the queues are read while they fill again
      sink_mode = SINK_BURSTY;
      sink_stall_max = 12;
      drain(6000);
    end
    sink_mode = SINK_HIGH;
    expect_counters();
    disable_scan();
  endtask

  // ---------------------------------------------------------------------------
  // Table access and CLEAR_TABLES against a slice that keeps reading a beat again

  // One-byte patterns of one value on bits 0, 4, ..., 92 of slice 0, so that every beat of that
  // value ends 192 matches there
  function automatic PatternSet stall_set(bit [7:0] value, int group);
    PatternSet set;
    set = new();
    for (int b = 0; b <= 92; b += 4) begin
      Pattern p;
      p = set.add_at($sformatf("\\x%02x", value), 0, 0, b);
      p.group = group;
    end
    return set;
  endfunction

  function automatic void send_stall_packet(bit [7:0] value);
    packet_begin(160);
    for (int o = 0; o < 160; o++) packet_byte[o] = value;
    packet_send(0);
  endfunction

  // Read the eight words of a table entry, each timed in core cycles from its address handshake
  // to its data; slowest is -1 when a word gets no OKAY
  task automatic timed_entry_read(input int slice, input int value, output logic [255:0] content,
                                  output int slowest);
    axi_result_t result;
    logic [31:0] word;
    slowest = 0;
    content = 'x;
    reg_write(REG_READ_SELECT, select_word(TARGET_TABLE, 0, slice, value));
    for (int w = 0; w < 8; w++) begin
      axi_read_full(REG_READ + 16'(4 * w), result, word);
      if (result.aborted || result.resp !== OKAY) begin
        fail($sformatf("READ%0d of entry %02h in slice %0d not answered with OKAY", w, value, slice));
        slowest = -1;
        return;
      end
      content[32 * w +: 32] = word;
      if (result.response_cycle - result.take_cycle > slowest) slowest = result.response_cycle - result.take_cycle;
    end
  endtask

  // WRITE_ENTRY timed in core cycles from its handshake to its response, -1 when it gets none
  task automatic timed_entry_write(input int slice, input int value, input logic [255:0] content, output int taken);
    write_entry(slice, value, content);
    taken = (last_write.aborted || last_write.response_cycle < 0) ? -1 : last_write.response_cycle - last_write.take_cycle;
  endtask

  // Slice 0 holds the 192 matches of a beat in M with out_ready low, so it reads the next beat
  // again and again, while slice 5 has no match. Every access to slice 0 must answer at most one
  // clk_axi cycle after the same access to slice 5.
  task automatic test_table_stall();
    PatternSet set;
    logic [255:0] entry_busy;
    logic [255:0] entry_idle;
    logic [255:0] content;
    logic [31:0] value;
    int rejects_before;
    int busy_time;
    int idle_time;
    int shortest;
    int longest;

    // Load the patterns and two known entries of byte value 7A
    set = stall_set("a", 0);
    load_patterns(set, 0);
    use_patterns(set);
    for (int w = 0; w < 8; w++) begin
      entry_busy[32 * w +: 32] = rand32(0);
      entry_idle[32 * w +: 32] = rand32(0);
    end
    write_entry(0, 8'h7A, entry_busy);
    write_entry(5, 8'h7A, entry_idle);
    set_filler(8'h80, 8'hFE);
    enable_scan();
    gap_percent = 0;
    reg_read(REG_REJECTS, value);
    rejects_before = value;

    // Hold the output low behind slice 0's matches
    note("stall: 160 bytes of 'a' with out_ready low, 192 matches in every beat of slice 0");
    sink_mode = SINK_LOW;
    send_stall_packet("a");
    wait_cycles(400);
    reg_read(REG_REJECTS, value);
    if (value == rejects_before) fail("slice 0 read no beat again in the first 400 cycles of the stall");
    rejects_before = value;

    // Time the reads, slice 5 first
    note("stall: READn of entry 7A in slice 5, then in slice 0");
    timed_entry_read(5, 8'h7A, content, idle_time);
    if (idle_time < 0) return;
    note($sformatf("stall: READn of slice 5 answered in %0d core cycles", idle_time));
    if (content !== entry_idle) fail($sformatf("entry 7A of slice 5 reads %h, expected %h", content, entry_idle));
    timed_entry_read(0, 8'h7A, content, busy_time);
    if (busy_time < 0) return;
    note($sformatf("stall: READn of slice 0 answered in %0d core cycles", busy_time));
    if (content !== entry_busy) fail($sformatf("entry 7A of slice 0 reads %h, expected %h", content, entry_busy));
    if (busy_time > idle_time + 2)
      fail($sformatf("READn of slice 0 answered in %0d core cycles, more than one clk_axi cycle after slice 5 (%0d)",
                     busy_time, idle_time));

    // Time the writes of new entries
    note("stall: WRITE_ENTRY of entry 7A in slice 5, then in slice 0");
    for (int w = 0; w < 8; w++) begin
      entry_busy[32 * w +: 32] = rand32(0);
      entry_idle[32 * w +: 32] = rand32(0);
    end
    timed_entry_write(5, 8'h7A, entry_idle, idle_time);
    if (idle_time < 0) return;
    note($sformatf("stall: WRITE_ENTRY to slice 5 answered in %0d core cycles", idle_time));
    timed_entry_write(0, 8'h7A, entry_busy, busy_time);
    if (busy_time < 0) return;
    note($sformatf("stall: WRITE_ENTRY to slice 0 answered in %0d core cycles", busy_time));
    if (busy_time > idle_time + 2)
      fail($sformatf("WRITE_ENTRY to slice 0 answered in %0d core cycles, more than one clk_axi cycle after slice 5 (%0d)",
                     busy_time, idle_time));
    reg_read(REG_REJECTS, value);
    if (value == rejects_before) fail("slice 0 stopped reading beats again during the table accesses");

    // Release the output, then read the written entries back
    note("stall: output released, every record of the packet, then entry 7A read back");
    sink_mode = SINK_HIGH;
    drain(10000);
    for (int lane = 0; lane < 8; lane++) expect_entry(0, 8'h7A, lane, entry_busy);
    expect_entry(5, 8'h7A, 6, entry_idle);

    // The clear reaches byte value FF last, so slice 0 reads the held beat again through nearly
    // all of it. Beats read after that match nothing, so the packet's records must be those of its
    // first beats, with none missing before the last that comes out.
    note("stall: CLEAR_TABLES with out_ready low and slice 0 reading a beat again");
    set = stall_set(8'hFF, 1);
    load_patterns(set, 0);
    use_patterns(set);
    group_records[1] = 0;
    records_after_skip = 0;
    send_stall_packet(8'hFF);
    wait_cycles(400);

    // Take the clear as an entry change of slice 0, so that the scoreboard holds the packet's
    // matches optional until the clear ends and absent after it
    update_clear_request[0] = cycle;
    reg_write(REG_COMMAND, command_word(OP_CLEAR_TABLES, 0, 0));
    reg_read(REG_REJECTS, value);
    rejects_before = value;
    time_clear(last_write, shortest, longest);
    update_entry_response[0] = cycle;
    for (int s = 0; s < 8; s++)
      for (int v = 0; v < 256; v++) table_shadow[s][v] = '1;
    if (longest < 0) return;
    note($sformatf("stall: CLEAR_TABLES took %0d to %0d core cycles", shortest, longest));
    if (shortest > 1550) fail($sformatf("CLEAR_TABLES took %0d to %0d core cycles, more than 1,550", shortest, longest));
    check_clear_time(shortest, longest);
    reg_read(REG_REJECTS, value);
    if (value == rejects_before) fail("slice 0 read no beat again during the clear");

    // Release the output and check that the records are a prefix of the packet's
    sink_mode = SINK_HIGH;
    drain(10000);
    note($sformatf("stall: %0d of the packet's 3,840 matches came out before the clear reached FF", group_records[1]));
    if (group_records[1] == 0) fail("no match of the packet came out, so M was empty during the clear");
    if (records_after_skip != 0)
      fail($sformatf("%0d records of the packet came out after a missing one", records_after_skip));
    update_window_reset();
    expect_counters();
    disable_scan();
  endtask

  // ---------------------------------------------------------------------------
  // Changing patterns during traffic, with the safe procedure

  function automatic void update_window_reset();
    for (int s = 0; s < 8; s++) begin
      update_clear_request[s] = -1;
      update_clear_response[s] = -1;
      update_entry_response[s] = -1;
      update_set_request[s] = -1;
      update_set_response[s] = -1;
    end
  endfunction

  task automatic update_report(int slice, logic [255:0] content, bit set_again);
    stage(content);
    if (set_again) update_set_request[slice] = cycle;
    else update_clear_request[slice] = cycle;
    reg_write(REG_COMMAND, command_word(OP_WRITE_E, slice, 0));
    if (last_write_resp == OKAY) report_shadow[slice] = content;
    if (set_again) update_set_response[slice] = last_write.response_cycle;
    else update_clear_response[slice] = last_write.response_cycle;
  endtask

  task automatic test_update();
    PatternSet set;
    Pattern old_one;
    Pattern old_two;
    logic [255:0] report_one;
    logic [255:0] report_two;
    set = new();
    void'(set.add("stay", 0, 0));
    old_one = set.add("kqzv", 0, 1, 1);
    void'(set.add_over("rjwp", 0, old_one, 2));
    void'(set.add("also", 1, 3));
    old_two = set.add("gh5", 1, 6, 1);
    void'(set.add_over("mn7", 1, old_two, 2));
    void'(set.add("[0-9]9x", 0, 6));
    load_patterns(set, 2);
    use_patterns(set);
    set_filler(8'h80, 8'hFE);
    enable_scan();
    update_window_reset();
    group_records[0] = 0;
    group_records[1] = 0;
    group_records[2] = 0;

    note("update: traffic with old and new signatures");
    sink_mode = SINK_RANDOM;
    sink_percent = 85;
    gap_percent = 10;
    gap_max = 3;
    traffic_set = set;
    traffic_kind = 0;
    traffic_run = 1'b1;
    fork
      traffic();
      begin
        wait_cycles(600);
        note("update: clear the report bits of the two patterns");
        report_one = report_shadow[1];
        report_one[old_one.last_bit()] = 1'b0;
        report_two = report_shadow[6];
        report_two[old_two.last_bit()] = 1'b0;
        update_report(1, report_one, 1'b0);
        update_report(6, report_two, 1'b0);

        note("update: rewrite the entries");
        set.build(1);
        for (int s = 0; s < 8; s++) begin
          for (int v = 0; v < 256; v++) begin
            if (set.entry[s][v] !== table_shadow[s][v]) begin
              write_entry(s, v, set.entry[s][v]);
              update_entry_response[s] = last_write.response_cycle;
            end
          end
        end

        // Hold the report bits clear for a while, so that records show the quiet window
        wait_cycles(300);
        note("update: set the report bits again");
        update_report(1, set.report[1], 1'b1);
        update_report(6, set.report[6], 1'b1);
        wait_cycles(1500);
        traffic_run = 1'b0;
      end
    join
    sink_mode = SINK_HIGH;
    drain(8000);
    note($sformatf("update: %0d records of unchanged patterns, %0d of old ones, %0d of new ones",
                   group_records[0], group_records[1], group_records[2]));
    if (group_records[1] == 0 || group_records[2] == 0) fail("update: old or new patterns never matched");
    expect_counters();
    disable_scan();
    update_window_reset();
  endtask

  // ---------------------------------------------------------------------------
  // Access in the first clk_axi cycle after a core reset

  // A transfer waiting when the AXI side first sees the core out of reset again, at clk_axi edge f,
  // gets its readys at f and is taken at f + 1
  function automatic void expect_taken_after_reset(string what, axi_result_t result, int taken);
    int out_edge;
    out_edge = reset_seen_last_edge + 1;
    if (result.aborted) fail($sformatf("%s abandoned", what));
    else if (result.resp !== OKAY) fail($sformatf("%s: response %b", what, result.resp));
    else if (taken != out_edge + 1)
      fail($sformatf("%s taken at clk_axi edge f + %0d, expected f + 1 (f: the first edge that sees the core out of reset)",
                     what, taken - out_edge));
  endfunction

  task automatic first_access_after_core_reset(bit late);
    axi_result_t result;
    logic [31:0] value;

    note($sformatf("core reset: accesses as the reset ends, %0s phase", late ? "late" : "early"));
    wait_phase(late);
    rst_core_n = 1'b0;
    wait_cycles(5);
    wait_phase(late);
    rst_core_n = 1'b1;
    value = rand32(0);
    axi_write_full(REG_STAGING + 16'h14, value, 4'hF, 0, result);
    expect_taken_after_reset("write presented as a core reset ends", result, result.aw_edge);
    if (result.w_edge != result.aw_edge) fail("write address and data taken at different edges");
    if (!result.aborted && result.resp === OKAY) staging_shadow[5] = value;
    reg_expect(REG_STAGING + 16'h14, value);

    wait_phase(!late);
    rst_core_n = 1'b0;
    wait_cycles(4);
    wait_phase(late);
    rst_core_n = 1'b1;
    axi_read_full(REG_ID, result, value);
    expect_taken_after_reset("read presented as a core reset ends", result, result.ar_edge);
    if (!result.aborted && result.resp === OKAY && value !== ID_VALUE)
      fail($sformatf("read of ID presented as a core reset ends returns %h", value));

    // presented in the first clk_axi cycle after the reset
    wait_phase(late);
    rst_core_n = 1'b0;
    wait_cycles(4);
    wait_phase(!late);
    rst_core_n = 1'b1;
    axi_mid();
    axi_read_full(REG_STAGING + 16'h14, result, value);
    if (result.aborted || result.resp !== OKAY || value !== 32'h0)
      fail($sformatf("read in the first cycle after a core reset returns %h, response %b", value, result.resp));

    // waiting through the reset: taken at an edge that sees the reset, with SLVERR, or at f + 1
    wait_phase(late);
    fork
      axi_read_full(REG_CONTROL, result, value);
      begin
        rst_core_n = 1'b0;
        wait_cycles(4 + late);
        rst_core_n = 1'b1;
        wait_cycles(2);
      end
    join
    if (result.aborted) begin
      fail("read waiting through a core reset abandoned");
    end else if (result.ar_edge > reset_seen_last_edge) begin
      expect_taken_after_reset("read waiting through a core reset", result, result.ar_edge);
      if (result.resp === OKAY && value !== 32'h0) fail($sformatf("read of CONTROL after a core reset returns %h", value));
    end else if (result.ar_edge >= reset_seen_first_edge && !result.reset_edge) begin
      fail("read waiting through a core reset taken at an edge that does not see the reset");
    end
    if (trace) $display("%8d  read through a core reset: taken at %0d, reset seen %0d to %0d, response %b", cycle,
                        result.ar_edge, reset_seen_first_edge, reset_seen_last_edge, result.resp);
    wait_cycles(2);
  endtask

  // ---------------------------------------------------------------------------
  // DR-7: core reset alone in mid-traffic

  function automatic PatternSet reset_set();
    PatternSet set;
    set = new();
    void'(set.add("aa", 1, 0));
    void'(set.add("needle", 0, 2));
    void'(set.add("cmd", 1, 5));
    void'(set.add("[0-9]x[0-9]", 0, 7));
    return set;
  endfunction

  task automatic core_reset_in_traffic(PatternSet set, bit late, int low_cycles, int sink);
    logic [255:0] content;
    int words_before;

    note($sformatf("dr7: core reset in mid-traffic, %0s phase, %0d cycles", late ? "late" : "early", low_cycles));
    reg_write(REG_READ_SELECT, select_word(TARGET_E, 5, 3, 8'h9C));
    sink_mode = sink;
    sink_percent = 60;
    traffic_set = set;
    traffic_kind = 2;
    traffic_run = 1'b1;
    fork
      traffic();
      begin
        wait_cycles(300);
        traffic_run = 1'b0;
      end
    join
    // burst of matches in flight
    packet_begin(64);
    for (int o = 0; o < 64; o++) packet_byte[o] = "a";
    packet_send(0);
    wait_phase(late);
    for (int waited = 0; waited < 2000 && !(have_word && current.serial == next_serial - 3); waited++)
      @(negedge clk_core);
    wait_phase(late);
    core_reset(low_cycles);

    note("dr7: payload offered after the reset is not taken");
    sink_mode = SINK_HIGH;
    for (int n = 0; n < 6; n++) make_mixed_packet(set, 120);
    words_before = words_accepted;
    wait_cycles(200);
    if (words_accepted != words_before) fail("payload taken after a core reset before SCAN_ENABLE");

    note("dr7: STATUS, CONTROL, READ_SELECT, counters, staging and masks after the reset");
    reg_expect_mask(REG_STATUS, 32'h1, 32'h3);
    reg_expect(REG_CONTROL, 32'h0);
    reg_expect(REG_READ_SELECT, 32'h0);
    reg_expect(REG_READ, table_shadow[0][0][31:0]);
    reg_expect(REG_PACKETS, 0);
    reg_expect(REG_MATCHES, 0);
    reg_expect(REG_ERR_KEEP, 0);
    reg_expect(REG_REJECTS, 0);
    reg_expect(REG_STAGING, 0);
    reg_expect(REG_STAGING + 16'h1C, 0);
    expect_mask(TARGET_B, 0, '0);
    expect_mask(TARGET_E, 0, '0);
    expect_mask(TARGET_E, 7, '0);
    expect_entry(0, "A", 3, table_shadow[0]["A"]);
    clear_status();
    if (words_accepted != words_before) fail("payload taken after a core reset before SCAN_ENABLE");

    note("dr7: masks reloaded, scanning again with the kept tables");
    load_masks(set);
    enable_scan();
    drain(6000);
    expect_counters();
  endtask

  task automatic test_dr7();
    PatternSet set;
    logic [255:0] marked;
    int cleared_max;
    int kept_min;
    set = reset_set();
    load_patterns(set, 0);
    use_patterns(set);
    set_filler(8'h80, 8'hFE);
    enable_scan();
    gap_percent = 10;
    gap_max = 2;

    core_reset_in_traffic(set, 1'b0, 4, SINK_RANDOM);
    core_reset_in_traffic(set, 1'b1, 5, SINK_LOW);
    core_reset_in_traffic(set, 1'b0, 7, SINK_BURSTY);

    note("core reset: access in the first clk_axi cycle after the reset");
    first_access_after_core_reset(1'b0);
    first_access_after_core_reset(1'b1);

    // The clear runs up through the byte values in every slice at once, so after the reset no
    // cleared entry may lie above an entry that kept its contents. Slices 1 and 6 are marked on
    // alternate byte values, and the reset comes near the middle of the clear.
    note("core reset: during CLEAR_TABLES");
    marked = {8{32'h5A5A_C3C3}};
    for (int v = 0; v < 256; v += 4) begin
      write_entry(1, v, marked);
      write_entry(6, v + 2, marked);
    end
    reg_write(REG_COMMAND, command_word(OP_CLEAR_TABLES, 0, 0));
    wait_cycles(600);
    core_reset(4);
    reg_expect_mask(REG_STATUS, 32'h1, 32'h5);
    cleared_max = -1;
    kept_min = 256;
    for (int n = 0; n < 129; n++) begin
      int slice;
      int value;
      logic [31:0] word;
      logic [31:0] kept;
      slice = (n == 128) ? 0 : (n % 2) ? 6 : 1;
      value = (n == 128) ? "a" : 4 * (n / 2) + 2 * (n % 2);
      kept = (n == 128) ? table_shadow[0]["a"][31:0] : marked[31:0];
      reg_write(REG_READ_SELECT, select_word(TARGET_TABLE, n % 8, slice, value));
      reg_read(REG_READ, word);
      if (word === kept) begin
        if (value < kept_min) kept_min = value;
      end else if (word === 32'hFFFF_FFFF) begin
        if (value > cleared_max) cleared_max = value;
      end else begin
        fail($sformatf("entry %02h of slice %0d after a reset during CLEAR_TABLES reads %h", value, slice, word));
      end
    end
    note($sformatf("core reset: entries up to %02h cleared, from %02h kept", cleared_max, kept_min));
    if (cleared_max > kept_min)
      fail($sformatf("entry %02h cleared and entry %02h kept: the clear did not run in ascending byte order",
                     cleared_max, kept_min));
    if (cleared_max < 0 || kept_min > 255) fail("the core reset did not stop the clear between marked entries");
    tables_known = 1'b0;
    clear_status();

    note("core reset: tables reloaded, scanning again");
    load_patterns(set, 0);
    enable_scan();
    sink_mode = SINK_RANDOM;
    sink_percent = 70;
    for (int n = 0; n < 20; n++) make_mixed_packet(set, 150);
    drain(6000);
    sink_mode = SINK_HIGH;
    expect_counters();
    disable_scan();
  endtask

  // ---------------------------------------------------------------------------
  // Core reset behind a word that breaks a rule

  // Send one word that breaks a rule: kind 0 enables that are not a prefix, 1 in_sop missing, 2 no
  // enabled byte
  function automatic void send_rule_break(int kind);
    case (kind)
      0: begin
        packet_begin(16);
        packet_enable[3] = 1'b0;
        packet_send(0);
      end
      1: begin
        packet_begin(16);
        packet_send(FLAG_NO_SOP);
      end
      default: begin
        packet_begin(0);
        packet_send(0);
      end
    endcase
  endfunction

  // Wait for the edge that takes the word. The handshake is sampled at the rising edge, because at
  // the falling edge it would race the payload source.
  task automatic wait_word_taken();
    do @(posedge clk_core); while (!(in_valid === 1'b1 && in_ready === 1'b1));
    @(negedge clk_core);
  endtask

  // A core reset lands while the error of a word may still be on its way to its counter. The reset
  // clears the counters and no error follows it, so every counter must read 0.
  task automatic test_reset_error_pulse();
    string kind_name [3];
    string counter_name [3];
    logic [15:0] counter_address [3];
    PatternSet set;

    kind_name = '{"enables that are not a prefix", "in_sop missing", "no enabled byte"};
    counter_name = '{"ERR_KEEP", "ERR_SOP", "ERR_EMPTY"};
    counter_address = '{REG_ERR_KEEP, REG_ERR_SOP, REG_ERR_EMPTY};
    set = new();
    use_patterns(set);
    set_filler(8'h80, 8'hFE);
    gap_percent = 0;
    sink_mode = SINK_HIGH;
    core_reset(4);

    // Sweep the reset from 1 to 13 edges after the edge that takes the word
    for (int kind = 0; kind < 3; kind++) begin
      note($sformatf("reset_error_pulse: %s, core reset 1 to 13 cycles after the word", kind_name[kind]));
      for (int offset = 0; offset <= 12; offset++) begin
        enable_scan();
        send_rule_break(kind);
        wait_word_taken();
        wait_cycles(offset);
        core_reset(4);
        for (int n = 0; n < 3; n++) begin
          logic [31:0] value;
          reg_read(counter_address[n], value);
          if (value !== 32'h0)
            fail($sformatf("%s reads %0d after a word with %s and a core reset first sampled at the word's edge + %0d",
                           counter_name[n], value, kind_name[kind], offset + 1));
        end
      end
    end

    // Count the same words with no reset behind them
    note("reset_error_pulse: the three words without a reset");
    enable_scan();
    for (int kind = 0; kind < 3; kind++) send_rule_break(kind);
    drain(2000);
    expect_counters();
    disable_scan();
    clear_status();
  endtask

  // ---------------------------------------------------------------------------
  // DR-6: core reset during AXI transfers, at both clk_axi phases

  task automatic test_dr6();
    PatternSet set;
    logic [255:0] entry_before;
    logic [255:0] staged;
    logic [255:0] content;
    logic [31:0] value;
    axi_result_t result;
    int at_reset;
    int after_reset;
    int done_with_effect;
    int refused_written;
    int refused_kept;
    int okay_at_reset;
    int read_okay;
    int read_refused;
    int taken;
    logic [255:0] kept [8];
    logic [255:0] found;
    int answered_okay;
    int error_written;
    int error_kept;

    set = reset_set();
    load_patterns(set, 0);
    use_patterns(set);
    set_filler(8'h80, 8'hFE);
    at_reset = 0;
    after_reset = 0;
    done_with_effect = 0;
    refused_written = 0;
    refused_kept = 0;
    okay_at_reset = 0;

    note("dr6: core reset against a table write, 0 to 11 core cycles after it, both clk_axi phases");
    for (int offset = 0; offset < 24; offset++) begin
      entry_before = table_shadow[2][8'hEE];
      staged = '0;
      staged[31:0] = rand32(0);
      staged[255:224] = rand32(0);
      stage(staged);
      wait_phase(offset % 2);
      fork
        axi_write_full(REG_COMMAND, command_word(OP_WRITE_ENTRY, 2, 8'hEE), 4'hF, 0, result);
        begin
          wait_cycles(offset / 2);
          rst_core_n = 1'b0;
          wait_cycles(4 + offset % 3);
          rst_core_n = 1'b1;
        end
      join
      wait_cycles(3);
      taken = result.aw_edge > result.w_edge ? result.aw_edge : result.w_edge;
      read_select(TARGET_TABLE, offset % 8, 2, 8'hEE, content);
      if (trace) $display("%8d  dr6 write %0d: response %b, taken at %0d, reset seen at %0d to %0d", cycle, offset,
                          result.resp, taken, reset_seen_first_edge, reset_seen_last_edge);
      if (result.aborted) begin
        fail("dr6: write abandoned");
      end else if (result.reset_edge) begin
        at_reset++;
        if (content !== entry_before)
          fail($sformatf("dr6: table write taken at an edge that sees the reset changed the entry to %h", content));
      end else if (taken > reset_seen_last_edge) begin
        after_reset++;
        expect_taken_after_reset("dr6: table write waiting through a core reset", result, taken);
        if (content !== '0) fail($sformatf("dr6: table write after the reset left %h, expected the cleared staging", content));
      end else if (result.resp === OKAY) begin
        done_with_effect++;
        if (result.reset_response) okay_at_reset++;
        if (content !== staged) fail($sformatf("dr6: table write with OKAY left %h", content));
      end else if (content === staged) begin
        refused_written++;
      end else if (content === entry_before) begin
        refused_kept++;
      end else begin
        fail($sformatf("dr6: table write with SLVERR left %h, neither the old nor the staged entry", content));
      end
      table_shadow[2][8'hEE] = content;
    end
    note($sformatf("dr6: writes: %0d OKAY, %0d SLVERR written, %0d SLVERR not written, %0d taken at a reset edge, %0d after",
                   done_with_effect, refused_written, refused_kept, at_reset, after_reset));
    if (done_with_effect == 0 || refused_written + refused_kept == 0 || at_reset == 0 || after_reset == 0)
      fail("dr6: the sweep of table writes missed one of the outcomes");

    note("dr6: core reset against a register read");
    read_okay = 0;
    read_refused = 0;
    at_reset = 0;
    after_reset = 0;
    for (int offset = 0; offset < 24; offset++) begin
      wait_phase(offset % 2);
      fork
        axi_read_full(REG_ID, result, value);
        begin
          wait_cycles(offset / 2);
          rst_core_n = 1'b0;
          wait_cycles(4 + offset % 2);
          rst_core_n = 1'b1;
        end
      join
      wait_cycles(3);
      if (result.aborted) begin
        fail("dr6: read abandoned");
      end else if (result.reset_edge) begin
        at_reset++;
      end else if (result.ar_edge > reset_seen_last_edge) begin
        after_reset++;
        expect_taken_after_reset("dr6: read waiting through a core reset", result, result.ar_edge);
        if (value !== ID_VALUE) fail($sformatf("dr6: read of ID after the reset returns %h", value));
      end else if (result.resp === OKAY) begin
        read_okay++;
        if (result.reset_response) okay_at_reset++;
        if (value !== ID_VALUE) fail($sformatf("dr6: read of ID with OKAY returns %h", value));
      end else begin
        read_refused++;
      end
    end
    note($sformatf("dr6: reads: %0d OKAY, %0d SLVERR, %0d taken at a reset edge, %0d after", read_okay, read_refused,
                   at_reset, after_reset));
    note($sformatf("dr6: %0d accesses answered OKAY at a clk_axi edge that sees the reset", okay_at_reset));

    note("dr6: access in the first cycle after the reset ends");
    first_access_after_core_reset(1'b1);
    first_access_after_core_reset(1'b0);

    // Entry 5D of every slice holds its own value. Bits 15:0, where the patterns of this run lie,
    // stay set in every value written, so that the entries never match.
    note("dr6: core reset 0 to 11 core cycles after a WRITE_ENTRY handshake, entry 5D loaded in every slice");
    for (int s = 0; s < 8; s++) begin
      for (int w = 0; w < 8; w++) kept[s][32 * w +: 32] = rand32(0);
      kept[s][15:0] = '1;
      write_entry(s, 8'h5D, kept[s]);
    end
    answered_okay = 0;
    error_written = 0;
    error_kept = 0;
    for (int offset = 0; offset < 12; offset++) begin
      int slice;
      int lane;
      int last_edge;
      int seen_edge;
      slice = offset % 8;
      lane = (3 * offset) % 8;
      for (int w = 0; w < 8; w++) staged[32 * w +: 32] = rand32(0);
      staged[15:0] = '1;
      stage(staged);

      // hold bready for three cycles, so that a response raised before the reset is held across it
      last_edge = write_accept_edge;
      response_hold = 3;
      fork
        axi_write_full(REG_COMMAND, command_word(OP_WRITE_ENTRY, slice, 8'h5D), 4'hF, 0, result);
        begin
          wait_handshake(1'b1, last_edge);
          while (cycle < write_accept_cycle + offset) @(negedge clk_core);
          rst_core_n = 1'b0;
          wait_cycles(4);
          rst_core_n = 1'b1;
        end
      join
      response_hold = 0;
      wait_cycles(3);
      seen_edge = reset_seen_first_edge;

      // the response follows the done that the AXI side saw first
      read_select(TARGET_TABLE, lane, slice, 8'h5D, content);
      if (trace) $display("%8d  dr6 entry write %0d: taken at %0d, answered %b at %0d, reset seen from %0d", cycle, offset,
                          write_accept_edge, result.resp, result.response_edge, seen_edge);
      if (result.aborted) begin
        fail("dr6: WRITE_ENTRY abandoned across a core reset");
      end else if (result.response_edge >= 0 && result.response_edge < seen_edge && result.resp !== OKAY) begin
        fail($sformatf("dr6: WRITE_ENTRY answered at clk_axi edge %0d, before the AXI side saw the reset at %0d, with %b",
                       result.response_edge, seen_edge, result.resp));
      end
      if (result.resp === OKAY) begin
        answered_okay++;
        note($sformatf("dr6: slice %0d, core reset at handshake + %0d: OKAY, entry holds the new value",
                       slice, offset));
        if (content !== staged)
          fail($sformatf("dr6: WRITE_ENTRY to slice %0d answered OKAY, lane %0d reads %h, expected %h", slice, lane,
                         content, staged));
      end else begin
        if (content === staged) begin
          error_written++;
          note($sformatf("dr6: slice %0d, core reset at handshake + %0d: SLVERR, entry holds the new value",
                         slice, offset));
        end else if (content === kept[slice]) begin
          error_kept++;
          note($sformatf("dr6: slice %0d, core reset at handshake + %0d: SLVERR, entry keeps its old value",
                         slice, offset));
        end else begin
          fail($sformatf("dr6: WRITE_ENTRY to slice %0d answered SLVERR, lane %0d reads %h, neither old %h nor new %h",
                         slice, lane, content, kept[slice], staged));
        end
      end

      // the other lane copies agree
      for (int other = 1; other < 8; other++) begin
        logic [31:0] word;
        int w;
        w = (offset + other) % 8;
        reg_write(REG_READ_SELECT, select_word(TARGET_TABLE, (lane + other) % 8, slice, 8'h5D));
        reg_read(REG_READ + 16'(4 * w), word);
        if (word !== content[32 * w +: 32])
          fail($sformatf("dr6: slice %0d entry 5D word %0d reads %h in lane %0d and %h in lane %0d", slice, w, word,
                         (lane + other) % 8, content[32 * w +: 32], lane));
      end
      kept[slice] = content;
      table_shadow[slice][8'h5D] = content;
    end

    // Assert the core reset at the handshake's own edge, which the AXI side does not yet see. The
    // request is raised at that edge and the core is already in reset at the next one, so the
    // write never reaches the macros and the entry must keep its old value.
    for (int slice = 5; slice < 7; slice++) begin
      int waited;
      int last_edge;
      for (int w = 0; w < 8; w++) staged[32 * w +: 32] = rand32(0);
      staged[15:0] = '1;
      stage(staged);
      last_edge = write_accept_edge;
      waited = 0;
      fork
        axi_write_full(REG_COMMAND, command_word(OP_WRITE_ENTRY, slice, 8'h5D), 4'hF, 0, result);
        begin
          wait_phase(1'b1);
          while (!(axi_awvalid && axi_wvalid && axi_awready === 1'b1 && axi_wready === 1'b1) && waited < 100) begin
            wait_phase(1'b1);
            waited++;
          end
          rst_core_n = 1'b0;
          wait_cycles(4);
          rst_core_n = 1'b1;
        end
      join
      wait_cycles(3);
      if (waited >= 100) fail("dr6: WRITE_ENTRY readys never rose together");
      if (result.aborted || write_accept_edge == last_edge) begin
        fail("dr6: WRITE_ENTRY with the reset at its handshake was not taken");
      end else if (result.reset_edge || reset_seen_first_edge != write_accept_edge + 1) begin
        fail($sformatf("dr6: WRITE_ENTRY taken at clk_axi edge %0d, the AXI side saw the reset from %0d, expected %0d",
                       write_accept_edge, reset_seen_first_edge, write_accept_edge + 1));
      end else if (result.resp !== SLVERR) begin
        fail($sformatf("dr6: WRITE_ENTRY with the reset at its handshake answered %b", result.resp));
      end else begin
        error_kept++;
        note($sformatf("dr6: slice %0d, core reset sampled at the handshake's edge: SLVERR, entry keeps its old value",
                       slice));
      end
      expect_entry(slice, 8'h5D, (slice + 2) % 8, kept[slice]);
    end

    // Only the addressed slice may have changed
    for (int s = 0; s < 8; s++) begin
      read_select(TARGET_TABLE, (s + 5) % 8, s, 8'h5D, content);
      if (content !== kept[s])
        fail($sformatf("dr6: entry 5D of slice %0d reads %h after the sweep, expected %h", s, content, kept[s]));
    end
    note($sformatf("dr6: entry writes against a core reset: %0d OKAY, %0d SLVERR with the new value, %0d with the old",
                   answered_okay, error_written, error_kept));
    if (answered_okay == 0 || error_written == 0 || error_kept == 0)
      fail("dr6: the entry writes missed OKAY or one of the two SLVERR outcomes");

    // Write the entry again before scanning, with the marker pattern's bit cleared
    note("dr6: entry 5D of slice 3 written again, read back in every lane and found by the scan");
    set = reset_set();
    void'(set.add_at("\\x5d", 0, 3, 100));
    found = kept[3];
    found[100] = 1'b0;
    clear_status();
    write_entry(3, 8'h5D, found);
    for (int lane = 0; lane < 8; lane++) expect_entry(3, 8'h5D, lane, found);
    use_patterns(set);

    note("dr6: scanning after the resets");
    write_entry(2, 8'hEE, '1);
    set.build(0);
    load_masks(set);
    enable_scan();
    sink_mode = SINK_RANDOM;
    sink_percent = 70;
    for (int n = 0; n < 16; n++) make_mixed_packet(set, 150);
    packet_begin(40);
    for (int o = 3; o < 40; o += 5) packet_byte[o] = 8'h5D;
    packet_send(0);
    drain(6000);
    sink_mode = SINK_HIGH;
    expect_counters();
    disable_scan();
  endtask

  // ---------------------------------------------------------------------------
  // AXI reset alone in mid-traffic

  task automatic test_axi_reset();
    PatternSet set;
    axi_result_t result;
    axi_result_t read_result;
    logic [31:0] value;
    logic [31:0] previous;
    logic [31:0] read_value;
    int reset_edge;
    int release_edge;
    int effect;
    int no_effect;
    logic [255:0] entry_a;
    logic [255:0] entry_b;

    set = reset_set();
    load_patterns(set, 0);
    use_patterns(set);
    set_filler(8'h80, 8'hFE);
    enable_scan();
    clear_status();
    sink_mode = SINK_RANDOM;
    sink_percent = 80;
    gap_percent = 10;
    gap_max = 2;
    traffic_set = set;
    traffic_kind = 0;
    traffic_run = 1'b1;
    effect = 0;
    no_effect = 0;

    fork
      traffic();
      begin
        note("axi reset: a write against the reset edge, traffic running");
        for (int offset = 0; offset < 16; offset++) begin
          previous = staging_shadow[3];
          value = rand32(0);
          wait_phase(1'b0);
          fork
            axi_write_full(REG_STAGING + 16'hC, value, 4'hF, offset % 4 == 3 ? 1 : 0, result);
            begin
              wait_cycles(offset);
              rst_axi_n = 1'b0;
              repeat (1 + offset % 2) axi_mid();
              rst_axi_n = 1'b1;
            end
          join
          reset_edge = axi_reset_first_edge;
          axi_mid();
          if (result.aw_edge >= 0 && result.aw_edge < reset_edge && result.w_edge >= 0 && result.w_edge < reset_edge) begin
            effect++;
            staging_shadow[3] = value;
          end else begin
            no_effect++;
          end
          reg_expect(REG_STAGING + 16'hC, staging_shadow[3]);
          reg_expect_mask(REG_STATUS, 32'h3, 32'h3);
          clear_status();
        end
        note($sformatf("axi reset: %0d writes took effect, %0d did not", effect, no_effect));
        if (effect == 0 || no_effect == 0) fail("axi reset: the sweep missed one of the outcomes");

        note("axi reset: a read against the reset edge");
        for (int offset = 0; offset < 8; offset++) begin
          fork
            axi_read_full(REG_CONTROL, read_result, read_value);
            begin
              wait_cycles(offset);
              axi_reset(1);
            end
          join
          if (!read_result.aborted && (read_result.resp !== OKAY || read_value !== 32'h1))
            fail($sformatf("axi reset: read completed with %h, response %b", read_value, read_result.resp));
          axi_mid();
          reg_expect(REG_CONTROL, 32'h1);
        end

        note("axi reset: write and read in the first clk_axi cycle after the reset");
        for (int n = 0; n < 2; n++) begin
          axi_mid();
          rst_axi_n = 1'b0;
          repeat (1 + n) axi_mid();
          value = rand32(0);
          rst_axi_n = 1'b1;
          axi_mid();
          release_edge = axi_cycle;
          axi_write_full(REG_STAGING + 16'h18, value, 4'hF, 0, result);
          if (result.aborted || result.resp !== OKAY) fail("write in the first cycle after an AXI reset failed");
          if (trace) $display("%8d  write after an AXI reset taken at edges r + %0d, r + %0d", cycle,
                              result.aw_edge - release_edge, result.w_edge - release_edge);
          staging_shadow[6] = value;
          rst_axi_n = 1'b0;
          repeat (1 + n) axi_mid();
          rst_axi_n = 1'b1;
          axi_mid();
          release_edge = axi_cycle;
          axi_read_full(REG_STAGING + 16'h18, result, read_value);
          if (result.aborted || result.resp !== OKAY || read_value !== value)
            fail($sformatf("read in the first cycle after an AXI reset returns %h, response %b", read_value, result.resp));
          if (trace) $display("%8d  read after an AXI reset taken at edge r + %0d", cycle, result.ar_edge - release_edge);
        end

        // Entries A and B of slice 4 differ in every word. Slice 4 reports nothing in this run.
        note("axi reset: a table read abandoned 1 to 8 clk_axi cycles after its address was taken");
        for (int w = 0; w < 8; w++) begin
          entry_a[32 * w +: 32] = rand32(0);
          entry_b[32 * w +: 32] = ~entry_a[32 * w +: 32];
        end
        write_entry(4, 8'hA1, entry_a);
        write_entry(4, 8'hB2, entry_b);
        for (int delay = 1; delay <= 8; delay++) begin
          for (int variant = 0; variant < 2; variant++) begin
            int lane;
            int word;
            int last_edge;
            lane = (delay + 3 * variant) % 8;
            word = (delay + variant) % 8;
            reg_write(REG_READ_SELECT, select_word(TARGET_TABLE, lane, 4, 8'hA1));

            // hold rready low, so that the read is still open at the reset
            last_edge = read_address_edge;
            response_hold = 1000;
            fork
              axi_read_full(REG_READ + 16'(4 * word), read_result, read_value);
              begin
                wait_handshake(1'b0, last_edge);
                axi_reset_at(read_address_edge + delay);
              end
            join
            response_hold = 0;
            if (!read_result.aborted) fail("axi reset: the table read completed across the reset");
            if (trace) $display("%8d  table read taken at edge %0d, data first shown at %0d, AXI reset at %0d", cycle,
                                read_result.ar_edge, read_result.response_edge, axi_reset_first_edge);

            // present the next transfer in the first clk_axi cycle after the reset
            axi_mid();
            if (variant == 0) begin
              axi_read_full(REG_ID, result, read_value);
              if (result.aborted || result.resp !== OKAY || read_value !== ID_VALUE)
                fail($sformatf("axi reset %0d cycles into a table read: ID reads %h, response %b (A's word %0d is %h)",
                               delay, read_value, result.resp, word, entry_a[32 * word +: 32]));
            end else begin
              axi_write_full(REG_READ_SELECT, select_word(TARGET_TABLE, lane, 4, 8'hB2), 4'hF, 0, result);
              if (result.aborted || result.resp !== OKAY)
                fail($sformatf("axi reset %0d cycles into a table read: READ_SELECT write answers %b", delay, result.resp));
              reg_read(REG_READ + 16'(4 * word), read_value);
              if (read_value !== entry_b[32 * word +: 32])
                fail($sformatf("axi reset %0d cycles into a table read of A: READ%0d of B is %h, expected %h (A's is %h)",
                               delay, word, read_value, entry_b[32 * word +: 32], entry_a[32 * word +: 32]));
            end
            reg_expect_mask(REG_STATUS, 32'h1, 32'h1);
            clear_status();
          end
        end

        note("axi reset: WRITE_ENTRY abandoned 1 to 8 clk_axi cycles after its address and data were taken");
        for (int delay = 1; delay <= 8; delay++) begin
          logic [255:0] content;
          int last_edge;
          for (int w = 0; w < 8; w++) content[32 * w +: 32] = rand32(0);
          stage(content);

          // hold bready low, so that the write is still open at the reset
          last_edge = write_accept_edge;
          response_hold = 1000;
          fork
            axi_write_full(REG_COMMAND, command_word(OP_WRITE_ENTRY, 4, 8'hC3), 4'hF, 0, result);
            begin
              wait_handshake(1'b1, last_edge);
              axi_reset_at(write_accept_edge + delay);
            end
          join
          response_hold = 0;
          if (!result.aborted) fail("axi reset: WRITE_ENTRY completed across the reset");

          // present the next transfer in the first clk_axi cycle after the reset
          axi_mid();
          if (delay % 2) begin
            axi_read_full(REG_ID, read_result, read_value);
            if (read_result.aborted || read_result.resp !== OKAY || read_value !== ID_VALUE)
              fail($sformatf("axi reset %0d cycles into WRITE_ENTRY: the next read of ID returns %h, response %b",
                             delay, read_value, read_result.resp));
          end else begin
            value = rand32(0);
            axi_write_full(REG_STAGING + 16'h1C, value, 4'hF, 0, read_result);
            if (read_result.aborted || read_result.resp !== OKAY)
              fail($sformatf("axi reset %0d cycles into WRITE_ENTRY: the next write answers %b", delay, read_result.resp));
            else staging_shadow[7] = value;
            reg_expect(REG_STAGING + 16'h1C, staging_shadow[7]);
          end

          // a write taken before the reset edge takes effect
          table_shadow[4][8'hC3] = content;
          expect_entry(4, 8'hC3, delay % 8, content);
          reg_expect_mask(REG_STATUS, 32'h1, 32'h1);
          clear_status();
        end

        reg_expect(REG_CONTROL, 32'h1);
        clear_status();
        wait_cycles(200);
        traffic_run = 1'b0;
      end
    join
    sink_mode = SINK_HIGH;
    drain(6000);
    expect_counters();
    disable_scan();
  endtask

  // ---------------------------------------------------------------------------
  // Random patterns and traffic

  function automatic PatternSet random_set(int count);
    PatternSet set;
    string letters;
    set = new();
    letters = "abcdefgh";
    for (int n = 0; n < count; n++) begin
      string text;
      int length;
      int pick_length;
      int slice;
      pick_length = rand_range(0, 0, 99);
      length = pick_length < 3 ? 1 : pick_length < 15 ? 2 : pick_length < 45 ? 3 : pick_length < 85 ? rand_range(0, 4, 6) :
               rand_range(0, 7, 12);
      text = "";
      for (int k = 0; k < length; k++) begin
        int kind;
        kind = rand_range(0, 0, 99);
        if (kind < 70) text = {text, $sformatf("%c", letters[rand_range(0, 0, 7)])};
        else if (kind < 80) text = {text, "[a-d]"};
        else if (kind < 86) text = {text, "[^a-z]"};
        else if (kind < 92) text = {text, "."};
        else text = {text, $sformatf("%0d", rand_range(0, 0, 9))};
      end
      slice = rand_range(0, 0, 7);
      while (set.free_bits(slice) < length) slice = (slice + 1) % 8;
      void'(set.add(text, chance(0, 50), slice));
    end
    return set;
  endfunction

  task automatic test_random();
    PatternSet set;
    int packets;
    logic [31:0] value;
    set = random_set(rand_range(0, 16, 36));
    load_patterns(set, 0);
    use_patterns(set);
    set_filler_text("abcdefghABCDEFGH0123456789 .");
    enable_scan();
    packets = 100;
    void'($value$plusargs("packets=%d", packets));

    for (int n = 0; n < packets; n++) begin
      int length;
      int shape;
      int flags;
      if (n % 40 == 0) begin
        sink_mode = chance(0, 30) ? SINK_HIGH : chance(0, 50) ? SINK_RANDOM : SINK_BURSTY;
        sink_percent = rand_range(0, 20, 100);
        sink_stall_max = rand_range(0, 10, 300);
        gap_percent = rand_range(0, 0, 50);
        gap_max = rand_range(0, 1, 8);
        note($sformatf("random: packets %0d to %0d, sink mode %0d, %0d%% ready, gaps %0d%%", n, n + 39, sink_mode,
                       sink_percent, gap_percent));
      end
      shape = rand_range(0, 0, 99);
      length = shape < 3 ? 0 : shape < 25 ? rand_range(0, 1, 16) : shape < 75 ? rand_range(0, 17, 128) : rand_range(0, 129, 600);
      packet_begin(length);
      for (int k = 0; k < length / 32; k++) begin
        Pattern p;
        p = set.pattern[rand_range(0, 0, set.pattern.size() - 1)];
        if (p.size() <= length) packet_put_pattern(rand_range(0, p.size() - 1, length - 1), p);
      end
      if (length > 0 && chance(0, 5))
        for (int k = 0; k < 1 + length / 16; k++) packet_enable[rand_range(0, 0, length - 1)] = 1'b0;
      flags = chance(0, 3) ? FLAG_NO_SOP : chance(0, 3) ? FLAG_LATE_SOP : 0;
      packet_send(flags);
      while (word_queue.size() > 64) @(negedge clk_core);
    end
    sink_mode = SINK_HIGH;
    drain(20000);
    note($sformatf("random: %0d patterns, %0d records", set.pattern.size(), records_taken));
    expect_counters();
    reg_read(REG_REJECTS, value);
    note($sformatf("random: REJECTS %0d", value));
    disable_scan();
  endtask

  // ---------------------------------------------------------------------------
  // Run

  task automatic run_test(string name);
    int start;
    start = cycle;
    test_name = name;
    note($sformatf("start %s", name));
    scoreboard_broken = 1'b0;
    case (name)
      "workload", "random":                 test_deadline = cycle + 60000;
      "dr1_match_burst":                    test_deadline = cycle + 100000;
      "dr7_core_reset":                     test_deadline = cycle + 40000;
      "reset_error_pulse":                  test_deadline = cycle + 12000;
      "latency", "match_counts":            test_deadline = cycle + 60000;
      default:                              test_deadline = cycle + 25000;
    endcase
    case (name)
      "registers":          test_registers();
      "packets":            test_packets();
      "dr5_partial_beat":   test_dr5();
      "dr2_progress_order": test_dr2();
      "latency":            test_latency();
      "match_counts":       test_match_counts();
      "workload":           test_workload();
      "dr1_match_burst":    test_dr1();
      "dr4_back_to_back":   test_dr4();
      "full_slices":        test_full_slices();
      "dr3_output_stall":   test_dr3();
      "table_update":       test_update();
      "dr7_core_reset":     test_dr7();
      "reset_error_pulse":  test_reset_error_pulse();
      "dr6_reset_access":   test_dr6();
      "axi_reset":          test_axi_reset();
      "table_stall":        test_table_stall();
      "random":             test_random();
      default:              fail($sformatf("unknown test %s", name));
    endcase
    if (scoreboard_broken) fail($sformatf("%s: record stream wrong, later records not checked", name));
    note($sformatf("end %s, %0d cycles, %0d errors", name, cycle - start, errors));
  endtask

  initial begin
    string tests;
    string names[$];
    string part;
    int seed;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    for (int i = 0; i < 4; i++) rng[i] = 32'h9E37_79B9 * (seed + 1) + 32'h7F4A_7C15 * (i + 1);
    void'($value$plusargs("cycles=%d", max_cycles));
    trace = $test$plusargs("trace");
    if (!$value$plusargs("test=%s", tests)) tests = "registers";

    part = "";
    for (int i = 0; i < tests.len(); i++) begin
      if (tests[i] == ",") begin
        names.push_back(part);
        part = "";
      end else begin
        part = {part, $sformatf("%c", tests[i])};
      end
    end
    if (part.len() != 0) names.push_back(part);

    update_window_reset();
    power_on_reset();
    begin
      logic [31:0] params;
      reg_read(REG_PARAMS, params);
      if (params !== PARAMS_VALUE) fail($sformatf("PARAMS reads %h, expected %h", params, PARAMS_VALUE));
      pattern_bits = PATTERN_BITS;
      PatternSet::bits = pattern_bits;
      mask_bits = '1;
      for (int b = pattern_bits; b < 256; b++) mask_bits[b] = 1'b0;
    end
    note($sformatf("reset done, clk_core %0.3f ns, %0d pattern bits, seed %0d", period_ns, pattern_bits, seed));
    foreach (names[n]) run_test(names[n]);
    finish_run();
  end

endmodule
