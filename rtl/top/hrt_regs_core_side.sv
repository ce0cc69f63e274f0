// Core side of the register handshake: request capture, acknowledge and reset recovery.
module hrt_regs_core_side
  import hrt_pkg::CORE_RECOVERY_CYCLES;
(
  input  logic        clk_core,
  input  logic        core_rst,
  input  logic        request,             // level from clk_reg
  input  logic        request_write,       // held by clk_reg while request is high
  input  logic [7:0]  request_addr,
  input  logic [31:0] request_wdata,
  output logic        core_ack,            // level to clk_reg
  output logic        core_busy,           // level to clk_reg
  output logic        core_blocked,        // level to clk_reg
  output logic        access_valid,        // one cycle per access
  output logic        access_write,        // held until the next access
  output logic [7:0]  access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_done          // read data ready
);

  localparam int COUNT_BITS = $clog2(CORE_RECOVERY_CYCLES + 1);

  logic                  request_seen;
  logic [COUNT_BITS-1:0] recovery_count_q;
  logic                  blocked_q;
  logic                  ack_q;
  logic                  busy_q;
  logic                  capture;
  logic                  access_valid_q;
  logic                  pending_q;
  logic                  access_write_q;
  logic [7:0]            access_addr_q;
  logic [31:0]           access_wdata_q;

  // REQUEST SYNCHRONIZER
  hrt_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk      (clk_core),
    .rst      (core_rst),
    .async_in (request),
    .sync_out (request_seen)
  );

  // RESET RECOVERY
  // After a reset the side stays blocked for the recovery time and until the request
  // has been seen low, so that a request still standing from before the reset is first
  // withdrawn by the clk_reg side and never served twice.
  always_ff @(posedge clk_core) begin
    if (core_rst)
      recovery_count_q <= COUNT_BITS'(CORE_RECOVERY_CYCLES);
    else if (recovery_count_q != '0)
      recovery_count_q <= recovery_count_q - 1'b1;
  end

  always_ff @(posedge clk_core) begin
    if (core_rst)
      blocked_q <= 1'b1;
    else if (recovery_count_q == '0 && !request_seen)
      blocked_q <= 1'b0;
  end

  // CAPTURE AND ACKNOWLEDGE
  assign capture = request_seen & ~blocked_q & ~pending_q & ~ack_q;

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      access_valid_q <= 1'b0;
      pending_q <= 1'b0;
    end else begin
      access_valid_q <= capture;
      if (capture)
        pending_q <= 1'b1;
      else if (access_done)
        pending_q <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (capture) begin
      access_write_q <= request_write;
      access_addr_q <= request_addr;
      access_wdata_q <= request_wdata;
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_rst)
      ack_q <= 1'b0;
    else if (access_done)
      ack_q <= 1'b1;
    else if (!request_seen)
      ack_q <= 1'b0;
  end

  // BUSY LEVEL
  // Busy covers the cycles between capture and acknowledge, where ack is still low. It
  // keeps the clk_reg side from issuing after its own reset while a request captured
  // just before that reset is still being served.
  always_ff @(posedge clk_core) begin
    if (core_rst)
      busy_q <= 1'b0;
    else if (capture)
      busy_q <= 1'b1;
    else if (!pending_q && !ack_q && !request_seen)
      busy_q <= 1'b0;
  end

  assign core_ack = ack_q;
  assign core_busy = busy_q;
  assign core_blocked = blocked_q;
  assign access_valid = access_valid_q;
  assign access_write = access_write_q;
  assign access_addr = access_addr_q;
  assign access_wdata = access_wdata_q;

endmodule
