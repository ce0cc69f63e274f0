`timescale 1ns/1ps

module hrt_gate_sync_skew #(
  parameter int SKEW_EDGES = 2      // 2: gates' synchronizer late, -2: early
) (
  input logic       clk,
  input logic       pin_n,          // pwr_sw_rst_n
  input logic       drained,        // pwr_drained
  input logic       gate_sync,      // second stage of u_sw_gate_rst_sync
  input logic [4:0] enables,        // gate enable registers: segment, banks 7 to 4
  input logic [4:0] gated_clocks
);

  localparam int SETTLE_EDGES = 4;  // both synchronizers and the delay hold the pin
  localparam int STOP_EDGES = 3;    // last switched edge at A + 3 at the latest
  localparam string DIRECTION = SKEW_EDGES < 0 ? "early" : "late";

  longint     edges = 0;
  longint     edge_a = -1;          // first edge that samples the pin low
  logic       pin_sampled = 1'b1;
  longint     stopped_cycles = 0;
  longint     last_gated = -1;      // last edge through any switched gate
  logic       late_1 = 1'b0;
  logic       late_2 = 1'b0;
  logic       forced;               // u_sw_gate_rst_sync.rst_out, high in reset
  logic [4:0] enables_before = '0;
  logic       drained_before = 1'b0;
  logic       pin_before = 1'b0;
  logic [4:0] edge_gates = '0;

  // SKEW
  // The gates' synchronizer shows the pin two edges after or before the power control's
  // own, a skew that nothing but the 0.9 ns bound on each pin path limits. The power
  // control's second stage shows a pin change made after edge A - 1 from edge A + 1, so
  // its readers take it at A + 2. Late, the gates' output is forced to its own second
  // stage delayed by two more edges, which its readers take at A + 4. Early, it is
  // forced to the inverse of the pin with no stage at all, as in scan mode, so the gate
  // enable registers take the change at edge A.
  if (SKEW_EDGES != 2 && SKEW_EDGES != -2)
    $error("SKEW_EDGES must be 2 or -2");

  always @(posedge clk) begin
    edges++;
    if (!pin_n && pin_sampled)
      edge_a = edges;
    pin_sampled = pin_n;
    late_1 <= gate_sync;
    late_2 <= late_1;
  end

  assign forced = SKEW_EDGES < 0 ? !pin_n : late_2;

  // Each change is forced as a constant. Verilator 5.046 applied a force whose value
  // is a variable one edge late, which made the skew three edges. The bench holds the
  // pin low from time 0.
  initial
    if (SKEW_EDGES < 0)
      force hrt_tb.dut.u_sw_gate_rst_sync.rst_out = 1'b1;
    else
      force hrt_tb.dut.u_sw_gate_rst_sync.rst_out = 1'b0;

  always @(forced)
    if (forced)
      force hrt_tb.dut.u_sw_gate_rst_sync.rst_out = 1'b1;
    else
      force hrt_tb.dut.u_sw_gate_rst_sync.rst_out = 1'b0;

  // SWITCHED CLOCK
  for (genvar gate = 0; gate < 5; gate++) begin : g_edge
    always @(posedge gated_clocks[gate])
      edge_gates[gate] = 1'b1;
  end

  // No gate enable may be high from cycle A + 3 while the pin is low, nor in a cycle
  // where pwr_drained is high and stays high in the next. The register of pwr_drained
  // falls a cycle after the clock starts for the hold or for UPPER_EN, so that one
  // cycle is allowed. Each cycle is judged in the middle of the next, with the edge
  // that ends it, and errors count with the bench's own.
  always @(negedge clk) begin
    string cycle_text;
    string edge_text;
    longint offset;
    if (edges > SETTLE_EDGES &&
        ((!pin_before && edges - 1 >= edge_a + STOP_EDGES) || (drained_before && drained))) begin
      stopped_cycles++;
      cycle_text = $sformatf("cycle %0d", edges - 1);
      edge_text = $sformatf("edge %0d", edges);
      if (!pin_before && edge_a >= 0) begin
        cycle_text = $sformatf("%s (A + %0d)", cycle_text, edges - 1 - edge_a);
        edge_text = $sformatf("%s (A + %0d)", edge_text, edges - edge_a);
      end
      if (enables_before != '0)
        hrt_tb.error($sformatf("switched gate enables %b (segment, banks 7 to 4) high in %s with pwr_sw_rst_n %0d and pwr_drained %0d then %0d",
                               enables_before, cycle_text, pin_before, drained_before, drained));
      if (edge_gates != '0)
        hrt_tb.error($sformatf("switched clock %s from gates %b", edge_text, edge_gates));
    end
    if (pin_n && !pin_before && edges > SETTLE_EDGES) begin
      $display("gate synchronizer two edges %s: pwr_sw_rst_n released after %0d stopped cycles",
               DIRECTION, stopped_cycles);
      stopped_cycles = 0;
    end

    // clock stop against A
    if (edge_gates != '0)
      last_gated = edges;
    if (edge_a > SETTLE_EDGES && edges == edge_a + STOP_EDGES + 2) begin
      offset = last_gated - edge_a;
      $display("gate synchronizer two edges %s: pwr_sw_rst_n low from edge %0d (A), last switched clock edge A %s %0d",
               DIRECTION, edge_a, offset < 0 ? "-" : "+", offset < 0 ? -offset : offset);
    end
    edge_gates = '0;
    enables_before = enables;
    drained_before = drained;
    pin_before = pin_n;
  end

endmodule

`ifndef GATE_SYNC_SKEW_EDGES
`define GATE_SYNC_SKEW_EDGES 2
`endif

bind hrt_top hrt_gate_sync_skew #(.SKEW_EDGES(`GATE_SYNC_SKEW_EDGES)) u_gate_sync_skew (
  .clk          (clk_core),
  .pin_n        (pwr_sw_rst_n),
  .drained      (pwr_drained),
  .gate_sync    (u_sw_gate_rst_sync.sync_stage2_q),
  .enables      ({u_seg_hi.g_switched.u_sw_gate_seg.enable_q,
                  u_seg_hi.g_switched.u_sw_gate_7.enable_q,
                  u_seg_hi.g_switched.u_sw_gate_6.enable_q,
                  u_seg_hi.g_switched.u_sw_gate_5.enable_q,
                  u_seg_hi.g_switched.u_sw_gate_4.enable_q}),
  .gated_clocks ({u_seg_hi.g_switched.u_sw_gate_seg.gated_clk,
                  u_seg_hi.g_switched.u_sw_gate_7.gated_clk,
                  u_seg_hi.g_switched.u_sw_gate_6.gated_clk,
                  u_seg_hi.g_switched.u_sw_gate_5.gated_clk,
                  u_seg_hi.g_switched.u_sw_gate_4.gated_clk})
);
