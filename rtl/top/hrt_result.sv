// Result path: near equalization, far register after the clamps, OR merge and the result output register.
module hrt_result
  import hrt_spine_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 far_rst,        // switched reset, including its hold
  input  logic                 far_repeat,     // R1 did not take a word at the last edge

  input  logic                 input_valid,    // lookup input register
  input  logic [RET_BITS-1:0]  near_word,      // R0n
  input  logic [RET_BITS-1:0]  far_word,       // R1 after the clamps

  // RESULT PORT
  output logic                 res_valid,
  output logic                 res_hit,
  output logic                 res_duplicate,
  output logic [47:0]          res_mac,
  output logic [17:0]          res_adj,

  // MERGED RETURN WORD
  output logic                 evt_valid,
  output logic [191:0]         evt_data,
  output logic                 cpu_valid,
  output logic [63:0]          cpu_data,
  output logic [7:0]           lrn_pop,
  output logic [7:0]           idle,
  output logic [7:0]           sweep_done
);

  // Bits that carry a transfer or a state are cleared by the core reset. The data beside them
  // is zero whenever they are, so it needs none.
  localparam logic [RET_BITS-1:0] CONTROL_BITS =
    (RET_BITS'(1) << RET_EVT_VALID) |
    (RET_BITS'(1) << RET_CPU_VALID) |
    (RET_BITS'(4'hF) << RET_POP_LO) |
    (RET_BITS'(4'hF) << RET_IDLE_LO) |
    (RET_BITS'(4'hF) << RET_SWEEP_DONE_LO);

  localparam int VALID_STAGES = hrt_pkg::LOOKUP_LATENCY - 1;

  logic [RET_BITS-1:0]     eq1_q;
  logic [RET_BITS-1:0]     eq2_q;
  logic [RET_BITS-1:0]     r0f_q;
  logic [RET_BITS-1:0]     merged;
  logic [VALID_STAGES-1:0] valid_delay_q;
  logic                    result_load;

  // NEAR EQUALIZATION AND FAR REGISTER
  // R1 stops with whatever it held when the switched clock stops for a core reset, and it is
  // flushed only during the hold. R0f is therefore cleared while the switched reset is active.
  // It is also cleared after an edge that did not reach R1, so that a word held there is
  // counted once even when the switched reset comes later.
  always_ff @(posedge clk) begin
    eq1_q <= rst ? (near_word & ~CONTROL_BITS) : near_word;
    eq2_q <= rst ? (eq1_q & ~CONTROL_BITS) : eq1_q;
    r0f_q <= (rst | far_rst | far_repeat) ? '0 : far_word;
  end

  // MERGE
  assign merged = eq2_q | r0f_q;

  assign evt_valid = merged[RET_EVT_VALID];
  assign evt_data = merged[RET_EVT_LO +: 192];
  assign cpu_valid = merged[RET_CPU_VALID];
  assign cpu_data = merged[RET_CPU_LO +: 64];
  assign lrn_pop = {r0f_q[RET_POP_LO +: 4], eq2_q[RET_POP_LO +: 4]};
  assign idle = {r0f_q[RET_IDLE_LO +: 4], eq2_q[RET_IDLE_LO +: 4]};
  assign sweep_done = {r0f_q[RET_SWEEP_DONE_LO +: 4], eq2_q[RET_SWEEP_DONE_LO +: 4]};

  // RESULT OUTPUT REGISTER
  // The input register is the first of the LOOKUP_LATENCY stages of the valid delay.
  always_ff @(posedge clk) begin
    if (rst)
      valid_delay_q <= '0;
    else
      valid_delay_q <= {valid_delay_q[VALID_STAGES-2:0], input_valid};
  end

  assign res_valid = valid_delay_q[VALID_STAGES-1];

  // The fields load only with a result, so they read zero whenever res_valid is low.
  assign result_load = ~rst & valid_delay_q[VALID_STAGES-2];

  always_ff @(posedge clk) begin
    res_hit <= merged[RET_HIT] & result_load;
    res_duplicate <= merged[RET_DUP] & result_load;
    res_mac <= merged[RET_MAC_LO +: 48] & {48{result_load}};
    res_adj <= merged[RET_ADJ_LO +: 18] & {18{result_load}};
  end

endmodule
