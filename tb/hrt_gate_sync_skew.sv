`timescale 1ns/1ps

module hrt_gate_sync_skew (
  input logic       clk,
  input logic       pin_n,          // pwr_sw_rst_n
  input logic       drained,        // pwr_drained
  input logic       gate_sync,      // second stage of u_sw_gate_rst_sync
  input logic [4:0] enables,        // gate enable registers: segment, banks 7 to 4
  input logic [4:0] gated_clocks
);

  localparam int SETTLE_EDGES = 4;  // both synchronizers and the delay hold the pin

  longint     edges = 0;
  longint     edge_a = -1;          // first edge that samples the pin low
  logic       pin_sampled = 1'b1;
  longint     stopped_cycles = 0;
  logic       late_1 = 1'b0;
  logic       late_2 = 1'b0;
  logic [4:0] enables_before = '0;
  logic       drained_before = 1'b0;
  logic       pin_before = 1'b0;
  logic [4:0] edge_gates = '0;

  // SKEW
  // The gates' synchronizer shows the pin two edges after the power control's own, a
  // skew that nothing but the 0.9 ns bound on each pin path limits.
  always @(posedge clk) begin
    edges++;
    if (!pin_n && pin_sampled)
      edge_a = edges;
    pin_sampled = pin_n;
    late_1 <= gate_sync;
    late_2 <= late_1;
  end

  // Each change is forced as a constant. Verilator 5.046 applied a force whose value
  // is a variable one edge late, which made the skew three edges.
  initial
    force hrt_tb.dut.u_sw_gate_rst_sync.rst_out = 1'b0;

  always @(late_2)
    if (late_2)
      force hrt_tb.dut.u_sw_gate_rst_sync.rst_out = 1'b1;
    else
      force hrt_tb.dut.u_sw_gate_rst_sync.rst_out = 1'b0;

  // SWITCHED CLOCK
  for (genvar gate = 0; gate < 5; gate++) begin : g_edge
    always @(posedge gated_clocks[gate])
      edge_gates[gate] = 1'b1;
  end

  // No gate enable may be high while the pin is low, nor in a cycle where pwr_drained
  // is high and stays high in the next. The register of pwr_drained falls a cycle
  // after the clock starts for the hold or for UPPER_EN, so that one cycle is allowed.
  // Each cycle is judged in the middle of the next, with the edge that ends it, and
  // errors count with the bench's own.
  always @(negedge clk) begin
    string cycle_text;
    string edge_text;
    if (edges > SETTLE_EDGES && (!pin_before || (drained_before && drained))) begin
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
      $display("gate synchronizer two edges late: pwr_sw_rst_n released after %0d stopped cycles", stopped_cycles);
      stopped_cycles = 0;
    end
    edge_gates = '0;
    enables_before = enables;
    drained_before = drained;
    pin_before = pin_n;
  end

endmodule

bind hrt_top hrt_gate_sync_skew u_gate_sync_skew (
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
