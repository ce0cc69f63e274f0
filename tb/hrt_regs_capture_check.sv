`timescale 1ns/1ps

module hrt_regs_capture_check (
  input logic        clk_core,
  input logic        rst_core_n,
  input logic        clk_reg,
  input logic        reg_req,
  input logic        reg_ack,
  input logic [31:0] reg_rdata,
  input logic        core_ack,          // u_regs.core_ack, level into the clk_reg side
  input logic [31:0] core_read_data,    // u_regs.read_data
  input logic        request_write,     // held by the clk_reg side for its access
  input logic        capture            // the clk_reg side takes core_read_data at this edge
);

  typedef struct {
    bit          valid;
    realtime     time_taken;
    logic [31:0] value;
    realtime     ack_time;
    longint      ack_edge;
    bit          changed;
    realtime     change_time;
    longint      change_edge;
    logic [31:0] change_from;
    logic [31:0] change_to;
  } capture_t;

  longint      edges = 0;
  longint      edge_a = -1;
  realtime     a_time = 0.0;
  logic        pin_sampled = 1'b1;

  realtime     ack_time = -1.0;
  longint      ack_edge = -1;
  realtime     change_time = -1.0;
  longint      change_edge = -1;
  logic [31:0] change_from = '0;
  logic [31:0] change_to = '0;
  logic [31:0] data_before = '0;

  bit          open = 0;
  capture_t    taken;
  capture_t    last;
  longint      reg_edges = 0;
  realtime     reg_edge_time = 0.0;     // the clk_reg edge before this one
  longint      request_edge = -1;
  logic        req_before = 1'b0;
  logic        ack_before = 1'b0;

  longint      captures = 0;
  longint      captures_changed = 0;
  longint      reads = 0;
  longint      failures = 0;
  longint      longest_read = 0;
  string       first_failure = "";

  // CLK_CORE SIDE
  always @(posedge clk_core) begin
    edges++;
    if (!rst_core_n && pin_sampled) begin
      edge_a = edges;
      a_time = $realtime;
    end
    pin_sampled = rst_core_n;
  end

  always @(posedge core_ack) begin
    ack_time = $realtime;
    ack_edge = edges;
  end

  always @(core_read_data) begin
    change_time = $realtime;
    change_edge = edges;
    change_from = data_before;
    change_to = core_read_data;
    data_before = core_read_data;
  end

  // REPORTING
  function automatic string edge_text(longint number);
    longint offset;
    if (edge_a < 0)
      return $sformatf("edge %0d", number);
    offset = number - edge_a;
    return $sformatf("edge %0d (A %s %0d)", number, offset < 0 ? "-" : "+", offset < 0 ? -offset : offset);
  endfunction

  function automatic string time_text(realtime when);
    if (edge_a < 0)
      return $sformatf("%0.3f ns", when);
    return $sformatf("%0.3f ns (A %s %0.3f ns)", when, when < a_time ? "-" : "+",
                     when < a_time ? a_time - when : when - a_time);
  endfunction

  function automatic string gap_text(realtime change, realtime taken);
    if (change < taken)
      return $sformatf("%0.3f ns before the capture", taken - change);
    return $sformatf("%0.3f ns after the capture", change - taken);
  endfunction

  function automatic void fail(string message);
    failures++;
    if (failures == 1) begin
      first_failure = message;
      $display("read capture check: first failure after %0d captures and %0d reads", captures, reads);
    end
    hrt_tb.error($sformatf("read capture: %s", message));
  endfunction

  // CLK_REG SIDE
  // Each capture is judged one clk_reg edge after it, and a change of core_read_data up
  // to that edge counts, because in silicon the acknowledge can pass its synchronizer a
  // cycle later and the capture then meets the change. A read under a rising reg_ack is
  // judged on the latest capture before it, so a capture that is dropped for a later one
  // is never judged on its own.
  always @(posedge clk_reg) begin
    reg_edges++;

    // close the capture of the last edge
    if (open) begin
      open = 0;
      captures++;
      taken.changed = change_time >= taken.ack_time;
      taken.change_time = change_time;
      taken.change_edge = change_edge;
      taken.change_from = change_from;
      taken.change_to = change_to;
      if (taken.changed)
        captures_changed++;
      last = taken;
    end

    // read presented under a new reg_ack
    if (reg_ack && !ack_before && !request_write) begin
      reads++;
      if (request_edge >= 0 && reg_edges - 1 - request_edge > longest_read)
        longest_read = reg_edges - 1 - request_edge;
      if (!last.valid)
        fail($sformatf("reg_ack rose at %s for a read of 0x%08h with no capture before it",
                       time_text(reg_edge_time), reg_rdata));
      else if (reg_rdata != last.value)
        fail($sformatf("reg_ack rose at %s for a read of 0x%08h, but the last capture, at %s, took 0x%08h",
                       time_text(reg_edge_time), reg_rdata, time_text(last.time_taken), last.value));
      else if (last.changed)
        fail($sformatf("reg_ack rose at %s for a read of 0x%08h, taken by the clk_reg side at %s from core_read_data that changed from 0x%08h to 0x%08h at %s, %s, after core_ack rose at %s",
                       time_text(reg_edge_time), reg_rdata, time_text(last.time_taken),
                       last.change_from, last.change_to, edge_text(last.change_edge),
                       gap_text(last.change_time, last.time_taken), edge_text(last.ack_edge)));
    end

    // capture of a read at this edge
    if (capture && !request_write) begin
      open = 1;
      taken.valid = 1;
      taken.time_taken = $realtime;
      taken.value = core_read_data;
      taken.ack_time = ack_time;
      taken.ack_edge = ack_edge;
    end

    if (reg_req && !req_before)
      request_edge = reg_edges;
    req_before = reg_req;
    ack_before = reg_ack;
    reg_edge_time = $realtime;
  end

  final
    if (failures != 0)
      $display("read capture check: %0d captures of reads, %0d of them after a change since core_ack rose, %0d reads under reg_ack, %0d failed, longest read %0d clk_reg cycles. First: %s",
               captures, captures_changed, reads, failures, longest_read, first_failure);

endmodule

// Completions of an access, first or repeated, count as captures. The present RTL keeps
// the data of the first, and its repeat completes after reg_ack has risen, so no read is
// judged on it.
`ifndef HRT_REGS_CAPTURE
`define HRT_REGS_CAPTURE (u_regs.u_reg_side.complete | u_regs.u_reg_side.repeat_done)
`endif

bind hrt_top hrt_regs_capture_check u_regs_capture_check (
  .clk_core       (clk_core),
  .rst_core_n     (rst_core_n),
  .clk_reg        (clk_reg),
  .reg_req        (reg_req),
  .reg_ack        (reg_ack),
  .reg_rdata      (reg_rdata),
  .core_ack       (u_regs.core_ack),
  .core_read_data (u_regs.read_data),
  .request_write  (u_regs.request_write),
  .capture        (`HRT_REGS_CAPTURE)
);
