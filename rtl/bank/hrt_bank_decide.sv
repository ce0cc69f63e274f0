// Second decision cycle: sequence compare, mobility rules, new entry and event.
module hrt_bank_decide
  import hrt_pkg::*;
(
  input  logic         operation_q3,
  input  logic         is_learn,
  input  logic         is_aging,
  input  logic         is_cpu,
  input  logic         is_write,
  input  logic         is_delete,
  input  logic [7:0]   operation_bucket,
  input  logic [255:0] operation_data,
  input  logic [255:0] entry,
  input  logic         entry_hit,
  input  logic         entry_full,
  input  logic [1:0]   entry_way,
  input  logic [11:0]  tick_count,
  input  logic [11:0]  window_ticks,
  input  logic         resuming,
  input  logic [12:0]  outage,
  output logic         pending_load,
  output logic [7:0]   pending_bucket,
  output logic [1:0]   pending_way,
  output logic [255:0] pending_data,
  output logic         event_push,
  output logic [2:0]   event_kind,
  output logic [7:0]   event_bucket,
  output logic [1:0]   event_way,
  output logic [2:0]   event_count,
  output logic [31:0]  event_sequence,
  output logic [140:0] event_key,
  output logic         credit_return,
  output logic         aging_done,
  output logic         cpu_done
);

  logic [31:0]  sequence_new;
  logic [47:0]  mac_new;
  logic [17:0]  adj_new;
  logic         stored_valid;
  logic         stored_duplicate;
  logic [11:0]  stored_start;
  logic [2:0]   stored_count;
  logic [31:0]  stored_sequence;
  logic [47:0]  stored_mac;
  logic [17:0]  stored_adj;
  logic [11:0]  window_limit;
  logic [11:0]  elapsed;
  logic         window_closed;
  logic         wrapped;
  logic         older;
  logic         same;
  logic         changed;
  logic [2:0]   moved_count;
  logic         marks_duplicate;
  logic         learn_write;
  logic         aging_write;
  logic [2:0]   kind;
  logic         learn_event;
  logic [16:0]  learn_state;
  logic [16:0]  state;
  logic [238:0] fields;

  // FIELDS
  assign sequence_new = operation_data[E_SEQ_HI:E_SEQ_LO];
  assign mac_new = operation_data[E_MAC_HI:E_MAC_LO];
  assign adj_new = operation_data[E_ADJ_HI:E_ADJ_LO];
  assign stored_valid = entry[E_VALID];
  assign stored_duplicate = entry[E_DUP];
  assign stored_start = entry[E_WSTART_HI:E_WSTART_LO];
  assign stored_count = entry[E_COUNT_HI:E_COUNT_LO];
  assign stored_sequence = entry[E_SEQ_HI:E_SEQ_LO];
  assign stored_mac = entry[E_MAC_HI:E_MAC_LO];
  assign stored_adj = entry[E_ADJ_HI:E_ADJ_LO];

  // MOVE WINDOW
  // The window register is limited to 2,048 ticks, so the 12-bit distance from the
  // window start cannot alias while the aging walk visits every entry in time.
  assign window_limit = window_ticks[11] ? 12'(WINDOW_MAX) : window_ticks;
  assign elapsed = tick_count - stored_start;
  assign window_closed = stored_count == 3'd0 || elapsed >= window_limit;

  // SEQUENCE COMPARE
  assign older = sequence_new < stored_sequence;
  assign same = sequence_new == stored_sequence;
  assign changed = mac_new != stored_mac || adj_new != stored_adj;

  // MOVE COUNT
  always_comb begin
    if (window_closed) begin
      moved_count = 3'd1;
    end
    else if (stored_count == 3'd7) begin
      moved_count = 3'd7;
    end
    else begin
      moved_count = stored_count + 3'd1;
    end
  end

  assign marks_duplicate = moved_count >= 3'(DUPLICATE_MOVES) && !stored_duplicate;

  // LEARN OUTCOME
  always_comb begin
    learn_write = 1'b0;
    learn_event = 1'b1;
    learn_state = {1'b1, stored_duplicate, stored_start, stored_count};
    if (!entry_hit) begin
      if (entry_full) begin
        kind = EVT_FULL;
      end
      else begin
        kind = EVT_NEW;
        learn_write = 1'b1;
        learn_state = {1'b1, 1'b0, tick_count, 3'd0};
      end
    end
    else if (older) begin
      kind = EVT_STALE;
    end
    else if (same) begin
      kind = EVT_REFRESH;
      learn_write = changed;
      learn_event = changed;
    end
    else begin
      kind = marks_duplicate ? EVT_DUPLICATE : EVT_MOVE;
      learn_write = 1'b1;
      learn_state = {1'b1, stored_duplicate || marks_duplicate, window_closed ? tick_count : stored_start, moved_count};
    end
  end

  // AGING OUTCOME
  // In the round after a switched reset an age below the ticks of the reset has wrapped.
  // The ticks are taken one short, so that no lag between the top's count and the bank's
  // tick count can close an open window.
  assign wrapped = resuming && (outage[12] || {1'b0, elapsed} + 13'd1 < outage);
  assign aging_write = stored_valid && stored_count != 3'd0 && (window_closed || wrapped);

  // NEW ENTRY
  // Learns and CPU writes take the key, MAC, adjacency and sequence from the
  // operation, aging keeps them, and a delete writes an all-zero entry.
  always_comb begin
    if (is_aging) begin
      fields = entry[E_SEQ_HI:0];
      state = {stored_valid, stored_duplicate, stored_start, 3'd0};
    end
    else if (is_delete) begin
      fields = '0;
      state = '0;
    end
    else if (is_write) begin
      fields = operation_data[E_SEQ_HI:0];
      state = operation_data[E_VALID:E_COUNT_LO];
    end
    else begin
      fields = operation_data[E_SEQ_HI:0];
      state = learn_state;
    end
  end

  // PENDING WRITE
  assign pending_load = operation_q3 && ((is_learn && learn_write) || (is_aging && aging_write) || is_write || is_delete);
  assign pending_bucket = operation_bucket;
  assign pending_way = entry_way;
  assign pending_data = {state, fields};

  // EVENT
  assign event_push = operation_q3 && is_learn && learn_event;
  assign credit_return = operation_q3 && is_learn && !learn_event;
  assign event_kind = kind;
  assign event_bucket = operation_bucket;
  assign event_way = entry_full ? 2'd0 : entry_way;
  assign event_sequence = sequence_new;
  assign event_key = operation_data[E_KEY_HI:E_KEY_LO];

  always_comb begin
    if (!entry_hit) begin
      event_count = 3'd0;
    end
    else if (older || same) begin
      event_count = window_closed ? 3'd0 : stored_count;
    end
    else begin
      event_count = moved_count;
    end
  end

  // COMPLETION
  assign aging_done = operation_q3 && is_aging;
  assign cpu_done = operation_q3 && is_cpu;

endmodule
