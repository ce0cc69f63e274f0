`timescale 1ns/1ps

module hrt_tb;
  import hrt_ref_model_pkg::*;

  // REGISTER MAP
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_WINDOW = 8'h03;
  localparam logic [7:0] REG_TICK_DIVIDER = 8'h04;
  localparam logic [7:0] REG_TICK_COUNT = 8'h05;
  localparam logic [7:0] REG_TABLE_CONTROL = 8'h06;
  localparam logic [7:0] REG_TABLE_DATA = 8'h08;
  localparam logic [7:0] REG_LEARN_COUNT = 8'h10;
  localparam logic [7:0] REG_EVENT_COUNT = 8'h11;
  localparam logic [31:0] ID_VALUE = 32'h48525401;

  localparam int LATENCY = 10;
  localparam real REG_PERIOD = 4.0;
  localparam int OP_READ = 0;
  localparam int OP_WRITE = 1;
  localparam int OP_DELETE = 2;

  localparam int LOOKUP_OFF = 0;
  localparam int LOOKUP_POOL = 1;
  localparam int LOOKUP_SCRIPT = 2;
  localparam int LOOKUP_HOT = 3;

  localparam int GENERATE_OFF = 0;
  localparam int GENERATE_POOL = 1;
  localparam int GENERATE_FRESH_UPPER = 2;
  localparam int GENERATE_ROTATE = 3;

  localparam int HOOK_NONE = 0;
  localparam int HOOK_CLEAR = 1;
  localparam int HOOK_TABLE = 2;

  // DUT PORTS
  logic         clk_core;
  logic         clk_reg;
  logic         rst_core_n;
  logic         rst_reg_n;
  logic         pwr_sw_rst_n;
  logic         lkp_valid;
  logic [11:0]  lkp_vrf;
  logic [127:0] lkp_addr;
  logic         lkp_ipv6;
  logic         res_valid;
  logic         res_hit;
  logic         res_duplicate;
  logic [47:0]  res_mac;
  logic [17:0]  res_adj;
  logic         lrn_valid;
  logic         lrn_ready;
  logic [255:0] lrn_data;
  logic         evt_valid;
  logic         evt_ready;
  logic [191:0] evt_data;
  logic         reg_req;
  logic         reg_write;
  logic [7:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         pwr_clamp;
  logic         pwr_drained;
  logic         scan_mode;
  logic         scan_en;
  logic [10:0]  scan_in;
  logic [10:0]  scan_out;

  hrt_top dut (
    .clk_core     (clk_core),
    .clk_reg      (clk_reg),
    .rst_core_n   (rst_core_n),
    .rst_reg_n    (rst_reg_n),
    .pwr_sw_rst_n (pwr_sw_rst_n),
    .lkp_valid    (lkp_valid),
    .lkp_vrf      (lkp_vrf),
    .lkp_addr     (lkp_addr),
    .lkp_ipv6     (lkp_ipv6),
    .res_valid    (res_valid),
    .res_hit      (res_hit),
    .res_duplicate(res_duplicate),
    .res_mac      (res_mac),
    .res_adj      (res_adj),
    .lrn_valid    (lrn_valid),
    .lrn_ready    (lrn_ready),
    .lrn_data     (lrn_data),
    .evt_valid    (evt_valid),
    .evt_ready    (evt_ready),
    .evt_data     (evt_data),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .pwr_clamp    (pwr_clamp),
    .pwr_drained  (pwr_drained),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // BENCH STATE
  hrt_ref_model model;
  string        test_name;
  bit           trace;
  int           max_errors;
  real          core_period;
  bit           clocks_on;
  int           errors;
  bit           stopped;  // a failure has ended the run
  string        start_randstate;
  longint       watchdog_edges;

  typedef struct {
    bit      valid;
    longint  sampled;
    int      outcome;  // 0 no result, 1 a result, 2 either
    lookup_t lookup;
  } slot_t;

  typedef struct {
    bit   valid;
    key_t key;
  } script_t;

  typedef struct {
    int bank;
    int bucket;
    int way;
  } place_t;

  typedef struct {
    bit       write;
    logic [7:0] addr;
    logic [31:0] wdata;
    int       hook;
    bit [7:0] banks;
    int       op;
    int       bank;
    int       bucket;
    int       way;
    entry_t   entry;
  } reg_request_t;

  // monitor
  longint  edge_count;
  bit      judging;
  bit      core_low;
  longint  core_a;
  longint  core_e;
  realtime core_a_time;
  realtime core_a2_time;
  realtime core_a3_time;
  bit      switched_low;
  bit      switched_in_use;
  longint  switched_a;
  longint  switched_e;
  slot_t   ring [32];
  bit      event_stalled;
  event_t  stalled_data;
  longint  results_seen;
  longint  learns_seen;
  longint  events_seen;
  bit      lookup_alternate;     // a change of the bank mask is under way
  bit      probe_armed;
  longint  probe_sampled;
  longint  probe_latency;
  realtime last_disturbance;

  // lookup driver
  int      lookup_mode;
  int      lookup_percent;
  int      unknown_percent;
  key_t    lookup_keys [$];
  key_t    hot_keys [$];
  int      hot_index;
  script_t lookup_script [$];

  // learn driver and generator
  entry_t      learn_queue [$];
  int          learn_percent;
  int          generate_mode;
  bit [7:0]    generate_banks;
  key_t        keys [$];
  bit          key_used [$];
  logic [31:0] key_seq [$];
  logic [47:0] key_mac [$];
  logic [17:0] key_adj [$];
  key_t        fresh_keys [$];
  int          rotate_keys [$];
  int          rotate_index;

  // events
  int      evt_ready_percent;

  // sequence servers
  longint  drain_requested = 0;
  longint  drain_finished = 0;
  int      drain_limit;
  longint  table_requested = 0;
  longint  table_finished = 0;
  longint  table_started = 0;
  int      table_kind;
  int      table_bank;
  int      table_bucket;
  int      table_way;
  entry_t  table_data;
  entry_t  table_got;
  bit      table_failed;
  bit      table_expect_error;

  // register host
  reg_request_t next_request;
  logic [31:0]  last_rdata;
  longint  reg_issued = 0;
  longint  reg_completed = 0;
  bit      reg_lock = 0;
  longint  reg_edge_count;
  bit      reg_judging;
  bit      reg_low;
  longint  reg_a;
  logic    reg_ack_before;
  logic    reg_req_before;
  longint  ack_rises;
  realtime ack_rise_time;
  bit      table_hook_write;
  int      hook_bank;
  int      hook_bucket;
  int      hook_way;
  int      hook_op;
  entry_t  hook_entry;
  bit [7:0] hook_banks;

  // CLOCKS
  initial begin
    clk_core = 1'b0;
    clk_reg = 1'b0;
    clocks_on = 1;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 0.909;
    #0.1;
    while (clocks_on)
      #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #1.3;
    while (clocks_on)
      #(REG_PERIOD / 2.0) clk_reg = ~clk_reg;
  end

  // REPORTING
  function automatic void error(string message);
    errors++;
    $display("BENCH ERROR: edge %0d: %s", edge_count, message);
  endfunction

  function automatic int total_errors();
    return errors + model.errors;
  endfunction

  task automatic finish_fail(string why);
    $display("BENCH FAIL: %s (%0d errors)", why, total_errors());
    stopped = 1;
    $finish;
  endtask

  task automatic finish_pass();
    if (total_errors() != 0) begin
      finish_fail("errors seen");
      return;
    end
    $display("BENCH PASS");
    clocks_on = 0;
  endtask

  // KEYS
  function automatic logic [47:0] random_mac();
    return {16'($urandom), $urandom};
  endfunction

  function automatic key_t random_key();
    key_t key;
    key[140] = ($urandom_range(3) == 0);
    key[139:128] = 12'($urandom);
    if (key[140])
      key[127:0] = {$urandom, $urandom, $urandom, $urandom};
    else
      key[127:0] = {96'h0, $urandom};
    return key;
  endfunction

  function automatic int key_bank(key_t key);
    return bank_of(key, model.upper_active);
  endfunction

  function automatic key_t key_in(int bank, int bucket);
    key_t key;
    do
      key = random_key();
    while (key_bank(key) != bank || bucket_of(key) != bucket);
    return key;
  endfunction

  function automatic key_t key_in_bank(int bank);
    key_t key;
    do
      key = random_key();
    while (key_bank(key) != bank);
    return key;
  endfunction

  function automatic int add_key(key_t key);
    keys.push_back(key);
    key_used.push_back(0);
    key_seq.push_back(32'h0);
    key_mac.push_back(48'h0);
    key_adj.push_back(18'h0);
    return keys.size() - 1;
  endfunction

  function automatic void make_pool(int count);
    for (int i = 0; i < count; i++) begin
      void'(add_key(random_key()));
      lookup_keys.push_back(keys[keys.size() - 1]);
    end
  endfunction

  function automatic bit bucket_queued(int bank, int bucket);
    foreach (learn_queue[i])
      if (key_bank(learn_queue[i][140:0]) == bank && bucket_of(learn_queue[i][140:0]) == bucket)
        return 1;
    return 0;
  endfunction

  // A key of the given banks whose bucket has nothing in flight
  function automatic key_t fresh_key(bit [7:0] banks);
    key_t key;
    int bank;
    int bucket;
    forever begin
      key = random_key();
      bank = key_bank(key);
      bucket = bucket_of(key);
      if (banks[bank] && model.bucket_settled(bank, bucket) && !bucket_queued(bank, bucket))
        return key;
    end
  endfunction

  // LEARN WORDS
  // Bits 255:239 of a learn word are ignored, so they carry noise.
  function automatic entry_t learn_word(key_t key, logic [47:0] mac, logic [17:0] adj,
                                        logic [31:0] seq);
    entry_t word;
    word = make_learn(key, mac, adj, seq);
    word[255:239] = 17'($urandom);
    return word;
  endfunction

  function automatic entry_t next_learn(int i);
    int choice;
    logic [31:0] seq;
    if (!key_used[i]) begin
      key_used[i] = 1;
      key_seq[i] = $urandom_range(32'h3FFF_FFFF, 16);
      key_mac[i] = random_mac();
      key_adj[i] = 18'($urandom);
      return learn_word(keys[i], key_mac[i], key_adj[i], key_seq[i]);
    end
    choice = $urandom_range(99);
    seq = key_seq[i];
    if (choice < 60) begin
      key_seq[i] = key_seq[i] + $urandom_range(3, 1);
      seq = key_seq[i];
      key_mac[i] = random_mac();
      key_adj[i] = 18'($urandom);
    end else if (choice < 72) begin
      key_mac[i] = random_mac();
    end else if (choice < 78) begin
      key_adj[i] = 18'($urandom);
    end else if (choice < 85) begin
      seq = key_seq[i];
    end else begin
      seq = key_seq[i] - $urandom_range(4, 1);
    end
    return learn_word(keys[i], key_mac[i], key_adj[i], seq);
  endfunction

  function automatic int pick_key(bit [7:0] banks);
    int i;
    for (int tries = 0; tries < 10000; tries++) begin
      i = $urandom_range(keys.size() - 1);
      if (banks[key_bank(keys[i])])
        return i;
    end
    return -1;
  endfunction

  // A move of a known key, so every such learn gives an event
  function automatic entry_t move_learn(int i);
    key_seq[i] = key_seq[i] + 1;
    key_mac[i] = random_mac();
    key_adj[i] = 18'($urandom);
    return learn_word(keys[i], key_mac[i], key_adj[i], key_seq[i]);
  endfunction

  function automatic entry_t generated_learn();
    int i;
    key_t key;
    if (generate_mode == GENERATE_ROTATE) begin
      i = rotate_keys[rotate_index % rotate_keys.size()];
      rotate_index++;
      return move_learn(i);
    end
    if (generate_mode == GENERATE_FRESH_UPPER && $urandom_range(1) == 1) begin
      key = fresh_key(8'hF0);
      fresh_keys.push_back(key);
      lookup_keys.push_back(key);
      return learn_word(key, random_mac(), 18'($urandom), $urandom);
    end
    i = pick_key(generate_mode == GENERATE_FRESH_UPPER ? (generate_banks & 8'h0F)
                                                      : generate_banks);
    return next_learn(i);
  endfunction

  // LEARN DRIVER
  always @(posedge clk_core) begin : learn_driver
    if (lrn_valid && lrn_ready && learn_queue.size() > 0)
      void'(learn_queue.pop_front());
    if (generate_mode != GENERATE_OFF)
      while (learn_queue.size() < 4)
        learn_queue.push_back(generated_learn());
    if (learn_queue.size() > 0 && $urandom_range(99) < learn_percent) begin
      lrn_valid <= 1'b1;
      lrn_data <= learn_queue[0];
    end else begin
      lrn_valid <= 1'b0;
      lrn_data <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    end
  end

  // LOOKUP DRIVER
  always @(posedge clk_core) begin : lookup_driver
    key_t key;
    bit present;
    present = 0;
    key = random_key();
    case (lookup_mode)
      LOOKUP_POOL: begin
        if ($urandom_range(99) < lookup_percent) begin
          present = 1;
          if (lookup_keys.size() > 0 && $urandom_range(99) >= unknown_percent)
            key = lookup_keys[$urandom_range(lookup_keys.size() - 1)];
        end
      end
      LOOKUP_SCRIPT: begin
        if (lookup_script.size() > 0) begin
          present = lookup_script[0].valid;
          if (present)
            key = lookup_script[0].key;
          void'(lookup_script.pop_front());
        end
      end
      LOOKUP_HOT: begin
        if (hot_keys.size() > 0 && $urandom_range(99) < lookup_percent) begin
          present = 1;
          key = hot_keys[hot_index % hot_keys.size()];
          hot_index++;
        end
      end
      default: present = 0;
    endcase
    lkp_valid <= present;
    lkp_ipv6 <= key[140];
    lkp_vrf <= key[139:128];
    lkp_addr <= key[127:0];
  end

  // EVENT RECEIVER
  always @(posedge clk_core) begin : event_receiver
    evt_ready <= ($urandom_range(99) < evt_ready_percent);
  end

  // CORE MONITOR
  function automatic void mark_core_either(longint a);
    for (int i = 0; i < 32; i++)
      if (ring[i].valid && ring[i].sampled > a - 10) begin
        ring[i].outcome = 2;
        ring[i].lookup.miss_ok = 1;
      end
  endfunction

  function automatic void mark_switched_either(longint a);
    for (int i = 0; i < 32; i++)
      if (ring[i].valid && ring[i].sampled > a - 10 &&
          (ring[i].lookup.bank >= 4 || (ring[i].lookup.alternate && ring[i].lookup.alt_bank >= 4)))
        ring[i].lookup.miss_ok = 1;
  endfunction

  function automatic void check_result();
    slot_t slot;
    result_t got;
    string why;
    int outcome;
    if (res_valid && probe_sampled >= 0 && probe_latency < 0)
      probe_latency = edge_count - probe_sampled;
    slot = ring[5'(edge_count - LATENCY)];
    outcome = (slot.valid && slot.sampled == edge_count - LATENCY) ? slot.outcome : 0;
    got.hit = res_hit;
    got.duplicate = res_duplicate;
    got.mac = res_mac;
    got.adj = res_adj;
    if (trace && (res_valid || outcome != 0))
      $display("edge %0d: lookup %h of edge %0d: res_valid %0d %s", edge_count, slot.lookup.key,
               slot.sampled, res_valid, result_text(got));
    if (res_valid) begin
      results_seen++;
      if (outcome == 0) begin
        error("res_valid without a lookup 10 cycles before");
      end else if (!model.check_lookup(slot.lookup, got, why)) begin
        error($sformatf("lookup %h sampled at edge %0d: got %s, expected %s", slot.lookup.key,
                        slot.sampled, result_text(got), why));
      end
    end else begin
      if (outcome == 1)
        error($sformatf("no result for lookup %h sampled at edge %0d", slot.lookup.key,
                        slot.sampled));
      if (got != '0)
        error("result fields not zero while res_valid is low");
    end
  endfunction

  function automatic void check_event_port();
    bit in_reset;
    in_reset = core_a >= 0 && edge_count >= core_a + 3 &&
               (core_low || edge_count < core_e + 256);
    if (event_stalled && !(core_a >= 0 && edge_count >= core_a && edge_count <= core_a + 3))
      if (!evt_valid || evt_data != stalled_data)
        error("evt_valid or evt_data changed before the transfer");
    if (in_reset && evt_valid)
      error("evt_valid high in the core reset window");
    if (evt_valid && evt_ready && !in_reset) begin
      events_seen++;
      if (trace)
        $display("edge %0d: event %s", edge_count, event_text(evt_data));
      model.check_event(evt_data, edge_count);
    end
    event_stalled = evt_valid && !evt_ready;
    stalled_data = evt_data;
  endfunction

  function automatic void sample_lookup();
    slot_t slot;
    key_t key;
    bit [7:0] miss_banks;
    bit [7:0] must_miss_banks;
    slot.valid = lkp_valid;
    slot.sampled = edge_count;
    slot.outcome = 1;
    if (!lkp_valid) begin
      ring[5'(edge_count)] = slot;
      return;
    end
    key = {lkp_ipv6, lkp_vrf, lkp_addr};
    if (probe_armed) begin
      probe_armed = 0;
      probe_sampled = edge_count;
    end
    miss_banks = '0;
    must_miss_banks = '0;
    if (core_low) begin
      slot.outcome = (edge_count >= core_a + 3) ? 0 : 2;
      miss_banks = 8'hFF;
    end else if (core_e >= 0 && edge_count <= core_e + 1) begin
      slot.outcome = 0;
    end else if (core_e >= 0 && edge_count < core_e + 4) begin
      slot.outcome = 2;
      miss_banks = 8'hFF;
    end
    if (switched_in_use) begin
      if (switched_low && edge_count >= switched_a + 3)
        must_miss_banks = 8'hF0;
      else if (switched_low)
        miss_banks |= 8'hF0;
      else if (switched_e >= 0 && edge_count <= switched_e + 17)
        must_miss_banks = 8'hF0;
      else if (switched_e >= 0 && edge_count < switched_e + 20)
        miss_banks |= 8'hF0;
    end
    slot.lookup = model.present(key, edge_count, lookup_alternate, miss_banks, must_miss_banks);
    ring[5'(edge_count)] = slot;
  endfunction

  function automatic void check_learn_port();
    bit core_window;
    bit switched_window;
    core_window = core_a >= 0 && edge_count >= core_a + 3 &&
                  (core_low || edge_count < core_e + 256);
    switched_window = switched_in_use && switched_a >= 0 && edge_count >= switched_a + 3 &&
                      (switched_low || edge_count <= switched_e + 18);
    if (lrn_ready && core_window)
      error("lrn_ready high in the core reset window");
    if (lrn_ready && switched_window)
      error("lrn_ready high in the switched reset window");
    if (lrn_valid && lrn_ready && !core_window) begin
      learns_seen++;
      void'(model.learn(lrn_data));
    end
  endfunction

  always @(posedge clk_core) begin : core_monitor
    edge_count++;
    if (edge_count > watchdog_edges)
      finish_fail($sformatf("watchdog after %0d cycles", edge_count));
    if (!rst_core_n || (core_e >= 0 && edge_count < core_e + 40))
      last_disturbance = $realtime;

    // resets
    if (!rst_core_n && !core_low) begin
      core_low = 1;
      core_a = edge_count;
      core_a_time = $realtime;
      core_e = -1;
      mark_core_either(core_a);
    end else if (rst_core_n && core_low) begin
      core_low = 0;
      core_e = edge_count;
    end
    if (core_a >= 0 && edge_count == core_a + 2)
      core_a2_time = $realtime;
    if (core_a >= 0 && edge_count == core_a + 3) begin
      core_a3_time = $realtime;
      model.core_reset();
      lookup_alternate = 0;
      judging = 1;
    end
    if (!pwr_sw_rst_n && !switched_low) begin
      switched_low = 1;
      switched_a = edge_count;
      switched_e = -1;
      switched_in_use = model.upper_active && judging;
      if (switched_in_use) begin
        model.switched_reset();
        mark_switched_either(switched_a);
      end
    end else if (pwr_sw_rst_n && switched_low) begin
      switched_low = 0;
      switched_e = edge_count;
    end

    // learns taken up to A + 2 may also have reached the upper banks
    if (switched_in_use && switched_a >= 0 && edge_count == switched_a + 3)
      model.switched_reset();

    if (judging) begin
      check_result();
      check_event_port();
      sample_lookup();
      check_learn_port();
      if (total_errors() >= max_errors)
        finish_fail("too many errors");
    end
  end

  // REGISTER MONITOR
  always @(posedge clk_reg) begin : register_monitor
    reg_edge_count++;
    if (!rst_reg_n)
      last_disturbance = $realtime;
    if (!rst_reg_n && !reg_low) begin
      reg_low = 1;
      reg_a = reg_edge_count;
    end else if (rst_reg_n && reg_low) begin
      reg_low = 0;
    end
    if (reg_a >= 0 && reg_edge_count >= reg_a + 3)
      reg_judging = 1;
    if (reg_judging) begin
      if (reg_ack && !reg_ack_before && !reg_req_before)
        error("reg_ack rose without a request");
      if (!reg_ack && reg_rdata != 0)
        error("reg_rdata not zero while reg_ack is low");
      if (reg_low && reg_edge_count >= reg_a + 3 && reg_ack)
        error("reg_ack high during the register reset");
    end
    reg_ack_before = reg_ack;
    reg_req_before = reg_req;
  end

  always @(posedge reg_ack) begin : acknowledge_counter
    ack_rises++;
    ack_rise_time = $realtime;
  end

  // WAITS
  // Sequences drive pins a moment after a clock edge, so that no pin changes
  // at the edge that samples it.
  task automatic cycles(int count);
    repeat (count) @(posedge clk_core);
    #0.05;
  endtask

  task automatic reg_cycles(int count);
    repeat (count) @(posedge clk_reg);
    #0.1;
  endtask

  task automatic wait_learns_sent(int limit);
    int waited;
    waited = 0;
    while (learn_queue.size() > 0 || lrn_valid) begin
      cycles(1);
      waited++;
      if (waited > limit)
        finish_fail($sformatf("learns not taken within %0d cycles (%0d waiting)", limit,
                              learn_queue.size()));
    end
  endtask

  // Waits for every learn to be taken and every owed event to be transferred.
  // Learns lost in a switched reset are not waited for. Like the register
  // host, the wait runs in one process that sequences call.
  function automatic int firm_owed();
    int firm;
    firm = 0;
    for (int b = 0; b < 8; b++)
      foreach (model.expected[b][i])
        firm += !model.expected[b][i].may_be_lost && !model.droppable(model.expected[b][i]);
    return firm;
  endfunction

  function automatic void report_owed();
    for (int b = 0; b < 8; b++)
      if (model.expected[b].size() > 0)
        $display("bank %0d owes %0d events, first %s", b, model.expected[b].size(),
                 event_text(model.expected[b][0].data));
  endfunction

  initial begin : drain_server
    int waited;
    forever begin
      wait (drain_requested > drain_finished);
      generate_mode = GENERATE_OFF;
      wait_learns_sent(drain_limit);
      waited = 0;
      while (firm_owed() != 0) begin
        cycles(1);
        waited++;
        if (waited > drain_limit) begin
          report_owed();
          finish_fail($sformatf("events not delivered within %0d cycles", drain_limit));
        end
      end
      cycles(16);
      drain_finished++;
    end
  end

  task automatic drain(int limit);
    drain_limit = limit;
    drain_requested++;
    wait (drain_finished == drain_requested);
  endtask

  // REGISTER HOST
  // One process serves every access in request order, so the handshake code
  // exists once however many sequences use it.
  task automatic run_hook(reg_request_t request, bit acknowledged);
    if (request.hook == HOOK_CLEAR) begin
      if (!acknowledged)
        model.clear_begin(request.banks, request.wdata[0] && !model.upper_active);
      else
        model.clear_acknowledged(request.banks);
    end else if (request.hook == HOOK_TABLE && !acknowledged) begin
      if (request.op == OP_WRITE)
        model.table_write(request.bank, request.bucket, request.way, request.entry);
      else if (request.op == OP_DELETE)
        model.table_delete(request.bank, request.bucket, request.way);
    end
  endtask

  initial begin : register_host
    reg_request_t request;
    logic [31:0] rdata;
    int waited;
    realtime started;
    forever begin
      wait (reg_issued > reg_completed && !reg_lock);
      reg_lock = 1;
      request = next_request;
      request.banks = hook_banks;
      request.op = hook_op;
      request.bank = hook_bank;
      request.bucket = hook_bucket;
      request.way = hook_way;
      request.entry = hook_entry;
      reg_cycles(1);
      reg_write = request.write;
      reg_addr = request.addr;
      reg_wdata = request.wdata;
      reg_req = 1'b1;
      run_hook(request, 0);
      started = $realtime;

      // phases 2 and 3
      reg_cycles(1);
      waited = 0;
      while (!reg_ack) begin
        reg_cycles(1);
        waited++;
        if (waited > 3000)
          finish_fail($sformatf("no reg_ack for access to 0x%02h", request.addr));
      end
      rdata = reg_rdata;
      if (request.write && reg_rdata != 0)
        error("reg_rdata not zero for a write");
      run_hook(request, 1);
      if (waited > 12 && last_disturbance < started - 10.0)
        error($sformatf("reg_ack rose %0d clk_reg cycles after the request", waited));
      reg_req = 1'b0;
      reg_write = 1'($urandom);
      reg_addr = 8'($urandom);
      reg_wdata = $urandom;

      // phase 4
      reg_cycles(1);
      waited = 0;
      while (reg_ack) begin
        reg_cycles(1);
        waited++;
        if (waited > 3000)
          finish_fail("reg_ack stays high");
      end
      if (waited > 10 && last_disturbance < started - 10.0)
        error($sformatf("reg_ack fell %0d clk_reg cycles after the request fell", waited));
      last_rdata = rdata;
      reg_completed++;
      reg_lock = 0;
    end
  end

  // One access is open at a time, so the request travels in shared variables
  task automatic reg_access(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, input int hook = HOOK_NONE);
    wait (reg_issued == reg_completed);
    next_request.write = write;
    next_request.addr = addr;
    next_request.wdata = wdata;
    next_request.hook = hook;
    reg_issued++;
    wait (reg_completed == reg_issued);
    rdata = last_rdata;
  endtask

  task automatic take_register_port();
    wait (!reg_lock && reg_issued == reg_completed);
    reg_lock = 1;
  endtask

  task automatic reg_wr(logic [7:0] addr, logic [31:0] data, int hook = HOOK_NONE);
    logic [31:0] unused;
    reg_access(1'b1, addr, data, unused, hook);
  endtask

  task automatic reg_rd(logic [7:0] addr, output logic [31:0] data);
    reg_access(1'b0, addr, 32'($urandom), data);
  endtask

  task automatic expect_reg(logic [7:0] addr, logic [31:0] want, logic [31:0] mask = '1);
    logic [31:0] got;
    reg_rd(addr, got);
    if ((got & mask) != (want & mask))
      error($sformatf("register 0x%02h reads 0x%08h, expected 0x%08h (mask 0x%08h)", addr, got,
                      want, mask));
  endtask

  task automatic poll_status(logic [31:0] mask, logic [31:0] want, int limit);
    logic [31:0] status;
    int tries;
    tries = 0;
    forever begin
      reg_rd(REG_STATUS, status);
      if ((status & mask) == want)
        return;
      tries++;
      if (tries > limit)
        finish_fail($sformatf("STATUS stays 0x%08h, waiting for 0x%08h under 0x%08h", status,
                              want, mask));
    end
  endtask

  // TABLE ACCESS
  function automatic logic [31:0] table_command(int op, int bank, int bucket, int way);
    logic [31:0] control;
    control = '0;
    control[1:0] = 2'(op);
    control[4:2] = 3'(bank);
    control[12:5] = 8'(bucket);
    control[14:13] = 2'(way);
    return control;
  endfunction

  initial begin : table_server
    logic [31:0] control;
    logic [31:0] word;
    int tries;
    forever begin
      wait (table_requested > table_finished);
      table_got = '0;
      if (table_kind == OP_WRITE)
        for (int i = 0; i < 8; i++)
          reg_wr(REG_TABLE_DATA + 8'(i), table_data[32 * i +: 32]);
      hook_op = table_expect_error ? OP_READ : table_kind;
      hook_bank = table_bank;
      hook_bucket = table_bucket;
      hook_way = table_way;
      hook_entry = table_data;
      control = table_command(table_kind, table_bank, table_bucket, table_way);
      reg_wr(REG_TABLE_CONTROL, control, HOOK_TABLE);
      table_started++;
      tries = 0;
      forever begin
        reg_rd(REG_TABLE_CONTROL, word);
        if (!word[31])
          break;
        tries++;
        if (tries > 200)
          finish_fail("table operation stays busy");
      end
      table_failed = word[30];
      if (word[14:0] != control[14:0])
        error($sformatf("TABLE_CONTROL reads 0x%08h after writing 0x%08h", word, control));
      if (table_failed != table_expect_error)
        error($sformatf("table operation %0d on bank %0d bucket %0d way %0d: error %0d",
                        table_kind, table_bank, table_bucket, table_way, table_failed));
      if (!table_failed && table_kind != OP_READ)
        model.table_done(table_bank, table_bucket);
      if (table_kind == OP_READ && !table_failed)
        for (int i = 0; i < 8; i++) begin
          reg_rd(REG_TABLE_DATA + 8'(i), word);
          table_got[32 * i +: 32] = word;
        end
      table_finished++;
    end
  end

  task automatic table_op(int op, int bank, int bucket, int way, entry_t data,
                          output entry_t got, output bit failed, input bit expect_error = 0);
    table_kind = op;
    table_bank = bank;
    table_bucket = bucket;
    table_way = way;
    table_data = data;
    table_expect_error = expect_error;
    table_requested++;
    wait (table_finished == table_requested);
    got = table_got;
    failed = table_failed;
  endtask

  task automatic check_entry(int bank, int bucket, int way);
    entry_t got;
    bit failed;
    string why;
    table_op(OP_READ, bank, bucket, way, '0, got, failed);
    if (!failed && !model.check_read(bank, bucket, way, got, why))
      error($sformatf("table read bank %0d bucket %0d way %0d: got %h, expected %s", bank, bucket,
                      way, got, why));
  endtask

  task automatic check_key(key_t key);
    if (model.find_way(key) >= 0)
      check_entry(key_bank(key), bucket_of(key), model.find_way(key));
  endtask

  task automatic table_write(int bank, int bucket, int way, entry_t data);
    entry_t unused;
    bit failed;
    table_op(OP_WRITE, bank, bucket, way, data, unused, failed);
  endtask

  task automatic table_delete(int bank, int bucket, int way);
    entry_t unused;
    bit failed;
    table_op(OP_DELETE, bank, bucket, way, '0, unused, failed);
  endtask

  // Starts a table write and returns once TABLE_CONTROL has been written
  task automatic table_write_started(int bank, int bucket, int way, entry_t data);
    longint started;
    started = table_started;
    fork
      table_write(bank, bucket, way, data);
    join_none
    wait (table_started != started);
  endtask

  task automatic wait_table_done();
    wait (table_finished == table_requested);
  endtask

  function automatic void script_lookup(bit valid, key_t key = '0);
    script_t step;
    step.valid = valid;
    step.key = key;
    lookup_script.push_back(step);
  endfunction

  // Waits for the transfer of the next learn, then for the edge to pass
  task automatic wait_next_learn(longint taken);
    wait (learns_seen != taken);
    #0.05;
  endtask

  // TICKS
  // The tick is stopped while learns decide, so every decision sees a known
  // tick count. The count is read back and unwrapped against the cycles run.
  task automatic run_ticks(int divider, int ticks);
    reg_wr(REG_TICK_DIVIDER, divider);
    cycles(divider * ticks);
    reg_wr(REG_TICK_DIVIDER, 0);
    take_tick_count(model.now + ticks);
  endtask

  task automatic take_tick_count(longint expected_now);
    logic [31:0] count;
    longint base;
    reg_rd(REG_TICK_COUNT, count);
    base = expected_now - (expected_now % 4096);
    model.now = base + count[11:0];
    if (model.now > expected_now + 2048)
      model.now -= 4096;
    else if (model.now < expected_now - 2048)
      model.now += 4096;
  endtask

  task automatic set_window(int value);
    reg_wr(REG_WINDOW, value);
    model.window = value;
  endtask

  // POWER SEQUENCES
  task automatic release_resets();
    fork
      begin
        reg_cycles(6);
        rst_reg_n = 1'b1;
      end
      begin
        cycles(12);
        rst_core_n = 1'b1;
      end
    join
  endtask

  // After rst_core_n the lower banks are cleared and the upper half is off
  task automatic wait_core_ready();
    logic [31:0] expected_status;
    poll_status(32'h0000_0004, 32'h0, 400);
    expected_status = pwr_sw_rst_n ? 32'h0000_F008 : 32'h0000_F018;
    expect_reg(REG_STATUS, expected_status);
    if (!pwr_drained)
      error("pwr_drained low with the upper half off");
  endtask

  task automatic upper_on();
    lookup_alternate = 0;
    hook_banks = 8'hFF;
    reg_wr(REG_CONTROL, 32'h1, HOOK_CLEAR);
    poll_status(32'h0000_FF17, 32'h0000_0001, 400);
    model.upper_active = 1;
    if (pwr_drained)
      error("pwr_drained high with the upper half on");
  endtask

  task automatic power_up();
    switch_on_upper();
    upper_on();
  endtask

  // Steps Up 1 to Up 3, with VDD_SW taken as restored at once
  task automatic switch_on_upper();
    cycles(1);
    pwr_sw_rst_n = 1'b1;
    cycles(30);
    pwr_clamp = 1'b0;
    cycles(6);
  endtask

  task automatic power_down(int limit = 4000);
    int waited;
    lookup_alternate = 1;
    reg_wr(REG_CONTROL, 32'h0);
    waited = 0;
    while (!pwr_drained) begin
      cycles(1);
      waited++;
      if (waited > limit)
        finish_fail($sformatf("pwr_drained does not rise within %0d cycles after UPPER_EN is cleared",
                              limit));
    end
    switch_off_upper();
  endtask

  // Steps Down 3 to Down 5 once pwr_drained is high
  task automatic switch_off_upper();
    poll_status(32'h0000_000F, 32'h0000_0008, 100);
    model.upper_active = 0;
    lookup_alternate = 0;
    pwr_clamp = 1'b1;
    cycles(5);
    pwr_sw_rst_n = 1'b0;
    cycles(40);
    expect_reg(REG_STATUS, 32'h0000_F018);
  endtask

  // Lookups of two buckets of bank 5 in every cycle take every SRAM cycle of
  // the bank, so an aging operation armed by a tick waits there. The bank is
  // not idle, and pwr_drained must stay low until the lookups stop.
  task automatic power_down_held();
    key_t pair [$];
    logic [31:0] count;
    int bank;
    bank = 5;
    pair.push_back(key_in_bank(bank));
    do
      pair.push_back(key_in_bank(bank));
    while (bucket_of(pair[1]) == bucket_of(pair[0]));
    hot_keys = pair;
    lookup_percent = 100;
    lookup_mode = LOOKUP_HOT;
    cycles(8);
    reg_wr(REG_TICK_DIVIDER, 8);
    cycles(40);
    lookup_alternate = 1;
    reg_wr(REG_CONTROL, 32'h0);
    for (int i = 0; i < 300 && !pwr_drained; i++)
      cycles(1);
    if (pwr_drained)
      error($sformatf("pwr_drained high with an aging operation held in bank %0d", bank));

    // the lookups stop, the aging operations run, then the power-down ends
    lookup_mode = LOOKUP_OFF;
    reg_wr(REG_TICK_DIVIDER, 0);
    reg_rd(REG_TICK_COUNT, count);
    model.now += longint'(12'(count[11:0] - model.now[11:0]));
    power_down();
  endtask

  // Lookups of two buckets of bank 5 in every cycle hold its aging walk,
  // which then owes one operation per tick and catches up one operation per
  // free cycle. With one tick owed, a single free cycle leaves bank 5 with
  // no work, and the power-down must end while the lookups go on. With
  // several owed, it must wait until the lookups leave cycles.
  task automatic power_down_no_work();
    key_t pair [$];
    logic [31:0] count;
    entry_t entry;
    int bank;
    int position;
    int ticks;
    bank = 5;
    lookup_mode = LOOKUP_OFF;
    drain(4000);
    pair.push_back(key_in_bank(bank));
    do
      pair.push_back(key_in_bank(bank));
    while (bucket_of(pair[1]) == bucket_of(pair[0]));
    hot_keys = pair;

    // The first tick since the switched reset names the walk's first
    // position. Its way gets an entry with count 0, so the visit writes
    // nothing.
    take_tick_count(model.now);
    position = int'(model.now % 1024);
    entry = make_entry(1'b1, 1'b0, 12'(model.now), 3'd0, $urandom, 18'($urandom), random_mac(),
                       key_in(bank, position / 4));
    table_write(bank, position / 4, position % 4, entry);
    hot_index = 0;
    lookup_percent = 100;
    lookup_mode = LOOKUP_HOT;
    cycles(8);

    // exactly one tick
    reg_wr(REG_TICK_DIVIDER, 400);
    count = 32'(model.now[11:0]);
    for (int i = 0; i < 100 && count[11:0] == model.now[11:0]; i++)
      reg_rd(REG_TICK_COUNT, count);
    reg_wr(REG_TICK_DIVIDER, 0);
    reg_rd(REG_TICK_COUNT, count);
    if (count[11:0] != 12'(model.now + 1))
      error($sformatf("TICK_COUNT 0x%03h, expected exactly one tick after 0x%03h", count[11:0],
                      model.now[11:0]));
    model.now += longint'(12'(count[11:0] - model.now[11:0]));

    // one free cycle for the one aging operation
    cycles(20);
    lookup_percent = 0;
    cycles(1);
    lookup_percent = 100;
    cycles(20);
    power_down(300);
    lookup_mode = LOOKUP_OFF;
    power_up();

    // several ticks, and again one free cycle
    hot_index = 0;
    lookup_percent = 100;
    lookup_mode = LOOKUP_HOT;
    cycles(8);
    take_tick_count(model.now);
    reg_wr(REG_TICK_DIVIDER, 8);
    cycles(40);
    reg_wr(REG_TICK_DIVIDER, 0);
    reg_rd(REG_TICK_COUNT, count);
    ticks = int'(12'(count[11:0] - model.now[11:0]));
    if (ticks < 3)
      error($sformatf("%0d ticks while the divider was 8, expected 3 or more", ticks));
    model.now += longint'(ticks);
    $display("%0d ticks with the aging walk of bank %0d held", ticks, bank);
    cycles(20);
    lookup_percent = 0;
    cycles(1);
    lookup_percent = 100;
    cycles(20);

    // bank 5 still owes aging operations, so pwr_drained stays low
    lookup_alternate = 1;
    reg_wr(REG_CONTROL, 32'h0);
    for (int i = 0; i < 300 && !pwr_drained; i++)
      cycles(1);
    if (pwr_drained)
      error($sformatf("pwr_drained high with %0d aging operations owed in bank %0d", ticks - 1,
                      bank));

    // lookups in half the cycles let the walk catch up
    lookup_percent = 50;
    power_down(1000);
    lookup_mode = LOOKUP_OFF;
    power_up();
  endtask

  task automatic start_up(bit upper);
    release_resets();
    wait_core_ready();
    expect_reg(REG_ID, ID_VALUE);
    if (upper)
      power_up();
  endtask

  task automatic pulse_switched_reset(int length);
    cycles(1);
    pwr_sw_rst_n = 1'b0;
    cycles(length);
    pwr_sw_rst_n = 1'b1;
  endtask

  task automatic pulse_core_reset(int length);
    cycles(1);
    rst_core_n = 1'b0;
    cycles(length);
    rst_core_n = 1'b1;
  endtask

  // Looks up every key once, in order, and waits for the results
  task automatic look_up_all(key_t list [$]);
    script_t step;
    int saved_mode;
    saved_mode = lookup_mode;
    foreach (list[i]) begin
      step.valid = 1;
      step.key = list[i];
      lookup_script.push_back(step);
    end
    lookup_mode = LOOKUP_SCRIPT;
    wait (lookup_script.size() == 0);
    cycles(LATENCY + 4);
    lookup_mode = saved_mode;
  endtask

  task automatic send_learn(key_t key, logic [47:0] mac, logic [17:0] adj, logic [31:0] seq);
    learn_queue.push_back(learn_word(key, mac, adj, seq));
  endtask

  // After a switched reset the upper banks take no learn for about 5,100 cycles.
  task automatic learn_and_wait(key_t key, logic [47:0] mac, logic [17:0] adj, logic [31:0] seq);
    send_learn(key, mac, adj, seq);
    drain(9000);
  endtask

  task automatic expect_kind(int kind_before [7], int kind, int count);
    if (model.kind_count[kind] - kind_before[kind] != count)
      error($sformatf("%0d %s events, expected %0d", model.kind_count[kind] - kind_before[kind],
                      kind_name(kind), count));
  endtask

  function automatic int entry_way(key_t key);
    return model.find_way(key);
  endfunction

  // TESTS
  task automatic test_workload();
    longint start_edge;
    longint start_results;
    longint start_learns;
    longint window;
    longint latency;
    real lookup_rate;
    real learn_rate;
    start_up(1);
    make_pool(2600);
    evt_ready_percent = 100;
    lookup_percent = 100;
    unknown_percent = 8;
    lookup_mode = LOOKUP_POOL;
    learn_percent = 100;
    generate_banks = 8'hFF;
    generate_mode = GENERATE_POOL;
    cycles(2000);

    // measured window
    start_edge = edge_count;
    start_results = results_seen;
    start_learns = learns_seen;
    cycles(14000);
    window = edge_count - start_edge;
    lookup_rate = real'(results_seen - start_results) / real'(window);
    learn_rate = real'(learns_seen - start_learns) / real'(window);
    drain(4000);

    // latency of a lone lookup
    lookup_mode = LOOKUP_OFF;
    cycles(LATENCY + 6);
    probe_latency = -1;
    probe_armed = 1;
    begin
      script_t step;
      step.valid = 1;
      step.key = keys[0];
      lookup_script.push_back(step);
    end
    lookup_mode = LOOKUP_SCRIPT;
    cycles(LATENCY + 20);
    latency = probe_latency;
    if (latency != LATENCY)
      error($sformatf("lookup latency %0d cycles", latency));
    expect_reg(REG_LEARN_COUNT, 32'(learns_seen));
    expect_reg(REG_EVENT_COUNT, 32'(events_seen));
    $display("FIGURE lookup_rate %0.3f", lookup_rate);
    $display("FIGURE learn_rate %0.3f", learn_rate);
    $display("FIGURE lookup_latency %0d", latency);
  endtask

  task automatic test_reset_core();
    bit acknowledged;
    start_up(1);
    make_pool(1200);
    evt_ready_percent = 90;
    lookup_percent = 100;
    unknown_percent = 5;
    lookup_mode = LOOKUP_POOL;
    learn_percent = 100;
    generate_banks = 8'hFF;
    generate_mode = GENERATE_POOL;
    cycles(1500);

    // a register write open across the reset is performed after it
    fork
      reg_wr(REG_WINDOW, 32'h123);
      begin
        wait (reg_req);
        reg_cycles(1);
        acknowledged = reg_ack;
        pulse_core_reset(8);
      end
    join
    wait_core_ready();
    expect_reg(REG_WINDOW, acknowledged ? 32'd1800 : 32'h123);
    model.window = acknowledged ? 1800 : 32'h123;
    expect_reg(REG_CONTROL, 32'h0);
    cycles(800);

    // an access and a learn in the first cycle after the reset
    pulse_core_reset(6);
    reg_wr(REG_WINDOW, 32'h234);
    wait_core_ready();
    expect_reg(REG_WINDOW, 32'h234);
    model.window = 32'h234;
    cycles(600);

    // back to eight banks
    drain(3000);
    upper_on();
    generate_mode = GENERATE_POOL;
    cycles(1500);
    drain(3000);

    // resets during aging operations
    aging_after_reset();
  endtask

  // With a tick every 8 cycles an aging operation is under way in most
  // cycles, so resets at eight phases of the tick cut some of them short.
  // Each bank must still report idle, so that its clearing sweep runs, and
  // its walk starts again from bucket 0 way 0 at the first tick.
  task automatic aging_after_reset();
    key_t key;
    entry_t entry;
    lookup_mode = LOOKUP_OFF;
    drain(3000);
    for (int phase = 0; phase < 8; phase++) begin
      reg_wr(REG_TICK_DIVIDER, 8);
      cycles(40 + phase);
      pulse_core_reset(6);
      wait_core_ready();
    end

    // a count that aging must clear at the first tick, in every lower bank
    for (int b = 0; b < 4; b++) begin
      key = key_in(b, 0);
      entry = make_entry(1'b1, 1'b0, 12'(model.now - 1900), 3'd3, $urandom, 18'($urandom),
                         random_mac(), key);
      table_write(b, 0, 0, entry);
    end
    model.strict_aging = 1;
    model.aging_limit = 4;
    run_ticks(8, 8);
    for (int b = 0; b < 4; b++)
      check_entry(b, 0, 0);
    model.strict_aging = 0;
  endtask

  task automatic test_reset_reg();
    start_up(1);
    make_pool(1200);
    evt_ready_percent = 80;
    lookup_percent = 100;
    unknown_percent = 5;
    lookup_mode = LOOKUP_POOL;
    learn_percent = 100;
    generate_banks = 8'hFF;
    generate_mode = GENERATE_POOL;
    cycles(500);

    // the host drops an open write at the reset and writes again at once
    take_register_port();
    reg_cycles(1);
    reg_write = 1'b1;
    reg_addr = REG_WINDOW;
    reg_wdata = 32'h111;
    reg_req = 1'b1;
    reg_cycles(2);
    rst_reg_n = 1'b0;
    reg_req = 1'b0;
    reg_cycles(6);
    rst_reg_n = 1'b1;
    reg_lock = 0;
    reg_wr(REG_WINDOW, 32'h222);
    expect_reg(REG_WINDOW, 32'h222);
    cycles(300);

    // a read held across the reset is performed again
    take_register_port();
    reg_cycles(1);
    reg_write = 1'b0;
    reg_addr = REG_ID;
    reg_req = 1'b1;
    reg_cycles(3);
    rst_reg_n = 1'b0;
    reg_cycles(5);
    rst_reg_n = 1'b1;
    begin
      int waited;
      waited = 0;
      do begin
        reg_cycles(1);
        waited++;
        if (waited > 200)
          finish_fail("read held across the register reset is not acknowledged");
      end while (!reg_ack);
      if (reg_rdata != ID_VALUE)
        error($sformatf("ID read across the register reset gives 0x%08h", reg_rdata));
      reg_req = 1'b0;
      waited = 0;
      do begin
        reg_cycles(1);
        waited++;
        if (waited > 200)
          finish_fail("reg_ack stays high after the register reset");
      end while (reg_ack);
    end
    reg_lock = 0;
    cycles(300);

    // a reset after the acknowledge, then a write in the first cycle
    take_register_port();
    reg_cycles(1);
    reg_write = 1'b1;
    reg_addr = REG_WINDOW;
    reg_wdata = 32'h333;
    reg_req = 1'b1;
    do reg_cycles(1); while (!reg_ack);
    reg_req = 1'b0;
    reg_cycles(1);
    rst_reg_n = 1'b0;
    reg_cycles(4);
    rst_reg_n = 1'b1;
    reg_lock = 0;
    reg_wr(REG_WINDOW, 32'h444);
    expect_reg(REG_WINDOW, 32'h444);
    model.window = 32'h444;

    // a table read interrupted by the reset, then one in the first cycle
    begin
      key_t key;
      int way;
      drain(3000);
      key = keys[pick_key(8'hFF)];
      send_learn(key, random_mac(), 18'h1234, 32'h100);
      drain(3000);
      way = entry_way(key);
      fork
        check_entry(key_bank(key), bucket_of(key), way);
        begin
          cycles(30);
          reg_cycles(1);
          rst_reg_n = 1'b0;
          reg_cycles(4);
          rst_reg_n = 1'b1;
        end
      join
      check_entry(key_bank(key), bucket_of(key), way);
    end
    generate_mode = GENERATE_POOL;
    cycles(800);
    drain(3000);
    expect_reg(REG_ID, ID_VALUE);
  endtask

  // Lookups of two buckets of an upper bank in turn take every SRAM cycle
  // from just after a learn has read, so its write stays in the pending
  // register after its event has been taken. A lone switched reset must then
  // write it in the bank's first reset cycle. The offset moves the start of
  // the lookups across the learn's read and decision.
  task automatic reset_with_pending_write();
    key_t key;
    key_t pair [$];
    key_t other;
    key_t moved [$];
    longint taken;
    int bank;
    int waited;
    int finished;
    lookup_mode = LOOKUP_OFF;
    evt_ready_percent = 100;
    finished = 0;
    for (int offset = 0; offset < 16; offset++) begin
      bank = 4 + offset % 4;
      key = fresh_key(8'h1 << bank);
      learn_and_wait(key, random_mac(), 18'h1, 32'd10);
      pair.delete();
      while (pair.size() < 2) begin
        other = key_in_bank(bank);
        if (bucket_of(other) != bucket_of(key) &&
            (pair.size() == 0 || bucket_of(other) != bucket_of(pair[0])))
          pair.push_back(other);
      end
      hot_keys = pair;
      hot_index = 0;

      // a move, then the two buckets in every cycle
      taken = learns_seen;
      send_learn(key, random_mac(), 18'h2, 32'd11);
      wait_next_learn(taken);
      cycles(offset);
      lookup_percent = 100;
      lookup_mode = LOOKUP_HOT;
      waited = 0;
      while (firm_owed() != 0 && waited < 60) begin
        cycles(1);
        waited++;
      end

      // A move that has not read when the lookups start waits until they
      // stop, and gets no reset.
      if (firm_owed() == 0) begin
        finished++;
        cycles(4);
        pulse_switched_reset(6);
        cycles(30);
      end
      lookup_mode = LOOKUP_OFF;
      drain(2000);

      // the move is found after the reset
      moved.delete();
      moved.push_back(key);
      look_up_all(moved);
      check_key(key);
    end
    $display("%0d of 16 moves finished before the switched reset", finished);
  endtask

  task automatic test_reset_switched();
    key_t stalled [$];
    start_up(1);
    make_pool(1000);
    evt_ready_percent = 90;
    lookup_percent = 100;
    unknown_percent = 5;
    lookup_mode = LOOKUP_POOL;
    learn_percent = 100;
    generate_banks = 8'h0F;
    generate_mode = GENERATE_FRESH_UPPER;
    cycles(1500);
    pulse_switched_reset(6);
    cycles(700);

    // a second pulse must not lose learn credits; the upper banks revisit
    // their 1,024 positions before they take learns again
    pulse_switched_reset(4);
    cycles(1500);
    drain(12000);
    cycles(300);
    model.settle_switched();
    look_up_all(fresh_keys);
    if (model.uncertain_count() != 0)
      error($sformatf("%0d buckets left uncertain", model.uncertain_count()));

    // every upper bank still takes learns
    for (int b = 4; b < 8; b++)
      for (int i = 0; i < 12; i++)
        send_learn(fresh_key(8'h1 << b), random_mac(), 18'($urandom), $urandom);
    drain(4000);

    // a switched reset with the event queue full: two events per bank wait
    // and a third learn per bank waits for a credit
    stalled.delete();
    evt_ready_percent = 0;
    for (int b = 0; b < 8; b++)
      for (int i = 0; i < 3; i++) begin
        stalled.push_back(fresh_key(8'h1 << b));
        send_learn(stalled[stalled.size() - 1], random_mac(), 18'(i), 32'd3);
      end
    wait_learns_sent(2000);
    cycles(300);
    pulse_switched_reset(6);
    cycles(60);

    // new learns of the upper banks must wait for the old events to leave
    for (int b = 4; b < 8; b++)
      for (int i = 0; i < 2; i++) begin
        stalled.push_back(fresh_key(8'h1 << b));
        send_learn(stalled[stalled.size() - 1], random_mac(), 18'(i), 32'd4);
      end
    wait_learns_sent(2000);
    cycles(300);
    evt_ready_percent = 100;
    drain(12000);
    cycles(300);
    model.settle_switched();
    look_up_all(stalled);

    // credits are back to two per bank: a full queue again, nothing lost
    evt_ready_percent = 0;
    stalled.delete();
    for (int b = 0; b < 8; b++)
      for (int i = 0; i < 3; i++) begin
        stalled.push_back(fresh_key(8'h1 << b));
        send_learn(stalled[stalled.size() - 1], random_mac(), 18'(i), 32'd5);
      end
    wait_learns_sent(2000);
    cycles(300);
    evt_ready_percent = 100;
    drain(4000);
    look_up_all(stalled);

    // a completed write held by two hot buckets
    reset_with_pending_write();
  endtask

  task automatic test_power_cycle();
    key_t hot;
    entry_t unused;
    bit failed;
    start_up(0);
    make_pool(700);
    evt_ready_percent = 100;
    lookup_percent = 100;
    unknown_percent = 5;
    lookup_mode = LOOKUP_POOL;
    learn_percent = 100;

    // learn every key with the upper half off
    foreach (keys[i])
      learn_queue.push_back(next_learn(i));
    drain(6000);
    table_op(OP_READ, 5, 3, 0, '0, unused, failed, 1);
    table_op(3, 1, 3, 0, '0, unused, failed, 1);

    // power up with a hot key in the lookup copy (the clearing must reach it)
    hot = keys[pick_key(8'h04)];
    hot_keys.delete();
    hot_keys.push_back(hot);
    hot_keys.push_back(hot);
    hot_keys.push_back(hot);
    hot_keys.push_back(keys[1]);
    lookup_mode = LOOKUP_HOT;
    cycles(100);
    power_up();
    lookup_mode = LOOKUP_POOL;
    look_up_all(keys);

    // learn again under the full hash
    foreach (keys[i]) begin
      key_used[i] = 0;
      learn_queue.push_back(next_learn(i));
    end
    drain(6000);
    check_key(keys[3]);
    check_key(keys[4]);

    // power down: entries of the upper banks are no longer found
    power_down();
    look_up_all(keys);
    for (int i = 0; i < 200; i++)
      learn_queue.push_back(next_learn(i));
    drain(4000);
    table_op(OP_READ, 6, 9, 1, '0, unused, failed, 1);

    // power up again: nothing learned before survives
    lookup_mode = LOOKUP_HOT;
    hot_keys.delete();
    hot_keys.push_back(keys[0]);
    power_up();
    lookup_mode = LOOKUP_POOL;
    look_up_all(keys);
    for (int i = 0; i < 300; i++)
      learn_queue.push_back(next_learn(i));
    drain(4000);

    // power down with lookups in every cycle but one, and no work in bank 5
    power_down_no_work();

    // power down while an aging operation waits in bank 5
    power_down_held();
  endtask

  task automatic test_mobility();
    key_t key;
    key_t bucket_keys [$];
    int kinds_before [7];
    int bank;
    int bucket;
    int way;
    logic [31:0] seq;
    entry_t entry;
    entry_t unused;
    bit failed;
    start_up(1);
    reg_wr(REG_TICK_DIVIDER, 0);
    run_ticks(8, 20);
    evt_ready_percent = 100;
    learn_percent = 100;
    lookup_percent = 60;
    unknown_percent = 0;
    lookup_mode = LOOKUP_POOL;

    // five moves in a window make a duplicate
    key = random_key();
    lookup_keys.push_back(key);
    bank = key_bank(key);
    bucket = bucket_of(key);
    kinds_before = model.kind_count;
    seq = 1000;
    learn_and_wait(key, random_mac(), 18'h11, seq);
    for (int i = 1; i <= 8; i++) begin
      seq = seq + 1;
      learn_and_wait(key, random_mac(), 18'(i), seq);
    end
    expect_kind(kinds_before, KIND_NEW, 1);
    expect_kind(kinds_before, KIND_MOVE, 7);
    expect_kind(kinds_before, KIND_DUPLICATE, 1);
    way = entry_way(key);
    check_entry(bank, bucket, way);

    // stale, refresh and repeat
    kinds_before = model.kind_count;
    learn_and_wait(key, random_mac(), 18'h5, seq - 3);
    learn_and_wait(key, random_mac(), 18'h5, seq);
    learn_and_wait(key, model.entries[bank][bucket][way][188:141], 18'h6, seq);
    learn_and_wait(key, model.entries[bank][bucket][way][188:141], 18'h6, seq);
    expect_kind(kinds_before, KIND_STALE, 1);
    expect_kind(kinds_before, KIND_REFRESH, 2);
    check_entry(bank, bucket, way);

    // the CPU rewrites the duplicate entry, which then counts again
    entry = model.entries[bank][bucket][way];
    entry[254] = 1'b0;
    entry[241:239] = 3'd1;
    entry[253:242] = model.now[11:0];
    table_write(bank, bucket, way, entry);
    kinds_before = model.kind_count;
    for (int i = 0; i < 4; i++) begin
      seq = seq + 2;
      learn_and_wait(key, random_mac(), 18'h20, seq);
    end
    expect_kind(kinds_before, KIND_MOVE, 3);
    expect_kind(kinds_before, KIND_DUPLICATE, 1);

    // a closed window restarts the count
    set_window(40);
    key = random_key();
    lookup_keys.push_back(key);
    seq = 77;
    learn_and_wait(key, random_mac(), 18'h1, seq);
    for (int i = 0; i < 4; i++) begin
      seq++;
      learn_and_wait(key, random_mac(), 18'h2, seq);
    end
    run_ticks(8, 38);
    kinds_before = model.kind_count;
    for (int step = 0; step < 6; step++) begin
      learn_and_wait(key, random_mac(), 18'h3, seq);
      learn_and_wait(key, random_mac(), 18'h3, seq - 1);
      seq++;
      learn_and_wait(key, random_mac(), 18'h4, seq);
      run_ticks(8, 1);
    end
    check_entry(key_bank(key), bucket_of(key), entry_way(key));

    // one move, then the window closes: STALE and REFRESH report count 0
    // before and after the walk has passed the entry
    key = random_key();
    lookup_keys.push_back(key);
    seq = 300;
    learn_and_wait(key, random_mac(), 18'h1, seq);
    seq++;
    learn_and_wait(key, random_mac(), 18'h2, seq);
    run_ticks(8, 42);
    for (int pass = 0; pass < 2; pass++) begin
      kinds_before = model.kind_count;
      learn_and_wait(key, random_mac(), 18'h3, seq - 1);
      learn_and_wait(key, random_mac(), 18'(4 + pass), seq);
      expect_kind(kinds_before, KIND_STALE, 1);
      expect_kind(kinds_before, KIND_REFRESH, 1);
      check_entry(key_bank(key), bucket_of(key), entry_way(key));
      run_ticks(8, 1030);
    end

    // windows above 2,048 ticks act as 2,048
    set_window(3000);
    key = random_key();
    lookup_keys.push_back(key);
    seq = 5;
    learn_and_wait(key, random_mac(), 18'h1, seq);
    for (int i = 0; i < 3; i++) begin
      seq++;
      learn_and_wait(key, random_mac(), 18'h2, seq);
    end
    run_ticks(8, 2060);
    kinds_before = model.kind_count;
    seq++;
    learn_and_wait(key, random_mac(), 18'h3, seq);
    check_entry(key_bank(key), bucket_of(key), entry_way(key));
    set_window(1800);

    // a full bucket rejects a fifth key, and a delete makes room
    bank = 6;
    bucket = 201;
    bucket_keys.delete();
    for (int i = 0; i < 6; i++) begin
      bucket_keys.push_back(key_in(bank, bucket));
      lookup_keys.push_back(bucket_keys[i]);
    end
    kinds_before = model.kind_count;
    for (int i = 0; i < 6; i++)
      send_learn(bucket_keys[i], random_mac(), 18'(i), 32'(100 + i));
    drain(3000);
    expect_kind(kinds_before, KIND_NEW, 4);
    expect_kind(kinds_before, KIND_FULL, 2);
    table_delete(bank, bucket, 2);
    check_entry(bank, bucket, 2);
    learn_and_wait(bucket_keys[5], random_mac(), 18'h5, 32'd200);
    learn_and_wait(bucket_keys[4], random_mac(), 18'h5, 32'd200);
    for (int w = 0; w < 4; w++)
      check_entry(bank, bucket, w);

    // the CPU writes an entry that lookups then find, and an IPv4 key with
    // the IPv6 flag set is another key
    key = random_key();
    key[140] = 1'b0;
    key[127:32] = '0;
    bank = key_bank(key);
    bucket = bucket_of(key);
    lookup_keys.push_back(key);
    begin
      key_t twin;
      twin = key;
      twin[140] = 1'b1;
      lookup_keys.push_back(twin);
    end
    way = -1;
    for (int w = 3; w >= 0; w--)
      if (!model.entries[bank][bucket][w][255])
        way = w;
    if (way >= 0) begin
      entry = make_entry(1'b1, 1'b1, model.now[11:0], 3'd2, 32'd9, 18'h3FFFF, 48'hA1B2C3D4E5F6,
                         key);
      table_write(bank, bucket, way, entry);
      cycles(40);
      check_entry(bank, bucket, way);
      learn_and_wait(key, 48'h1, 18'h1, 32'd8);
      learn_and_wait(key, 48'h2, 18'h2, 32'd10);
      check_entry(bank, bucket, way);
      table_delete(bank, bucket, way);
      cycles(40);
      learn_and_wait(key, 48'h3, 18'h3, 32'd1);
    end
    table_op(3, 0, 0, 0, '0, unused, failed, 1);
    cycles(100);
  endtask

  // Entries at the first and last walk positions of every bank and two
  // between. Closed counts must be cleared within one walk pass, open ones
  // kept, and invalid or count-0 entries left exactly as written.
  task automatic walk_all_banks();
    place_t places [$];
    place_t place;
    entry_t entry;
    int middle;
    set_window(1500);
    for (int b = 0; b < 8; b++) begin
      middle = 1 + $urandom_range(252);
      for (int i = 0; i < 5; i++) begin
        place.bank = b;
        case (i)
          0: begin place.bucket = 0; place.way = 0; end
          1: begin place.bucket = 255; place.way = 3; end
          2: begin place.bucket = middle; place.way = 1; end
          3: begin place.bucket = middle + 1; place.way = 2; end
          default: begin place.bucket = middle + 2; place.way = $urandom_range(3); end
        endcase
        entry = make_entry(1'b1, 1'($urandom), 12'(model.now - 1440), 3'd3, $urandom,
                           18'($urandom), random_mac(), random_key());
        if (i == 2) begin
          entry[253:242] = model.now[11:0];
          entry[241:239] = 3'd2;
        end else if (i == 3) begin
          entry[255] = 1'b0;
          entry[253:242] = 12'(model.now - 2000);
          entry[241:239] = 3'd5;
        end else if (i == 4) begin
          entry[253:242] = 12'(model.now - 2000);
          entry[241:239] = 3'd0;
        end
        table_write(place.bank, place.bucket, place.way, entry);
        places.push_back(place);
      end
    end

    // 60 ticks to close, one pass of 1,024 positions and a margin
    run_ticks(8, 1150);
    foreach (places[i])
      check_entry(places[i].bank, places[i].bucket, places[i].way);
    set_window(1800);
  endtask

  task automatic test_aging_wrap();
    key_t tracked [$];
    key_t blockers [$];
    logic [31:0] seq [$];
    int bank;
    int kinds_before [7];
    start_up(1);
    reg_wr(REG_TICK_DIVIDER, 0);
    evt_ready_percent = 100;
    learn_percent = 100;
    lookup_percent = 30;
    unknown_percent = 0;
    lookup_mode = LOOKUP_POOL;
    model.strict_aging = 1;
    model.aging_limit = 1024 + 8;

    // three hosts in one bank, two of them with four moves at tick 0
    bank = 3;
    for (int i = 0; i < 3; i++) begin
      tracked.push_back(key_in_bank(bank));
      lookup_keys.push_back(tracked[i]);
      seq.push_back(32'd50);
      send_learn(tracked[i], random_mac(), 18'h1, seq[i]);
    end
    drain(2000);
    for (int m = 0; m < 4; m++)
      for (int i = 0; i < 2; i++) begin
        seq[i] = seq[i] + 1;
        send_learn(tracked[i], random_mac(), 18'(m), seq[i]);
      end
    drain(2000);

    // a fourth host written by the CPU with count 4 near the end of its window
    begin
      entry_t entry;
      int way;
      tracked.push_back(key_in_bank(bank));
      lookup_keys.push_back(tracked[3]);
      seq.push_back(32'd50);
      way = 0;
      while (way < 3 && model.entries[bank][bucket_of(tracked[3])][way][255])
        way++;
      entry = make_entry(1'b1, 1'b0, 12'(model.now - 1790), 3'd4, seq[3], 18'h1, random_mac(),
                         tracked[3]);
      table_write(bank, bucket_of(tracked[3]), way, entry);
    end

    // the third opens its window about 1,000 ticks later
    run_ticks(8, 1000);
    for (int m = 0; m < 4; m++) begin
      seq[2] = seq[2] + 1;
      send_learn(tracked[2], random_mac(), 18'(m), seq[2]);
    end
    drain(2000);

    // an event stall holds learns of the same bank without a credit
    evt_ready_percent = 0;
    cycles(20);
    for (int i = 0; i < 4; i++) begin
      blockers.push_back(fresh_key(8'h1 << bank));
      lookup_keys.push_back(blockers[i]);
      send_learn(blockers[i], random_mac(), 18'h9, 32'd1);
    end
    wait_learns_sent(2000);

    // table reads go on during the stall and find the closed counts cleared
    run_ticks(8, 1950);
    for (int i = 0; i < 4; i++)
      check_entry(bank, bucket_of(tracked[i]), model.find_way(tracked[i]));

    // past the wrap of the tick count, still stalled
    run_ticks(8, 1250);
    for (int i = 0; i < 4; i++)
      check_entry(bank, bucket_of(tracked[i]), model.find_way(tracked[i]));
    evt_ready_percent = 100;
    drain(3000);

    // each next move opens a new window
    for (int i = 0; i < 4; i++) begin
      seq[i] = seq[i] + 1;
      learn_and_wait(tracked[i], random_mac(), 18'h3, seq[i]);
      check_entry(bank, bucket_of(tracked[i]), model.find_way(tracked[i]));
    end
    kinds_before = model.kind_count;
    for (int m = 0; m < 4; m++) begin
      seq[0] = seq[0] + 1;
      learn_and_wait(tracked[0], random_mac(), 18'h4, seq[0]);
    end
    expect_kind(kinds_before, KIND_MOVE, 3);
    expect_kind(kinds_before, KIND_DUPLICATE, 1);

    // the walk in every bank
    walk_all_banks();
  endtask

  task automatic test_forward_lock();
    key_t group [$];
    key_t decoys [$];
    logic [31:0] seq [$];
    int bank;
    int buckets [3];
    script_t step;
    start_up(1);
    evt_ready_percent = 100;
    learn_percent = 100;
    bank = 2;
    for (int i = 0; i < 3; i++) begin
      buckets[i] = 40 + 31 * i;
      group.push_back(key_in(bank, buckets[i]));
      group.push_back(key_in(bank, buckets[i]));
    end
    decoys.push_back(key_in(bank, 7));
    decoys.push_back(key_in(bank, 250));
    foreach (group[i]) begin
      seq.push_back(32'd10);
      send_learn(group[i], random_mac(), 18'(i), seq[i]);
    end
    drain(2000);

    // random lookups on three buckets of one bank while learns move their keys
    lookup_mode = LOOKUP_SCRIPT;
    for (int round = 0; round < 160; round++) begin
      int first;
      int second;
      first = $urandom_range(group.size() - 1);
      seq[first] = seq[first] + 1;
      send_learn(group[first], random_mac(), 18'($urandom), seq[first]);
      if ($urandom_range(2) == 0) begin
        second = $urandom_range(group.size() - 1);
        seq[second] = seq[second] + 1;
        send_learn(group[second], random_mac(), 18'($urandom), seq[second]);
      end
      for (int c = 0; c < 30; c++) begin
        step.valid = ($urandom_range(99) < 70);
        case ($urandom_range(5))
          0: step.key = decoys[$urandom_range(1)];
          1, 2: step.key = group[first];
          default: step.key = group[$urandom_range(group.size() - 1)];
        endcase
        lookup_script.push_back(step);
      end
      drain(2000);
    end

    // a lookup read from the SRAMs meets the last decision cycle, then a free
    // cycle lets the drain through, then the bucket repeats from the copy
    for (int offset = 0; offset < 24; offset++) begin
      int target;
      longint taken;
      target = offset % group.size();
      seq[target] = seq[target] + 1;
      taken = learns_seen;
      send_learn(group[target], random_mac(), 18'($urandom), seq[target]);
      wait (learns_seen != taken);
      for (int c = 0; c < offset; c++) begin
        step.valid = 1;
        step.key = decoys[c % 2];
        lookup_script.push_back(step);
      end
      step.valid = 1;
      step.key = group[target];
      lookup_script.push_back(step);
      step.valid = 0;
      lookup_script.push_back(step);
      for (int c = 0; c < 30; c++) begin
        step.valid = 1;
        step.key = group[target];
        lookup_script.push_back(step);
      end
      drain(2000);
      wait (lookup_script.size() == 0);
    end
    cycles(LATENCY + 4);

    // copy fill after drain: a new key is loaded in the cycle that a lookup
    // of its bucket reads the SRAMs, the drain takes the free cycle of the
    // copy fill and the key is looked up from the copy. The offset moves the
    // read across the decision, so earlier offsets read before the load.
    for (int offset = 0; offset < 12; offset++) begin
      key_t fresh;
      longint taken;
      fresh = key_in(bank, 131 + 9 * offset);
      taken = learns_seen;
      send_learn(fresh, random_mac(), 18'(offset), 32'd1);
      wait_next_learn(taken);
      for (int c = 0; c < offset; c++)
        script_lookup(0);
      script_lookup(1, decoys[0]);
      script_lookup(1, fresh);
      script_lookup(0);
      for (int c = 0; c < 30; c++)
        script_lookup(1, fresh);
      wait (lookup_script.size() == 0);
      drain(2000);
    end

    // forward across a drain: lookups of two other buckets take every SRAM
    // cycle after the decision until the event has left, then the bucket is
    // read with the entry still pending and drains in the next cycle
    for (int offset = 0; offset < 12; offset++) begin
      int target;
      longint taken;
      target = offset % group.size();
      seq[target] = seq[target] + 1;
      taken = learns_seen;
      send_learn(group[target], random_mac(), 18'($urandom), seq[target]);
      wait_next_learn(taken);
      for (int c = 0; c < offset; c++)
        script_lookup(0);
      for (int c = 0; c < 36; c++)
        script_lookup(1, decoys[c % 2]);
      script_lookup(1, group[target]);
      script_lookup(0);
      for (int c = 0; c < 30; c++)
        script_lookup(1, group[target]);
      wait (lookup_script.size() == 0);
      drain(2000);
    end

    // copy hits against a refilling copy: A, B, A, then A, A, B
    begin
      int pattern [$] = '{0, -1, -1, 0, 1, 0, 0, 0, 1, 0, 1, 1, 0, 1, 0, 0, 1, 1, 1, 0};
      foreach (pattern[i])
        if (pattern[i] < 0)
          script_lookup(0);
        else
          script_lookup(1, group[2 * pattern[i]]);
      wait (lookup_script.size() == 0);
      cycles(LATENCY + 4);
    end

    // start behind an undecided operation: a table write to way 0 of a bucket
    // and a learn of its key wait together in a starved bank, then the learn
    // must see the write
    begin
      entry_t entry;
      int way;
      longint taken;
      way = model.find_way(group[0]);
      hot_keys = decoys;
      lookup_percent = 100;
      lookup_mode = LOOKUP_HOT;
      cycles(10);
      seq[0] = seq[0] + 100;
      entry = make_entry(1'b1, 1'b0, model.now[11:0], 3'd2, seq[0], 18'h2A, random_mac(), group[0]);
      table_write_started(bank, buckets[0], 0, entry);
      cycles(30);
      seq[0] = seq[0] + 1;
      taken = learns_seen;
      send_learn(group[0], random_mac(), 18'h2B, seq[0]);
      wait_next_learn(taken);
      cycles(20);
      lookup_mode = LOOKUP_OFF;
      drain(2000);
      wait_table_done();
      check_entry(bank, buckets[0], 0);
      if (way != 0)
        check_entry(bank, buckets[0], way);
    end

    // two learns back to back, then lookups of other buckets in every cycle
    lookup_mode = LOOKUP_SCRIPT;
    for (int offset = 0; offset < 10; offset++) begin
      longint taken;
      seq[2] = seq[2] + 1;
      seq[4] = seq[4] + 1;
      taken = learns_seen;
      send_learn(group[2], random_mac(), 18'($urandom), seq[2]);
      send_learn(group[4], random_mac(), 18'($urandom), seq[4]);
      wait_next_learn(taken);
      for (int c = 0; c < offset; c++)
        script_lookup(0);
      for (int c = 0; c < 16; c++)
        script_lookup(1, decoys[c % 2]);
      for (int c = 0; c < 20; c++)
        script_lookup(1, group[2 + 2 * (c % 2)]);
      wait (lookup_script.size() == 0);
      drain(2000);
    end
    cycles(LATENCY + 4);
  endtask

  // One hot host per bank leaves its bank free cycles through the lookup
  // copy. Two hot buckets leave none: the bank queue, the dispatch head and
  // the skid buffer fill, and a table write and the aging walk wait with them.
  task automatic starve_bank(int bank);
    key_t hot;
    key_t pair [$];
    key_t written;
    entry_t entry;
    int bucket;
    int way;
    longint taken;
    int accepted;
    int low_cycles;
    int waited;

    hot = key_in_bank(bank);
    hot_keys.delete();
    hot_keys.push_back(hot);
    lookup_percent = 100;
    lookup_mode = LOOKUP_HOT;
    cycles(4);
    for (int i = 0; i < 6; i++)
      send_learn(fresh_key(8'h1 << bank), random_mac(), 18'(i), 32'd1);
    send_learn(hot, random_mac(), 18'h7, 32'd1);
    drain(1500);

    // two buckets in turn, every cycle
    pair.push_back(hot);
    do
      pair.push_back(key_in_bank(bank));
    while (bucket_of(pair[1]) == bucket_of(hot));
    hot_keys = pair;
    cycles(8);
    run_ticks(8, 3);

    bucket = (bucket_of(hot) + 1 + $urandom_range(250)) % 256;
    while (bucket == bucket_of(pair[1]))
      bucket = (bucket + 1) % 256;
    way = $urandom_range(3);
    written = key_in(bank, bucket);
    entry = make_entry(1'b1, 1'b0, model.now[11:0], 3'd0, $urandom, 18'($urandom), random_mac(),
                       written);
    table_write_started(bank, bucket, way, entry);
    cycles(30);

    // LEARN_QUEUE_DEPTH learns in the bank, one at the dispatch head and two
    // in the skid buffer before lrn_ready falls
    taken = learns_seen;
    for (int i = 0; i < hrt_pkg::LEARN_QUEUE_DEPTH + 6; i++)
      send_learn(fresh_key(8'h1 << bank), random_mac(), 18'(i), 32'd2);
    low_cycles = 0;
    waited = 0;
    while (low_cycles < 40) begin
      cycles(1);
      low_cycles = lrn_ready ? 0 : low_cycles + 1;
      waited++;
      if (waited > 400)
        finish_fail($sformatf("lrn_ready stays high with bank %0d starved", bank));
    end
    accepted = int'(learns_seen - taken);
    $display("bank %0d starved: %0d learns taken before lrn_ready fell", bank, accepted);
    if (accepted < hrt_pkg::LEARN_QUEUE_DEPTH + 3 || accepted > hrt_pkg::LEARN_QUEUE_DEPTH + 4)
      error($sformatf("%0d learns taken for starved bank %0d, expected %0d (%0d queued, 1 head, 2 buffered)",
                      accepted, bank, hrt_pkg::LEARN_QUEUE_DEPTH + 3, hrt_pkg::LEARN_QUEUE_DEPTH));
    if (table_finished == table_requested)
      error($sformatf("table write to starved bank %0d finished", bank));

    // the lookups stop: the table write acts first, then aging and the learns
    lookup_mode = LOOKUP_OFF;
    drain(2000);
    wait_table_done();
    check_entry(bank, bucket, way);
  endtask

  task automatic test_hot_bucket();
    key_t hot;
    key_t others [$];
    logic [31:0] seq;
    int bank;
    longint started;
    start_up(1);
    evt_ready_percent = 100;
    learn_percent = 100;

    // one host looked up in every cycle must not stop learning in its bank
    bank = 3;
    hot = key_in_bank(bank);
    seq = 1;
    learn_and_wait(hot, random_mac(), 18'h1, seq);
    hot_keys.push_back(hot);
    lookup_percent = 100;
    lookup_mode = LOOKUP_HOT;
    cycles(20);
    started = edge_count;
    for (int i = 0; i < 60; i++) begin
      others.push_back(key_in_bank(bank));
      send_learn(others[i], random_mac(), 18'(i), 32'd1);
      if (i % 6 == 0) begin
        seq = seq + 1;
        send_learn(hot, random_mac(), 18'(i), seq);
      end
      if (i % 4 == 0)
        send_learn(random_key(), random_mac(), 18'(i), 32'd1);
    end
    drain(3000);
    $display("learns behind a hot host took %0d cycles", edge_count - started);

    // two hosts of one bucket in turn, with table reads in between
    hot_keys.push_back(key_in(bank, bucket_of(hot)));
    send_learn(hot_keys[1], random_mac(), 18'h2, 32'd5);
    for (int i = 0; i < 12; i++) begin
      seq = seq + 1;
      send_learn(hot_keys[i % 2], random_mac(), 18'(i), seq);
    end
    drain(3000);
    check_entry(bank, bucket_of(hot), model.find_way(hot));
    lookup_mode = LOOKUP_POOL;
    lookup_keys = others;
    lookup_keys.push_back(hot);
    cycles(300);

    // every bank, one hot host and then two hot buckets
    for (int b = 0; b < 8; b++)
      starve_bank(b);
  endtask

  // Four keys for each of buckets 0 to count - 1 in every bank
  function automatic void low_bucket_keys(int count, ref key_t list [$]);
    int taken [8][256];
    key_t key;
    int bank;
    int bucket;
    list.delete();
    foreach (taken[b, k])
      taken[b][k] = 0;
    while (list.size() < 32 * count) begin
      key = random_key();
      bank = key_bank(key);
      bucket = bucket_of(key);
      if (bucket < count && taken[bank][bucket] < 4) begin
        taken[bank][bucket]++;
        list.push_back(key);
      end
    end
  endfunction

  // A tick arms an aging operation two or three cycles before the SWEEP of a
  // clearing reaches its bank. The operation decides during the sweep, and
  // its write must be dropped, or the cleared entry comes back. Sweeps go out
  // one bank per cycle, so one clearing gives the eight banks eight different
  // gaps, and the tick divider shifts all of them between clearings.
  task automatic sweep_behind_tick();
    key_t filled [$];
    logic [31:0] count;
    int position;
    int divider;
    lookup_mode = LOOKUP_OFF;
    set_window(0);
    drain(3000);

    // No tick has come since the core reset, so every walk is at position 0.
    expect_reg(REG_TICK_COUNT, 32'h0);
    position = 0;
    for (int round = 0; round < 6; round++) begin
      // every way of buckets 0 to position in every bank, moved once, so
      // that its window is closed and the walk writes count 0 back
      low_bucket_keys(position + 1, filled);
      foreach (filled[i])
        send_learn(filled[i], random_mac(), 18'(i), 32'd1);
      drain(4000);
      foreach (filled[i])
        send_learn(filled[i], random_mac(), 18'(i), 32'd2);
      drain(4000);
      cycles(20);

      // The first tick comes a divider after its write. A divider of 100,
      // written 64 cycles ahead of the clearing, puts it a few cycles before
      // the sweep of bank 0, and each round moves it two cycles later, which
      // covers the delay of the register port. The divider is cleared again
      // before a second tick.
      divider = 100 + 2 * round;
      reg_wr(REG_TICK_DIVIDER, divider);
      cycles(64);
      hook_banks = 8'hFF;
      reg_wr(REG_CONTROL, 32'h3, HOOK_CLEAR);
      reg_wr(REG_TICK_DIVIDER, 0);
      poll_status(32'h0000_FF07, 32'h0000_0001, 400);
      reg_rd(REG_TICK_COUNT, count);
      if (count[11:0] != 12'(model.now + 1))
        error($sformatf("TICK_COUNT 0x%03h after one tick of divider %0d, expected 0x%03h",
                        count[11:0], divider, 12'(model.now + 1)));
      model.now = model.now + 1;

      // the walk position reads zero in every bank, and no key is found
      cycles(40);
      look_up_all(filled);
      for (int b = 0; b < 8; b++)
        check_entry(b, position / 4, position % 4);
      position++;
    end
    set_window(1800);
  endtask

  task automatic test_sweep_copy();
    key_t hot;
    key_t others [$];
    int bank;
    start_up(1);
    evt_ready_percent = 100;
    learn_percent = 100;
    lookup_percent = 100;

    // hosts of one bank, one of them looked up in every cycle
    bank = 2;
    hot = key_in_bank(bank);
    learn_and_wait(hot, random_mac(), 18'h1, 32'd9);
    for (int i = 0; i < 20; i++) begin
      others.push_back(key_in_bank(bank));
      send_learn(others[i], random_mac(), 18'(i), 32'd1);
    end
    drain(3000);
    hot_keys.push_back(hot);
    lookup_mode = LOOKUP_HOT;
    cycles(40);

    // the clearing must reach the lookup copy
    hook_banks = 8'hFF;
    reg_wr(REG_CONTROL, 32'h3, HOOK_CLEAR);
    poll_status(32'h0000_FF07, 32'h0000_0001, 400);
    cycles(100);

    // learned again, the host takes way 0 of its empty bucket
    learn_and_wait(hot, random_mac(), 18'h3, 32'd1);
    check_entry(bank, bucket_of(hot), 0);
    cycles(60);
    learn_and_wait(hot, random_mac(), 18'h4, 32'd2);
    cycles(60);
    lookup_mode = LOOKUP_POOL;
    lookup_keys = others;
    lookup_keys.push_back(hot);
    cycles(200);

    // lookups of two buckets in turn read the SRAMs in every cycle up to the
    // sweep, so the last read before it fills the copy
    hot_keys.delete();
    hot_keys.push_back(hot);
    foreach (others[i])
      if (hot_keys.size() == 1 && bucket_of(others[i]) != bucket_of(hot))
        hot_keys.push_back(others[i]);
    lookup_mode = LOOKUP_HOT;
    cycles(40);
    hook_banks = 8'hFF;
    reg_wr(REG_CONTROL, 32'h3, HOOK_CLEAR);
    poll_status(32'h0000_FF07, 32'h0000_0001, 400);
    cycles(40);
    hot_keys.delete();
    hot_keys.push_back(hot);
    learn_and_wait(hot, random_mac(), 18'h6, 32'd3);
    cycles(60);

    // the same through the power-up clearing, from the upper half off
    lookup_mode = LOOKUP_HOT;
    drain(3000);
    power_down();
    hot_keys.delete();
    hot_keys.push_back(others[0]);
    learn_and_wait(others[0], random_mac(), 18'h5, 32'd7);
    cycles(40);
    power_up();
    cycles(100);
    lookup_mode = LOOKUP_POOL;
    cycles(200);

    // aging write against the sweep
    sweep_behind_tick();
  endtask

  task automatic test_event_backpressure();
    key_t stalled [$];
    start_up(1);
    make_pool(1200);
    lookup_percent = 100;
    unknown_percent = 5;
    lookup_mode = LOOKUP_POOL;
    learn_percent = 100;
    generate_banks = 8'hFF;
    generate_mode = GENERATE_POOL;

    // a slow receiver
    evt_ready_percent = 15;
    cycles(3000);
    evt_ready_percent = 0;
    cycles(400);
    evt_ready_percent = 100;
    drain(4000);

    // fill the event queue: two events per bank, a third learn waits
    evt_ready_percent = 0;
    for (int b = 0; b < 8; b++)
      for (int i = 0; i < 3; i++) begin
        stalled.push_back(fresh_key(8'h1 << b));
        send_learn(stalled[stalled.size() - 1], random_mac(), 18'(i), 32'd3);
      end
    wait_learns_sent(2000);
    cycles(300);

    // table reads complete while events are blocked
    begin
      int index;
      for (int b = 1; b < 8; b += 4) begin
        index = pick_key(8'h1 << b);
        while (!key_used[index] || model.find_way(keys[index]) < 0)
          index = pick_key(8'h1 << b);
        check_entry(key_bank(keys[index]), bucket_of(keys[index]), model.find_way(keys[index]));
      end
    end
    evt_ready_percent = 100;
    drain(4000);
    look_up_all(stalled);
  endtask

  task automatic test_sweep_reset();
    key_t filled [$];
    start_up(1);
    evt_ready_percent = 100;
    learn_percent = 100;
    lookup_percent = 100;
    unknown_percent = 0;

    // fill every bank
    for (int i = 0; i < 1400; i++) begin
      filled.push_back(random_key());
      send_learn(filled[i], random_mac(), 18'(i), 32'd1);
    end
    lookup_keys = filled;
    lookup_mode = LOOKUP_POOL;
    drain(8000);
    power_down();

    // power up and pulse the switched reset in the middle of the clearing
    cycles(1);
    pwr_sw_rst_n = 1'b1;
    cycles(30);
    pwr_clamp = 1'b0;
    cycles(6);
    hook_banks = 8'hFF;
    reg_wr(REG_CONTROL, 32'h1, HOOK_CLEAR);
    cycles(90);
    pulse_switched_reset(6);
    poll_status(32'h0000_FF17, 32'h0000_0001, 400);
    model.upper_active = 1;

    // nothing from kinds_before is found, and the upper buckets are empty
    look_up_all(filled);
    for (int b = 4; b < 8; b++)
      check_entry(b, 255 - 17 * b, b % 4);
    for (int i = 0; i < 600; i++) begin
      key_t key;
      key = random_key();
      lookup_keys.push_back(key);
      send_learn(key, random_mac(), 18'(i), 32'd2);
    end
    drain(6000);
  endtask

  // TABLE ACCESS BY HAND
  function automatic entry_t random_words();
    entry_t words;
    for (int i = 0; i < 8; i++)
      words[32 * i +: 32] = $urandom;
    return words;
  endfunction

  task automatic write_table_data(entry_t data);
    for (int i = 0; i < 8; i++)
      reg_wr(REG_TABLE_DATA + 8'(i), data[32 * i +: 32]);
  endtask

  task automatic read_table_data(output entry_t data);
    logic [31:0] word;
    for (int i = 0; i < 8; i++) begin
      reg_rd(REG_TABLE_DATA + 8'(i), word);
      data[32 * i +: 32] = word;
    end
  endtask

  // Writes TABLE_CONTROL, then polls it until busy clears
  task automatic run_table_command(logic [31:0] control, output bit failed);
    logic [31:0] word;
    int tries;
    reg_wr(REG_TABLE_CONTROL, control);
    tries = 0;
    do begin
      reg_rd(REG_TABLE_CONTROL, word);
      tries++;
      if (tries > 200)
        finish_fail($sformatf("TABLE_CONTROL 0x%08h stays busy", control));
    end while (word[31]);
    if (word[14:0] != control[14:0])
      error($sformatf("TABLE_CONTROL reads 0x%08h after writing 0x%08h", word, control));
    failed = word[30];
  endtask

  // TABLE_DATA must still hold the words written, or the entry where allowed
  task automatic check_table_data(string what, entry_t written, bit entry_allowed = 0,
                                  entry_t entry = '0);
    entry_t got;
    int word;
    read_table_data(got);
    if (got == written || (entry_allowed && got == entry))
      return;
    word = 0;
    while (word < 7 && got[32 * word +: 32] == written[32 * word +: 32])
      word++;
    if (entry_allowed)
      error($sformatf("%s: TABLE_DATA%0d reads 0x%08h, expected 0x%08h as written or 0x%08h of the entry",
                      what, word, got[32 * word +: 32], written[32 * word +: 32],
                      entry[32 * word +: 32]));
    else
      error($sformatf("%s: TABLE_DATA%0d reads 0x%08h, expected 0x%08h as written", what, word,
                      got[32 * word +: 32], written[32 * word +: 32]));
  endtask

  task automatic expect_refused(string what, logic [31:0] control, entry_t written);
    bit failed;
    run_table_command(control, failed);
    if (!failed)
      error($sformatf("%s: TABLE_CONTROL 0x%08h ended without error", what, control));
    check_table_data(what, written);
  endtask

  // The switched reset and its hold are over, and learns are open again
  task automatic wait_switched_ready();
    int waited;
    poll_status(32'h0000_0010, 32'h0, 100);
    waited = 0;
    while (!lrn_ready) begin
      cycles(1);
      waited++;
      if (waited > 200)
        finish_fail("lrn_ready stays low after the switched reset");
    end
  endtask

  task automatic wait_edge(longint target);
    while (edge_count < target)
      cycles(1);
  endtask

  task automatic test_table_read_error();
    entry_t written;
    entry_t entry;
    entry_t got;
    key_t key;
    key_t upper_keys [$];
    bit failed;
    int bank;
    int bucket;
    int way;
    int refused;
    string why;
    start_up(0);
    evt_ready_percent = 100;
    learn_percent = 100;

    // reads of banks 4 to 7 with the upper half off, before any read
    written = random_words();
    written[31:0] = 32'h5AC32AFD;
    write_table_data(written);
    for (int i = 0; i < 4; i++) begin
      bank = 4 + (i + 2) % 4;
      expect_refused($sformatf("read of bank %0d with the upper half off", bank),
                     table_command(OP_READ, bank, 0, 0), written);
    end

    // the same after a completed read, and operation 3
    key = key_in_bank(2);
    learn_and_wait(key, random_mac(), 18'h2A, 32'd5);
    check_key(key);
    bucket = bucket_of(key);
    way = entry_way(key);
    written = random_words();
    write_table_data(written);
    expect_refused("read of bank 5 after a completed read", table_command(OP_READ, 5, bucket, way),
                   written);
    expect_refused("operation 3 on bank 2", table_command(3, 2, bucket, way), written);
    expect_refused("operation 3 on bank 6", table_command(3, 6, bucket, way), written);

    // an entry in every upper bank
    power_up();
    for (int b = 4; b < 8; b++)
      upper_keys.push_back(key_in_bank(b));
    foreach (upper_keys[i])
      send_learn(upper_keys[i], random_mac(), 18'(i + 1), 32'd3);
    drain(3000);

    // a read started 40 cycles into a switched reset
    written = random_words();
    write_table_data(written);
    cycles(1);
    pwr_sw_rst_n = 1'b0;
    cycles(40);
    expect_refused("read of bank 6 started 40 cycles into the switched reset",
                   table_command(OP_READ, 6, bucket_of(upper_keys[2]), entry_way(upper_keys[2])),
                   written);
    pwr_sw_rst_n = 1'b1;
    wait_switched_ready();

    // the reset swept across reads of the upper banks
    refused = 0;
    for (int offset = 0; offset < 48; offset++) begin
      key = upper_keys[offset % 4];
      bank = key_bank(key);
      bucket = bucket_of(key);
      way = entry_way(key);
      entry = model.entries[bank][bucket][way];
      written = random_words();
      write_table_data(written);
      fork
        run_table_command(table_command(OP_READ, bank, bucket, way), failed);
        begin
          wait (reg_req && reg_write && reg_addr == REG_TABLE_CONTROL);
          cycles(offset);
          pwr_sw_rst_n = 1'b0;
          cycles(8);
          pwr_sw_rst_n = 1'b1;
        end
      join
      if (failed) begin
        refused++;
        check_table_data($sformatf("read of bank %0d, switched reset %0d cycles after the request, error 1",
                                   bank, offset), written, 1, entry);
      end else begin
        read_table_data(got);
        if (!model.check_read(bank, bucket, way, got, why))
          error($sformatf("read of bank %0d, switched reset %0d cycles after the request, error 0: got %h, expected %s",
                          bank, offset, got, why));
      end
      wait_switched_ready();
    end
    $display("%0d of 48 reads met by the switched reset ended with error 1", refused);
    look_up_all(upper_keys);
  endtask

  // REGISTER ACCESS ACROSS THE CORE RESET
  // The host side of one WINDOW access, started just after a clk_reg edge.
  // The host drops reg_req hold clk_reg cycles after it sees reg_ack.
  task automatic window_host(bit write, logic [31:0] value, int hold, output logic [31:0] rdata,
                             output realtime requested, output realtime acknowledged);
    int waited;
    reg_write = write;
    reg_addr = REG_WINDOW;
    reg_wdata = value;
    reg_req = 1'b1;
    requested = $realtime;
    waited = 0;
    do begin
      reg_cycles(1);
      waited++;
      if (waited > 400)
        finish_fail("no reg_ack for the WINDOW access across the core reset");
    end while (!reg_ack);
    acknowledged = ack_rise_time;
    rdata = reg_rdata;
    if (write && reg_rdata != 0)
      error("reg_rdata not zero for a write");
    for (int i = 0; i < hold; i++) begin
      reg_cycles(1);
      if (!reg_ack)
        error("reg_ack fell while the host held reg_req");
    end
    reg_req = 1'b0;
    reg_write = 1'($urandom);
    reg_addr = 8'($urandom);
    reg_wdata = $urandom;
    waited = 0;
    do begin
      reg_cycles(1);
      waited++;
      if (waited > 400)
        finish_fail("reg_ack stays high after the WINDOW access");
    end while (reg_ack);
  endtask

  // No request is raised until 150 cycles after edge E, well past the 32
  // cycles of recovery, so an access served again shows as a second reg_ack.
  task automatic wait_recovered();
    cycles(2);
    wait_edge(core_e + 150);
  endtask

  // Window classes: 2 after the reset, 0 before it, 1 either. A write is
  // placed by edges A and A + 3, and a read by edge A + 2, because a read is
  // acknowledged only after its three-cycle watch.
  function automatic int window_class(bit write, realtime acknowledged);
    if (write) begin
      if (acknowledged > core_a3_time)
        return 2;
      if (acknowledged < core_a_time - REG_PERIOD)
        return 0;
    end else begin
      if (acknowledged > core_a2_time + 3.0 * REG_PERIOD)
        return 2;
      if (acknowledged < core_a2_time)
        return 0;
    end
    return 1;
  endfunction

  function automatic string class_text(bit write, int class_value);
    if (class_value == 1)
      return "either";
    if (write)
      return class_value == 2 ? "after A + 3" : "more than one clk_reg cycle before A";
    return class_value == 2 ? "more than three clk_reg cycles after A + 2" : "before A + 2";
  endfunction

  // Judges one access once the core has recovered. A read returns WINDOW
  // written beforehand or the reset value, and a write leaves the value or
  // the reset value.
  task automatic judge_window(string what, bit write, logic [31:0] previous, logic [31:0] value,
                              logic [31:0] rdata, realtime requested, realtime acknowledged,
                              longint rises, ref int classes [3]);
    logic [31:0] after;
    logic [31:0] got;
    logic [31:0] want_after;
    logic [31:0] want_before;
    int class_value;
    string timing;
    string seen;
    seen = "the read returned";
    if (write)
      seen = "WINDOW reads";
    class_value = window_class(write, acknowledged);
    classes[class_value]++;
    timing = $sformatf("%s, edge A %0.3f ns after reg_req, reg_ack %0.3f ns after A (%s)", what,
                       core_a_time - requested, acknowledged - core_a_time,
                       class_text(write, class_value));
    if (trace)
      $display("%s", timing);
    if (rises != 1)
      error($sformatf("%s: reg_ack rose %0d times", timing, rises));
    reg_rd(REG_WINDOW, after);
    model.window = after;
    got = write ? after : rdata;
    want_after = write ? value : 32'h708;
    want_before = write ? 32'h708 : previous;
    if (!write && after != 32'h708)
      error($sformatf("%s: WINDOW reads 0x%03h after the reset", timing, after));
    if (class_value == 2 && got != want_after)
      error($sformatf("%s: %s 0x%03h, expected 0x%03h", timing, seen, got, want_after));
    else if (class_value == 0 && got != want_before)
      error($sformatf("%s: %s 0x%03h, expected 0x%03h", timing, seen, got, want_before));
    else if (class_value == 1 && got != want_after && got != want_before)
      error($sformatf("%s: %s 0x%03h, expected 0x%03h or 0x%03h", timing, seen, got,
                      want_before, want_after));
  endtask

  // rst_core_n falls at every clk_core edge from about 13 cycles before the
  // request to 37 after it, and stays low for 8 cycles. A read is acknowledged
  // three clk_reg cycles later than a write, so its sweep runs 13 cycles
  // further to reach edges A after its reg_ack.
  task automatic window_sweep(bit write, int hold);
    logic [31:0] previous;
    logic [31:0] value;
    logic [31:0] rdata;
    realtime requested;
    realtime acknowledged;
    longint rises;
    int classes [3];
    int last_offset;
    real earliest;
    real latest;
    string what;
    string access;
    access = "read";
    last_offset = 63;
    if (write) begin
      access = "write";
      last_offset = 50;
    end
    classes = '{0, 0, 0};
    for (int offset = 0; offset <= last_offset; offset++) begin
      previous = 32'h2A5;
      value = write ? 32'h175 : 32'($urandom);
      if (!write)
        reg_wr(REG_WINDOW, previous);
      take_register_port();
      reg_cycles(1);
      rises = ack_rises;
      fork
        begin
          reg_cycles(3);
          window_host(write, value, hold, rdata, requested, acknowledged);
        end
        begin
          cycles(offset);
          rst_core_n = 1'b0;
          cycles(8);
          rst_core_n = 1'b1;
        end
      join
      reg_lock = 0;
      wait_recovered();
      rises = ack_rises - rises;
      wait_core_ready();
      if (offset == 0)
        earliest = core_a_time - requested;
      latest = core_a_time - requested;
      what = $sformatf("%s of WINDOW, reg_req held %0d cycles after reg_ack, offset %0d", access,
                       hold, offset);
      judge_window(what, write, previous, value, rdata, requested, acknowledged, rises, classes);
    end
    $display("%s, reg_req held %0d cycles: edge A from %0.1f to %0.1f ns after reg_req, %0d acknowledged %s, %0d %s, %0d either",
             access, hold, earliest, latest, classes[2], class_text(write, 2), classes[0],
             class_text(write, 0), classes[1]);
  endtask

  // The reported case: reg_req rises just after a clk_reg edge, and edge A
  // comes 14.506 ns after that edge, then rst_core_n stays low for 8 cycles.
  task automatic window_reported_case();
    realtime edge_time;
    realtime period;
    realtime target;
    realtime a_time;
    realtime requested;
    realtime acknowledged;
    logic [31:0] rdata;
    longint rises;
    int classes [3];
    int steps;
    classes = '{0, 0, 0};
    take_register_port();
    @(posedge clk_core);
    edge_time = $realtime;
    @(posedge clk_core);
    period = $realtime - edge_time;
    edge_time = $realtime;
    steps = 0;
    forever begin
      @(posedge clk_reg);
      target = $realtime + 14.506;
      a_time = edge_time + period * $floor((target - edge_time) / period + 0.5);
      if (a_time - target < 0.02 && target - a_time < 0.02)
        break;
      steps++;
      if (steps > 2000)
        finish_fail("no clk_reg edge found for the reported case");
    end
    #0.1;
    rises = ack_rises;
    fork
      window_host(1'b1, 32'h175, 0, rdata, requested, acknowledged);
      begin
        #(a_time - 0.4 - $realtime);
        rst_core_n = 1'b0;
        cycles(8);
        rst_core_n = 1'b1;
      end
    join
    reg_lock = 0;
    wait_recovered();
    rises = ack_rises - rises;
    wait_core_ready();
    if (core_a_time - a_time > 0.001 || a_time - core_a_time > 0.001)
      error($sformatf("edge A at %0.3f ns, planned at %0.3f ns", core_a_time, a_time));
    $display("reported case: reg_req at %0.3f ns, edge A at %0.3f ns, reg_ack at %0.3f ns",
             requested, core_a_time, acknowledged);
    judge_window("reported case, write of WINDOW", 1'b1, 32'h708, 32'h175, rdata, requested,
                 acknowledged, rises, classes);
  endtask

  task automatic test_reset_core_window();
    start_up(0);
    window_reported_case();
    window_sweep(1'b1, 0);
    window_sweep(1'b0, 0);
    window_sweep(1'b1, 6);
    window_sweep(1'b0, 6);
  endtask

  // TABLE OPERATIONS BEHIND AN EVENT STALL
  // A key of the bank under both hash masks, in a bucket that no key of the
  // list uses
  function automatic key_t lone_key(int bank, key_t used [$]);
    key_t key;
    bit clash;
    forever begin
      key = random_key();
      clash = bank_of(key, 0) != bank || bank_of(key, 1) != bank;
      foreach (used[i])
        if (bucket_of(used[i]) == bucket_of(key))
          clash = 1;
      if (!clash)
        return key;
    end
  endfunction

  // Learns of bank 1 wait for event credits when the table is cleared by
  // CLEAR, or by setting UPPER_EN, and a table read must then complete with
  // evt_ready still low. Eight sweeps of 256 cycles one after another, the
  // drain and the polls fit in 3,000 cycles.
  task automatic stall_and_clear(bit upper);
    key_t used [$];
    key_t settled [$];
    key_t stalled [$];
    key_t read_key;
    key_t probe;
    logic [31:0] control;
    logic [31:0] word;
    entry_t got;
    string why;
    string what;
    longint taken;
    longint written;
    int read_bank;
    int low_cycles;
    int waited;
    int kept;
    int drops_before;
    read_bank = upper ? 2 : 1;
    what = "CLEAR";
    if (upper)
      what = "UPPER_EN";
    evt_ready_percent = 100;
    lookup_mode = LOOKUP_OFF;

    // entries in banks 1 and 2
    for (int i = 0; i < 8; i++) begin
      settled.push_back(lone_key(1 + i % 2, used));
      used.push_back(settled[i]);
      send_learn(settled[i], random_mac(), 18'(i), 32'd7);
    end
    drain(3000);
    lookup_keys = used;
    lookup_percent = 60;
    unknown_percent = 30;
    lookup_mode = LOOKUP_POOL;

    // events held, then learns of bank 1 until lrn_ready falls
    evt_ready_percent = 0;
    cycles(20);
    taken = learns_seen;
    for (int i = 0; i < 20; i++) begin
      stalled.push_back(lone_key(1, used));
      used.push_back(stalled[i]);
      lookup_keys.push_back(stalled[i]);
      send_learn(stalled[i], random_mac(), 18'(i), 32'd9);
    end
    low_cycles = 0;
    waited = 0;
    while (low_cycles < 40) begin
      cycles(1);
      low_cycles = lrn_ready ? 0 : low_cycles + 1;
      waited++;
      if (waited > 2000)
        finish_fail("lrn_ready stays high with events held");
    end
    $display("%0d learns of bank 1 taken before lrn_ready fell", learns_seen - taken);

    // the clearing, then a table read with evt_ready still low
    read_key = settled[read_bank - 1];
    hook_banks = upper ? 8'hFF : 8'h0F;
    reg_wr(REG_CONTROL, upper ? 32'h1 : 32'h2, HOOK_CLEAR);
    written = edge_count;
    control = table_command(OP_READ, read_bank, bucket_of(read_key), 0);
    reg_wr(REG_TABLE_CONTROL, control);
    do
      reg_rd(REG_TABLE_CONTROL, word);
    while (word[31] && edge_count < written + 3000);
    if (word[31]) begin
      error($sformatf("read of bank %0d (TABLE_CONTROL 0x%08h) busy %0d cycles after the %s write, evt_ready low",
                      read_bank, control, edge_count - written, what));
      evt_ready_percent = 100;
      written = edge_count;
      do
        reg_rd(REG_TABLE_CONTROL, word);
      while (word[31] && edge_count < written + 20000);
      if (word[31])
        finish_fail($sformatf("the read is still busy %0d cycles after evt_ready rose",
                              edge_count - written));
      $display("the read ended %0d cycles after evt_ready rose", edge_count - written);
    end
    if (word[30])
      error($sformatf("read of bank %0d after the %s write ended with error 1", read_bank, what));
    read_table_data(got);
    if (!model.check_read(read_bank, bucket_of(read_key), 0, got, why))
      error($sformatf("read of bank %0d bucket %0d after the %s write: got %h, expected %s",
                      read_bank, bucket_of(read_key), what, got, why));
    if (upper) begin
      poll_status(32'h0000_FF07, 32'h0000_0001, 20);
      model.upper_active = 1;
    end

    // Every owed event arrives once the receiver takes them. Setting
    // UPPER_EN may drop learns that wait for a credit, and the event of a
    // later learn of bank 1 shows which.
    evt_ready_percent = 100;
    drops_before = model.learns_dropped;
    drain(4000);
    probe = lone_key(1, used);
    used.push_back(probe);
    send_learn(probe, random_mac(), 18'h3FF, 32'd11);
    drain(4000);
    look_up_all(used);
    if (model.uncertain_count() != 0)
      error($sformatf("%0d buckets left uncertain after the lookups", model.uncertain_count()));
    kept = 0;
    foreach (stalled[i])
      kept += model.find_way(stalled[i]) >= 0;
    $display("%0d of 20 learns of bank 1 are in the table after the %s write, %0d dropped", kept,
             what, model.learns_dropped - drops_before);

    // way 0 of each bucket holds the learn if it was kept and is empty if it
    // was cleared or dropped
    foreach (stalled[i])
      check_entry(1, bucket_of(stalled[i]), 0);
    check_key(probe);
    lookup_mode = LOOKUP_OFF;
    lookup_keys.delete();
  endtask

  // A key whose bucket is empty and has no learn in flight, and that no key
  // of the list shares
  function automatic key_t empty_bucket_key(key_t used [$]);
    key_t key;
    int bank;
    int bucket;
    bit clash;
    forever begin
      key = random_key();
      bank = key_bank(key);
      bucket = bucket_of(key);
      clash = !model.bucket_settled(bank, bucket) || bucket_queued(bank, bucket);
      for (int w = 0; w < 4; w++)
        clash |= model.entries[bank][bucket][w][255];
      foreach (used[i])
        if (key_bank(used[i]) == bank && bucket_of(used[i]) == bucket)
          clash = 1;
      if (!clash)
        return key;
    end
  endfunction

  // Learns stream while CLEAR is written. Those transferred before its
  // reg_ack may be cleared or kept, and those after it are kept. Every key
  // has an empty bucket of its own, so both ways give NEW in way 0.
  task automatic learns_across_clear();
    key_t streamed [$];
    longint taken;
    int open_before;
    evt_ready_percent = 100;
    lookup_mode = LOOKUP_OFF;
    drain(3000);
    for (int i = 0; i < 40; i++) begin
      streamed.push_back(empty_bucket_key(streamed));
      send_learn(streamed[i], random_mac(), 18'(i), 32'd5);
    end
    lookup_keys = streamed;
    lookup_percent = 60;
    unknown_percent = 10;
    lookup_mode = LOOKUP_POOL;
    taken = learns_seen;
    open_before = model.learns_in_clearing;
    wait (learns_seen >= taken + 8);
    #0.05;
    hook_banks = 8'h0F;
    reg_wr(REG_CONTROL, 32'h2, HOOK_CLEAR);
    drain(4000);
    look_up_all(streamed);
    if (model.uncertain_count() != 0)
      error($sformatf("%0d buckets left uncertain after the lookups", model.uncertain_count()));
    $display("%0d of 40 learns transferred between reg_req and reg_ack of the CLEAR write",
             model.learns_in_clearing - open_before);
    if (model.learns_in_clearing == open_before)
      error("no learn transferred between reg_req and reg_ack of the CLEAR write");
    foreach (streamed[i])
      check_entry(key_bank(streamed[i]), bucket_of(streamed[i]), 0);
    lookup_mode = LOOKUP_OFF;
    lookup_keys.delete();
  endtask

  task automatic test_event_stall_table();
    start_up(0);
    learn_percent = 100;
    stall_and_clear(0);
    learns_across_clear();

    // a fresh start, the upper half powered but not in use
    drain(3000);
    pulse_core_reset(8);
    wait_core_ready();
    cycles(1);
    pwr_sw_rst_n = 1'b1;
    cycles(30);
    pwr_clamp = 1'b0;
    cycles(6);
    stall_and_clear(1);
  endtask

  // AGING ACROSS SWITCHED RESETS
  // Four keys for every bucket of one bank under the full hash
  function automatic void bank_keys(int bank, ref key_t list [$]);
    int taken [256];
    key_t key;
    list.delete();
    foreach (taken[k])
      taken[k] = 0;
    while (list.size() < 1024) begin
      key = random_key();
      if (bank_of(key, 1) == bank && taken[bucket_of(key)] < 4) begin
        taken[bucket_of(key)]++;
        list.push_back(key);
      end
    end
  endfunction

  // Every way of bank 7 is moved once at t0, then switched resets come
  // every 300 ticks. At t0 + 4,136 the 12-bit age reads 40, below the
  // window, so a count that the walk has not cleared looks open. The
  // entries stay in the SRAMs across a lone switched reset.
  task automatic test_aging_switched_resets();
    key_t filled [$];
    int kinds_before [7];
    longint t0;
    longint started;
    start_up(1);
    reg_wr(REG_TICK_DIVIDER, 0);
    set_window(100);
    evt_ready_percent = 100;
    learn_percent = 100;

    // every bucket and way of bank 7, then one move of each key
    bank_keys(7, filled);
    foreach (filled[i])
      send_learn(filled[i], random_mac(), 18'(i), 32'd1);
    drain(20000);
    kinds_before = model.kind_count;
    foreach (filled[i])
      send_learn(filled[i], random_mac(), 18'(i), 32'd2);
    drain(20000);
    expect_kind(kinds_before, KIND_MOVE, 1024);
    t0 = model.now;

    // a tick every 8 cycles, a switched reset every 300 ticks from t0 + 100
    // to t0 + 3,700
    reg_wr(REG_TICK_DIVIDER, 8);
    started = edge_count;
    for (int pulse = 0; pulse <= 12; pulse++) begin
      wait_edge(started + 8 * (100 + 300 * pulse));
      pulse_switched_reset(4 + pulse % 4);
      wait_switched_ready();
    end

    // on to t0 + 4,136
    wait_edge(started + 8 * 4136);
    reg_wr(REG_TICK_DIVIDER, 0);
    take_tick_count(t0 + 4136);
    if (model.now - t0 <= 4096 || model.now - t0 >= 4096 + 100)
      finish_fail($sformatf("tick count stopped at t0 + %0d, outside t0 + 4,097 to 4,195",
                            model.now - t0));
    $display("t0 %0d, moves again at t0 + %0d", t0, model.now - t0);

    // every window closed long ago: each move restarts at count 1, taken
    // in walk order, bucket by bucket
    kinds_before = model.kind_count;
    for (int k = 0; k < 256; k++)
      for (int w = 0; w < 4; w++)
        send_learn(model.entries[7][k][w][140:0], random_mac(), 18'(4 * k + w), 32'd3);
    drain(20000);
    expect_kind(kinds_before, KIND_MOVE, 1024);
    expect_kind(kinds_before, KIND_DUPLICATE, 0);
  endtask

  // Single ticks up to the target count. A divider of 400 leaves time to see
  // the count move and stop the tick before a second one.
  task automatic step_ticks(longint target);
    logic [31:0] count;
    longint previous;
    while (model.now < target) begin
      previous = model.now;
      reg_wr(REG_TICK_DIVIDER, 400);
      count = 32'(previous[11:0]);
      for (int i = 0; i < 100 && count[11:0] == previous[11:0]; i++)
        reg_rd(REG_TICK_COUNT, count);
      reg_wr(REG_TICK_DIVIDER, 0);
      take_tick_count(previous + 1);
      if (model.now != previous + 1) begin
        finish_fail($sformatf("tick count at t + %0d after one step, expected one tick",
                              model.now - previous));
        return;
      end
    end
  endtask

  // Every way of bank 6 is moved once at t0, then four switched resets come
  // exactly 1,024 ticks apart, at the same point of each round of the walk.
  // The positions whose ticks pass in a reset must still be visited before
  // t0 + 4,136, where a count left standing has a 12-bit age of 40, below
  // the window, and would count on.
  task automatic test_aging_reset_rounds();
    key_t filled [$];
    int kinds_before [7];
    longint t0;
    longint started;
    int offset;
    start_up(1);
    reg_wr(REG_TICK_DIVIDER, 0);
    set_window(100);
    evt_ready_percent = 100;
    learn_percent = 100;

    // every bucket and way of bank 6, then one move of each key
    bank_keys(6, filled);
    foreach (filled[i])
      send_learn(filled[i], random_mac(), 18'(i), 32'd1);
    drain(20000);
    kinds_before = model.kind_count;
    foreach (filled[i])
      send_learn(filled[i], random_mac(), 18'(i), 32'd2);
    drain(20000);
    expect_kind(kinds_before, KIND_MOVE, 1024);
    t0 = model.now;

    // a tick every 8 cycles, resets of 8 cycles every 8,192 cycles
    offset = $urandom_range(500, 50);
    $display("t0 %0d, switched resets from t0 + %0d, 1,024 ticks apart", t0, offset);
    reg_wr(REG_TICK_DIVIDER, 8);
    started = edge_count;
    for (int pulse = 0; pulse < 4; pulse++) begin
      wait_edge(started + 8 * offset + 8192 * pulse);
      pulse_switched_reset(8);
      wait_switched_ready();
    end

    // stopped short of t0 + 4,136, then stepped there
    wait_edge(started + 8 * 4120);
    reg_wr(REG_TICK_DIVIDER, 0);
    take_tick_count(t0 + 4120);
    if (model.now > t0 + 4136) begin
      finish_fail($sformatf("tick count stopped at t0 + %0d, past t0 + 4,136", model.now - t0));
      return;
    end
    step_ticks(t0 + 4136);
    if (stopped)
      return;

    // every window closed about 4,000 ticks ago, so each move restarts at
    // count 1, taken in walk order
    kinds_before = model.kind_count;
    for (int k = 0; k < 256; k++)
      for (int w = 0; w < 4; w++)
        send_learn(model.entries[6][k][w][140:0], random_mac(), 18'(4 * k + w), 32'd3);
    drain(20000);
    expect_kind(kinds_before, KIND_MOVE, 1024);
    expect_kind(kinds_before, KIND_DUPLICATE, 0);
  endtask

  // Every way of bank 6 is moved once at t0, and one switched reset of
  // 2,300 to 2,500 ticks starts while every window is still open. The
  // windows close at t0 + 2,048, all inside the reset, and the moves come
  // at about t0 + 4,400, where a count left standing has a 12-bit age near
  // 300, below the window, and would count on.
  task automatic test_aging_long_reset();
    key_t filled [$];
    int kinds_before [7];
    longint t0;
    longint started;
    int offset;
    int length;
    start_up(1);
    reg_wr(REG_TICK_DIVIDER, 0);
    set_window(2048);
    evt_ready_percent = 100;
    learn_percent = 100;

    // every bucket and way of bank 6, then one move of each key
    bank_keys(6, filled);
    foreach (filled[i])
      send_learn(filled[i], random_mac(), 18'(i), 32'd1);
    drain(20000);
    kinds_before = model.kind_count;
    foreach (filled[i])
      send_learn(filled[i], random_mac(), 18'(i), 32'd2);
    drain(20000);
    expect_kind(kinds_before, KIND_MOVE, 1024);
    t0 = model.now;

    // a tick every 8 cycles, then the reset from inside the windows to past
    // their close
    offset = $urandom_range(2000, 1900);
    length = $urandom_range(2500, 2300);
    $display("t0 %0d, switched reset from t0 + %0d for %0d ticks", t0, offset, length);
    reg_wr(REG_TICK_DIVIDER, 8);
    started = edge_count;
    wait_edge(started + 8 * offset);
    pulse_switched_reset(8 * length);
    wait_switched_ready();
    reg_wr(REG_TICK_DIVIDER, 0);
    take_tick_count(t0 + (edge_count - started) / 8);
    if (model.now - t0 < 4096 || model.now - t0 >= 4096 + 2048) begin
      finish_fail($sformatf("tick count stopped at t0 + %0d, outside t0 + 4,096 to 6,143",
                            model.now - t0));
      return;
    end
    $display("moves again at t0 + %0d", model.now - t0);

    // every window closed about 2,400 ticks ago, so each move restarts at
    // count 1, taken in walk order
    kinds_before = model.kind_count;
    for (int k = 0; k < 256; k++)
      for (int w = 0; w < 4; w++)
        send_learn(model.entries[6][k][w][140:0], random_mac(), 18'(4 * k + w), 32'd3);
    drain(40000);
    expect_kind(kinds_before, KIND_MOVE, 1024);
    expect_kind(kinds_before, KIND_DUPLICATE, 0);
  endtask

  // A second switched reset early in the round after a long one. The
  // positions that the first round had not reached still hold windows that
  // wrapped during the long reset.
  task automatic test_aging_reset_in_round();
    key_t filled [$];
    int kinds_before [7];
    longint t0;
    longint started;
    int length;
    int gap;
    start_up(1);
    reg_wr(REG_TICK_DIVIDER, 0);
    set_window(2000);
    evt_ready_percent = 100;
    learn_percent = 100;

    // every bucket and way of bank 6, then one move of each key
    bank_keys(6, filled);
    foreach (filled[i])
      send_learn(filled[i], random_mac(), 18'(i), 32'd1);
    drain(20000);
    kinds_before = model.kind_count;
    foreach (filled[i])
      send_learn(filled[i], random_mac(), 18'(i), 32'd2);
    drain(20000);
    expect_kind(kinds_before, KIND_MOVE, 1024);
    t0 = model.now;

    // a reset long enough to wrap every age, then a short one in its round
    length = $urandom_range(4000, 3800);
    gap = $urandom_range(1000, 100);
    $display("t0 %0d, switched reset of %0d ticks, a second one %0d cycles after it", t0, length, gap);
    reg_wr(REG_TICK_DIVIDER, 8);
    started = edge_count;
    wait_edge(started + 80);
    pulse_switched_reset(8 * length);
    wait_switched_ready();
    cycles(gap);
    pulse_switched_reset(6);
    wait_switched_ready();
    cycles(7000);
    reg_wr(REG_TICK_DIVIDER, 0);
    take_tick_count(t0 + (edge_count - started) / 8);
    $display("moves again at t0 + %0d", model.now - t0);

    // every window closed long ago, so each move restarts at count 1
    kinds_before = model.kind_count;
    for (int k = 0; k < 256; k++)
      for (int w = 0; w < 4; w++)
        send_learn(model.entries[6][k][w][140:0], random_mac(), 18'(4 * k + w), 32'd3);
    drain(40000);
    expect_kind(kinds_before, KIND_MOVE, 1024);
    expect_kind(kinds_before, KIND_DUPLICATE, 0);
  endtask

  // AGING AT THE EDGES OF A SWITCHED RESET
  // The round after a RESUME takes 5 cycles a position, so no learn of banks 4 to 7
  // decides within 4,096 cycles of the release.
  localparam int ROUND_LEAST = 4096;

  bit      edges_watching;
  longint  upper_first_event;
  longint  lower_taken;
  longint  lower_last_taken;
  longint  lower_gap_max;
  longint  lower_transfers [4][$];
  longint  lower_latency_max;

  always @(posedge clk_core) begin : edges_watch
    int bank;
    longint latency;
    if (edges_watching && judging) begin
      if (lrn_valid && lrn_ready) begin
        bank = key_bank(lrn_data[140:0]);
        if (bank < 4) begin
          lower_taken++;
          if (lower_last_taken >= 0 && edge_count - lower_last_taken > lower_gap_max)
            lower_gap_max = edge_count - lower_last_taken;
          lower_last_taken = edge_count;
          lower_transfers[bank].push_back(edge_count);
        end
      end
      if (evt_valid && evt_ready) begin
        bank = int'(evt_data[188:186]);
        if (bank >= 4 && upper_first_event < 0)
          upper_first_event = edge_count;
        if (bank < 4 && lower_transfers[bank].size() > 0) begin
          latency = edge_count - lower_transfers[bank].pop_front();
          if (latency > lower_latency_max)
            lower_latency_max = latency;
        end
      end
    end
  end

  // Every learn and event is accounted for when the watch starts
  function automatic void watch_edges();
    edges_watching = 1;
    upper_first_event = -1;
    lower_taken = 0;
    lower_last_taken = -1;
    lower_gap_max = 0;
    lower_latency_max = 0;
    for (int b = 0; b < 4; b++)
      lower_transfers[b].delete();
  endfunction

  // Measures from here on, with the learns still owed kept in order
  function automatic void restart_measure();
    lower_taken = 0;
    lower_last_taken = -1;
    lower_gap_max = 0;
    lower_latency_max = 0;
  endfunction

  function automatic void check_upper_wait(string part, longint released);
    if (upper_first_event < 0)
      error($sformatf("%s: no event of banks 4 to 7 after the switched reset", part));
    else if (upper_first_event < released + ROUND_LEAST)
      error($sformatf("%s: event of banks 4 to 7 at release + %0d, before the round could end",
                      part, upper_first_event - released));
    else
      $display("%s: first event of banks 4 to 7 at release + %0d", part,
               upper_first_event - released);
  endfunction

  // Every bucket and way of the bank, then a move of every way, or of ways 0 and 2
  // only, decided with the tick stopped
  task automatic fill_and_move(int bank, bit even_ways = 0);
    key_t filled [$];
    int kinds_before [7];
    bank_keys(bank, filled);
    kinds_before = model.kind_count;
    foreach (filled[i])
      send_learn(filled[i], random_mac(), 18'(i), 32'd1);
    drain(20000);
    expect_kind(kinds_before, KIND_NEW, 1024);
    kinds_before = model.kind_count;
    for (int k = 0; k < 256; k++)
      for (int w = 0; w < 4; w++)
        if (!even_ways || w % 2 == 0)
          send_learn(model.entries[bank][k][w][140:0], random_mac(), 18'(4 * k + w), 32'd2);
    drain(20000);
    expect_kind(kinds_before, KIND_MOVE, even_ways ? 512 : 1024);
  endtask

  // Positions taken alternately from the two ends of the round that starts at
  // first, so that a learn overtaking the round meets an entry it has still to visit
  function automatic void round_ends(int first, ref int order [$]);
    order.delete();
    for (int i = 0; i < 512; i++) begin
      order.push_back((first + i) % 1024);
      order.push_back((first + 1023 - i) % 1024);
    end
  endfunction

  task automatic move_positions(int bank, int order [$], int from, int to, logic [31:0] seq);
    for (int i = from; i < to; i++)
      send_learn(model.entries[bank][order[i] / 4][order[i] % 4][140:0], random_mac(),
                 18'(order[i]), seq);
  endtask

  // Keys of banks 0 to 3 in turn, at most four to a bucket
  function automatic void lower_rotation(int count);
    int taken [4][256];
    key_t key;
    int bank;
    foreach (taken[b, k])
      taken[b][k] = 0;
    rotate_keys.delete();
    rotate_index = 0;
    while (rotate_keys.size() < count) begin
      bank = rotate_keys.size() % 4;
      do
        key = key_in_bank(bank);
      while (taken[bank][bucket_of(key)] == 4);
      taken[bank][bucket_of(key)]++;
      rotate_keys.push_back(add_key(key));
    end
  endfunction

  // Each key of the rotation gives a NEW, four moves, a DUPLICATE at count 5,
  // then moves, all inside one window
  function automatic void rotation_kinds(int learns, int size, ref int want [7]);
    int n;
    foreach (want[k])
      want[k] = 0;
    for (int j = 0; j < size; j++) begin
      n = learns / size + (j < learns % size);
      if (n >= 1)
        want[KIND_NEW]++;
      want[KIND_MOVE] += (n > 5) ? 4 : ((n > 1) ? n - 1 : 0);
      if (n > 6)
        want[KIND_MOVE] += n - 6;
      if (n >= 6)
        want[KIND_DUPLICATE]++;
    end
  endfunction

  // Part 1. Every way of the bank is moved once at t0, then a switched reset of
  // 20 to 200 ticks comes 100 to 300 ticks later. Every window is still open and
  // every age is above the ticks of the reset, so the round clears nothing and
  // each next move counts on to 2.
  task automatic edges_short_reset(int bank);
    int order [$];
    int kinds_before [7];
    longint t0;
    longint started;
    longint released;
    int lead;
    int length;
    int first;
    $display("part 1 at edge %0d: open windows across a short switched reset, bank %0d",
             edge_count, bank);
    fill_and_move(bank);
    t0 = model.now;
    lead = $urandom_range(300, 100);
    length = $urandom_range(200, 20);
    reg_wr(REG_TICK_DIVIDER, 8);
    started = edge_count;
    wait_edge(started + 8 * lead);
    first = int'((t0 + (edge_count - started) / 8) % 1024);
    $display("part 1: t0 %0d, switched reset from t0 + %0d for %0d ticks, round from position %0d",
             t0, lead, length, first);
    watch_edges();
    pulse_switched_reset(8 * length);
    reg_wr(REG_TICK_DIVIDER, 0);
    wait_switched_ready();
    released = switched_e;
    take_tick_count(t0 + (edge_count - started) / 8);
    if (model.now - t0 < lead + length - 2 || model.now - t0 > lead + length + 64) begin
      finish_fail($sformatf("part 1: tick count stopped at t0 + %0d, expected t0 + %0d to %0d",
                            model.now - t0, lead + length - 2, lead + length + 64));
      return;
    end
    $display("part 1: moves again at t0 + %0d", model.now - t0);

    round_ends(first, order);
    kinds_before = model.kind_count;
    move_positions(bank, order, 0, 1024, 32'd3);
    drain(40000);
    expect_kind(kinds_before, KIND_MOVE, 1024);
    expect_kind(kinds_before, KIND_DUPLICATE, 0);
    check_upper_wait("part 1", released);
    edges_watching = 0;
  endtask

  // Part 2. Ways 0 and 2 of the bank are moved once at t0, then a switched reset
  // of 4,200 to 4,600 ticks comes 500 to 1,500 ticks later. The moves come at
  // t0 + 4,700 to 6,110, where every window has closed by true age but the 12-bit
  // age reads 600 to 2,010, below the window, so only the saturated count of the
  // reset closes them. Each move restarts at count 1. The round writes only at
  // the moved ways, so at ways 1 and 3 it would leave SRAM cycles to a learn that
  // did not wait for it.
  task automatic edges_long_reset(int bank);
    int order [$];
    int kinds_before [7];
    longint t0;
    longint started;
    longint released;
    int lead;
    int length;
    int first;
    $display("part 2 at edge %0d: a switched reset longer than 4,096 ticks, bank %0d", edge_count,
             bank);
    fill_and_move(bank, 1);
    t0 = model.now;
    lead = $urandom_range(1500, 500);
    length = $urandom_range(4600, 4200);
    reg_wr(REG_TICK_DIVIDER, 8);
    started = edge_count;
    wait_edge(started + 8 * lead);
    first = int'((t0 + (edge_count - started) / 8) % 1024);
    $display("part 2: t0 %0d, switched reset from t0 + %0d for %0d ticks, round from position %0d",
             t0, lead, length, first);
    watch_edges();
    pulse_switched_reset(8 * length);
    reg_wr(REG_TICK_DIVIDER, 0);
    wait_switched_ready();
    released = switched_e;
    take_tick_count(t0 + (edge_count - started) / 8);
    if (model.now - t0 < lead + length - 2 || model.now - t0 >= 4096 + 2048) begin
      finish_fail($sformatf("part 2: tick count stopped at t0 + %0d, expected t0 + %0d to 6,143",
                            model.now - t0, lead + length - 2));
      return;
    end
    $display("part 2: moves again at t0 + %0d, 12-bit age %0d", model.now - t0,
             (model.now - t0) % 4096);

    round_ends(first, order);
    kinds_before = model.kind_count;
    move_positions(bank, order, 0, 1024, 32'd3);
    drain(40000);
    expect_kind(kinds_before, KIND_MOVE, 1024);
    expect_kind(kinds_before, KIND_DUPLICATE, 0);
    check_upper_wait("part 2", released);
    edges_watching = 0;
  endtask

  // Part 3. Every way of the bank is moved once at t0, then the tick runs every
  // 8 cycles to the end of the part, through a switched reset of 20 to 200 ticks
  // and the round after it. Learns of banks 0 to 3 go on in rotation before the
  // reset and during the round, and must be taken and answered as before it.
  // Four learns of this bank and four of bank 4 are sent first after the reset,
  // which the learn credits let through to the banks' queues, where they wait
  // for the round. The tick runs while learns decide, so each learn of this part
  // has the same outcome at any tick count it can see: windows stay below 1,400
  // ticks old, far inside the window of 2,048.
  task automatic edges_lower_banks(int bank);
    int order [$];
    int kinds_before [7];
    int want [7];
    key_t fresh [$];
    longint t0;
    longint started;
    longint released;
    longint measured;
    int lead;
    int length;
    int first;
    real base_rate;
    real round_rate;
    longint base_gap;
    longint base_latency;
    $display("part 3 at edge %0d: banks 0 to 3 during the round, bank %0d", edge_count, bank);
    fill_and_move(bank);
    t0 = model.now;
    lead = $urandom_range(375, 300);
    length = $urandom_range(200, 20);
    lower_rotation(256);
    kinds_before = model.kind_count;
    watch_edges();
    reg_wr(REG_TICK_DIVIDER, 8);
    started = edge_count;

    // learns of banks 0 to 3 without a reset
    generate_mode = GENERATE_ROTATE;
    cycles(200);
    restart_measure();
    measured = edge_count;
    wait_edge(started + 8 * lead);
    base_rate = real'(lower_taken) / real'(edge_count - measured);
    base_gap = lower_gap_max;
    base_latency = lower_latency_max;
    drain(4000);

    first = int'((t0 + (edge_count - started) / 8) % 1024);
    $display("part 3: t0 %0d, switched reset at t0 + %0d for %0d ticks, round from position %0d",
             t0, (edge_count - started) / 8, length, first);
    pulse_switched_reset(8 * length);
    wait_switched_ready();
    released = switched_e;

    // four learns each for this bank and bank 4, then banks 0 to 3 again
    round_ends(first, order);
    move_positions(bank, order, 0, 4, 32'd3);
    for (int i = 0; i < 4; i++) begin
      fresh.push_back(fresh_key(8'h10));
      send_learn(fresh[i], random_mac(), 18'(i), $urandom);
    end
    generate_mode = GENERATE_ROTATE;
    wait_edge(released + 300);
    restart_measure();
    measured = edge_count;
    wait_edge(released + ROUND_LEAST - 100);
    round_rate = real'(lower_taken) / real'(edge_count - measured);
    $display("part 3: banks 0 to 3 take %0.3f learns a cycle before the reset and %0.3f during the round, longest gap %0d and %0d cycles, longest event wait %0d and %0d cycles",
             base_rate, round_rate, base_gap, lower_gap_max, base_latency, lower_latency_max);
    if (round_rate < 0.9 * base_rate)
      error($sformatf("part 3: banks 0 to 3 take %0.3f learns a cycle during the round, %0.3f before",
                      round_rate, base_rate));
    if (lower_gap_max > base_gap + 16)
      error($sformatf("part 3: %0d cycles without a learn of banks 0 to 3 during the round, %0d before",
                      lower_gap_max, base_gap));
    if (lower_latency_max > base_latency + 16)
      error($sformatf("part 3: an event of banks 0 to 3 %0d cycles after its learn during the round, %0d before",
                      lower_latency_max, base_latency));
    drain(12000);
    check_upper_wait("part 3", released);
    rotation_kinds(rotate_index, rotate_keys.size(), want);
    expect_kind(kinds_before, KIND_NEW, want[KIND_NEW] + 4);
    expect_kind(kinds_before, KIND_MOVE, want[KIND_MOVE] + 4);
    expect_kind(kinds_before, KIND_DUPLICATE, want[KIND_DUPLICATE]);
    edges_watching = 0;

    // the other moves with the tick stopped
    reg_wr(REG_TICK_DIVIDER, 0);
    take_tick_count(t0 + (edge_count - started) / 8);
    if (model.now - t0 > 1400) begin
      finish_fail($sformatf("part 3: tick count stopped at t0 + %0d, past t0 + 1,400",
                            model.now - t0));
      return;
    end
    $display("part 3: %0d learns of banks 0 to 3, the other moves at t0 + %0d", rotate_index,
             model.now - t0);
    kinds_before = model.kind_count;
    move_positions(bank, order, 4, 1024, 32'd3);
    drain(20000);
    expect_kind(kinds_before, KIND_MOVE, 1020);
    expect_kind(kinds_before, KIND_DUPLICATE, 0);
  endtask

  // +reset_edges_parts= runs some of the parts, in the order given
  task automatic test_aging_reset_edges();
    string parts;
    start_up(1);
    reg_wr(REG_TICK_DIVIDER, 0);
    set_window(2048);
    evt_ready_percent = 100;
    learn_percent = 100;
    if (!$value$plusargs("reset_edges_parts=%s", parts))
      parts = "123";
    for (int i = 0; i < parts.len() && !stopped; i++)
      case (parts[i])
        "1": edges_short_reset(5);
        "2": edges_long_reset(7);
        "3": edges_lower_banks(6);
        default: finish_fail($sformatf("no part %s in aging_reset_edges", parts.substr(i, i)));
      endcase
  endtask

  // ROUND AFTER A CUT ROUND
  // The ticks of these resets run only well inside them, so the top counts every one.
  task automatic counted_reset(int ticks);
    longint target;
    target = model.now + ticks;
    cycles(1);
    pwr_sw_rst_n = 1'b0;
    cycles(64);
    if (ticks > 16)
      run_ticks(8, ticks - 8);
    step_ticks(target);
    if (model.now != target)
      finish_fail($sformatf("tick count %0d in the switched reset, expected %0d", model.now, target));
    cycles(64);
    pwr_sw_rst_n = 1'b1;
    wait_switched_ready();
  endtask

  // Moves the keys at the positions of the list, with the tick stopped
  task automatic move_list(int bank, int positions [$], logic [31:0] seq);
    int kinds_before [7];
    kinds_before = model.kind_count;
    move_positions(bank, positions, 0, positions.size(), seq);
    drain(20000);
    expect_kind(kinds_before, KIND_MOVE, positions.size());
  endtask

  // Every bucket and way of the bank, each a NEW with count 0
  task automatic fill_bank(int bank);
    key_t filled [$];
    int kinds_before [7];
    bank_keys(bank, filled);
    kinds_before = model.kind_count;
    foreach (filled[i])
      send_learn(filled[i], random_mac(), 18'(i), 32'd1);
    drain(20000);
    expect_kind(kinds_before, KIND_NEW, 1024);
  endtask

  // The ways of the bank are moved in four groups at the last four ticks
  // before a switched reset of 8m + 5 ticks, and a second reset of 5 ticks cuts
  // its round short. The sum, 8m + 10, has bit 2 clear. Every window is open and
  // its age at the second round is the sum plus 0 to 3 ticks, so each next move
  // counts on to 2. A threshold 4 too high would clear three of the groups.
  task automatic round_sum_open(int bank);
    int groups [4][$];
    int all [$];
    int kinds_before [7];
    longint released;
    int first;
    int second;
    $display("open windows just above the sum, bank %0d", bank);
    fill_bank(bank);
    for (int p = 0; p < 1024; p++) begin
      groups[p % 4].push_back(p);
      all.push_back(p);
    end
    for (int g = 0; g < 4; g++) begin
      if (g > 0)
        step_ticks(model.now + 1);
      move_list(bank, groups[g], 32'd2);
    end
    first = 8 * $urandom_range(40, 12) + 5;
    second = 5;
    $display("window starts %0d to %0d, switched resets of %0d and %0d ticks, sum %0d",
             model.now - 3, model.now, first, second, first + second);
    counted_reset(first);
    released = switched_e;
    cycles(300);
    counted_reset(second);
    if (switched_a - released > ROUND_LEAST) begin
      finish_fail($sformatf("second reset %0d cycles after the first, past its round",
                            switched_a - released));
      return;
    end
    $display("second reset %0d cycles into the round, moves at tick %0d",
             switched_a - released, model.now);
    kinds_before = model.kind_count;
    move_positions(bank, all, 0, 1024, 32'd3);
    drain(40000);
    expect_kind(kinds_before, KIND_MOVE, 1024);
    expect_kind(kinds_before, KIND_DUPLICATE, 0);
  endtask

  // The round after a second switched reset that cut the first round short judges
  // by the sum of both resets' ticks
  task automatic test_aging_round_sum();
    start_up(1);
    reg_wr(REG_TICK_DIVIDER, 0);
    set_window(2048);
    evt_ready_percent = 100;
    learn_percent = 100;
    round_sum_open(5);
  endtask

  // LEARN RATE WITH THE UPPER HALF OFF
  task automatic test_workload_upper_off();
    longint start_edge;
    longint start_learns;
    real learn_rate;
    int index;
    start_up(0);
    evt_ready_percent = 100;
    learn_percent = 100;

    // 64 known keys per lower bank, taken in bank order 0, 1, 2, 3
    rotate_keys.delete();
    for (int i = 0; i < 64; i++)
      for (int b = 0; b < 4; b++) begin
        index = add_key(key_in_bank(b));
        rotate_keys.push_back(index);
        lookup_keys.push_back(keys[index]);
        learn_queue.push_back(next_learn(index));
      end
    drain(6000);

    // a lookup and a move offered in every cycle
    lookup_percent = 100;
    unknown_percent = 8;
    lookup_mode = LOOKUP_POOL;
    rotate_index = 0;
    generate_mode = GENERATE_ROTATE;
    cycles(2000);
    start_edge = edge_count;
    start_learns = learns_seen;
    cycles(20000);
    learn_rate = real'(learns_seen - start_learns) / real'(edge_count - start_edge);
    drain(4000);
    lookup_mode = LOOKUP_OFF;
    cycles(LATENCY + 6);
    expect_reg(REG_LEARN_COUNT, 32'(learns_seen));
    expect_reg(REG_EVENT_COUNT, 32'(events_seen));
    $display("FIGURE learn_rate_upper_off %0.3f", learn_rate);
  endtask

  // CLEARING ACROSS MODE TRANSITIONS
  // A key of bank 5 under the full hash, and so of bank 1 under the
  // four-bank hash, whose bucket is empty in both and used by no key of the
  // list
  function automatic key_t moving_key(key_t used [$]);
    key_t key;
    int bucket;
    bit clash;
    forever begin
      key = random_key();
      bucket = bucket_of(key);
      clash = bank_of(key, 1) != 5 || !model.bucket_settled(1, bucket) ||
              !model.bucket_settled(5, bucket) || bucket_queued(1, bucket) ||
              bucket_queued(5, bucket);
      for (int w = 0; w < 4; w++)
        clash |= model.entries[1][bucket][w][255] || model.entries[5][bucket][w][255];
      foreach (used[i])
        if (bucket_of(used[i]) == bucket)
          clash = 1;
      if (!clash)
        return key;
    end
  endfunction

  // Entries in banks 0 to 3, looked up while the case runs
  task automatic lower_entries(ref key_t used [$]);
    key_t key;
    evt_ready_percent = 100;
    lookup_mode = LOOKUP_OFF;
    drain(3000);
    for (int i = 0; i < 8; i++) begin
      key = lone_key(i % 4, used);
      used.push_back(key);
      send_learn(key, random_mac(), 18'(i), 32'd3);
    end
    drain(3000);
    lookup_keys = used;
    lookup_percent = 60;
    unknown_percent = 20;
    lookup_mode = LOOKUP_POOL;
  endtask

  // Learns of one bank with events held, all taken into the bank: its event
  // credits start the first ones and its learn queue holds the rest
  task automatic held_learns(int count, ref key_t used [$], ref key_t held [$]);
    held.delete();
    evt_ready_percent = 0;
    cycles(20);
    for (int i = 0; i < count; i++) begin
      held.push_back(moving_key(used));
      used.push_back(held[i]);
      lookup_keys.push_back(held[i]);
      send_learn(held[i], random_mac(), 18'(i), 32'd5);
    end
    wait_learns_sent(200);
    cycles(60);
  endtask

  // Five learns of bank 5 on its two event credits take three rounds of
  // some 20 cycles from credit to event. The bound adds a 256-cycle sweep of
  // the lower banks, in case the drain ends only behind it, and the tail.
  localparam int DRAIN_BOUND = 500;

  // With the upper half in use and events held, bank 5 starts two learns
  // and queues three that wait for event credits. CLEAR with UPPER_EN 0
  // flags every bank and starts a drain for power-down, or comes during a
  // drain already running. Bank 5 gets no SWEEP while the upper half drains,
  // so the drain can end only if its learns still get credits.
  task automatic clear_in_drain(bit drain_first);
    key_t used [$];
    key_t held [$];
    int kinds_before [7];
    longint written;
    longint raised;
    string what;
    what = drain_first ? "CLEAR during the drain" : "CLEAR with UPPER_EN 0";
    lower_entries(used);
    kinds_before = model.kind_count;
    held_learns(5, used, held);

    lookup_alternate = 1;
    if (drain_first) begin
      reg_wr(REG_CONTROL, 32'h0);
      cycles(100);
      if (pwr_drained)
        error("pwr_drained high with learns of bank 5 waiting for event credits");
    end
    hook_banks = 8'hFF;
    reg_wr(REG_CONTROL, 32'h2, HOOK_CLEAR);
    written = edge_count;
    expect_reg(REG_STATUS, 32'h0000_FF03, 32'h0000_FF0B);

    // the drain cannot end while the learns of bank 5 wait
    while (edge_count < written + 400 && !pwr_drained)
      cycles(1);
    if (pwr_drained)
      error($sformatf("%s: pwr_drained high with learns of bank 5 waiting for event credits",
                      what));
    expect_reg(REG_STATUS, 32'h0000_F003, 32'h0000_F00B);

    // the receiver takes events again
    evt_ready_percent = 100;
    raised = edge_count;
    while (!pwr_drained) begin
      cycles(1);
      if (edge_count > raised + DRAIN_BOUND) begin
        report_owed();
        finish_fail($sformatf("%s: pwr_drained does not rise within %0d cycles after evt_ready",
                              what, DRAIN_BOUND));
      end
    end
    $display("%s: pwr_drained rose %0d cycles after evt_ready", what, edge_count - raised);
    switch_off_upper();
    drain(2000);
    expect_kind(kinds_before, KIND_NEW, held.size());

    // under the four-bank hash every key misses in the cleared banks 0 to 3
    look_up_all(used);
    lookup_mode = LOOKUP_OFF;
    lookup_keys.delete();
  endtask

  // With the upper half off and events held, bank 1 starts four learns and
  // queues three that wait for event credits, all of keys that the full
  // hash puts in bank 5. CLEAR starts a sweep of bank 1, and UPPER_EN is
  // set before that sweep can have ended. The upper-half clearing must
  // still sweep bank 1 with the flush bit, so that none of these keys is
  // left in bank 1. The receiver takes events again at once, during the
  // drain of the upper-half clearing, or only once the upper half is active.
  task automatic upper_during_clear(int delay, bit late_events);
    key_t used [$];
    key_t held [$];
    key_t probe;
    entry_t got;
    bit failed;
    string why;
    realtime clear_time;
    real gap;
    int drops_before;
    int dropped;
    switch_on_upper();
    lower_entries(used);
    held_learns(7, used, held);

    hook_banks = 8'h0F;
    clear_time = $realtime;
    reg_wr(REG_CONTROL, 32'h2, HOOK_CLEAR);
    cycles(delay);
    hook_banks = 8'hFF;
    lookup_alternate = 1;
    reg_wr(REG_CONTROL, 32'h1, HOOK_CLEAR);

    // The sweep of bank 1 cannot start before the CLEAR write and lasts 256
    // cycles, so an UPPER_EN write acknowledged earlier came during it or
    // before it.
    gap = (ack_rise_time - clear_time) / core_period;
    $display("UPPER_EN acknowledged %0.0f cycles after the CLEAR write began", gap);
    if (gap >= 256.0)
      error($sformatf("UPPER_EN acknowledged %0.0f cycles after the CLEAR write, when the sweep of bank 1 may have ended",
                      gap));

    if (!late_events)
      evt_ready_percent = 100;
    poll_status(32'h0000_FF17, 32'h0000_0001, 400);
    model.upper_active = 1;
    lookup_alternate = 0;
    evt_ready_percent = 100;
    drops_before = model.learns_dropped;
    drain(4000);

    // a later learn of bank 1 shows which learns were dropped
    probe = lone_key(1, used);
    used.push_back(probe);
    send_learn(probe, random_mac(), 18'h3FF, 32'd11);
    drain(4000);
    dropped = model.learns_dropped - drops_before;
    $display("%0d of %0d learns of bank 1 gave an event, %0d dropped", held.size() - dropped,
             held.size(), dropped);
    if (late_events && dropped != 3)
      error($sformatf("%0d learns dropped, expected the 3 that waited for an event credit throughout",
                      dropped));

    // no way of their buckets in bank 1 holds one of these keys
    foreach (held[i])
      for (int w = 0; w < 4; w++) begin
        table_op(OP_READ, 1, bucket_of(held[i]), w, '0, got, failed);
        if (failed)
          continue;
        foreach (held[j])
          if (got[255] && got[140:0] == held[j])
            error($sformatf("bank 1 bucket %0d way %0d holds key %h, which the full hash puts in bank 5",
                            bucket_of(held[i]), w, held[j]));
        if (!model.check_read(1, bucket_of(held[i]), w, got, why))
          error($sformatf("table read bank 1 bucket %0d way %0d: got %h, expected %s",
                          bucket_of(held[i]), w, got, why));
      end
    look_up_all(used);

    // learned again, the keys are found in bank 5
    foreach (held[i])
      send_learn(held[i], random_mac(), 18'(i), 32'd13);
    drain(3000);
    look_up_all(held);
    foreach (held[i])
      check_key(held[i]);
    lookup_mode = LOOKUP_OFF;
    lookup_keys.delete();
  endtask

  task automatic test_clear_transitions();
    start_up(1);
    learn_percent = 100;
    clear_in_drain(0);
    power_up();
    clear_in_drain(1);
    upper_during_clear(0, 0);
    power_down();
    upper_during_clear(150, 1);
  endtask

  // AGING WALK AGAINST A SWEEP
  // A table write of an upper bank waits for the round after a switched reset,
  // with a CLEAR behind it. The write acts before the sweep, which then empties
  // the bank. The bound allows twice the 5,100 cycles of the round.
  localparam int ROUND_BOUND = 12000;

  task automatic sweep_in_round(int bank);
    entry_t entry;
    entry_t got;
    bit failed;
    string why;
    logic [31:0] control;
    logic [31:0] word;
    key_t key;
    key_t probe [$];
    longint released;
    longint cleared;
    longint written;
    int bucket;
    int way;
    lookup_mode = LOOKUP_OFF;
    drain(3000);
    bucket = $urandom_range(255);
    way = $urandom_range(3);
    key = key_in(bank, bucket);
    take_tick_count(model.now);
    entry = make_entry(1'b1, 1'b0, 12'(model.now), 3'd0, $urandom, 18'($urandom), random_mac(),
                       key);
    for (int i = 0; i < 8; i++)
      reg_wr(REG_TABLE_DATA + 8'(i), entry[32 * i +: 32]);

    // the write goes out early in the round, the CLEAR behind it
    pulse_switched_reset($urandom_range(40, 8));
    wait_switched_ready();
    released = switched_e;
    hook_op = OP_WRITE;
    hook_bank = bank;
    hook_bucket = bucket;
    hook_way = way;
    hook_entry = entry;
    control = table_command(OP_WRITE, bank, bucket, way);
    reg_wr(REG_TABLE_CONTROL, control, HOOK_TABLE);
    hook_banks = 8'hFF;
    reg_wr(REG_CONTROL, 32'h3, HOOK_CLEAR);
    cleared = edge_count;
    reg_rd(REG_TABLE_CONTROL, word);
    if (!word[31])
      error($sformatf("part 1: the write of bank %0d ended by release + %0d, before the round could",
                      bank, edge_count - released));
    $display("part 1 at edge %0d: write of bank %0d bucket %0d way %0d, CLEAR at release + %0d",
             edge_count, bank, bucket, way, cleared - released);

    // the round ends, then the write, then the sweep
    forever begin
      reg_rd(REG_TABLE_CONTROL, word);
      if (!word[31])
        break;
      if (edge_count > released + ROUND_BOUND) begin
        finish_fail($sformatf("part 1: the write of bank %0d still busy at release + %0d with a CLEAR behind it",
                              bank, edge_count - released));
        return;
      end
    end
    written = edge_count;
    if (word[30])
      error($sformatf("part 1: the write of bank %0d ended with error", bank));
    if (written < released + ROUND_LEAST)
      error($sformatf("part 1: the write of bank %0d ended at release + %0d, before the round could",
                      bank, written - released));
    model.table_done(bank, bucket);
    poll_status(32'h0000_FF07, 32'h0000_0001, 400);
    $display("part 1: write ended at release + %0d, sweep over at release + %0d", written - released,
             edge_count - released);

    // the write acted before the sweep, so the entry is gone
    table_op(OP_READ, bank, bucket, way, '0, got, failed);
    if (failed || got != '0)
      error($sformatf("part 1: bank %0d bucket %0d way %0d reads %h after the CLEAR, error %0d",
                      bank, bucket, way, got, failed));
    else if (!model.check_read(bank, bucket, way, got, why))
      error($sformatf("part 1: table read bank %0d bucket %0d way %0d: got %h, expected %s", bank,
                      bucket, way, got, why));
    probe.push_back(key);
    look_up_all(probe);
  endtask

  // Lookups of two buckets of one bank in every cycle hold its walk at a tick
  // divider of 8, so it owes some 200 positions when the SWEEP of a CLEAR
  // comes. With the tick stopped the walk owes nothing after the sweep, and
  // learns in rotation over the eight banks, with a lookup in every cycle,
  // must come at one every two cycles or better.
  localparam int RATE_CYCLES = 4000;

  task automatic sweep_behind_walk(int bank);
    key_t pair [$];
    logic [31:0] count;
    longint started;
    longint first_learns;
    longint taken;
    longint last;
    longint gap;
    longint gap_max;
    real rate;
    int ticks;
    int index;
    lookup_mode = LOOKUP_OFF;
    drain(3000);
    rotate_keys.delete();
    lookup_keys.delete();
    for (int i = 0; i < 32; i++)
      for (int b = 0; b < 8; b++) begin
        index = add_key(key_in_bank(b));
        rotate_keys.push_back(index);
        lookup_keys.push_back(keys[index]);
      end
    pair.push_back(key_in_bank(bank));
    do
      pair.push_back(key_in_bank(bank));
    while (bucket_of(pair[1]) == bucket_of(pair[0]));

    // the walk of the bank falls behind
    hot_keys = pair;
    hot_index = 0;
    lookup_percent = 100;
    lookup_mode = LOOKUP_HOT;
    cycles(8);
    take_tick_count(model.now);
    reg_wr(REG_TICK_DIVIDER, 8);
    cycles(1600);
    reg_wr(REG_TICK_DIVIDER, 0);
    reg_rd(REG_TICK_COUNT, count);
    ticks = int'(12'(count[11:0] - model.now[11:0]));
    model.now += longint'(ticks);
    if (ticks < 150)
      error($sformatf("part 2: %0d ticks at a divider of 8 in 1,600 cycles", ticks));

    // CLEAR with the walk behind, then lookups over every bank
    hook_banks = 8'hFF;
    reg_wr(REG_CONTROL, 32'h3, HOOK_CLEAR);
    cycles(20);
    unknown_percent = 8;
    lookup_mode = LOOKUP_POOL;
    poll_status(32'h0000_FF07, 32'h0000_0001, 400);
    $display("part 2 at edge %0d: bank %0d held for %0d ticks, sweep over", edge_count, bank,
             ticks);

    // learns in rotation from the end of the sweep
    rotate_index = 0;
    generate_mode = GENERATE_ROTATE;
    started = edge_count;
    first_learns = learns_seen;
    taken = learns_seen;
    last = edge_count;
    gap_max = 0;
    while (edge_count < started + RATE_CYCLES) begin
      cycles(1);
      if (learns_seen != taken) begin
        gap = edge_count - last;
        if (gap > gap_max)
          gap_max = gap;
        last = edge_count;
        taken = learns_seen;
      end
    end
    if (edge_count - last > gap_max)
      gap_max = edge_count - last;
    rate = real'(learns_seen - first_learns) / real'(RATE_CYCLES);
    $display("part 2: %0.3f learns a cycle in %0d cycles after the sweep, longest gap %0d cycles",
             rate, RATE_CYCLES, gap_max);
    if (rate < 0.5)
      error($sformatf("part 2: %0.3f learns a cycle after the CLEAR, longest gap %0d cycles, expected one every two cycles or better",
                      rate, gap_max));
    drain(12000);
    lookup_mode = LOOKUP_OFF;
  endtask

  task automatic test_aging_sweep_round();
    start_up(1);
    reg_wr(REG_TICK_DIVIDER, 0);
    evt_ready_percent = 100;
    learn_percent = 100;
    sweep_in_round($urandom_range(7, 4));
    if (!stopped)
      sweep_behind_walk($urandom_range(7));
  endtask

  // SAME KEY IN SEVERAL WAYS
  // Only CPU writes can put one key in more than one way of a bucket. Each
  // field of the key's other ways ORed with the lowest way's differs from
  // both, so a result or a learn decision taken from a mix of ways shows.
  function automatic bit or_apart(logic [47:0] lowest, logic [47:0] other);
    return (lowest | other) != lowest && (lowest | other) != other;
  endfunction

  function automatic bit ways_apart(entry_t lowest, entry_t other);
    return lowest[254] != other[254] &&
           or_apart(48'(entry_start(lowest)), 48'(entry_start(other))) &&
           or_apart(48'(entry_count(lowest)), 48'(entry_count(other))) &&
           or_apart(48'(entry_seq(lowest)), 48'(entry_seq(other))) &&
           or_apart(48'(entry_adj(lowest)), 48'(entry_adj(other))) &&
           or_apart(entry_mac(lowest), entry_mac(other));
  endfunction

  // Rank 0 is the lowest way of the key. Its count of 3 keeps a move below
  // the duplicate threshold, which the count of any other way or of an OR
  // of ways would reach. Every window is open.
  function automatic entry_t same_key_entry(key_t key, int rank, bit lowest_duplicate);
    logic [11:0] start;
    logic [31:0] seq;
    start = 12'(model.now - longint'($urandom_range(1500, 1)));
    seq = (rank == 0) ? 32'h10 : 32'h1 << (rank - 1);
    return make_entry(1'b1, lowest_duplicate ^ (rank != 0), start, 3'(3 + rank), seq,
                      18'($urandom), random_mac(), key);
  endfunction

  // Lookups in consecutive cycles, every result judged by the model
  task automatic checked_lookups(key_t order [$], key_t target);
    int checked;
    int hits;
    int targets;
    checked = model.lookups_checked;
    hits = model.lookup_hits;
    targets = 0;
    foreach (order[i])
      targets += (order[i] == target);
    look_up_all(order);
    if (model.lookups_checked - checked != order.size())
      error($sformatf("%0d of %0d lookups of key %h and its neighbours compared with the model",
                      model.lookups_checked - checked, order.size(), target));
    if (model.lookup_hits - hits < targets)
      error($sformatf("%0d hits for %0d lookups of key %h", model.lookup_hits - hits, targets,
                      target));
  endtask

  // The bank's last lookup is of another bucket, so the first lookup of the
  // target reads the SRAMs. Its repeats are answered from the lookup copy.
  task automatic same_key_lookups(key_t target, key_t neighbours [$], key_t decoy,
                                  key_t far_decoy);
    key_t order [$];
    order = '{decoy, target, target, target, target, target, target, far_decoy, target, decoy,
              target, target};
    foreach (neighbours[i]) begin
      order.push_back(neighbours[i]);
      order.push_back(target);
    end
    checked_lookups(order, target);
  endtask

  // A refresh, a stale learn and a move of a key held in several ways. Taken
  // against another way, or against an OR of the ways, each would give
  // another event.
  task automatic same_key_learns(key_t key, entry_t lowest, logic [31:0] others_seq,
                                 key_t neighbours [$], key_t decoy, key_t far_decoy);
    int kinds [3];
    logic [31:0] seqs [3];
    logic [31:0] lowest_seq;
    logic [47:0] mac;
    logic [17:0] adj;
    key_t repeats [$];
    int kind_before [7];
    int events;
    kinds = '{KIND_REFRESH, KIND_STALE, KIND_MOVE};
    lowest_seq = entry_seq(lowest);
    seqs = '{lowest_seq, lowest_seq - 1, lowest_seq | others_seq};
    for (int i = 0; i < 12; i++)
      repeats.push_back(key);
    for (int i = 0; i < 3; i++) begin
      do
        mac = random_mac();
      while (mac == entry_mac(lowest));
      adj = (kinds[i] == KIND_REFRESH) ? entry_adj(lowest) : 18'($urandom);
      kind_before = model.kind_count;
      events = model.events_checked;

      // lookups from the copy while the learn decides and drains
      send_learn(key, mac, adj, seqs[i]);
      checked_lookups(repeats, key);
      drain(2000);
      same_key_lookups(key, neighbours, decoy, far_decoy);
      if (model.events_checked - events != 1)
        error($sformatf("%0d events for the %s learn of key %h", model.events_checked - events,
                        kind_name(kinds[i]), key));
      expect_kind(kind_before, kinds[i], 1);
    end
  endtask

  // Owners name the key of each way, from way 0: A, B, C or "-" for empty.
  // Key B or C may hold no way and is then looked up as a miss.
  task automatic same_key_bucket(int bank, string owners, bit lowest_duplicate, bit descending);
    key_t bucket_keys [3];
    key_t neighbours [3][$];
    key_t decoy;
    key_t far_decoy;
    entry_t written [4];
    int lowest [3];
    int held [3];
    logic [31:0] others_seq [3];
    int bucket;
    int owner;
    int way;

    bucket = $urandom_range(255);
    foreach (bucket_keys[i])
      bucket_keys[i] = key_in(bank, bucket);
    foreach (bucket_keys[i])
      foreach (bucket_keys[j])
        if (j != i)
          neighbours[i].push_back(bucket_keys[j]);
    decoy = key_in(bank, (bucket + 128) % 256);
    far_decoy = key_in((bank + 4) % 8, bucket);
    send_learn(decoy, random_mac(), 18'($urandom), 32'd1);
    send_learn(far_decoy, random_mac(), 18'($urandom), 32'd1);
    drain(2000);
    $display("bank %0d bucket %0d: ways %s, lowest duplicate %0d", bank, bucket, owners,
             lowest_duplicate);

    // entries
    foreach (lowest[i]) begin
      lowest[i] = -1;
      held[i] = 0;
      others_seq[i] = '0;
    end
    for (int w = 0; w < 4; w++) begin
      written[w] = '0;
      if (owners[w] == "-")
        continue;
      owner = owners[w] - "A";
      if (lowest[owner] < 0) begin
        lowest[owner] = w;
        written[w] = same_key_entry(bucket_keys[owner], 0, lowest_duplicate);
      end else begin
        do
          written[w] = same_key_entry(bucket_keys[owner], held[owner], lowest_duplicate);
        while (!ways_apart(written[lowest[owner]], written[w]));
        others_seq[owner] |= entry_seq(written[w]);
      end
      held[owner]++;
    end

    // each write, then lookups of its key
    for (int i = 0; i < 4; i++) begin
      way = descending ? 3 - i : i;
      if (owners[way] == "-")
        continue;
      owner = owners[way] - "A";
      table_write(bank, bucket, way, written[way]);
      same_key_lookups(bucket_keys[owner], neighbours[owner], decoy, far_decoy);
    end

    // learns
    for (int i = 0; i < 3; i++)
      if (held[i] > 1)
        same_key_learns(bucket_keys[i], written[lowest[i]], others_seq[i], neighbours[i], decoy,
                        far_decoy);

    // only the lowest way of each key has changed
    for (int w = 0; w < 4; w++)
      check_entry(bank, bucket, w);
  endtask

  task automatic test_table_same_key();
    string owners [6];
    int banks [6];
    owners = '{"ABAB", "ABBA", "AABB", "CAAA", "AAAA", "--AA"};
    banks = '{1, 6, 2, 5, 3, 7};
    start_up(1);
    evt_ready_percent = 100;
    learn_percent = 100;
    lookup_mode = LOOKUP_SCRIPT;
    foreach (owners[i])
      if (!stopped)
        same_key_bucket(banks[i], owners[i], i % 2, i % 3 == 1);
  endtask

  // BENCH RESET
  // Every bench variable, pin and the model as at time 0, with all three
  // resets low and the upper half clamped
  function automatic void reset_bench();
    errors = 0;
    edge_count = 0;
    reg_edge_count = 0;
    judging = 0;
    core_low = 0;
    core_a = -1;
    core_e = -1;
    core_a_time = 0.0;
    core_a2_time = 0.0;
    core_a3_time = 0.0;
    switched_low = 0;
    switched_in_use = 0;
    switched_a = -1;
    switched_e = -1;
    for (int i = 0; i < 32; i++)
      ring[i].valid = 0;
    event_stalled = 0;
    stalled_data = '0;
    results_seen = 0;
    learns_seen = 0;
    events_seen = 0;
    lookup_alternate = 0;
    probe_armed = 0;
    probe_sampled = -1;
    probe_latency = -1;
    last_disturbance = 0.0;
    lookup_mode = LOOKUP_OFF;
    lookup_percent = 0;
    unknown_percent = 0;
    lookup_keys.delete();
    hot_keys.delete();
    hot_index = 0;
    lookup_script.delete();
    learn_queue.delete();
    learn_percent = 100;
    generate_mode = GENERATE_OFF;
    generate_banks = 8'hFF;
    keys.delete();
    key_used.delete();
    key_seq.delete();
    key_mac.delete();
    key_adj.delete();
    fresh_keys.delete();
    rotate_keys.delete();
    rotate_index = 0;
    evt_ready_percent = 100;
    drain_requested = 0;
    drain_finished = 0;
    drain_limit = 0;
    table_requested = 0;
    table_finished = 0;
    table_started = 0;
    table_kind = 0;
    table_bank = 0;
    table_bucket = 0;
    table_way = 0;
    table_data = '0;
    table_got = '0;
    table_failed = 0;
    table_expect_error = 0;
    next_request = '{default: '0};
    last_rdata = '0;
    reg_lock = 0;
    reg_issued = 0;
    reg_completed = 0;
    reg_judging = 0;
    reg_low = 0;
    reg_a = -1;
    reg_ack_before = 0;
    reg_req_before = 0;
    ack_rises = 0;
    ack_rise_time = 0.0;
    table_hook_write = 0;
    hook_bank = 0;
    hook_bucket = 0;
    hook_way = 0;
    hook_op = 0;
    hook_entry = '0;
    hook_banks = '0;
    edges_watching = 0;
    upper_first_event = -1;
    lower_taken = 0;
    lower_last_taken = -1;
    lower_gap_max = 0;
    lower_latency_max = 0;
    for (int b = 0; b < 4; b++)
      lower_transfers[b].delete();
    watchdog_edges = 200000;
    model = new();

    // pins, with the upper half powered down
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    pwr_sw_rst_n = 1'b0;
    pwr_clamp = 1'b1;
    lkp_valid = 1'b0;
    lkp_vrf = '0;
    lkp_addr = '0;
    lkp_ipv6 = 1'b0;
    lrn_valid = 1'b0;
    lrn_data = '0;
    evt_ready = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
  endfunction

  // RESTART BETWEEN TESTS
  // The core reset comes first, so the upper half is out of use before the
  // controller clamps it and resets the switched domain. The next test then
  // starts at a time when both clocks stand as they did at time 0, with the
  // bench, the model and $urandom as they were then, so it runs exactly as
  // it would alone.
  function automatic longint common_period(longint first, longint second);
    longint a;
    longint b;
    longint r;
    a = first;
    b = second;
    while (b != 0) begin
      r = a % b;
      a = b;
      b = r;
    end
    return first / a * second;
  endfunction

  task automatic restart();
    realtime edge_time;
    longint core_ps;
    longint reg_ps;
    longint now_ps;
    longint start_ps;
    watchdog_edges = edge_count + 4000;
    wait (table_finished == table_requested);
    wait (!reg_lock && reg_issued == reg_completed);
    cycles(1);
    rst_core_n = 1'b0;
    cycles(8);
    pwr_clamp = 1'b1;
    cycles(5);
    pwr_sw_rst_n = 1'b0;
    rst_reg_n = 1'b0;

    // clock periods as generated, in whole picoseconds
    @(posedge clk_core);
    edge_time = $realtime;
    @(posedge clk_core);
    core_ps = longint'(($realtime - edge_time) * 1000.0);
    @(posedge clk_reg);
    edge_time = $realtime;
    @(posedge clk_reg);
    reg_ps = longint'(($realtime - edge_time) * 1000.0);
    reg_cycles(4);

    now_ps = longint'($realtime * 1000.0);
    start_ps = (now_ps / common_period(core_ps, reg_ps) + 1) * common_period(core_ps, reg_ps);
    #((start_ps - now_ps) / 1000.0);
    if (total_errors() != 0) begin
      finish_fail($sformatf("errors seen in the restart after test %s", test_name));
      return;
    end
    process::self().set_randstate(start_randstate);
    reset_bench();
  endtask

  // TEST LIST
  // The watchdog of each test, and 0 for a name that is no test
  function automatic longint test_watchdog(string name);
    case (name)
      "workload": return 60000;
      "reset_core": return 40000;
      "reset_reg": return 40000;
      "reset_switched": return 160000;
      "power_cycle": return 60000;
      "mobility": return 120000;
      "aging_wrap": return 160000;
      "forward_lock": return 40000;
      "hot_bucket": return 60000;
      "sweep_copy": return 60000;
      "event_backpressure": return 40000;
      "sweep_reset": return 40000;
      "table_read_error": return 80000;
      "reset_core_window": return 120000;
      "event_stall_table": return 80000;
      "aging_switched_resets": return 120000;
      "aging_reset_rounds": return 120000;
      "aging_long_reset": return 120000;
      "aging_reset_in_round": return 120000;
      "aging_reset_edges": return 200000;
      "aging_round_sum": return 80000;
      "workload_upper_off": return 60000;
      "clear_transitions": return 100000;
      "aging_sweep_round": return 80000;
      "table_same_key": return 60000;
      default: return 0;
    endcase
  endfunction

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "reset_core": test_reset_core();
      "reset_reg": test_reset_reg();
      "reset_switched": test_reset_switched();
      "power_cycle": test_power_cycle();
      "mobility": test_mobility();
      "aging_wrap": test_aging_wrap();
      "forward_lock": test_forward_lock();
      "hot_bucket": test_hot_bucket();
      "sweep_copy": test_sweep_copy();
      "event_backpressure": test_event_backpressure();
      "sweep_reset": test_sweep_reset();
      "table_read_error": test_table_read_error();
      "reset_core_window": test_reset_core_window();
      "event_stall_table": test_event_stall_table();
      "aging_switched_resets": test_aging_switched_resets();
      "aging_reset_rounds": test_aging_reset_rounds();
      "aging_long_reset": test_aging_long_reset();
      "aging_reset_in_round": test_aging_reset_in_round();
      "aging_reset_edges": test_aging_reset_edges();
      "aging_round_sum": test_aging_round_sum();
      "workload_upper_off": test_workload_upper_off();
      "clear_transitions": test_clear_transitions();
      "aging_sweep_round": test_aging_sweep_round();
      "table_same_key": test_table_same_key();
      default: finish_fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // The end of every test: lookups stop, learns and events drain, and
  // nothing may still be owed
  task automatic end_test();
    lookup_mode = LOOKUP_OFF;
    drain(4000);
    cycles(LATENCY + 6);
    if (model.outstanding() != 0)
      error($sformatf("%0d events still owed", model.outstanding()));
    if (total_errors() != 0) begin
      finish_fail($sformatf("errors seen in test %s", test_name));
      return;
    end
    $display("test %s done: lookups %0d (hits %0d), learns %0d, events %0d: new %0d move %0d duplicate %0d stale %0d full %0d refresh %0d",
             test_name, model.lookups_checked, model.lookup_hits, model.learns_taken,
             model.events_checked, model.kind_count[KIND_NEW], model.kind_count[KIND_MOVE],
             model.kind_count[KIND_DUPLICATE], model.kind_count[KIND_STALE],
             model.kind_count[KIND_FULL], model.kind_count[KIND_REFRESH]);
  endtask

  // +test= names one test or several, separated by commas, which run in
  // order in one simulation
  function automatic void split_tests(string list, ref string names [$]);
    int first;
    names.delete();
    first = 0;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == ",") begin
        names.push_back(list.substr(first, i - 1));
        first = i + 1;
      end
  endfunction

  task automatic run_tests(string names [$]);
    foreach (names[i])
      if (test_watchdog(names[i]) == 0) begin
        finish_fail($sformatf("unknown test %s", names[i]));
        return;
      end
    foreach (names[i]) begin
      if (i > 0)
        restart();
      if (stopped)
        return;
      test_name = names[i];
      watchdog_edges = test_watchdog(test_name);
      $display("test %s, clk_core period %0.3f ns", test_name, core_period);
      run_test(test_name);
      if (!stopped)
        end_test();
      if (stopped)
        return;
    end
    finish_pass();
  endtask

  // MAIN
  initial begin
    string list;
    string names [$];
    start_randstate = process::self().get_randstate();
    reset_bench();
    trace = $test$plusargs("trace");
    if (!$value$plusargs("max_errors=%d", max_errors))
      max_errors = 5;
    if (!$value$plusargs("test=%s", list))
      list = "workload";
    split_tests(list, names);
    run_tests(names);
  end

endmodule
