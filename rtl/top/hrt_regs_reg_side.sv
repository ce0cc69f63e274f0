// Register port on clk_reg: the host handshake and the request sent to the core side.
module hrt_regs_reg_side (
  input  logic        clk_reg,
  input  logic        reg_rst,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        request,             // level to clk_core
  output logic        request_write,       // held while request is high
  output logic [7:0]  request_addr,
  output logic [31:0] request_wdata,
  input  logic        core_ack,            // level from clk_core
  input  logic        core_busy,           // level from clk_core
  input  logic        core_blocked,        // level from clk_core
  input  logic [31:0] core_read_data       // held while core_ack is high
);

  logic        ack_seen;
  logic        busy_seen;
  logic        blocked_seen;
  logic        host_req_q;
  logic        request_q;
  logic        reg_ack_q;
  logic [31:0] reg_rdata_q;
  logic        request_write_q;
  logic [7:0]  request_addr_q;
  logic [31:0] request_wdata_q;
  logic        issue;
  logic        withdraw;
  logic        complete;
  logic        host_done;
  logic        repeat_q;            // an acknowledged access to perform again
  logic        repeat_request_q;    // the request out is that repeat
  logic [1:0]  watch_q;
  logic        core_free;
  logic        repeat_issue;
  logic        repeat_done;
  logic        undone;
  logic        read_wait_q;         // read data taken, reg_ack held for the watch
  logic [31:0] read_data_q;
  logic        read_capture;
  logic        read_release;

  // CORE STATE SYNCHRONIZERS
  // All reset to 1, so that after a reset of this side no request is issued until the
  // core side has been seen idle and out of its own reset.
  hrt_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk      (clk_reg),
    .rst      (reg_rst),
    .async_in (core_ack),
    .sync_out (ack_seen)
  );

  hrt_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_busy_sync (
    .clk      (clk_reg),
    .rst      (reg_rst),
    .async_in (core_busy),
    .sync_out (busy_seen)
  );

  hrt_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_blocked_sync (
    .clk      (clk_reg),
    .rst      (reg_rst),
    .async_in (core_blocked),
    .sync_out (blocked_seen)
  );

  // HOST REQUEST INPUT
  always_ff @(posedge clk_reg) begin
    if (reg_rst)
      host_req_q <= 1'b0;
    else
      host_req_q <= reg_req;
  end

  // HANDSHAKE
  // A request cut off by a core reset is withdrawn and issued again once the core
  // side has recovered, because the core drops everything it was doing.
  assign core_free = ~ack_seen & ~busy_seen & ~blocked_seen;
  assign issue = host_req_q & ~request_q & ~reg_ack_q & ~repeat_q & ~read_wait_q & core_free;
  assign withdraw = request_q & blocked_seen & (~reg_ack_q | repeat_request_q);
  assign complete = request_q & ~repeat_request_q & ~reg_ack_q & ~read_wait_q & ack_seen & ~blocked_seen;
  assign host_done = reg_ack_q & ~host_req_q;

  // REPEAT AFTER A CORE RESET
  // The acknowledge and the blocked level rise in that order on the core side, so an access
  // performed just before a core reset can complete here before the reset is seen, and the
  // reset then undoes it. The blocked level arrives within three cycles of the completion, and
  // such an access is performed again from the held request once the core side has recovered,
  // with no second reg_ack.
  // A core reset also changes the read data under an acknowledge that this side has not yet
  // seen fall, so a read is acknowledged only once its watch has passed. Data taken by a
  // watch that sees the reset are dropped, and the access performed again supplies them.
  assign undone = (watch_q != 2'd0) & blocked_seen;
  assign repeat_issue = repeat_q & ~request_q & core_free;
  assign repeat_done = request_q & repeat_request_q & ack_seen & ~blocked_seen;
  assign read_capture = (complete & ~request_write_q) | (repeat_done & read_wait_q);
  assign read_release = read_wait_q & (watch_q == 2'd1) & ~blocked_seen;

  always_ff @(posedge clk_reg) begin
    if (reg_rst) begin
      watch_q <= 2'd0;
      repeat_q <= 1'b0;
      repeat_request_q <= 1'b0;
      read_wait_q <= 1'b0;
    end else begin
      if (complete || repeat_done)
        watch_q <= 2'd3;
      else if (undone)
        watch_q <= 2'd0;
      else if (watch_q != 2'd0)
        watch_q <= watch_q - 2'd1;

      if (undone || (withdraw && repeat_request_q))
        repeat_q <= 1'b1;
      else if (repeat_issue)
        repeat_q <= 1'b0;

      if (repeat_issue)
        repeat_request_q <= 1'b1;
      else if (withdraw || repeat_done)
        repeat_request_q <= 1'b0;

      if (complete && !request_write_q)
        read_wait_q <= 1'b1;
      else if (read_release)
        read_wait_q <= 1'b0;
    end
  end

  always_ff @(posedge clk_reg) begin
    if (reg_rst) begin
      request_q <= 1'b0;
      reg_ack_q <= 1'b0;
      reg_rdata_q <= '0;
    end else begin
      if (issue || repeat_issue)
        request_q <= 1'b1;
      else if (withdraw || undone || repeat_done || (host_done && !repeat_request_q))
        request_q <= 1'b0;

      if ((complete && request_write_q) || read_release)
        reg_ack_q <= 1'b1;
      else if (host_done)
        reg_ack_q <= 1'b0;

      if (read_release)
        reg_rdata_q <= read_data_q;
      else if (host_done)
        reg_rdata_q <= '0;
    end
  end

  always_ff @(posedge clk_reg) begin
    if (read_capture)
      read_data_q <= core_read_data;
  end

  // HELD REQUEST
  // Loaded from the pins only when a request is issued, and kept through a reset of this
  // side, so that a core access already under way reads stable values.
  always_ff @(posedge clk_reg) begin
    if (issue) begin
      request_write_q <= reg_write;
      request_addr_q <= reg_addr;
      request_wdata_q <= reg_wdata;
    end
  end

  assign reg_ack = reg_ack_q;
  assign reg_rdata = reg_rdata_q;
  assign request = request_q;
  assign request_write = request_write_q;
  assign request_addr = request_addr_q;
  assign request_wdata = request_wdata_q;

endmodule
