// One bank of the host-route table: four ways of 256 buckets in eight SRAMs.
module hrt_bank
  import hrt_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [2:0]   bank_id,
  input  logic         lkp_valid,
  input  logic [7:0]   lkp_bucket,
  input  logic [140:0] lkp_key,
  input  logic         op_valid,
  input  logic [2:0]   op_kind,
  input  logic [7:0]   op_bucket,
  input  logic [1:0]   op_way,
  input  logic [255:0] op_data,
  input  logic         evt_credit,
  input  logic         evt_slot,
  input  logic         tick,
  input  logic [11:0]  tick_now,
  input  logic [11:0]  window,
  output logic         res_hit,
  output logic         res_duplicate,
  output logic [47:0]  res_mac,
  output logic [17:0]  res_adj,
  output logic         evt_valid,
  output logic [191:0] evt_data,
  output logic         cpu_valid,
  output logic [63:0]  cpu_data,
  output logic         lrn_pop,
  output logic         idle,
  output logic         sweep_done,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  // INPUT REGISTER
  logic         reset;
  logic [2:0]   bank_id_q;
  logic         lookup_valid;
  logic [7:0]   lookup_bucket;
  logic [140:0] lookup_key;
  logic         operation_valid;
  logic [2:0]   operation_kind;
  logic [7:0]   operation_bucket;
  logic [1:0]   operation_way;
  logic [255:0] operation_data;
  logic         event_credit;
  logic         event_slot;
  logic         tick_pulse;
  logic [11:0]  tick_count;
  logic [11:0]  window_ticks;

  // OPERATION SOURCES
  logic         sweep_request;
  logic         sweep_waiting_q;
  logic         sweep_flush_q;
  logic         sweep_start;
  logic         learn_drop;
  logic         learn_pop_any;
  logic         learn_push;
  logic         cpu_load;
  logic         sweep_active;
  logic [7:0]   sweep_bucket;
  logic         learn_valid;
  logic         learn_startable;
  logic [7:0]   learn_bucket;
  logic [238:0] learn_data;
  logic         slot_valid;
  logic         slot_startable;
  logic [2:0]   slot_kind;
  logic [7:0]   slot_bucket;
  logic [1:0]   slot_way;
  logic [255:0] slot_data;
  logic         aging_armed;
  logic         aging_busy;
  logic         resume_request;
  logic         aging_resuming;
  logic [12:0]  aging_outage;
  logic [7:0]   aging_bucket;
  logic [1:0]   aging_way;

  // ARBITER
  logic [3:0]   sram_enable;
  logic         sram_write;
  logic [7:0]   sram_address;
  logic         lookup_read;
  logic         drain;
  logic         start_cpu;
  logic         start_aging;
  logic         start_learn;
  logic         operation_busy;
  logic [3:0]   capture_sram;
  logic         operation_q1;
  logic         operation_q2;
  logic         operation_q3;
  logic         lookup_q2;
  logic         copy_q2;

  // COPY AND WAYS
  logic         copy_hit;
  logic         copy_fill;
  logic [3:0]   copy_update;
  logic [3:0]   forward;
  logic [127:0] compare_key_low;
  logic [12:0]  next_key_high;
  logic [140:0] copy_key;
  logic [3:0][255:0] entries;
  logic [3:0]   match;
  logic [3:0][255:0] copy_entries;
  logic [3:0]   copy_match;

  // OPERATION REGISTER
  logic         is_learn;
  logic         is_aging;
  logic         is_cpu;
  logic         is_write;
  logic         is_delete;
  logic [7:0]   active_bucket;
  logic [1:0]   active_way;
  logic [255:0] active_data;

  // DECISION
  logic         result_hit;
  logic         result_duplicate;
  logic [47:0]  result_mac;
  logic [17:0]  result_adj;
  logic [255:0] decision_entry;
  logic         decision_hit;
  logic         decision_full;
  logic [1:0]   decision_way;
  logic         pending_load;
  logic [7:0]   pending_load_bucket;
  logic [1:0]   pending_load_way;
  logic [255:0] pending_load_data;
  logic         event_push;
  logic [2:0]   event_kind;
  logic [7:0]   event_bucket;
  logic [1:0]   event_way;
  logic [2:0]   event_count;
  logic [31:0]  event_sequence;
  logic [140:0] event_key;
  logic         credit_return;
  logic         aging_done;
  logic         cpu_done;

  // PENDING WRITE AND EVENTS
  logic         pending_valid;
  logic [7:0]   pending_bucket;
  logic [1:0]   pending_way;
  logic [255:0] pending_data;
  logic [255:0] write_data;
  logic         credit_available;
  logic         events_empty;
  logic         response_busy;
  logic         bank_idle;

  hrt_bank_input u_input (
    .clk              (clk),
    .rst_n            (rst_n),
    .bank_id          (bank_id),
    .lkp_valid        (lkp_valid),
    .lkp_bucket       (lkp_bucket),
    .lkp_key          (lkp_key),
    .op_valid         (op_valid),
    .op_kind          (op_kind),
    .op_bucket        (op_bucket),
    .op_way           (op_way),
    .op_data          (op_data),
    .evt_credit       (evt_credit),
    .evt_slot         (evt_slot),
    .tick             (tick),
    .tick_now         (tick_now),
    .window           (window),
    .reset            (reset),
    .bank_id_q        (bank_id_q),
    .lookup_valid     (lookup_valid),
    .lookup_bucket    (lookup_bucket),
    .lookup_key       (lookup_key),
    .operation_valid  (operation_valid),
    .operation_kind   (operation_kind),
    .operation_bucket (operation_bucket),
    .operation_way    (operation_way),
    .operation_data   (operation_data),
    .event_credit     (event_credit),
    .event_slot       (event_slot),
    .tick_pulse       (tick_pulse),
    .tick_count       (tick_count),
    .window_ticks     (window_ticks)
  );

  // OPERATION DECODE
  assign sweep_request = operation_valid && operation_kind == OP_SWEEP;
  assign resume_request = operation_valid && operation_kind == OP_RESUME;
  assign learn_push = operation_valid && operation_kind == OP_LEARN;
  assign cpu_load = operation_valid && (operation_kind == OP_CPU_READ || operation_kind == OP_CPU_WRITE || operation_kind == OP_CPU_DELETE);

  // SWEEP START
  // A sweep waits until every operation that has started has written back and sent its event,
  // and no operation that can start is left. Learns that wait for an event credit do not hold
  // it up. They stay queued, or with the flush bit (the upper-half clearing) they are dropped
  // while the sweep runs, because they were hashed over four banks.
  always_ff @(posedge clk) begin
    if (reset) begin
      sweep_waiting_q <= 1'b0;
      sweep_flush_q <= 1'b0;
    end
    else begin
      if (sweep_request) begin
        sweep_waiting_q <= 1'b1;
        sweep_flush_q <= operation_way[0];
      end
      else if (sweep_start) begin
        sweep_waiting_q <= 1'b0;
      end
    end
  end

  assign sweep_start = sweep_waiting_q && !operation_busy && !pending_valid && events_empty && !response_busy
                       && !slot_valid && !aging_armed && !(learn_startable && credit_available);

  // Learns and CPU writes wait while the round after a RESUME runs. A learn could meet a
  // count that the round has still to clear, and the round would take the window start of
  // a new write for one from before the reset. Waiting learns do not hold up a sweep, which
  // ends the round, while a waiting write does and keeps its order before the sweep.
  assign learn_startable = learn_valid && !aging_resuming;
  assign slot_startable = slot_valid && !(aging_resuming && slot_kind == OP_CPU_WRITE);
  assign learn_drop = sweep_active && sweep_flush_q && learn_valid;
  assign learn_pop_any = start_learn || learn_drop;

  hrt_bank_sweep u_sweep (
    .clk        (clk),
    .reset      (reset),
    .start      (sweep_start),
    .active     (sweep_active),
    .bucket     (sweep_bucket),
    .sweep_done (sweep_done)
  );

  hrt_bank_learn_queue u_learn_queue (
    .clk         (clk),
    .reset       (reset),
    .push        (learn_push),
    .push_bucket (operation_bucket),
    .push_data   (operation_data[E_SEQ_HI:0]),
    .pop         (learn_pop_any),
    .head_valid  (learn_valid),
    .head_bucket (learn_bucket),
    .head_data   (learn_data)
  );

  hrt_bank_cpu_slot u_cpu_slot (
    .clk         (clk),
    .reset       (reset),
    .load        (cpu_load),
    .load_kind   (operation_kind),
    .load_bucket (operation_bucket),
    .load_way    (operation_way),
    .load_data   (operation_data),
    .start       (start_cpu),
    .valid       (slot_valid),
    .kind        (slot_kind),
    .bucket      (slot_bucket),
    .way         (slot_way),
    .data        (slot_data)
  );

  hrt_bank_aging u_aging (
    .clk           (clk),
    .reset         (reset),
    .tick          (tick_pulse),
    .tick_position (tick_count[9:0] - 10'd1),
    .start         (start_aging),
    .done          (aging_done),
    .sweep_done    (sweep_done),
    .sweep_busy    (sweep_waiting_q || sweep_active),
    .sweep_running (sweep_start || sweep_active),
    .resume        (resume_request),
    .resume_ticks  (operation_data[12:0]),
    .resuming      (aging_resuming),
    .outage        (aging_outage),
    .armed         (aging_armed),
    .busy          (aging_busy),
    .bucket        (aging_bucket),
    .way           (aging_way)
  );

  hrt_bank_arbiter u_arbiter (
    .clk              (clk),
    .reset            (reset),
    .sweep_start      (sweep_start),
    .sweep_active     (sweep_active),
    .sweep_bucket     (sweep_bucket),
    .lookup_valid     (lookup_valid),
    .lookup_bucket    (lookup_bucket),
    .copy_hit         (copy_hit),
    .pending_valid    (pending_valid),
    .pending_bucket   (pending_bucket),
    .pending_way      (pending_way),
    .cpu_valid        (slot_startable),
    .cpu_bucket       (slot_bucket),
    .aging_armed      (aging_armed),
    .aging_bucket     (aging_bucket),
    .learn_valid      (learn_startable),
    .learn_bucket     (learn_bucket),
    .credit_available (credit_available),
    .sram_enable      (sram_enable),
    .sram_write       (sram_write),
    .sram_address     (sram_address),
    .lookup_read      (lookup_read),
    .drain            (drain),
    .start_cpu        (start_cpu),
    .start_aging      (start_aging),
    .start_learn      (start_learn),
    .operation_busy   (operation_busy),
    .capture_sram     (capture_sram),
    .operation_q1     (operation_q1),
    .operation_q2     (operation_q2),
    .operation_q3     (operation_q3),
    .lookup_q2        (lookup_q2),
    .copy_q2          (copy_q2),
    .forward_q1       (forward)
  );

  hrt_bank_copy u_copy (
    .clk            (clk),
    .reset          (reset),
    .sweep_start    (sweep_start),
    .lookup_read    (lookup_read),
    .lookup_bucket  (lookup_bucket),
    .pending_valid  (pending_valid),
    .pending_bucket (pending_bucket),
    .pending_way    (pending_way),
    .hit            (copy_hit),
    .fill           (copy_fill),
    .update         (copy_update)
  );

  // WAYS
  // Ways 0 and 1 sit in one logic channel between their SRAM columns, ways 2 and 3
  // in the other.
  hrt_bank_way u_way_0 (
    .clk          (clk),
    .sram_enable  (sram_enable[0]),
    .sram_write   (sram_write),
    .sram_address (sram_address),
    .write_data   (write_data),
    .capture_sram (capture_sram[0]),
    .copy_fill    (copy_fill),
    .copy_update  (copy_update[0]),
    .pending_data (pending_data),
    .forward      (forward[0]),
    .compare_key_low (compare_key_low),
    .next_key_high (next_key_high),
    .copy_key     (copy_key),
    .entry        (entries[0]),
    .match        (match[0]),
    .copy_entry   (copy_entries[0]),
    .copy_match   (copy_match[0])
  );

  hrt_bank_way u_way_1 (
    .clk          (clk),
    .sram_enable  (sram_enable[1]),
    .sram_write   (sram_write),
    .sram_address (sram_address),
    .write_data   (write_data),
    .capture_sram (capture_sram[1]),
    .copy_fill    (copy_fill),
    .copy_update  (copy_update[1]),
    .pending_data (pending_data),
    .forward      (forward[1]),
    .compare_key_low (compare_key_low),
    .next_key_high (next_key_high),
    .copy_key     (copy_key),
    .entry        (entries[1]),
    .match        (match[1]),
    .copy_entry   (copy_entries[1]),
    .copy_match   (copy_match[1])
  );

  hrt_bank_way u_way_2 (
    .clk          (clk),
    .sram_enable  (sram_enable[2]),
    .sram_write   (sram_write),
    .sram_address (sram_address),
    .write_data   (write_data),
    .capture_sram (capture_sram[2]),
    .copy_fill    (copy_fill),
    .copy_update  (copy_update[2]),
    .pending_data (pending_data),
    .forward      (forward[2]),
    .compare_key_low (compare_key_low),
    .next_key_high (next_key_high),
    .copy_key     (copy_key),
    .entry        (entries[2]),
    .match        (match[2]),
    .copy_entry   (copy_entries[2]),
    .copy_match   (copy_match[2])
  );

  hrt_bank_way u_way_3 (
    .clk          (clk),
    .sram_enable  (sram_enable[3]),
    .sram_write   (sram_write),
    .sram_address (sram_address),
    .write_data   (write_data),
    .capture_sram (capture_sram[3]),
    .copy_fill    (copy_fill),
    .copy_update  (copy_update[3]),
    .pending_data (pending_data),
    .forward      (forward[3]),
    .compare_key_low (compare_key_low),
    .next_key_high (next_key_high),
    .copy_key     (copy_key),
    .entry        (entries[3]),
    .match        (match[3]),
    .copy_entry   (copy_entries[3]),
    .copy_match   (copy_match[3])
  );

  hrt_bank_operation u_operation (
    .clk            (clk),
    .operation_busy (operation_busy),
    .cpu_valid      (slot_startable),
    .aging_armed    (aging_armed),
    .cpu_kind       (slot_kind),
    .cpu_bucket     (slot_bucket),
    .cpu_way        (slot_way),
    .cpu_data       (slot_data),
    .aging_bucket   (aging_bucket),
    .aging_way      (aging_way),
    .learn_bucket   (learn_bucket),
    .learn_data     (learn_data),
    .is_learn       (is_learn),
    .is_aging       (is_aging),
    .is_cpu         (is_cpu),
    .is_write       (is_write),
    .is_delete      (is_delete),
    .bucket         (active_bucket),
    .way            (active_way),
    .data           (active_data)
  );

  hrt_bank_select u_select (
    .clk              (clk),
    .lookup_key       (lookup_key),
    .operation_q1     (operation_q1),
    .operation_key    (active_data[E_KEY_HI:E_KEY_LO]),
    .compare_key_low  (compare_key_low),
    .next_key_high    (next_key_high),
    .copy_key         (copy_key),
    .entries          (entries),
    .match            (match),
    .copy_entries     (copy_entries),
    .copy_match       (copy_match),
    .lookup_q2        (lookup_q2),
    .copy_q2          (copy_q2),
    .operation_q2     (operation_q2),
    .select_by_way    (is_cpu || is_aging),
    .operation_way    (active_way),
    .result_hit       (result_hit),
    .result_duplicate (result_duplicate),
    .result_mac       (result_mac),
    .result_adj       (result_adj),
    .decision_entry   (decision_entry),
    .decision_hit     (decision_hit),
    .decision_full    (decision_full),
    .decision_way     (decision_way)
  );

  hrt_bank_decide u_decide (
    .operation_q3     (operation_q3),
    .is_learn         (is_learn),
    .is_aging         (is_aging),
    .is_cpu           (is_cpu),
    .is_write         (is_write),
    .is_delete        (is_delete),
    .operation_bucket (active_bucket),
    .operation_data   (active_data),
    .entry            (decision_entry),
    .entry_hit        (decision_hit),
    .entry_full       (decision_full),
    .entry_way        (decision_way),
    .tick_count       (tick_count),
    .window_ticks     (window_ticks),
    .resuming         (aging_resuming),
    .outage           (aging_outage),
    .pending_load     (pending_load),
    .pending_bucket   (pending_load_bucket),
    .pending_way      (pending_load_way),
    .pending_data     (pending_load_data),
    .event_push       (event_push),
    .event_kind       (event_kind),
    .event_bucket     (event_bucket),
    .event_way        (event_way),
    .event_count      (event_count),
    .event_sequence   (event_sequence),
    .event_key        (event_key),
    .credit_return    (credit_return),
    .aging_done       (aging_done),
    .cpu_done         (cpu_done)
  );

  hrt_bank_pending u_pending (
    .clk          (clk),
    .reset        (reset),
    .sweep_active (sweep_active),
    .decide       (operation_q3),
    .load         (pending_load),
    .load_bucket  (pending_load_bucket),
    .load_way     (pending_load_way),
    .load_data    (pending_load_data),
    .drain        (drain),
    .valid        (pending_valid),
    .bucket       (pending_bucket),
    .way          (pending_way),
    .data         (pending_data),
    .write_data   (write_data)
  );

  hrt_bank_events u_events (
    .clk              (clk),
    .reset            (reset),
    .bank_id          (bank_id_q),
    .credit           (event_credit),
    .take_credit      (start_learn),
    .return_credit    (credit_return),
    .drop_credits     (sweep_start),
    .slot             (event_slot),
    .decide           (operation_q3 && is_learn),
    .push             (event_push),
    .push_kind        (event_kind),
    .push_bucket      (event_bucket),
    .push_way         (event_way),
    .push_count       (event_count),
    .push_sequence    (event_sequence),
    .push_key         (event_key),
    .credit_available (credit_available),
    .empty            (events_empty),
    .evt_valid        (evt_valid),
    .evt_data         (evt_data)
  );

  hrt_bank_cpu_response u_cpu_response (
    .clk       (clk),
    .reset     (reset),
    .start     (cpu_done),
    .entry     (decision_entry),
    .busy      (response_busy),
    .cpu_valid (cpu_valid),
    .cpu_data  (cpu_data)
  );

  // IDLE
  assign bank_idle = !operation_valid && !learn_valid && !slot_valid && !aging_busy && !operation_busy
                     && !pending_valid && events_empty && !response_busy && !sweep_waiting_q && !sweep_active;

  hrt_bank_output u_output (
    .clk              (clk),
    .reset            (reset),
    .result_hit       (result_hit),
    .result_duplicate (result_duplicate),
    .result_mac       (result_mac),
    .result_adj       (result_adj),
    .learn_pop        (learn_pop_any),
    .bank_idle        (bank_idle),
    .res_hit          (res_hit),
    .res_duplicate    (res_duplicate),
    .res_mac          (res_mac),
    .res_adj          (res_adj),
    .lrn_pop          (lrn_pop),
    .idle             (idle)
  );

  // SCAN
  // The chains are stitched after synthesis.
  assign scan_out = 4'b0000;

endmodule
