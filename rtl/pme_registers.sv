// Core-domain registers and slice configuration

module pme_registers #(
  parameter int PATTERN_BITS = 192
) (
  input  logic         clk_core,
  input  logic         reset_n,
  input  logic         axi_reset_n,
  input  logic         test_enable,

  input  logic         request,
  input  logic         request_write,
  input  logic [13:0]  request_address,
  input  logic [31:0]  request_wdata,
  input  logic [3:0]   request_strobe,
  output logic         done,
  output logic         done_error,
  output logic [31:0]  done_rdata,
  output logic         core_busy,
  output logic         clear_busy,
  output logic         scan_enable,

  input  logic         packet_taken,
  input  logic         match_taken,
  input  logic         error_keep,
  input  logic         error_sop,
  input  logic         error_empty,
  input  logic [7:0]   reject_pulse,

  output logic [7:0]   cfg_valid,
  output logic [2:0]   cfg_op,
  output logic [7:0]   cfg_index,
  output logic [2:0]   cfg_lane,
  output logic [2:0]   cfg_word,
  output logic [255:0] cfg_wdata,
  input  logic [7:0]   cfg_done,
  input  logic [255:0] cfg_rdata
);

  localparam logic [31:0] IdValue = 32'h504D_0100;
  localparam logic [8:0]  PatternBits = 9'(PATTERN_BITS);
  localparam logic [31:0] ParamsValue = {16'd0, 4'd8, 3'd0, PatternBits};
  localparam logic [31:0] CounterLimit = 32'hFFFF_FFFF;

  // Word addresses
  localparam logic [13:0] AddressId = 14'd0;
  localparam logic [13:0] AddressParams = 14'd1;
  localparam logic [13:0] AddressControl = 14'd2;
  localparam logic [13:0] AddressCommand = 14'd4;
  localparam logic [13:0] AddressSelect = 14'd5;
  localparam logic [13:0] AddressPackets = 14'd6;
  localparam logic [13:0] AddressMatches = 14'd7;
  localparam logic [13:0] AddressErrorKeep = 14'd8;
  localparam logic [13:0] AddressErrorSop = 14'd9;
  localparam logic [13:0] AddressErrorEmpty = 14'd10;
  localparam logic [13:0] AddressRejects = 14'd11;
  localparam logic [10:0] BlockStaging = 11'd2;
  localparam logic [10:0] BlockRead = 11'd4;

  // Slice configuration operations
  localparam logic [2:0] ConfigWriteEntry = 3'd0;
  localparam logic [2:0] ConfigReadEntry = 3'd1;
  localparam logic [2:0] ConfigWriteBoundary = 3'd2;
  localparam logic [2:0] ConfigWriteReport = 3'd3;
  localparam logic [2:0] ConfigReadBoundary = 3'd4;
  localparam logic [2:0] ConfigReadReport = 3'd5;

  typedef enum logic [1:0] {
    AccessIdle,
    AccessSlice,
    AccessClear
  } access_t;

  access_t      access_state;
  logic         take;
  logic         take_write;
  logic         take_read;
  logic         full_strobe;
  logic         hit_staging;
  logic         hit_read;
  logic [2:0]   word_select;

  // Register contents
  logic [255:0] staging;
  logic [1:0]   select_target;
  logic [2:0]   select_lane;
  logic [2:0]   select_slice;
  logic [7:0]   select_value;
  logic [31:0]  select_word;
  logic [31:0]  packet_total;
  logic [31:0]  match_total;
  logic [31:0]  keep_errors;
  logic [31:0]  sop_errors;
  logic [31:0]  empty_errors;
  logic [31:0]  reject_total;
  logic [7:0]   reject_capture;
  logic [3:0]   reject_sum;
  logic [3:0]   reject_count;

  // Command fields
  logic [1:0]   command_op;
  logic [2:0]   command_slice;
  logic [7:0]   command_value;
  logic         command_start;
  logic         command_clear;

  // Slice requests
  logic         clear_active;
  logic [7:0]   clear_index;
  logic [7:0]   pending;
  logic [7:0]   pending_after;
  logic [7:0]   done_capture;
  logic         read_active;
  logic         config_send;
  logic [7:0]   config_mask;
  logic [2:0]   config_op;
  logic [7:0]   config_index;
  logic         read_send;
  logic [2:0]   read_op;
  logic [7:0]   slice_mask;
  logic [7:0]   select_mask;
  logic [7:0]   read_mask;

  // Response
  logic         finish;
  logic         finish_error;
  logic [31:0]  finish_data;
  logic [31:0]  register_word;
  logic         register_hit;
  logic [31:0]  capture_word;

  // Gated storage
  logic         staging_enable;
  logic         staging_clock;
  logic         wdata_enable;
  logic         wdata_clock;
  logic         rdata_clock;
  logic [255:0] rdata_capture;

  assign core_busy = (access_state != AccessIdle);
  assign clear_busy = clear_active;
  assign take = request & ~done & ~core_busy;
  assign take_write = take & request_write;
  assign take_read = take & ~request_write;
  assign full_strobe = (request_strobe == 4'hF);
  assign hit_staging = (request_address[13:3] == BlockStaging);
  assign hit_read = (request_address[13:3] == BlockRead);
  assign word_select = request_address[2:0];

  assign command_op = request_wdata[1:0];
  assign command_slice = request_wdata[10:8];
  assign command_value = request_wdata[23:16];
  assign command_start = take_write & (request_address == AddressCommand) & full_strobe & ~clear_active;
  assign command_clear = command_start & (command_op == 2'd3);

  assign select_word = {8'd0, select_value, 5'd0, select_slice, 1'b0, select_lane, 2'd0, select_target};

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      slice_mask[s] = (command_slice == 3'(s));
      select_mask[s] = (select_slice == 3'(s));
    end
  end

  // Read the plain registers
  always_comb begin
    register_hit = 1'b1;
    register_word = 32'd0;
    if (hit_staging) begin
      register_word = staging[32 * word_select +: 32];
    end else begin
      case (request_address)
        AddressId: register_word = IdValue;
        AddressParams: register_word = ParamsValue;
        AddressControl: register_word = {31'd0, scan_enable};
        AddressCommand: register_word = 32'd0;
        AddressSelect: register_word = select_word;
        AddressPackets: register_word = packet_total;
        AddressMatches: register_word = match_total;
        AddressErrorKeep: register_word = keep_errors;
        AddressErrorSop: register_word = sop_errors;
        AddressErrorEmpty: register_word = empty_errors;
        AddressRejects: register_word = reject_total;
        default: register_hit = 1'b0;
      endcase
    end
  end

  // Pick the read operation of READn
  always_comb begin
    case (select_target)
      2'd0: read_op = ConfigReadEntry;
      2'd1: read_op = ConfigReadBoundary;
      default: read_op = ConfigReadReport;
    endcase
  end

  // Decide the slice request of this edge
  assign pending_after = pending & ~done_capture;
  assign read_send = (take_read & hit_read & (select_target != 2'd3) & ~clear_active) | ((access_state == AccessClear) & ~clear_active);

  always_comb begin
    config_send = 1'b0;
    config_mask = 8'd0;
    config_op = ConfigWriteEntry;
    config_index = clear_index + 8'd1;
    if (command_start) begin
      config_send = 1'b1;
      config_index = command_value;
      case (command_op)
        2'd0: begin
          config_mask = slice_mask;
          config_op = ConfigWriteEntry;
        end
        2'd1: begin
          config_mask = slice_mask;
          config_op = ConfigWriteBoundary;
        end
        2'd2: begin
          config_mask = slice_mask;
          config_op = ConfigWriteReport;
        end
        default: begin
          config_mask = 8'hFF;
          config_op = ConfigWriteEntry;
          config_index = 8'd0;
        end
      endcase
    end else if (read_send) begin
      config_send = 1'b1;
      config_mask = select_mask;
      config_op = read_op;
      config_index = select_value;
    end else if (clear_active & (pending_after == 8'd0) & (clear_index != 8'hFF)) begin
      config_send = 1'b1;
      config_mask = 8'hFF;
      config_op = ConfigWriteEntry;
    end
  end

  // Form the response
  always_comb begin
    finish = 1'b0;
    finish_error = 1'b0;
    finish_data = 32'd0;
    if (take_write) begin
      if (hit_staging | (request_address == AddressControl) | (request_address == AddressSelect)) begin
        finish = 1'b1;
      end else if (request_address == AddressCommand) begin
        finish = ~command_start | command_clear;
        finish_error = ~command_start;
      end else begin
        finish = 1'b1;
        finish_error = 1'b1;
      end
    end else if (take_read) begin
      if (hit_read) begin
        finish = (select_target == 2'd3);
        finish_error = 1'b1;
      end else begin
        finish = 1'b1;
        finish_error = ~register_hit;
        finish_data = register_word;
      end
    end else if ((access_state == AccessSlice) & (pending_after == 8'd0)) begin
      finish = 1'b1;
      finish_data = read_active ? capture_word : 32'd0;
    end
  end

  always_comb begin
    capture_word = 32'd0;
    for (int s = 0; s < 8; s++) begin
      if (read_mask[s]) begin
        capture_word = capture_word | rdata_capture[32 * s +: 32];
      end
    end
  end

  // Hand the response to the register port
  // done is kept through a core reset, so an access carried out just before
  // the reset still answers OKAY. Only the falling request or an AXI reset
  // clears it.
  always_ff @(posedge clk_core) begin
    if (!axi_reset_n | !request) begin
      done <= 1'b0;
    end else if (reset_n & finish) begin
      done <= 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (finish) begin
      done_error <= finish_error;
      done_rdata <= finish_data;
    end
  end

  // Carry out accesses and slice requests
  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      access_state <= AccessIdle;
      scan_enable <= 1'b0;
      select_target <= 2'd0;
      select_lane <= 3'd0;
      select_slice <= 3'd0;
      select_value <= 8'd0;
      clear_active <= 1'b0;
      clear_index <= 8'd0;
      pending <= 8'd0;
      done_capture <= 8'd0;
      read_active <= 1'b0;
      read_mask <= 8'd0;
      cfg_valid <= 8'd0;
    end else begin
      done_capture <= cfg_done;

      if (take_write & (request_address == AddressControl) & request_strobe[0]) begin
        scan_enable <= request_wdata[0];
      end

      if (take_write & (request_address == AddressSelect)) begin
        if (request_strobe[0]) begin
          select_target <= request_wdata[1:0];
          select_lane <= request_wdata[6:4];
        end
        if (request_strobe[1]) begin
          select_slice <= request_wdata[10:8];
        end
        if (request_strobe[2]) begin
          select_value <= request_wdata[23:16];
        end
      end

      // Step the table clear
      // Each step waits for cfg_done from all eight slices, because a slice
      // takes one request at a time.
      if (command_clear) begin
        clear_active <= 1'b1;
        clear_index <= 8'd0;
      end else if (clear_active & (pending_after == 8'd0)) begin
        if (clear_index == 8'hFF) begin
          clear_active <= 1'b0;
        end else begin
          clear_index <= clear_index + 8'd1;
        end
      end

      // Track the access
      case (access_state)
        AccessIdle: begin
          if (command_start & ~command_clear) begin
            access_state <= AccessSlice;
          end else if (take_read & hit_read & (select_target != 2'd3)) begin
            access_state <= clear_active ? AccessClear : AccessSlice;
          end
        end
        AccessClear: begin
          if (!clear_active) begin
            access_state <= AccessSlice;
          end
        end
        AccessSlice: begin
          if (pending_after == 8'd0) begin
            access_state <= AccessIdle;
          end
        end
        default: begin
          access_state <= AccessIdle;
        end
      endcase

      if (read_send) begin
        read_active <= 1'b1;
        read_mask <= select_mask;
      end else if ((access_state == AccessSlice) & (pending_after == 8'd0)) begin
        read_active <= 1'b0;
      end

      if (config_send) begin
        cfg_valid <= config_mask;
        pending <= config_mask;
      end else begin
        cfg_valid <= 8'd0;
        pending <= pending_after;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (config_send) begin
      cfg_op <= config_op;
      cfg_index <= config_index;
      cfg_lane <= select_lane;
      cfg_word <= word_select;
    end
  end

  // Count events
  always_comb begin
    reject_sum = 4'd0;
    for (int s = 0; s < 8; s++) begin
      reject_sum = reject_sum + {3'd0, reject_capture[s]};
    end
  end

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      packet_total <= 32'd0;
      match_total <= 32'd0;
      keep_errors <= 32'd0;
      sop_errors <= 32'd0;
      empty_errors <= 32'd0;
      reject_total <= 32'd0;
      reject_capture <= 8'd0;
      reject_count <= 4'd0;
    end else begin
      packet_total <= packet_total + {31'd0, packet_taken};
      match_total <= match_total + {31'd0, match_taken};
      if (error_keep & (keep_errors != CounterLimit)) begin
        keep_errors <= keep_errors + 32'd1;
      end
      if (error_sop & (sop_errors != CounterLimit)) begin
        sop_errors <= sop_errors + 32'd1;
      end
      if (error_empty & (empty_errors != CounterLimit)) begin
        empty_errors <= empty_errors + 32'd1;
      end
      reject_capture <= reject_pulse;
      reject_count <= reject_sum;
      reject_total <= reject_total + {28'd0, reject_count};
    end
  end

  // Staging register
  assign staging_enable = ~reset_n | (take_write & hit_staging);

  pme_clock_gate u_staging_gate (
    .clk         (clk_core),
    .enable      (staging_enable),
    .test_enable (test_enable),
    .gated_clk   (staging_clock)
  );

  always_ff @(posedge staging_clock) begin
    if (!reset_n) begin
      staging <= 256'd0;
    end else begin
      for (int w = 0; w < 8; w++) begin
        for (int b = 0; b < 4; b++) begin
          if ((word_select == 3'(w)) & request_strobe[b]) begin
            staging[32 * w + 8 * b +: 8] <= request_wdata[8 * b +: 8];
          end
        end
      end
    end
  end

  // Write data of table and mask writes
  assign wdata_enable = command_start;

  pme_clock_gate u_wdata_gate (
    .clk         (clk_core),
    .enable      (wdata_enable),
    .test_enable (test_enable),
    .gated_clk   (wdata_clock)
  );

  always_ff @(posedge wdata_clock) begin
    if (command_clear) begin
      cfg_wdata <= {256{1'b1}};
    end else begin
      cfg_wdata <= staging;
    end
  end

  // Read data of the slices
  pme_clock_gate u_rdata_gate (
    .clk         (clk_core),
    .enable      (read_active),
    .test_enable (test_enable),
    .gated_clk   (rdata_clock)
  );

  always_ff @(posedge rdata_clock) begin
    rdata_capture <= cfg_rdata;
  end

endmodule
