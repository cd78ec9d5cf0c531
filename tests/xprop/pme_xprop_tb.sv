`timescale 1ns/1ps
// Unknown-state check after reset
module pme_xprop_tb;

  localparam logic [15:0] RegisterId = 16'h0000;
  localparam logic [15:0] RegisterControl = 16'h0008;
  localparam logic [15:0] RegisterStatus = 16'h000C;
  localparam logic [15:0] RegisterCommand = 16'h0010;
  localparam logic [15:0] RegisterStaging = 16'h0040;

  localparam logic [31:0] IdValue = 32'h504D_0100;
  localparam logic [1:0]  RespOkay = 2'b00;

  localparam int ResetCycles = 8;
  localparam int IdleCycles = 200;
  localparam int WaitLimit = 4000;
  localparam int ErrorLimit = 10;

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

  int cycle = 0;
  int errors = 0;
  bit checking = 1'b0;
  bit tables_cleared = 1'b0;
  logic [63:0] records[$];

  // Count errors and stop a run that has gone wrong
  function automatic void fail(string text);
    errors++;
    $error("%s at %0t (core cycle %0d)", text, $realtime, cycle);
    if (errors >= ErrorLimit) begin
      $display("XPROP FAIL: %0d errors, stopped", errors);
      $finish;
    end
  endfunction

  function automatic void note(string text);
    $display("%7d  %s", cycle, text);
  endfunction

  // Generate the clocks
  // clk_axi toggles on every clk_core rising edge, so its rising edges line
  // up with every second one.
  initial begin
    clk_core = 1'b0;
    clk_axi = 1'b0;
    forever begin
      #0.471;
      clk_core = 1'b1;
      clk_axi = ~clk_axi;
      #0.470;
      clk_core = 1'b0;
    end
  end

  always @(posedge clk_core) cycle <= cycle + 1;

  // Check the outputs at every core edge
  // The clk_axi edges are a subset of these, and every output is a flop, so
  // the values sampled here are the ones held through the cycle before.
  // The control outputs must be known at every edge. The tables are unknown
  // at power-up and can legitimately reach out_record and axi_rdata, so those
  // two are checked only while their valid is high after CLEAR_TABLES.
  always @(posedge clk_core) begin
    if (checking) begin
      if ($isunknown(in_ready))    fail("in_ready is unknown");
      if ($isunknown(out_valid))   fail("out_valid is unknown");
      if ($isunknown(axi_awready)) fail("axi_awready is unknown");
      if ($isunknown(axi_wready))  fail("axi_wready is unknown");
      if ($isunknown(axi_bvalid))  fail("axi_bvalid is unknown");
      if ($isunknown(axi_bresp))   fail("axi_bresp is unknown");
      if ($isunknown(axi_arready)) fail("axi_arready is unknown");
      if ($isunknown(axi_rvalid))  fail("axi_rvalid is unknown");
      if ($isunknown(axi_rresp))   fail("axi_rresp is unknown");
      if (tables_cleared && out_valid === 1'b1 && $isunknown(out_record))
        fail($sformatf("out_record is unknown (%h) while out_valid is high", out_record));
      if (tables_cleared && axi_rvalid === 1'b1 && $isunknown(axi_rdata))
        fail($sformatf("axi_rdata is unknown (%h) while axi_rvalid is high", axi_rdata));
    end
  end

  // Take the records once the reset has been applied
  always @(posedge clk_core) begin
    if (checking && out_valid === 1'b1 && out_ready === 1'b1) records.push_back(out_record);
  end

  // Move to the middle of a clk_axi cycle, where the master drives
  task automatic axi_mid();
    @(posedge clk_axi);
    @(negedge clk_core);
  endtask

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data);
    int waited;
    logic [1:0] response;

    axi_mid();
    axi_awvalid = 1'b1;
    axi_awaddr = address;
    axi_wvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = 4'hF;

    // Wait for both readys, then drop the valids
    waited = 0;
    do begin
      @(posedge clk_axi);
      waited++;
      if (waited > WaitLimit) begin
        fail($sformatf("write %h is not accepted", address));
        break;
      end
    end while (!(axi_awready === 1'b1 && axi_wready === 1'b1));
    @(negedge clk_core);
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_awaddr = 'x;
    axi_wdata = 'x;
    axi_wstrb = 'x;

    // Wait for the response, bready is held high
    waited = 0;
    do begin
      @(posedge clk_axi);
      waited++;
      if (waited > WaitLimit) begin
        fail($sformatf("write %h has no response", address));
        break;
      end
    end while (axi_bvalid !== 1'b1);
    response = axi_bresp;
    if (response !== RespOkay) fail($sformatf("write %h = %h: response %b", address, data, response));
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data);
    int waited;
    logic [1:0] response;

    axi_mid();
    axi_arvalid = 1'b1;
    axi_araddr = address;

    waited = 0;
    do begin
      @(posedge clk_axi);
      waited++;
      if (waited > WaitLimit) begin
        fail($sformatf("read %h is not accepted", address));
        break;
      end
    end while (axi_arready !== 1'b1);
    @(negedge clk_core);
    axi_arvalid = 1'b0;
    axi_araddr = 'x;

    // Wait for the data, rready is held high
    waited = 0;
    do begin
      @(posedge clk_axi);
      waited++;
      if (waited > WaitLimit) begin
        fail($sformatf("read %h has no data", address));
        break;
      end
    end while (axi_rvalid !== 1'b1);
    data = axi_rdata;
    response = axi_rresp;
    if (response !== RespOkay) fail($sformatf("read %h: response %b", address, response));
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] want);
    logic [31:0] value;
    axi_read(address, value);
    if (value !== want) fail($sformatf("read %h returned %h, expected %h", address, value, want));
    else note($sformatf("read %h = %h", address, value));
  endtask

  // Fill the staging register, all words alike but word 0
  task automatic stage(input logic [31:0] first, input logic [31:0] rest);
    axi_write(RegisterStaging, first);
    for (int w = 1; w < 8; w++) axi_write(RegisterStaging + 16'(4 * w), rest);
  endtask

  task automatic command(input int op, input int slice, input int value);
    axi_write(RegisterCommand, {8'd0, 8'(value), 5'd0, 3'(slice), 6'd0, 2'(op)});
  endtask

  task automatic clear_tables();
    logic [31:0] status;
    int polls;
    command(3, 0, 0);
    polls = 0;
    do begin
      axi_read(RegisterStatus, status);
      polls++;
      if (polls > 500) begin
        fail("CLEAR_BUSY does not fall");
        break;
      end
    end while (status[2] !== 1'b0);
    note($sformatf("tables cleared after %0d status reads", polls));
  endtask

  // Send one packet
  // The bytes whose enable is low are driven unknown. The engine skips them,
  // so an unknown that reaches a record points at a leak.
  task automatic send_packet(input string text);
    int length;
    int words;
    int waited;
    length = text.len();
    words = (length + 15) / 16;
    for (int w = 0; w < words; w++) begin
      @(negedge clk_core);
      in_valid = 1'b1;
      in_sop = (w == 0);
      in_eop = (w == words - 1);
      in_keep = '0;
      in_data = 'x;
      for (int j = 0; j < 16; j++) begin
        if (16 * w + j < length) begin
          in_keep[j] = 1'b1;
          in_data[8 * j +: 8] = text[16 * w + j];
        end
      end
      waited = 0;
      do begin
        @(posedge clk_core);
        waited++;
        if (waited > WaitLimit) begin
          fail("payload word is not accepted");
          break;
        end
      end while (in_ready !== 1'b1);
    end
    @(negedge clk_core);
    idle_payload();
  endtask

  function automatic void idle_payload();
    in_valid = 1'b0;
    in_data = 'x;
    in_keep = 'x;
    in_sop = 1'bx;
    in_eop = 1'bx;
  endfunction

  function automatic logic [63:0] match_record(int tag, int offset, int index);
    return {1'b0, 7'd0, 16'(tag), 24'(offset), 5'd0, 11'(index)};
  endfunction

  function automatic logic [63:0] end_record(int tag, int length, int count);
    return {1'b1, 7'd0, 16'(tag), 24'(length), 16'(count)};
  endfunction

  logic [63:0] expected[$];
  logic [31:0] value;
  int waited;
  int mismatches;

  initial begin
    $timeformat(-12, 0, " ps", 0);

    // Drive the inputs as a system does at power-up
    // Clocks, resets, scan_en and every valid and ready are known from time
    // 0, because the neighbours of the engine reset their own handshakes.
    // Payload, addresses, write data and strobes stay unknown while their
    // valid is low, and scan_in stays unknown with scan_en low.
    rst_core_n = 1'b0;
    rst_axi_n = 1'b0;
    scan_en = 1'b0;
    scan_in = 'x;
    idle_payload();
    out_ready = 1'b1;
    axi_awvalid = 1'b0;
    axi_awaddr = 'x;
    axi_wvalid = 1'b0;
    axi_wdata = 'x;
    axi_wstrb = 'x;
    axi_bready = 1'b1;
    axi_arvalid = 1'b0;
    axi_araddr = 'x;
    axi_rready = 1'b1;

    // Apply both resets
    // Checking starts once the core reset has been seen for the minimum of
    // four core edges and stays on through the rest of the run.
    note("resets applied, data inputs unknown");
    repeat (4) @(negedge clk_core);
    checking = 1'b1;
    note("checking control outputs from here on");
    repeat (ResetCycles - 4) @(negedge clk_core);
    wait (clk_axi == 1'b1);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_axi_n = 1'b1;
    note("resets released");

    // Idle
    repeat (IdleCycles) @(negedge clk_core);
    note($sformatf("%0d idle cycles done", IdleCycles));

    // Plain register accesses
    expect_register(RegisterId, IdValue);
    expect_register(RegisterControl, 32'd0);
    axi_write(RegisterControl, 32'd0);
    expect_register(RegisterControl, 32'd0);

    // Clear the tables, then load the pattern "ab" at bits 0 and 1 of slice 0
    clear_tables();
    tables_cleared = 1'b1;
    stage(32'hFFFF_FFFE, 32'hFFFF_FFFF);
    command(0, 0, "a");
    stage(32'hFFFF_FFFD, 32'hFFFF_FFFF);
    command(0, 0, "b");
    stage(32'h0000_0001, 32'h0000_0000);
    command(1, 0, 0);
    stage(32'h0000_0002, 32'h0000_0000);
    command(2, 0, 0);
    note("pattern loaded");

    // Start scanning
    axi_write(RegisterControl, 32'd1);
    expect_register(RegisterControl, 32'd1);
    note("SCAN_ENABLE set");

    // Send three packets
    send_packet("xxabyy");
    expected.push_back(match_record(0, 3, 1));
    expected.push_back(end_record(0, 6, 1));
    note("packet 0 sent");

    // Hold the sink low for a while to fill the skid entry
    @(negedge clk_core);
    out_ready = 1'b0;
    send_packet({"...............a", "bcd."});
    expected.push_back(match_record(1, 16, 1));
    expected.push_back(end_record(1, 20, 1));
    note("packet 1 sent, sink held low");
    repeat (30) @(negedge clk_core);
    out_ready = 1'b1;

    send_packet("hello");
    expected.push_back(end_record(2, 5, 0));
    note("packet 2 sent");

    // Wait for the records
    waited = 0;
    while (records.size() < expected.size() && waited < WaitLimit) begin
      @(negedge clk_core);
      waited++;
    end
    if (records.size() != expected.size()) begin
      fail($sformatf("%0d records taken, %0d expected", records.size(), expected.size()));
    end else begin
      mismatches = 0;
      foreach (expected[i]) begin
        if (records[i] !== expected[i]) begin
          fail($sformatf("record %0d is %h, expected %h", i, records[i], expected[i]));
          mismatches++;
        end
      end
      if (mismatches == 0) note($sformatf("%0d records as expected", records.size()));
    end

    // Read the counters back and idle a little longer
    axi_read(16'h0018, value);
    if (value !== 32'd3) fail($sformatf("PACKETS is %h, expected 3", value));
    axi_read(16'h001C, value);
    if (value !== 32'd2) fail($sformatf("MATCHES is %h, expected 2", value));
    repeat (100) @(negedge clk_core);

    if (errors == 0) begin
      $display("XPROP PASS: no unknown control output in %0d core cycles after reset", cycle);
    end else begin
      $display("XPROP FAIL: %0d errors", errors);
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #200000;
    fail("watchdog expired");
    $finish;
  end

endmodule
