// Learn dispatch: learn and event credits, table operations, sweeps and the operation half of the spine head.
module hrt_dispatch (
  input  logic           clk,
  input  logic           rst,
  input  logic           scan_mode,

  // LEARN PORT
  input  logic           lrn_valid,
  output logic           lrn_ready,
  input  logic [255:0]   lrn_data,
  output logic           learn_accepted,

  // POWER CONTROL
  input  logic           upper_active,
  input  logic           learn_open,
  input  logic           learn_port_open,
  input  logic           upper_credit_open,
  input  logic           sw_rst,
  input  logic [7:0]     bank_in_use,
  input  logic [7:0]     table_hold,
  input  logic [7:0]     sweep_command,
  input  logic           sweep_flush,
  input  logic [7:0]     sweep_hold,
  input  logic           resume_command,
  input  logic [3:0]     resume_banks,
  input  logic [12:0]    resume_ticks,
  input  logic [7:0]     bank_sweep_done,
  input  logic           upper_drained,
  input  logic           slot_all_banks,
  output logic [7:0]     learn_credit_full,
  output logic [7:0]     table_outstanding,

  // RETURN WORD
  input  logic [7:0]     bank_lrn_pop,
  input  logic           cpu_valid,
  input  logic [63:0]    cpu_data,

  // EVENT QUEUE
  input  logic           event_push,
  input  logic [2:0]     event_push_bank,
  input  logic           event_pop,
  input  logic [2:0]     event_pop_bank,

  // TABLE ACCESS
  input  logic           table_start,
  input  logic [1:0]     table_op,
  input  logic [2:0]     table_bank,
  input  logic [7:0]     table_bucket,
  input  logic [1:0]     table_way,
  input  logic [255:0]   table_wdata,
  output logic           table_done,
  output logic           table_error,
  output logic [255:0]   table_rdata,

  // SPINE HEAD
  output logic [7:0]     head_op_valid,
  output logic [2:0]     head_op_kind,
  output logic [7:0]     head_op_bucket,
  output logic [1:0]     head_op_way,
  output logic [255:0]   head_op_data,
  output logic [7:0]     head_evt_credit,
  output logic [7:0]     head_evt_slot
);

  localparam int DEPTH = hrt_pkg::LEARN_QUEUE_DEPTH;
  localparam int CREDITS = hrt_pkg::EVENT_CREDITS;

  logic          learn_valid;
  logic [10:0]   learn_hash;
  logic [238:0]  learn_data;
  logic [2:0]    learn_bank;
  logic          learn_credit_ok;
  logic          learn_go;
  logic          table_request;
  logic [2:0]    table_kind;
  logic          table_go;
  logic          sweep_go;

  logic [7:0]      learn_sent;       // one-hot bank of this cycle's learn
  logic [7:0]      event_in;         // one-hot bank of an event entering the queue
  logic [7:0]      event_out;        // one-hot bank of an event popped at the port
  logic [7:0][3:0] learn_credit_q;
  logic [7:0][3:0] learn_credit_next;
  logic [7:0][2:0] granted_q;        // event credits out, until their events are popped
  logic [7:0][2:0] granted_next;
  logic [7:0][2:0] queued_q;
  logic [7:0][2:0] queued_next;
  logic [7:0][2:0] allotment;
  logic [7:0]      credit_allowed;
  logic [7:0]      credit_send;

  // LEARN INPUT
  hrt_learn_input u_learn_input (
    .clk            (clk),
    .rst            (rst),
    .scan_mode      (scan_mode),
    .port_open      (learn_port_open),
    .lrn_valid      (lrn_valid),
    .lrn_ready      (lrn_ready),
    .lrn_data       (lrn_data),
    .learn_accepted (learn_accepted),
    .head_valid     (learn_valid),
    .head_hash      (learn_hash),
    .head_data      (learn_data),
    .head_take      (learn_go)
  );

  // TABLE OPERATION
  hrt_table_op u_table_op (
    .clk              (clk),
    .rst              (rst),
    .scan_mode        (scan_mode),
    .sw_rst           (sw_rst),
    .table_start      (table_start),
    .table_op         (table_op),
    .table_bank       (table_bank),
    .table_done       (table_done),
    .table_error      (table_error),
    .table_rdata      (table_rdata),
    .bank_in_use      (bank_in_use),
    .table_hold       (table_hold),
    .request          (table_request),
    .request_kind     (table_kind),
    .grant            (table_go),
    .outstanding_next (table_outstanding),
    .cpu_valid        (cpu_valid),
    .cpu_data         (cpu_data)
  );

  // OPERATION SELECT
  // One operation per cycle: a sweep, then a RESUME, then a table operation, then the head learn.
  assign learn_bank = {learn_hash[10] & upper_active, learn_hash[9:8]};
  assign sweep_go = |sweep_command;
  assign table_go = table_request & ~sweep_go & ~resume_command;
  assign learn_credit_ok = learn_credit_q[learn_bank] != '0;
  assign learn_go = learn_valid & learn_open & learn_credit_ok & ~sweep_go & ~resume_command & ~table_request;

  always_ff @(posedge clk) begin
    if (rst)
      head_op_valid <= '0;
    else if (sweep_go)
      head_op_valid <= sweep_command;
    else if (resume_command)
      head_op_valid <= {resume_banks, 4'h0};
    else if (table_go)
      head_op_valid <= 8'b1 << table_bank;
    else if (learn_go)
      head_op_valid <= 8'b1 << learn_bank;
    else
      head_op_valid <= '0;
  end

  always_ff @(posedge clk) begin
    if (sweep_go)
      head_op_kind <= hrt_pkg::OP_SWEEP;
    else if (resume_command)
      head_op_kind <= hrt_pkg::OP_RESUME;
    else if (table_request)
      head_op_kind <= table_kind;
    else
      head_op_kind <= hrt_pkg::OP_LEARN;
    head_op_bucket <= table_request ? table_bucket : learn_hash[7:0];
    head_op_way <= sweep_go ? {1'b0, sweep_flush} : table_way;
    if (resume_command)
      head_op_data <= {243'd0, resume_ticks};
    else
      head_op_data <= table_request ? table_wdata : {17'd0, learn_data};
  end

  assign learn_sent = learn_go ? (8'b1 << learn_bank) : 8'b0;
  assign event_in = event_push ? (8'b1 << event_push_bank) : 8'b0;
  assign event_out = event_pop ? (8'b1 << event_pop_bank) : 8'b0;

  // LEARN CREDITS
  // The switched reset empties the queues of banks 4 to 7, so their credits are reloaded. The
  // full flag leaves out this cycle's dispatch, which keeps it off the dispatch decision.
  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      learn_credit_next[bank] = learn_credit_q[bank] + {3'd0, bank_lrn_pop[bank]} - {3'd0, learn_sent[bank]};
      if (bank >= 4 && sw_rst)
        learn_credit_next[bank] = 4'(DEPTH);
      learn_credit_full[bank] = (learn_credit_q[bank] + {3'd0, bank_lrn_pop[bank]}) == 4'(DEPTH);
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      learn_credit_q <= {8{4'(DEPTH)}};
    else
      learn_credit_q <= learn_credit_next;
  end

  // EVENT CREDITS
  // Banks b and b + 4 share 2 * CREDITS entries of the event queue. With the upper half in the
  // hash each has CREDITS, and with it out bank b has them all. A credit is granted while the
  // bank is below its allotment and the pair below its share, and returns when its event is
  // popped at the port. A bank drops its unused credits when its sweep starts, and a switched
  // reset drops those of banks 4 to 7, so their count is then set to the events that the queue
  // still holds for them. The same is done for banks 4 to 7 when their drain for power-down is
  // complete, because the credits that they still hold are never used before their next sweep.
  // No credit is sent from the cycle before a bank's SWEEP until its sweep_done, so none reaches
  // it after the sweep has started.
  assign credit_allowed = {{4{upper_credit_open}}, 4'hF} & ~sweep_hold;
  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      if (upper_active)
        allotment[bank] = 3'(CREDITS);
      else
        allotment[bank] = (bank < 4) ? 3'(2 * CREDITS) : 3'd0;
      credit_send[bank] = (granted_q[bank] < allotment[bank])
                          & ((4'(granted_q[bank]) + 4'(granted_q[bank ^ 4])) < 4'(2 * CREDITS))
                          & credit_allowed[bank];
      queued_next[bank] = queued_q[bank] + {2'b0, event_in[bank]} - {2'b0, event_out[bank]};
      granted_next[bank] = granted_q[bank] + {2'b0, credit_send[bank]} - {2'b0, event_out[bank]};
      if (bank_sweep_done[bank] || (bank >= 4 && (sw_rst || upper_drained)))
        granted_next[bank] = queued_next[bank];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      granted_q <= '0;
      queued_q <= '0;
      head_evt_credit <= '0;
    end else begin
      granted_q <= granted_next;
      queued_q <= queued_next;
      head_evt_credit <= credit_send;
    end
  end

  // EVENT SLOT
  // The slot turns over banks 0 to 3 only unless banks 4 to 7 can have events.
  always_ff @(posedge clk) begin
    if (rst)
      head_evt_slot <= 8'b0000_0001;
    else if (!slot_all_banks && head_evt_slot[3])
      head_evt_slot <= 8'b0000_0001;
    else
      head_evt_slot <= {head_evt_slot[6:0], head_evt_slot[7]};
  end

endmodule
