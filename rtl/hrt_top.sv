// Host-route table top level: spine, dispatch, event queue, power control and the eight banks.
module hrt_top
  import hrt_spine_pkg::*;
(
  input  logic           clk_core,
  input  logic           clk_reg,
  input  logic           rst_core_n,
  input  logic           rst_reg_n,
  input  logic           pwr_sw_rst_n,

  // LOOKUP AND RESULT
  input  logic           lkp_valid,
  input  logic [11:0]    lkp_vrf,
  input  logic [127:0]   lkp_addr,
  input  logic           lkp_ipv6,
  output logic           res_valid,
  output logic           res_hit,
  output logic           res_duplicate,
  output logic [47:0]    res_mac,
  output logic [17:0]    res_adj,

  // LEARN AND EVENT
  input  logic           lrn_valid,
  output logic           lrn_ready,
  input  logic [255:0]   lrn_data,
  output logic           evt_valid,
  input  logic           evt_ready,
  output logic [191:0]   evt_data,

  // REGISTER ACCESS
  input  logic           reg_req,
  input  logic           reg_write,
  input  logic [7:0]     reg_addr,
  input  logic [31:0]    reg_wdata,
  output logic           reg_ack,
  output logic [31:0]    reg_rdata,

  // POWER CONTROL
  input  logic           pwr_clamp,
  output logic           pwr_drained,

  // TEST
  input  logic           scan_mode,
  input  logic           scan_en,
  input  logic [10:0]    scan_in,
  output logic [10:0]    scan_out
);

  // RESETS AND CLOCKS
  logic           core_rst;
  logic           sw_pin_rst;
  logic           sw_gate_pin_rst;
  logic           sw_rst;
  logic           low_bank_rst;
  logic           high_bank_rst;
  logic           sw_clock_run;
  logic [3:0]     low_bank_clk;
  logic [3:0]     high_bank_clk;
  logic           clamp_active;
  logic           clamp_n;

  // CONFIGURATION AND STATUS
  logic           upper_en;
  logic           upper_en_next;
  logic           clear_pulse;
  logic [11:0]    window;
  logic [31:0]    tick_divider;
  logic           tick_divider_written;
  logic [7:0]     status_low;
  logic [7:0]     sweep_needed;
  logic [11:0]    tick_now;
  logic           learn_accepted;
  logic           event_delivered;

  // TABLE ACCESS
  logic           table_start;
  logic [1:0]     table_op;
  logic [2:0]     table_bank;
  logic [7:0]     table_bucket;
  logic [1:0]     table_way;
  logic [255:0]   table_wdata;
  logic           table_done;
  logic           table_error;
  logic [255:0]   table_rdata;

  // POWER CONTROL
  logic           upper_active;
  logic           learn_open;
  logic           learn_port_open;
  logic           upper_credit_open;
  logic [7:0]     bank_in_use;
  logic [7:0]     table_hold;
  logic [7:0]     sweep_command;
  logic           sweep_flush;
  logic           upper_drained;
  logic           slot_all_banks;
  logic [7:0]     sweep_hold;
  logic [7:0]     lookup_blocked;
  logic           resume_command;
  logic [3:0]     resume_banks;
  logic [12:0]    resume_ticks;
  logic [7:0]     learn_credit_full;
  logic [7:0]     table_outstanding;

  // SPINE HEAD
  logic           lookup_input_valid;
  logic [7:0]     head_lkp_valid;
  logic [7:0]     head_lkp_bucket;
  logic [140:0]   head_lkp_key;
  logic [7:0]     head_op_valid;
  logic [2:0]     head_op_kind;
  logic [7:0]     head_op_bucket;
  logic [1:0]     head_op_way;
  logic [255:0]   head_op_data;
  logic [7:0]     head_evt_credit;
  logic [7:0]     head_evt_slot;
  logic [1:0]     head_tick;
  logic [11:0]    head_tick_now;
  logic [11:0]    head_window;

  // RETURN
  logic [RET_BITS-1:0] near_word;
  logic [RET_BITS-1:0] far_word_switched;
  logic [RET_BITS-1:0] far_word;
  logic           far_enable_q;       // copy of the segment gate's enable register
  logic           far_clocked_q;      // R1 took a word at the last edge
  logic           far_repeat;
  logic           merged_evt_valid;
  logic [191:0]   merged_evt_data;
  logic           merged_cpu_valid;
  logic [63:0]    merged_cpu_data;
  logic [7:0]     merged_lrn_pop;
  logic [7:0]     merged_idle;
  logic [7:0]     merged_sweep_done;
  logic           event_pop;
  logic [2:0]     event_pop_bank;

  // SCAN
  logic [3:0][3:0] low_chain;
  logic [3:0][3:0] high_chain;
  logic           seg_lo_scan_out;
  logic           seg_hi_scan_out;

  // NEAR SEGMENT TAPS
  logic [3:0]        low_lkp_valid;
  logic [7:0]        low_lkp_bucket;
  logic [140:0]      low_lkp_key;
  logic [3:0]        low_op_valid;
  logic [2:0]        low_op_kind;
  logic [7:0]        low_op_bucket;
  logic [1:0]        low_op_way;
  logic [255:0]      low_op_data;
  logic [3:0]        low_evt_credit;
  logic [3:0]        low_evt_slot;
  logic              low_tick;
  logic [11:0]       low_tick_now;
  logic [11:0]       low_window;
  logic [3:0]        low_res_hit;
  logic [3:0]        low_res_duplicate;
  logic [3:0][47:0]  low_res_mac;
  logic [3:0][17:0]  low_res_adj;
  logic [3:0]        low_evt_valid;
  logic [3:0][191:0] low_evt_data;
  logic [3:0]        low_cpu_valid;
  logic [3:0][63:0]  low_cpu_data;
  logic [3:0]        low_lrn_pop;
  logic [3:0]        low_idle;
  logic [3:0]        low_sweep_done;

  // FAR SEGMENT TAPS
  logic [3:0]        high_lkp_valid;
  logic [7:0]        high_lkp_bucket;
  logic [140:0]      high_lkp_key;
  logic [3:0]        high_op_valid;
  logic [2:0]        high_op_kind;
  logic [7:0]        high_op_bucket;
  logic [1:0]        high_op_way;
  logic [255:0]      high_op_data;
  logic [3:0]        high_evt_credit;
  logic [3:0]        high_evt_slot;
  logic              high_tick;
  logic [11:0]       high_tick_now;
  logic [11:0]       high_window;
  logic [3:0]        high_res_hit;
  logic [3:0]        high_res_duplicate;
  logic [3:0][47:0]  high_res_mac;
  logic [3:0][17:0]  high_res_adj;
  logic [3:0]        high_evt_valid;
  logic [3:0][191:0] high_evt_data;
  logic [3:0]        high_cpu_valid;
  logic [3:0][63:0]  high_cpu_data;
  logic [3:0]        high_lrn_pop;
  logic [3:0]        high_idle;
  logic [3:0]        high_sweep_done;

  // RESET SYNCHRONIZERS
  hrt_reset_sync u_core_rst_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_out   (core_rst)
  );

  hrt_reset_sync u_sw_rst_sync (
    .clk       (clk_core),
    .rst_in_n  (pwr_sw_rst_n),
    .scan_mode (scan_mode),
    .rst_out   (sw_pin_rst)
  );

  // The switched gates' registers take the pin from a synchronizer of their own in the
  // clamp area. Shared with the power control, the synchronizer sat 750 um from either
  // the learn port or the gates (run top-C11: -273.9 ps at lrn_ready).
  hrt_reset_sync u_sw_gate_rst_sync (
    .clk       (clk_core),
    .rst_in_n  (pwr_sw_rst_n),
    .scan_mode (scan_mode),
    .rst_out   (sw_gate_pin_rst)
  );

  // REGISTER BLOCK
  hrt_regs u_regs (
    .clk_reg         (clk_reg),
    .rst_reg_n       (rst_reg_n),
    .clk_core        (clk_core),
    .core_rst        (core_rst),
    .scan_mode       (scan_mode),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .upper_en        (upper_en),
    .upper_en_next   (upper_en_next),
    .clear_pulse     (clear_pulse),
    .window          (window),
    .tick_divider    (tick_divider),
    .tick_divider_written (tick_divider_written),
    .table_start     (table_start),
    .table_op        (table_op),
    .table_bank      (table_bank),
    .table_bucket    (table_bucket),
    .table_way       (table_way),
    .table_wdata     (table_wdata),
    .table_done      (table_done),
    .table_error     (table_error),
    .table_rdata     (table_rdata),
    .status_low      (status_low),
    .sweep_needed    (sweep_needed),
    .tick_now        (tick_now),
    .learn_accepted  (learn_accepted),
    .event_delivered (event_delivered)
  );

  // SWEEP AND POWER CONTROL
  hrt_power u_power (
    .clk               (clk_core),
    .rst               (core_rst),
    .sw_pin_rst        (sw_pin_rst),
    .scan_mode         (scan_mode),
    .upper_en          (upper_en),
    .upper_en_next     (upper_en_next),
    .clear_pulse       (clear_pulse),
    .tick_divider      (tick_divider),
    .tick_divider_written (tick_divider_written),
    .window            (window),
    .bank_idle         (merged_idle),
    .bank_sweep_done   (merged_sweep_done),
    .learn_credit_full (learn_credit_full),
    .table_outstanding (table_outstanding),
    .upper_active      (upper_active),
    .learn_open        (learn_open),
    .learn_port_open   (learn_port_open),
    .upper_credit_open (upper_credit_open),
    .bank_in_use       (bank_in_use),
    .table_hold        (table_hold),
    .sweep_command     (sweep_command),
    .sweep_flush       (sweep_flush),
    .upper_drained     (upper_drained),
    .slot_all_banks    (slot_all_banks),
    .sweep_hold        (sweep_hold),
    .lookup_blocked    (lookup_blocked),
    .resume_command    (resume_command),
    .resume_banks      (resume_banks),
    .resume_ticks      (resume_ticks),
    .sw_rst            (sw_rst),
    .sw_clock_run      (sw_clock_run),
    .pwr_drained       (pwr_drained),
    .head_tick         (head_tick),
    .head_tick_now     (head_tick_now),
    .head_window       (head_window),
    .sweep_needed      (sweep_needed),
    .status_low        (status_low),
    .tick_now          (tick_now)
  );

  // LOOKUP INGRESS
  hrt_ingress u_ingress (
    .clk          (clk_core),
    .rst          (core_rst),
    .upper_active (upper_active),
    .bank_blocked (lookup_blocked),
    .lkp_valid    (lkp_valid),
    .lkp_vrf      (lkp_vrf),
    .lkp_addr     (lkp_addr),
    .lkp_ipv6     (lkp_ipv6),
    .input_valid  (lookup_input_valid),
    .head_valid   (head_lkp_valid),
    .head_bucket  (head_lkp_bucket),
    .head_key     (head_lkp_key)
  );

  // LEARN DISPATCH
  hrt_dispatch u_dispatch (
    .clk               (clk_core),
    .rst               (core_rst),
    .scan_mode         (scan_mode),
    .lrn_valid         (lrn_valid),
    .lrn_ready         (lrn_ready),
    .lrn_data          (lrn_data),
    .learn_accepted    (learn_accepted),
    .upper_active      (upper_active),
    .learn_open        (learn_open),
    .learn_port_open   (learn_port_open),
    .upper_credit_open (upper_credit_open),
    .sw_rst            (sw_rst),
    .bank_in_use       (bank_in_use),
    .table_hold        (table_hold),
    .sweep_command     (sweep_command),
    .sweep_flush       (sweep_flush),
    .upper_drained     (upper_drained),
    .slot_all_banks    (slot_all_banks),
    .sweep_hold        (sweep_hold),
    .resume_command    (resume_command),
    .resume_banks      (resume_banks),
    .resume_ticks      (resume_ticks),
    .bank_sweep_done   (merged_sweep_done),
    .learn_credit_full (learn_credit_full),
    .table_outstanding (table_outstanding),
    .bank_lrn_pop      (merged_lrn_pop),
    .cpu_valid         (merged_cpu_valid),
    .cpu_data          (merged_cpu_data),
    .event_push        (merged_evt_valid),
    .event_push_bank   (merged_evt_data[hrt_pkg::V_BANK_HI:hrt_pkg::V_BANK_LO]),
    .event_pop         (event_pop),
    .event_pop_bank    (event_pop_bank),
    .table_start       (table_start),
    .table_op          (table_op),
    .table_bank        (table_bank),
    .table_bucket      (table_bucket),
    .table_way         (table_way),
    .table_wdata       (table_wdata),
    .table_done        (table_done),
    .table_error       (table_error),
    .table_rdata       (table_rdata),
    .head_op_valid     (head_op_valid),
    .head_op_kind      (head_op_kind),
    .head_op_bucket    (head_op_bucket),
    .head_op_way       (head_op_way),
    .head_op_data      (head_op_data),
    .head_evt_credit   (head_evt_credit),
    .head_evt_slot     (head_evt_slot)
  );

  // NEAR SPINE SEGMENT (VDD)
  hrt_spine_segment #(
    .FORWARD_STAGE (1'b0),
    .SWITCHED      (1'b0)
  ) u_seg_lo (
    .clk                (clk_core),
    .scan_mode          (scan_mode),
    .clock_run          (1'b1),
    .clock_stop         (1'b0),
    .bank_clk           (low_bank_clk),
    .bank_rst_in        (core_rst),
    .bank_rst           (low_bank_rst),
    .lkp_valid          (head_lkp_valid[3:0]),
    .lkp_bucket         (head_lkp_bucket),
    .lkp_key            (head_lkp_key),
    .op_valid           (head_op_valid[3:0]),
    .op_kind            (head_op_kind),
    .op_bucket          (head_op_bucket),
    .op_way             (head_op_way),
    .op_data            (head_op_data),
    .evt_credit         (head_evt_credit[3:0]),
    .evt_slot           (head_evt_slot[3:0]),
    .tick               (head_tick[0]),
    .tick_now           (head_tick_now),
    .window             (head_window),
    .bank_lkp_valid     (low_lkp_valid),
    .bank_lkp_bucket    (low_lkp_bucket),
    .bank_lkp_key       (low_lkp_key),
    .bank_op_valid      (low_op_valid),
    .bank_op_kind       (low_op_kind),
    .bank_op_bucket     (low_op_bucket),
    .bank_op_way        (low_op_way),
    .bank_op_data       (low_op_data),
    .bank_evt_credit    (low_evt_credit),
    .bank_evt_slot      (low_evt_slot),
    .bank_tick          (low_tick),
    .bank_tick_now      (low_tick_now),
    .bank_window        (low_window),
    .bank_res_hit       (low_res_hit),
    .bank_res_duplicate (low_res_duplicate),
    .bank_res_mac       (low_res_mac),
    .bank_res_adj       (low_res_adj),
    .bank_evt_valid     (low_evt_valid),
    .bank_evt_data      (low_evt_data),
    .bank_cpu_valid     (low_cpu_valid),
    .bank_cpu_data      (low_cpu_data),
    .bank_lrn_pop       (low_lrn_pop),
    .bank_idle          (low_idle),
    .bank_sweep_done    (low_sweep_done),
    .return_word        (near_word),
    .scan_en            (scan_en),
    .scan_in            (scan_in[8]),
    .scan_out           (seg_lo_scan_out)
  );

  // FAR SPINE SEGMENT (VDD_SW)
  // It holds the switched clock gates, one for itself and one for each of banks 4 to 7.
  hrt_spine_segment #(
    .FORWARD_STAGE (1'b1),
    .SWITCHED      (1'b1)
  ) u_seg_hi (
    .clk                (clk_core),
    .scan_mode          (scan_mode),
    .clock_run          (sw_clock_run),
    .clock_stop         (sw_gate_pin_rst),
    .bank_clk           (high_bank_clk),
    .bank_rst_in        (sw_rst),
    .bank_rst           (high_bank_rst),
    .lkp_valid          (head_lkp_valid[7:4]),
    .lkp_bucket         (head_lkp_bucket),
    .lkp_key            (head_lkp_key),
    .op_valid           (head_op_valid[7:4]),
    .op_kind            (head_op_kind),
    .op_bucket          (head_op_bucket),
    .op_way             (head_op_way),
    .op_data            (head_op_data),
    .evt_credit         (head_evt_credit[7:4]),
    .evt_slot           (head_evt_slot[7:4]),
    .tick               (head_tick[1]),
    .tick_now           (head_tick_now),
    .window             (head_window),
    .bank_lkp_valid     (high_lkp_valid),
    .bank_lkp_bucket    (high_lkp_bucket),
    .bank_lkp_key       (high_lkp_key),
    .bank_op_valid      (high_op_valid),
    .bank_op_kind       (high_op_kind),
    .bank_op_bucket     (high_op_bucket),
    .bank_op_way        (high_op_way),
    .bank_op_data       (high_op_data),
    .bank_evt_credit    (high_evt_credit),
    .bank_evt_slot      (high_evt_slot),
    .bank_tick          (high_tick),
    .bank_tick_now      (high_tick_now),
    .bank_window        (high_window),
    .bank_res_hit       (high_res_hit),
    .bank_res_duplicate (high_res_duplicate),
    .bank_res_mac       (high_res_mac),
    .bank_res_adj       (high_res_adj),
    .bank_evt_valid     (high_evt_valid),
    .bank_evt_data      (high_evt_data),
    .bank_cpu_valid     (high_cpu_valid),
    .bank_cpu_data      (high_cpu_data),
    .bank_lrn_pop       (high_lrn_pop),
    .bank_idle          (high_idle),
    .bank_sweep_done    (high_sweep_done),
    .return_word        (far_word_switched),
    .scan_en            (scan_en),
    .scan_in            (scan_in[9]),
    .scan_out           (seg_hi_scan_out)
  );

  // BANKS 0 TO 3 (VDD)
  hrt_bank u_bank_0 (
    .clk           (low_bank_clk[0]),
    .rst_n         (~low_bank_rst),
    .bank_id       (3'd0),
    .lkp_valid     (low_lkp_valid[0]),
    .lkp_bucket    (low_lkp_bucket),
    .lkp_key       (low_lkp_key),
    .op_valid      (low_op_valid[0]),
    .op_kind       (low_op_kind),
    .op_bucket     (low_op_bucket),
    .op_way        (low_op_way),
    .op_data       (low_op_data),
    .evt_credit    (low_evt_credit[0]),
    .evt_slot      (low_evt_slot[0]),
    .tick          (low_tick),
    .tick_now      (low_tick_now),
    .window        (low_window),
    .res_hit       (low_res_hit[0]),
    .res_duplicate (low_res_duplicate[0]),
    .res_mac       (low_res_mac[0]),
    .res_adj       (low_res_adj[0]),
    .evt_valid     (low_evt_valid[0]),
    .evt_data      (low_evt_data[0]),
    .cpu_valid     (low_cpu_valid[0]),
    .cpu_data      (low_cpu_data[0]),
    .lrn_pop       (low_lrn_pop[0]),
    .idle          (low_idle[0]),
    .sweep_done    (low_sweep_done[0]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3:0]),
    .scan_out      (low_chain[0])
  );

  hrt_bank u_bank_1 (
    .clk           (low_bank_clk[1]),
    .rst_n         (~low_bank_rst),
    .bank_id       (3'd1),
    .lkp_valid     (low_lkp_valid[1]),
    .lkp_bucket    (low_lkp_bucket),
    .lkp_key       (low_lkp_key),
    .op_valid      (low_op_valid[1]),
    .op_kind       (low_op_kind),
    .op_bucket     (low_op_bucket),
    .op_way        (low_op_way),
    .op_data       (low_op_data),
    .evt_credit    (low_evt_credit[1]),
    .evt_slot      (low_evt_slot[1]),
    .tick          (low_tick),
    .tick_now      (low_tick_now),
    .window        (low_window),
    .res_hit       (low_res_hit[1]),
    .res_duplicate (low_res_duplicate[1]),
    .res_mac       (low_res_mac[1]),
    .res_adj       (low_res_adj[1]),
    .evt_valid     (low_evt_valid[1]),
    .evt_data      (low_evt_data[1]),
    .cpu_valid     (low_cpu_valid[1]),
    .cpu_data      (low_cpu_data[1]),
    .lrn_pop       (low_lrn_pop[1]),
    .idle          (low_idle[1]),
    .sweep_done    (low_sweep_done[1]),
    .scan_en       (scan_en),
    .scan_in       (low_chain[0]),
    .scan_out      (low_chain[1])
  );

  hrt_bank u_bank_2 (
    .clk           (low_bank_clk[2]),
    .rst_n         (~low_bank_rst),
    .bank_id       (3'd2),
    .lkp_valid     (low_lkp_valid[2]),
    .lkp_bucket    (low_lkp_bucket),
    .lkp_key       (low_lkp_key),
    .op_valid      (low_op_valid[2]),
    .op_kind       (low_op_kind),
    .op_bucket     (low_op_bucket),
    .op_way        (low_op_way),
    .op_data       (low_op_data),
    .evt_credit    (low_evt_credit[2]),
    .evt_slot      (low_evt_slot[2]),
    .tick          (low_tick),
    .tick_now      (low_tick_now),
    .window        (low_window),
    .res_hit       (low_res_hit[2]),
    .res_duplicate (low_res_duplicate[2]),
    .res_mac       (low_res_mac[2]),
    .res_adj       (low_res_adj[2]),
    .evt_valid     (low_evt_valid[2]),
    .evt_data      (low_evt_data[2]),
    .cpu_valid     (low_cpu_valid[2]),
    .cpu_data      (low_cpu_data[2]),
    .lrn_pop       (low_lrn_pop[2]),
    .idle          (low_idle[2]),
    .sweep_done    (low_sweep_done[2]),
    .scan_en       (scan_en),
    .scan_in       (low_chain[1]),
    .scan_out      (low_chain[2])
  );

  hrt_bank u_bank_3 (
    .clk           (low_bank_clk[3]),
    .rst_n         (~low_bank_rst),
    .bank_id       (3'd3),
    .lkp_valid     (low_lkp_valid[3]),
    .lkp_bucket    (low_lkp_bucket),
    .lkp_key       (low_lkp_key),
    .op_valid      (low_op_valid[3]),
    .op_kind       (low_op_kind),
    .op_bucket     (low_op_bucket),
    .op_way        (low_op_way),
    .op_data       (low_op_data),
    .evt_credit    (low_evt_credit[3]),
    .evt_slot      (low_evt_slot[3]),
    .tick          (low_tick),
    .tick_now      (low_tick_now),
    .window        (low_window),
    .res_hit       (low_res_hit[3]),
    .res_duplicate (low_res_duplicate[3]),
    .res_mac       (low_res_mac[3]),
    .res_adj       (low_res_adj[3]),
    .evt_valid     (low_evt_valid[3]),
    .evt_data      (low_evt_data[3]),
    .cpu_valid     (low_cpu_valid[3]),
    .cpu_data      (low_cpu_data[3]),
    .lrn_pop       (low_lrn_pop[3]),
    .idle          (low_idle[3]),
    .sweep_done    (low_sweep_done[3]),
    .scan_en       (scan_en),
    .scan_in       (low_chain[2]),
    .scan_out      (low_chain[3])
  );

  // BANKS 4 TO 7 (VDD_SW)
  hrt_bank u_bank_4 (
    .clk           (high_bank_clk[0]),
    .rst_n         (~high_bank_rst),
    .bank_id       (3'd4),
    .lkp_valid     (high_lkp_valid[0]),
    .lkp_bucket    (high_lkp_bucket),
    .lkp_key       (high_lkp_key),
    .op_valid      (high_op_valid[0]),
    .op_kind       (high_op_kind),
    .op_bucket     (high_op_bucket),
    .op_way        (high_op_way),
    .op_data       (high_op_data),
    .evt_credit    (high_evt_credit[0]),
    .evt_slot      (high_evt_slot[0]),
    .tick          (high_tick),
    .tick_now      (high_tick_now),
    .window        (high_window),
    .res_hit       (high_res_hit[0]),
    .res_duplicate (high_res_duplicate[0]),
    .res_mac       (high_res_mac[0]),
    .res_adj       (high_res_adj[0]),
    .evt_valid     (high_evt_valid[0]),
    .evt_data      (high_evt_data[0]),
    .cpu_valid     (high_cpu_valid[0]),
    .cpu_data      (high_cpu_data[0]),
    .lrn_pop       (high_lrn_pop[0]),
    .idle          (high_idle[0]),
    .sweep_done    (high_sweep_done[0]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:4]),
    .scan_out      (high_chain[0])
  );

  hrt_bank u_bank_5 (
    .clk           (high_bank_clk[1]),
    .rst_n         (~high_bank_rst),
    .bank_id       (3'd5),
    .lkp_valid     (high_lkp_valid[1]),
    .lkp_bucket    (high_lkp_bucket),
    .lkp_key       (high_lkp_key),
    .op_valid      (high_op_valid[1]),
    .op_kind       (high_op_kind),
    .op_bucket     (high_op_bucket),
    .op_way        (high_op_way),
    .op_data       (high_op_data),
    .evt_credit    (high_evt_credit[1]),
    .evt_slot      (high_evt_slot[1]),
    .tick          (high_tick),
    .tick_now      (high_tick_now),
    .window        (high_window),
    .res_hit       (high_res_hit[1]),
    .res_duplicate (high_res_duplicate[1]),
    .res_mac       (high_res_mac[1]),
    .res_adj       (high_res_adj[1]),
    .evt_valid     (high_evt_valid[1]),
    .evt_data      (high_evt_data[1]),
    .cpu_valid     (high_cpu_valid[1]),
    .cpu_data      (high_cpu_data[1]),
    .lrn_pop       (high_lrn_pop[1]),
    .idle          (high_idle[1]),
    .sweep_done    (high_sweep_done[1]),
    .scan_en       (scan_en),
    .scan_in       (high_chain[0]),
    .scan_out      (high_chain[1])
  );

  hrt_bank u_bank_6 (
    .clk           (high_bank_clk[2]),
    .rst_n         (~high_bank_rst),
    .bank_id       (3'd6),
    .lkp_valid     (high_lkp_valid[2]),
    .lkp_bucket    (high_lkp_bucket),
    .lkp_key       (high_lkp_key),
    .op_valid      (high_op_valid[2]),
    .op_kind       (high_op_kind),
    .op_bucket     (high_op_bucket),
    .op_way        (high_op_way),
    .op_data       (high_op_data),
    .evt_credit    (high_evt_credit[2]),
    .evt_slot      (high_evt_slot[2]),
    .tick          (high_tick),
    .tick_now      (high_tick_now),
    .window        (high_window),
    .res_hit       (high_res_hit[2]),
    .res_duplicate (high_res_duplicate[2]),
    .res_mac       (high_res_mac[2]),
    .res_adj       (high_res_adj[2]),
    .evt_valid     (high_evt_valid[2]),
    .evt_data      (high_evt_data[2]),
    .cpu_valid     (high_cpu_valid[2]),
    .cpu_data      (high_cpu_data[2]),
    .lrn_pop       (high_lrn_pop[2]),
    .idle          (high_idle[2]),
    .sweep_done    (high_sweep_done[2]),
    .scan_en       (scan_en),
    .scan_in       (high_chain[1]),
    .scan_out      (high_chain[2])
  );

  hrt_bank u_bank_7 (
    .clk           (high_bank_clk[3]),
    .rst_n         (~high_bank_rst),
    .bank_id       (3'd7),
    .lkp_valid     (high_lkp_valid[3]),
    .lkp_bucket    (high_lkp_bucket),
    .lkp_key       (high_lkp_key),
    .op_valid      (high_op_valid[3]),
    .op_kind       (high_op_kind),
    .op_bucket     (high_op_bucket),
    .op_way        (high_op_way),
    .op_data       (high_op_data),
    .evt_credit    (high_evt_credit[3]),
    .evt_slot      (high_evt_slot[3]),
    .tick          (high_tick),
    .tick_now      (high_tick_now),
    .window        (high_window),
    .res_hit       (high_res_hit[3]),
    .res_duplicate (high_res_duplicate[3]),
    .res_mac       (high_res_mac[3]),
    .res_adj       (high_res_adj[3]),
    .evt_valid     (high_evt_valid[3]),
    .evt_data      (high_evt_data[3]),
    .cpu_valid     (high_cpu_valid[3]),
    .cpu_data      (high_cpu_data[3]),
    .lrn_pop       (high_lrn_pop[3]),
    .idle          (high_idle[3]),
    .sweep_done    (high_sweep_done[3]),
    .scan_en       (scan_en),
    .scan_in       (high_chain[2]),
    .scan_out      (high_chain[3])
  );

  // CLAMPS
  // The clamp flops reset to the clamped state and sit beside the clamps at the domain boundary.
  hrt_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_clamp_sync (
    .clk      (clk_core),
    .rst      (core_rst),
    .async_in (pwr_clamp),
    .sync_out (clamp_active)
  );

  assign clamp_n = ~clamp_active;

  hrt_clamp #(
    .WIDTH (RET_BITS + 5)
  ) u_clamp (
    .data_in  ({seg_hi_scan_out, high_chain[3], far_word_switched}),
    .clamp_n  (clamp_n),
    .data_out ({scan_out[9], scan_out[7:4], far_word})
  );

  // FAR RETURN EDGE
  // With the gates' synchronizer two edges ahead of the power control's, R1 stops while R0f is
  // still out of reset, and R0f would take R1's last word twice (RV-13). These VDD flops in the
  // clamp area load what the segment gate's enable register loads, so that R0f can drop a word
  // that R1 did not load again.
  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      far_enable_q <= 1'b1;
      far_clocked_q <= 1'b1;
    end else begin
      far_enable_q <= sw_clock_run & ~sw_gate_pin_rst;
      far_clocked_q <= far_enable_q;
    end
  end

  // In test scan_mode opens the gate, so R1 takes every edge.
  assign far_repeat = ~(far_clocked_q | scan_mode);

  // RESULT PATH
  hrt_result u_result (
    .clk           (clk_core),
    .rst           (core_rst),
    .far_rst       (sw_rst),
    .far_repeat    (far_repeat),
    .input_valid   (lookup_input_valid),
    .near_word     (near_word),
    .far_word      (far_word),
    .res_valid     (res_valid),
    .res_hit       (res_hit),
    .res_duplicate (res_duplicate),
    .res_mac       (res_mac),
    .res_adj       (res_adj),
    .evt_valid     (merged_evt_valid),
    .evt_data      (merged_evt_data),
    .cpu_valid     (merged_cpu_valid),
    .cpu_data      (merged_cpu_data),
    .lrn_pop       (merged_lrn_pop),
    .idle          (merged_idle),
    .sweep_done    (merged_sweep_done)
  );

  // EVENT QUEUE
  hrt_event_queue u_evq (
    .clk       (clk_core),
    .rst       (core_rst),
    .scan_mode (scan_mode),
    .push      (merged_evt_valid),
    .push_data (merged_evt_data),
    .evt_valid (evt_valid),
    .evt_ready (evt_ready),
    .evt_data  (evt_data),
    .pop       (event_pop),
    .pop_bank  (event_pop_bank)
  );

  assign event_delivered = event_pop;

  // SCAN OUTPUTS
  // The flow stitches the top's own chains 8 to 10, so they end low here.
  assign scan_out[3:0] = low_chain[3];
  assign scan_out[8] = seg_lo_scan_out;
  assign scan_out[10] = 1'b0;

  logic unused_scan_in;
  assign unused_scan_in = scan_in[10];

endmodule
