`timescale 1ns/1ps

module x_bench;
  import hrt_pkg::*;

  // REGISTER MAP
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_TICK_DIVIDER = 8'h04;
  localparam logic [7:0] REG_TICK_COUNT = 8'h05;
  localparam logic [7:0] REG_TABLE_CONTROL = 8'h06;
  localparam logic [7:0] REG_TABLE_DATA = 8'h08;
  localparam logic [31:0] ID_VALUE = 32'h48525401;

  // TIMES
  // A reset takes hold two edges after the edge that samples it (A), and a lookup sampled
  // four edges after its release (E) gets a result, ten edges later.
  localparam real CORE_PERIOD = 0.909;
  localparam real REG_PERIOD = 4.0;
  localparam int RESET_CYCLES = 4;
  localparam int CONTROL_KNOWN_AFTER_A = 3;
  localparam int ALL_KNOWN_AFTER_E = 4 + LOOKUP_LATENCY;
  localparam int CLAMP_AFTER_RESET_RELEASE = 24;
  localparam int UPPER_EN_AFTER_CLAMP_RELEASE = 4;
  localparam int RESET_AFTER_CLAMP = 4;

  // A tick every eight cycles, the shortest that the block takes, so that the aging walk runs
  // through the tests. Each test ends long before a window of 1,800 ticks closes, so the walk
  // clears no move count that the bench expects.
  localparam int TICK_DIVIDER = 8;
  localparam int TICK_SLACK = 16;

  localparam int KEYS = 8;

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
    .clk_core      (clk_core),
    .clk_reg       (clk_reg),
    .rst_core_n    (rst_core_n),
    .rst_reg_n     (rst_reg_n),
    .pwr_sw_rst_n  (pwr_sw_rst_n),
    .lkp_valid     (lkp_valid),
    .lkp_vrf       (lkp_vrf),
    .lkp_addr      (lkp_addr),
    .lkp_ipv6      (lkp_ipv6),
    .res_valid     (res_valid),
    .res_hit       (res_hit),
    .res_duplicate (res_duplicate),
    .res_mac       (res_mac),
    .res_adj       (res_adj),
    .lrn_valid     (lrn_valid),
    .lrn_ready     (lrn_ready),
    .lrn_data      (lrn_data),
    .evt_valid     (evt_valid),
    .evt_ready     (evt_ready),
    .evt_data      (evt_data),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .pwr_clamp     (pwr_clamp),
    .pwr_drained   (pwr_drained),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // BENCH STATE
  string   test_name;
  string   dump_path;
  bit      reference;
  int      failures;
  int      mismatches;
  longint  edge_count;
  longint  reg_edge_count;
  longint  core_reset_a;
  longint  core_reset_e;
  longint  reg_reset_a;
  bit      control_armed;
  bit      all_armed;
  bit      reg_armed;
  longint  control_x_edges;
  longint  all_x_edges;
  string   first_control_x;
  string   first_all_x;
  int      lookups_checked;
  int      learns_checked;
  int      reads_checked;
  int      results_seen;
  int      hits_seen;
  int      ticks_read;
  longint  request_edge;
  longint  ack_edge;
  longint  divider_request_edge;
  longint  divider_ack_edge;
  longint  learn_first_tick;
  longint  learn_last_tick;

  // keys and their expected entries
  logic [140:0] keys [KEYS];
  bit           present [KEYS];
  logic [47:0]  macs [KEYS];
  logic [17:0]  adjs [KEYS];
  logic [31:0]  seqs [KEYS];
  logic [2:0]   counts [KEYS];
  longint       first_starts [KEYS];
  longint       last_starts [KEYS];
  logic [140:0] spare_key;

  // events seen at the port
  logic [191:0] events [$];

  // CLOCKS
  initial begin
    clk_core = 1'b0;
    forever #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
  end

  initial begin
    clk_reg = 1'b0;
    #0.37;
    forever #(REG_PERIOD / 2.0) clk_reg = ~clk_reg;
  end

  always @(posedge clk_core)
    edge_count <= edge_count + 1;

  always @(posedge clk_reg)
    reg_edge_count <= reg_edge_count + 1;

  // REPORTING
  function automatic void verdict(bit ok, string name, string figure);
    if (!ok)
      failures++;
    $display("%s %s: %s", ok ? "PASS" : "FAIL", name, figure);
  endfunction

  function automatic void mismatch(string message);
    mismatches++;
    if (mismatches <= 10)
      $display("MISMATCH edge %0d: %s", edge_count, message);
  endfunction

  // OUTPUT MONITORS
  // Outputs are judged between clock edges, where every register output has settled. All
  // but reg_ack and reg_rdata are driven on clk_core.
  localparam int OUTPUTS = 12;
  localparam int CONTROL_OUTPUTS = 4;
  localparam int CORE_OUTPUTS = 10;
  bit [OUTPUTS-1:0] seen_unknown;

  function automatic string output_name(int index);
    case (index)
      0: return "res_valid";
      1: return "lrn_ready";
      2: return "evt_valid";
      3: return "pwr_drained";
      4: return "res_hit";
      5: return "res_duplicate";
      6: return "res_mac";
      7: return "res_adj";
      8: return "evt_data";
      9: return "scan_out";
      10: return "reg_ack";
      default: return "reg_rdata";
    endcase
  endfunction

  function automatic bit [OUTPUTS-1:0] unknown_outputs();
    bit [OUTPUTS-1:0] unknown;
    unknown = '0;
    unknown[0] = $isunknown(res_valid);
    unknown[1] = $isunknown(lrn_ready);
    unknown[2] = $isunknown(evt_valid);
    unknown[3] = $isunknown(pwr_drained);
    unknown[4] = $isunknown(res_hit);
    unknown[5] = $isunknown(res_duplicate);
    unknown[6] = $isunknown(res_mac);
    unknown[7] = $isunknown(res_adj);
    unknown[8] = $isunknown(evt_data);
    unknown[9] = $isunknown(scan_out);
    unknown[10] = $isunknown(reg_ack);
    unknown[11] = $isunknown(reg_rdata);
    return unknown;
  endfunction

  function automatic string output_names(bit [OUTPUTS-1:0] selected);
    string names;
    names = "";
    for (int index = 0; index < OUTPUTS; index++)
      if (selected[index])
        names = {names, " ", output_name(index)};
    return names;
  endfunction

  always @(negedge clk_core) begin
    bit [OUTPUTS-1:0] unknown;
    unknown = unknown_outputs();
    unknown[OUTPUTS-1:CORE_OUTPUTS] = '0;
    if (control_armed && |unknown[CONTROL_OUTPUTS-1:0]) begin
      if (control_x_edges == 0)
        first_control_x = $sformatf("%s at edge A+%0d", output_names(unknown & CONTROL_OUTPUTS'('1)),
                                    edge_count - core_reset_a);
      control_x_edges++;
    end
    if (all_armed && |unknown) begin
      if (all_x_edges == 0)
        first_all_x = $sformatf("%s at edge E+%0d", output_names(unknown), edge_count - core_reset_e);
      seen_unknown |= unknown;
      all_x_edges++;
    end
  end

  // The register port is judged on its own clock.
  always @(negedge clk_reg) begin
    bit [OUTPUTS-1:0] unknown;
    unknown = unknown_outputs() & (OUTPUTS'(3) << CORE_OUTPUTS);
    if (reg_armed && unknown[CORE_OUTPUTS]) begin
      if (control_x_edges == 0)
        first_control_x = $sformatf(" reg_ack at clk_reg edge A+%0d", reg_edge_count - reg_reset_a);
      control_x_edges++;
    end
    if (all_armed && |unknown) begin
      if (all_x_edges == 0)
        first_all_x = $sformatf("%s at clk_reg edge %0d", output_names(unknown), reg_edge_count);
      seen_unknown |= unknown;
      all_x_edges++;
    end
  end

  always @(posedge clk_core)
    if (evt_valid === 1'b1 && evt_ready === 1'b1)
      events.push_back(evt_data);

  always @(posedge clk_core) begin
    if (res_valid === 1'b1)
      results_seen <= results_seen + 1;
    if (res_valid === 1'b1 && res_hit !== 1'b0)
      hits_seen <= hits_seen + 1;
  end

  // WAITS
  // Inputs change shortly after a clock edge, never at the edge that samples them.
  task automatic cycles(int count);
    repeat (count) @(posedge clk_core);
    #0.1;
  endtask

  task automatic reg_cycles(int count);
    repeat (count) @(posedge clk_reg);
    #0.2;
  endtask

  // REGISTER HOST
  task automatic reg_access(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int waited;
    reg_cycles(1);
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_req = 1'b1;
    request_edge = edge_count;
    waited = 0;
    while (reg_ack !== 1'b1) begin
      reg_cycles(1);
      if (++waited > 200) begin
        mismatch($sformatf("no reg_ack for 0x%02h", addr));
        break;
      end
    end
    ack_edge = edge_count;
    rdata = reg_rdata;
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0) begin
      reg_cycles(1);
      if (++waited > 200) begin
        mismatch("reg_ack stays high");
        break;
      end
    end
  endtask

  task automatic reg_write_word(logic [7:0] addr, logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, addr, data, unused);
  endtask

  task automatic reg_read_word(logic [7:0] addr, output logic [31:0] data);
    reg_access(1'b0, addr, 32'h0, data);
  endtask

  task automatic poll_status(logic [31:0] mask, logic [31:0] want, int limit);
    logic [31:0] status;
    for (int tries = 0; tries < limit; tries++) begin
      reg_read_word(REG_STATUS, status);
      if ((status & mask) == want)
        return;
    end
    mismatch($sformatf("STATUS stays 0x%08h, waiting for 0x%08h under 0x%08h", status, want, mask));
  endtask

  // TICK MODEL
  // The divider write restarts the count of cycles to the next tick between its reg_req and
  // its reg_ack, so the tick count at a clk_core edge is known to within a few ticks. A bank
  // sees the count some cycles after the block counts it, which TICK_SLACK allows for. Before
  // the write the default divider gives no tick within the run.
  function automatic longint fewest_ticks(longint at_edge);
    if (divider_ack_edge < 0 || at_edge < divider_ack_edge + TICK_SLACK)
      return 0;
    return (at_edge - divider_ack_edge - TICK_SLACK) / TICK_DIVIDER;
  endfunction

  function automatic longint most_ticks(longint at_edge);
    if (divider_request_edge < 0 || at_edge < divider_request_edge)
      return 0;
    return (at_edge - divider_request_edge) / TICK_DIVIDER;
  endfunction

  task automatic start_ticks();
    reg_write_word(REG_TICK_DIVIDER, TICK_DIVIDER);
    divider_request_edge = request_edge;
    divider_ack_edge = ack_edge;
  endtask

  task automatic check_tick_count();
    logic [31:0] count;
    longint first;
    longint last;
    reg_read_word(REG_TICK_COUNT, count);
    first = fewest_ticks(request_edge);
    last = most_ticks(ack_edge);
    if ($isunknown(count) || count[11:0] - 12'(first) > 12'(last - first) || count[31:12] != '0)
      mismatch($sformatf("TICK_COUNT reads 0x%08h, expected %0d to %0d", count, first, last));
    if (last == 0)
      mismatch("no tick during the run");
    ticks_read = int'(count[11:0]);
  endtask

  // TABLE MODEL
  function automatic int bank_of(logic [140:0] key, bit upper);
    logic [10:0] hash;
    hash = table_hash(key);
    return upper ? int'(hash[10:8]) : int'(hash[9:8]);
  endfunction

  function automatic bit upper_half(logic [140:0] key);
    logic [10:0] hash;
    hash = table_hash(key);
    return hash[10];
  endfunction

  function automatic int bucket_of(logic [140:0] key);
    logic [10:0] hash;
    hash = table_hash(key);
    return int'(hash[7:0]);
  endfunction

  function automatic logic [255:0] expected_entry(int index);
    logic [255:0] entry;
    entry = '0;
    entry[E_VALID] = 1'b1;
    entry[E_COUNT_HI:E_COUNT_LO] = counts[index];
    entry[E_SEQ_HI:E_SEQ_LO] = seqs[index];
    entry[E_ADJ_HI:E_ADJ_LO] = adjs[index];
    entry[E_MAC_HI:E_MAC_LO] = macs[index];
    entry[E_KEY_HI:E_KEY_LO] = keys[index];
    return entry;
  endfunction

  // Keys alternate between the lower and the upper half of the full hash, and no two share
  // a bucket under either mask, so every learn takes way 0.
  task automatic pick_keys();
    int found;
    logic [140:0] key;
    bit clash;
    found = 0;
    for (int candidate = 1; found <= KEYS; candidate++) begin
      key = '0;
      key[139:128] = 12'(candidate % 7);
      key[31:0] = 32'h0A00_0000 + 32'(candidate * 77);
      if (found < KEYS && upper_half(key) != found[0])
        continue;
      clash = 0;
      for (int other = 0; other < found; other++)
        if (bucket_of(keys[other]) == bucket_of(key) &&
            (bank_of(keys[other], 0) == bank_of(key, 0) || bank_of(keys[other], 1) == bank_of(key, 1)))
          clash = 1;
      if (clash)
        continue;
      if (found < KEYS)
        keys[found] = key;
      else
        spare_key = key;
      found++;
    end
    for (int index = 0; index < KEYS; index++)
      present[index] = 0;
  endtask

  // LOOKUPS
  task automatic look_up(logic [140:0] key, bit expect_hit, logic [47:0] mac, logic [17:0] adj);
    longint presented;
    int waited;
    lkp_valid = 1'b1;
    {lkp_ipv6, lkp_vrf, lkp_addr} = key;
    presented = edge_count;
    cycles(1);
    lkp_valid = 1'b0;
    waited = 0;
    while (res_valid !== 1'b1) begin
      cycles(1);
      if (++waited > 2 * LOOKUP_LATENCY) begin
        mismatch($sformatf("no result for key %h", key));
        return;
      end
    end
    if (edge_count - presented != LOOKUP_LATENCY)
      mismatch($sformatf("result in cycle %0d after the lookup's", edge_count - presented));
    if (res_hit !== expect_hit)
      mismatch($sformatf("key %h: hit %b, expected %b", key, res_hit, expect_hit));
    else if (expect_hit && (res_mac !== mac || res_adj !== adj || res_duplicate !== 1'b0))
      mismatch($sformatf("key %h: MAC %h adjacency %h, expected %h %h", key, res_mac, res_adj, mac, adj));
    else if (!expect_hit && (res_mac !== '0 || res_adj !== '0 || res_duplicate !== 1'b0))
      mismatch($sformatf("key %h: a miss with MAC %h adjacency %h", key, res_mac, res_adj));
    lookups_checked++;
  endtask

  task automatic look_up_all(bit upper, bit kept_only);
    for (int index = 0; index < KEYS; index++) begin
      if (present[index] && kept_only && upper_half(keys[index]))
        present[index] = 0;
      look_up(keys[index], present[index], macs[index], adjs[index]);
    end
  endtask

  // LEARNS
  // Sends one learn and checks the event that it gives.
  task automatic learn(logic [140:0] key, logic [47:0] mac, logic [17:0] adj, logic [31:0] seq,
                       bit upper, logic [2:0] kind, logic [2:0] count);
    int waited;
    int events_before;
    logic [191:0] got;
    logic [191:0] want;
    lrn_data = '0;
    lrn_data[E_SEQ_HI:E_SEQ_LO] = seq;
    lrn_data[E_ADJ_HI:E_ADJ_LO] = adj;
    lrn_data[E_MAC_HI:E_MAC_LO] = mac;
    lrn_data[E_KEY_HI:E_KEY_LO] = key;
    lrn_valid = 1'b1;
    waited = 0;
    events_before = events.size();
    forever begin
      @(posedge clk_core);
      if (lrn_ready === 1'b1)
        break;
      if (++waited > 3000) begin
        mismatch("lrn_ready stays low");
        break;
      end
    end
    #0.1;
    lrn_valid = 1'b0;
    learn_first_tick = fewest_ticks(edge_count);
    waited = 0;
    while (events.size() == events_before) begin
      cycles(1);
      if (++waited > 200) begin
        mismatch($sformatf("no event for the learn of key %h", key));
        return;
      end
    end
    learn_last_tick = most_ticks(edge_count);
    got = events.pop_back();
    want = '0;
    want[V_KIND_HI:V_KIND_LO] = kind;
    want[V_BANK_HI:V_BANK_LO] = 3'(bank_of(key, upper));
    want[V_BUCKET_HI:V_BUCKET_LO] = 8'(bucket_of(key));
    want[V_COUNT_HI:V_COUNT_LO] = count;
    want[V_SEQ_HI:V_SEQ_LO] = seq;
    want[V_KEY_HI:V_KEY_LO] = key;
    if (got !== want)
      mismatch($sformatf("event %h, expected %h", got, want));
    learns_checked++;
  endtask

  task automatic learn_new(int index, bit upper);
    macs[index] = {16'h02AA, 32'(index * 4099 + 17)};
    adjs[index] = 18'(index * 31 + 5);
    seqs[index] = 32'(100 + index);
    counts[index] = 3'd0;
    learn(keys[index], macs[index], adjs[index], seqs[index], upper, EVT_NEW, 3'd0);
    first_starts[index] = learn_first_tick;
    last_starts[index] = learn_last_tick;
    present[index] = 1;
  endtask

  // A move with a closed window starts a new one with count 1, and a stale learn that
  // follows within it reports that count.
  task automatic learn_move_and_stale(int index, bit upper);
    macs[index] = macs[index] ^ 48'h0000_0101_0000;
    adjs[index] = adjs[index] + 18'd1;
    seqs[index] = seqs[index] + 32'd10;
    counts[index] = 3'd1;
    learn(keys[index], macs[index], adjs[index], seqs[index], upper, EVT_MOVE, 3'd1);
    first_starts[index] = learn_first_tick;
    last_starts[index] = learn_last_tick;
    learn(keys[index], 48'hDEAD_BEEF_0000, 18'd3, seqs[index] - 32'd5, upper, EVT_STALE, 3'd1);
  endtask

  // TABLE READ
  // The window start is the tick count when the entry's last NEW or MOVE was decided, which
  // the tick model places between the learn's transfer and its event.
  task automatic table_read(int index, bit upper);
    logic [31:0] control;
    logic [31:0] word;
    logic [255:0] got;
    logic [11:0] start;
    int tries;
    control = '0;
    control[4:2] = 3'(bank_of(keys[index], upper));
    control[12:5] = 8'(bucket_of(keys[index]));
    reg_write_word(REG_TABLE_CONTROL, control);
    tries = 0;
    do begin
      reg_read_word(REG_TABLE_CONTROL, word);
    end while (word[31] && ++tries < 100);
    if (word[31:30] != 2'b00)
      mismatch($sformatf("TABLE_CONTROL reads 0x%08h", word));
    for (int part = 0; part < 8; part++) begin
      reg_read_word(REG_TABLE_DATA + 8'(part), word);
      got[32 * part +: 32] = word;
    end
    start = got[E_WSTART_HI:E_WSTART_LO];
    if ($isunknown(start) || start - 12'(first_starts[index]) > 12'(last_starts[index] - first_starts[index]))
      mismatch($sformatf("table read of key %h gives window start %0d, expected %0d to %0d", keys[index],
                         start, first_starts[index], last_starts[index]));
    got[E_WSTART_HI:E_WSTART_LO] = '0;
    if (got !== expected_entry(index))
      mismatch($sformatf("table read of key %h gives %h, expected %h", keys[index], got,
                         expected_entry(index)));
    reads_checked++;
  endtask

  // SWITCHED DOMAIN
  // While VDD_SW is off, every output of the switched instances is unknown. When it returns,
  // every variable, memory word and flop inside them starts unknown. The reference run keeps
  // the domain powered, so that unknowns from elsewhere, such as storage not yet written,
  // can be told apart.
  task automatic switched_off();
    if (reference)
      return;
    $x_force_outputs("x_bench.dut.u_seg_hi", "x_bench.dut.u_bank_4", "x_bench.dut.u_bank_5",
                     "x_bench.dut.u_bank_6", "x_bench.dut.u_bank_7");
  endtask

  task automatic switched_on();
    if (reference)
      return;
    $x_scramble("x_bench.dut.u_seg_hi", "x_bench.dut.u_bank_4", "x_bench.dut.u_bank_5",
                "x_bench.dut.u_bank_6", "x_bench.dut.u_bank_7");
    $x_release_outputs("x_bench.dut.u_seg_hi", "x_bench.dut.u_bank_4", "x_bench.dut.u_bank_5",
                       "x_bench.dut.u_bank_6", "x_bench.dut.u_bank_7");
  endtask

  // POWER SEQUENCES
  // Each step follows the one before after exactly its minimum time.
  task automatic power_up();
    switched_on();
    pwr_sw_rst_n = 1'b1;
    cycles(CLAMP_AFTER_RESET_RELEASE);
    pwr_clamp = 1'b0;
    cycles(UPPER_EN_AFTER_CLAMP_RELEASE);
    reg_write_word(REG_CONTROL, 32'h1);
    poll_status(32'h0000_FF17, 32'h0000_0001, 400);
  endtask

  task automatic power_down();
    int waited;
    reg_write_word(REG_CONTROL, 32'h0);
    waited = 0;
    while (pwr_drained !== 1'b1) begin
      cycles(1);
      if (++waited > 4000) begin
        mismatch("pwr_drained does not rise");
        break;
      end
    end
    pwr_clamp = 1'b1;
    cycles(RESET_AFTER_CLAMP);
    pwr_sw_rst_n = 1'b0;
    switched_off();
    cycles(8);
  endtask

  // RESET
  // Each reset is held for at least its minimum time, and the core reset until the register
  // side's reset has taken hold too. Released earlier, the core side would synchronize the
  // unknown request of a register side not yet reset. The flop watch starts once the core
  // reset has taken hold, and the output checks at the times given above.
  task automatic reset_all(bit switched_pin);
    pwr_sw_rst_n = 1'b0;
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    fork
      begin
        @(posedge clk_reg);
        #0.2;
        reg_reset_a = reg_edge_count;
        repeat (CONTROL_KNOWN_AFTER_A) @(posedge clk_reg);
        #0.2;
        reg_armed = 1;
        repeat (RESET_CYCLES - 1 - CONTROL_KNOWN_AFTER_A) @(posedge clk_reg);
        #0.2;
        rst_reg_n = 1'b1;
      end
      begin
        @(posedge clk_core);
        #0.1;
        core_reset_a = edge_count;
        repeat (CONTROL_KNOWN_AFTER_A) @(posedge clk_core);
        #0.1;
        control_armed = 1;
        $x_watch_arm;
        repeat (RESET_CYCLES - 1 - CONTROL_KNOWN_AFTER_A) @(posedge clk_core);
        while (!reg_armed)
          cycles(1);
        rst_core_n = 1'b1;
        pwr_sw_rst_n = switched_pin;
        @(posedge clk_core);
        #0.1;
        core_reset_e = edge_count;
        repeat (ALL_KNOWN_AFTER_E) @(posedge clk_core);
        #0.1;
        all_armed = 1;
      end
    join
  endtask

  task automatic wait_core_ready(bit switched_pin);
    logic [31:0] id;
    poll_status(32'h0000_0004, 32'h0, 400);
    poll_status(32'hFFFF_FFFF, switched_pin ? 32'h0000_F008 : 32'h0000_F018, 40);
    reg_read_word(REG_ID, id);
    if (id !== ID_VALUE)
      mismatch($sformatf("ID reads 0x%08h", id));
  endtask

  // CHECKPOINTS
  task automatic checkpoint(string label);
    if (dump_path != "")
      $x_watch_dump(dump_path, label);
  endtask

  // TESTS
  task automatic test_reset_x();
    // lookups sampled in every cycle from edge E+4, while the table is cleared, each answered
    // by a miss
    fork
      reset_all(1'b1);
      begin
        wait (core_reset_e >= 0);
        cycles(3);
        for (int index = 0; index < 2 * LOOKUP_LATENCY; index++) begin
          lkp_valid = 1'b1;
          {lkp_ipv6, lkp_vrf, lkp_addr} = {1'b0, 12'(index), 128'(index * 3)};
          cycles(1);
        end
        lkp_valid = 1'b0;
      end
    join
    cycles(LOOKUP_LATENCY + 2);
    if (results_seen != 2 * LOOKUP_LATENCY || hits_seen != 0)
      mismatch($sformatf("%0d results for %0d lookups sampled from edge E+4, %0d of them a hit or unknown",
                         results_seen, 2 * LOOKUP_LATENCY, hits_seen));
    lookups_checked += 2 * LOOKUP_LATENCY;

    wait_core_ready(1'b1);
    start_ticks();
    learn_new(0, 0);
    look_up_all(0, 0);
    table_read(0, 0);
    check_tick_count();
    cycles(20);
  endtask

  task automatic test_switched_x();
    switched_off();
    pwr_clamp = 1'b1;
    reset_all(1'b0);
    wait_core_ready(1'b0);
    start_ticks();
    checkpoint("ready");

    // four banks, upper half off
    for (int index = 0; index < KEYS; index += 2)
      learn_new(index, 0);
    learn_new(1, 0);
    learn_move_and_stale(0, 0);
    look_up_all(0, 0);
    table_read(0, 0);
    checkpoint("four_banks");

    // power-up, which clears the table
    power_up();
    for (int index = 0; index < KEYS; index++)
      present[index] = 0;
    look_up_all(1, 0);
    checkpoint("powered_up");

    // eight banks
    for (int index = 0; index < KEYS; index++)
      learn_new(index, 1);
    learn_move_and_stale(1, 1);
    learn_move_and_stale(2, 1);
    look_up_all(1, 0);
    table_read(1, 1);
    table_read(2, 1);
    checkpoint("eight_banks");

    // power-down, which keeps banks 0 to 3
    power_down();
    checkpoint("powered_down");
    look_up_all(0, 1);
    learn(spare_key, 48'h02BB_0000_0001, 18'd9, 32'd7, 0, EVT_NEW, 3'd0);
    look_up(spare_key, 1, 48'h02BB_0000_0001, 18'd9);
    table_read(2, 0);
    check_tick_count();
    cycles(20);
    checkpoint("end");
  endtask

  // MAIN
  initial begin
    string flops;
    failures = 0;
    mismatches = 0;
    edge_count = 0;
    reg_edge_count = 0;
    core_reset_a = -1;
    core_reset_e = -1;
    control_armed = 0;
    all_armed = 0;
    reg_armed = 0;
    control_x_edges = 0;
    all_x_edges = 0;
    seen_unknown = '0;
    lookups_checked = 0;
    learns_checked = 0;
    reads_checked = 0;
    results_seen = 0;
    hits_seen = 0;
    ticks_read = 0;
    request_edge = -1;
    ack_edge = -1;
    divider_request_edge = -1;
    divider_ack_edge = -1;
    learn_first_tick = 0;
    learn_last_tick = 0;

    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    pwr_sw_rst_n = 1'b0;
    pwr_clamp = 1'b0;
    lkp_valid = 1'b0;
    lkp_vrf = '0;
    lkp_addr = '0;
    lkp_ipv6 = 1'b0;
    lrn_valid = 1'b0;
    lrn_data = '0;
    evt_ready = 1'b1;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "reset_x";
    if (!$value$plusargs("dump=%s", dump_path))
      dump_path = "";
    reference = $test$plusargs("reference");
    if ($value$plusargs("flops=%s", flops))
      $x_watch_signals(flops);
    if ($test$plusargs("netlist_banks"))
      $x_watch_cells("x_bench.dut", "x_bench.dut.u_seg_hi x_bench.dut.u_bank_4 x_bench.dut.u_bank_5 x_bench.dut.u_bank_6 x_bench.dut.u_bank_7");
    else if ($test$plusargs("netlist"))
      $x_watch_cells("x_bench.dut", "x_bench.dut.u_seg_hi x_bench.dut.u_bank_0 x_bench.dut.u_bank_1 x_bench.dut.u_bank_2 x_bench.dut.u_bank_3 x_bench.dut.u_bank_4 x_bench.dut.u_bank_5 x_bench.dut.u_bank_6 x_bench.dut.u_bank_7");
    pick_keys();

    cycles(3);
    if (test_name == "reset_x")
      test_reset_x();
    else if (test_name == "switched_x")
      test_switched_x();
    else
      $fatal(1, "unknown test %s", test_name);
    finish();
  end

  task automatic finish();
    string figure;

    if (control_x_edges == 0)
      figure = $sformatf("res_valid, lrn_ready, evt_valid and pwr_drained known from edge A+%0d, reg_ack from clk_reg edge A+%0d, through edge E+%0d",
                         CONTROL_KNOWN_AFTER_A, CONTROL_KNOWN_AFTER_A, edge_count - core_reset_e);
    else
      figure = $sformatf("unknown in %0d samples, first%s", control_x_edges, first_control_x);
    verdict(control_x_edges == 0, "control_outputs", figure);

    if (all_x_edges == 0)
      figure = $sformatf("every output known from edge E+%0d through E+%0d", ALL_KNOWN_AFTER_E,
                         edge_count - core_reset_e);
    else
      figure = $sformatf("unknown in %0d samples, first%s; unknown at some time:%s", all_x_edges,
                         first_all_x, output_names(seen_unknown));
    verdict(all_x_edges == 0, "all_outputs", figure);

    figure = $sformatf("%0d lookups, %0d learns and %0d table reads checked, TICK_COUNT %0d at the end, %0d mismatches",
                       lookups_checked, learns_checked, reads_checked, ticks_read, mismatches);
    verdict(mismatches == 0 && lookups_checked > 0 && learns_checked > 0 && reads_checked > 0,
            "traffic", figure);
    if ($x_watch_errors() > 0)
      verdict(0, "flop_names", $sformatf("%0d flop names unresolved", $x_watch_errors()));
    $display("CHECK END %s: %0d failed", test_name, failures);
    $finish;
  endtask

  initial begin
    #200_000;
    $display("FAIL watchdog: the run did not end within 200 us of simulated time");
    $display("CHECK END %s: watchdog", test_name);
    $finish;
  end

endmodule
