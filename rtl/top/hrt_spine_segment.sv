// Spine segment serving four banks: optional forward register, bank taps and the return register.
module hrt_spine_segment
  import hrt_spine_pkg::*;
#(
  parameter bit FORWARD_STAGE = 1'b0,    // 1 adds the forward register F1
  parameter bit SWITCHED = 1'b0          // 1 gates the clocks of the segment and its banks
) (
  input  logic                   clk,
  input  logic                   scan_mode,

  // CLOCKS
  input  logic                   clock_run,            // switched clock enable, without the pin
  input  logic                   clock_stop,           // synchronized switched-reset pin
  output logic [3:0]             bank_clk,

  // BANK RESET
  input  logic                   bank_rst_in,
  output logic                   bank_rst,

  // FORWARD WORD
  input  logic [3:0]             lkp_valid,
  input  logic [7:0]             lkp_bucket,
  input  logic [140:0]           lkp_key,
  input  logic [3:0]             op_valid,
  input  logic [2:0]             op_kind,
  input  logic [7:0]             op_bucket,
  input  logic [1:0]             op_way,
  input  logic [255:0]           op_data,
  input  logic [3:0]             evt_credit,
  input  logic [3:0]             evt_slot,
  input  logic                   tick,
  input  logic [11:0]            tick_now,
  input  logic [11:0]            window,

  // BANK TAPS
  output logic [3:0]             bank_lkp_valid,
  output logic [7:0]             bank_lkp_bucket,
  output logic [140:0]           bank_lkp_key,
  output logic [3:0]             bank_op_valid,
  output logic [2:0]             bank_op_kind,
  output logic [7:0]             bank_op_bucket,
  output logic [1:0]             bank_op_way,
  output logic [255:0]           bank_op_data,
  output logic [3:0]             bank_evt_credit,
  output logic [3:0]             bank_evt_slot,
  output logic                   bank_tick,
  output logic [11:0]            bank_tick_now,
  output logic [11:0]            bank_window,
  input  logic [3:0]             bank_res_hit,
  input  logic [3:0]             bank_res_duplicate,
  input  logic [3:0][47:0]       bank_res_mac,
  input  logic [3:0][17:0]       bank_res_adj,
  input  logic [3:0]             bank_evt_valid,
  input  logic [3:0][191:0]      bank_evt_data,
  input  logic [3:0]             bank_cpu_valid,
  input  logic [3:0][63:0]       bank_cpu_data,
  input  logic [3:0]             bank_lrn_pop,
  input  logic [3:0]             bank_idle,
  input  logic [3:0]             bank_sweep_done,

  // RETURN WORD
  output logic [RET_BITS-1:0]    return_word,

  // SCAN
  input  logic                   scan_en,
  input  logic                   scan_in,
  output logic                   scan_out
);

  logic [RET_BITS-1:0] return_next;
  logic [47:0]         mac_merged;
  logic [17:0]         adj_merged;
  logic [191:0]        evt_merged;
  logic [63:0]         cpu_merged;
  logic                segment_clk;

  // CLOCKS
  // The switched segment gates its own clock and each bank's. Every gate has its own enable
  // register, so that the flow can place gate and register together beside the clock pins
  // that they serve, on one clock tap.
  if (SWITCHED) begin : g_switched
    logic clock_enable_next;

    assign clock_enable_next = clock_run & ~clock_stop;

    hrt_registered_clock_gate u_sw_gate_seg (
      .clk         (clk),
      .enable_next (clock_enable_next),
      .test_enable (scan_mode),
      .gated_clk   (segment_clk)
    );

    hrt_registered_clock_gate u_sw_gate_4 (
      .clk         (clk),
      .enable_next (clock_enable_next),
      .test_enable (scan_mode),
      .gated_clk   (bank_clk[0])
    );

    hrt_registered_clock_gate u_sw_gate_5 (
      .clk         (clk),
      .enable_next (clock_enable_next),
      .test_enable (scan_mode),
      .gated_clk   (bank_clk[1])
    );

    hrt_registered_clock_gate u_sw_gate_6 (
      .clk         (clk),
      .enable_next (clock_enable_next),
      .test_enable (scan_mode),
      .gated_clk   (bank_clk[2])
    );

    hrt_registered_clock_gate u_sw_gate_7 (
      .clk         (clk),
      .enable_next (clock_enable_next),
      .test_enable (scan_mode),
      .gated_clk   (bank_clk[3])
    );
  end else begin : g_ungated
    assign segment_clk = clk;
    assign bank_clk = {4{clk}};

    logic unused_clock_enable;
    assign unused_clock_enable = clock_run | clock_stop;
  end

  // FORWARD
  if (FORWARD_STAGE) begin : g_forward
    logic [3:0]   lkp_valid_q;
    logic [7:0]   lkp_bucket_q;
    logic [140:0] lkp_key_q;
    logic [3:0]   op_valid_q;
    logic [2:0]   op_kind_q;
    logic [7:0]   op_bucket_q;
    logic [1:0]   op_way_q;
    logic [255:0] op_data_q;
    logic [3:0]   evt_credit_q;
    logic [3:0]   evt_slot_q;
    logic         tick_q;
    logic [11:0]  tick_now_q;
    logic [11:0]  window_q;

    // F1 has no reset. Its banks ignore their inputs while in reset, and the switched reset
    // lasts long enough to flush it with the head's values.
    always_ff @(posedge segment_clk) begin
      lkp_valid_q <= lkp_valid;
      lkp_bucket_q <= lkp_bucket;
      lkp_key_q <= lkp_key;
      op_valid_q <= op_valid;
      op_kind_q <= op_kind;
      op_bucket_q <= op_bucket;
      op_way_q <= op_way;
      op_data_q <= op_data;
      evt_credit_q <= evt_credit;
      evt_slot_q <= evt_slot;
      tick_q <= tick;
      tick_now_q <= tick_now;
      window_q <= window;
    end

    assign bank_lkp_valid = lkp_valid_q;
    assign bank_lkp_bucket = lkp_bucket_q;
    assign bank_lkp_key = lkp_key_q;
    assign bank_op_valid = op_valid_q;
    assign bank_op_kind = op_kind_q;
    assign bank_op_bucket = op_bucket_q;
    assign bank_op_way = op_way_q;
    assign bank_op_data = op_data_q;
    assign bank_evt_credit = evt_credit_q;
    assign bank_evt_slot = evt_slot_q;
    assign bank_tick = tick_q;
    assign bank_tick_now = tick_now_q;
    assign bank_window = window_q;

    // The banks' reset passes F1 with their requests, so that it stays in step with
    // them and does not cross the far segment in a cycle of its own. Scan takes the
    // source directly, as everywhere else.
    logic bank_rst_q;

    always_ff @(posedge segment_clk) begin
      bank_rst_q <= bank_rst_in;
    end

    assign bank_rst = scan_mode ? bank_rst_in : bank_rst_q;
  end else begin : g_direct
    assign bank_lkp_valid = lkp_valid;
    assign bank_lkp_bucket = lkp_bucket;
    assign bank_lkp_key = lkp_key;
    assign bank_op_valid = op_valid;
    assign bank_op_kind = op_kind;
    assign bank_op_bucket = op_bucket;
    assign bank_op_way = op_way;
    assign bank_op_data = op_data;
    assign bank_evt_credit = evt_credit;
    assign bank_evt_slot = evt_slot;
    assign bank_tick = tick;
    assign bank_tick_now = tick_now;
    assign bank_window = window;
    assign bank_rst = bank_rst_in;
  end

  // RETURN MERGE
  // Only one bank drives each field in a cycle and idle banks send zeros, so an OR merges them.
  always_comb begin
    mac_merged = '0;
    adj_merged = '0;
    evt_merged = '0;
    cpu_merged = '0;
    for (int bank = 0; bank < 4; bank++) begin
      mac_merged = mac_merged | bank_res_mac[bank];
      adj_merged = adj_merged | bank_res_adj[bank];
      evt_merged = evt_merged | bank_evt_data[bank];
      cpu_merged = cpu_merged | bank_cpu_data[bank];
    end
  end

  assign return_next[RET_HIT] = |bank_res_hit;
  assign return_next[RET_DUP] = |bank_res_duplicate;
  assign return_next[RET_MAC_LO +: 48] = mac_merged;
  assign return_next[RET_ADJ_LO +: 18] = adj_merged;
  assign return_next[RET_EVT_VALID] = |bank_evt_valid;
  assign return_next[RET_EVT_LO +: 192] = evt_merged;
  assign return_next[RET_CPU_VALID] = |bank_cpu_valid;
  assign return_next[RET_CPU_LO +: 64] = cpu_merged;
  assign return_next[RET_POP_LO +: 4] = bank_lrn_pop;
  assign return_next[RET_IDLE_LO +: 4] = bank_idle;
  assign return_next[RET_SWEEP_DONE_LO +: 4] = bank_sweep_done;

  // RETURN REGISTER
  // R0n or R1 has no reset. The banks send zeros while in reset, and the VDD stages west of it
  // stay in reset until it has been flushed.
  always_ff @(posedge segment_clk) begin
    return_word <= return_next;
  end

  // SCAN
  // The flow stitches this segment's own chain.
  assign scan_out = 1'b0;

  logic unused_scan;
  assign unused_scan = scan_en ^ scan_in;

endmodule
