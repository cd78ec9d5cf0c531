// AXI4-Lite register port

module pme_axi_slave (
  input  logic        clk_axi,
  input  logic        port_reset_n,
  input  logic        reset_n,
  input  logic        core_reset_n,

  // Bits 1:0 of both addresses are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] axi_awaddr,
  input  logic [15:0] axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  output logic        request,
  output logic        request_write,
  output logic [13:0] request_address,
  output logic [31:0] request_wdata,
  output logic [3:0]  request_strobe,
  input  logic        done,
  input  logic        done_error,
  input  logic [31:0] done_rdata,
  input  logic        core_busy,
  input  logic        clear_busy,
  input  logic        scan_enable
);

  localparam logic [13:0] StatusAddress = 14'h0003;
  localparam logic [1:0]  RespOkay = 2'b00;
  localparam logic [1:0]  RespSlaveError = 2'b10;

  typedef enum logic [2:0] {
    Idle,
    AcceptWrite,
    AcceptRead,
    WaitCore,
    WriteResponse,
    ReadResponse
  } state_t;

  state_t      state;
  logic        axi_reset;
  logic        core_free;
  logic        write_handshake;
  logic        read_handshake;
  logic        status_write;
  logic        status_read;
  logic        status_clear;
  logic        core_reset_seen;
  logic [31:0] status_word;

  // Reset at the first edge that samples the port low, then hold one more edge
  assign axi_reset = ~port_reset_n | ~reset_n;

  assign core_free = core_reset_n & ~done & ~core_busy;
  assign write_handshake = (state == AcceptWrite) & axi_awvalid & axi_wvalid;
  assign read_handshake = (state == AcceptRead) & axi_arvalid;
  assign status_write = (axi_awaddr[15:2] == StatusAddress);
  assign status_read = (axi_araddr[15:2] == StatusAddress);
  assign status_clear = write_handshake & core_reset_n & status_write & (axi_wstrb == 4'hF) & axi_wdata[0];
  assign status_word = {29'd0, clear_busy, scan_enable & core_reset_n, core_reset_seen};

  // Sequence one access at a time
  always_ff @(posedge clk_axi) begin
    if (axi_reset) begin
      state <= Idle;
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      axi_arready <= 1'b0;
      axi_bvalid <= 1'b0;
      axi_bresp <= RespOkay;
      axi_rvalid <= 1'b0;
      axi_rresp <= RespOkay;
      axi_rdata <= 32'd0;
      request <= 1'b0;
      request_write <= 1'b0;
    end else begin
      case (state)
        Idle: begin
          if (core_free & axi_awvalid & axi_wvalid) begin
            axi_awready <= 1'b1;
            axi_wready <= 1'b1;
            state <= AcceptWrite;
          end else if (core_free & axi_arvalid) begin
            axi_arready <= 1'b1;
            state <= AcceptRead;
          end
        end

        AcceptWrite: begin
          axi_awready <= 1'b0;
          axi_wready <= 1'b0;
          if (!write_handshake) begin
            state <= Idle;
          end else if (!core_reset_n | status_write) begin
            axi_bvalid <= 1'b1;
            if (core_reset_n & (axi_wstrb == 4'hF)) begin
              axi_bresp <= RespOkay;
            end else begin
              axi_bresp <= RespSlaveError;
            end
            state <= WriteResponse;
          end else begin
            request <= 1'b1;
            request_write <= 1'b1;
            state <= WaitCore;
          end
        end

        AcceptRead: begin
          axi_arready <= 1'b0;
          if (!read_handshake) begin
            state <= Idle;
          end else if (!core_reset_n) begin
            axi_rvalid <= 1'b1;
            axi_rdata <= 32'd0;
            axi_rresp <= RespSlaveError;
            state <= ReadResponse;
          end else if (status_read) begin
            axi_rvalid <= 1'b1;
            axi_rdata <= status_word;
            axi_rresp <= RespOkay;
            state <= ReadResponse;
          end else begin
            request <= 1'b1;
            request_write <= 1'b0;
            state <= WaitCore;
          end
        end

        WaitCore: begin
          if (done | !core_reset_n) begin
            request <= 1'b0;
            if (request_write) begin
              axi_bvalid <= 1'b1;
              axi_bresp <= (done & ~done_error) ? RespOkay : RespSlaveError;
              state <= WriteResponse;
            end else begin
              axi_rvalid <= 1'b1;
              axi_rdata <= done ? done_rdata : 32'd0;
              axi_rresp <= (done & ~done_error) ? RespOkay : RespSlaveError;
              state <= ReadResponse;
            end
          end
        end

        WriteResponse: begin
          if (axi_bready) begin
            axi_bvalid <= 1'b0;
            state <= Idle;
          end
        end

        ReadResponse: begin
          if (axi_rready) begin
            axi_rvalid <= 1'b0;
            state <= Idle;
          end
        end

        default: begin
          state <= Idle;
        end
      endcase
    end
  end

  // Capture the access
  always_ff @(posedge clk_axi) begin
    if (write_handshake) begin
      request_address <= axi_awaddr[15:2];
      request_wdata <= axi_wdata;
      request_strobe <= axi_wstrb;
    end else if (read_handshake) begin
      request_address <= axi_araddr[15:2];
      request_wdata <= 32'd0;
      request_strobe <= 4'd0;
    end
  end

  // Record core resets until software clears the bit
  always_ff @(posedge clk_axi) begin
    if (axi_reset | !core_reset_n) begin
      core_reset_seen <= 1'b1;
    end else if (status_clear) begin
      core_reset_seen <= 1'b0;
    end
  end

endmodule
