package hrt_ref_model_pkg;

  typedef logic [140:0] key_t;
  typedef logic [255:0] entry_t;
  typedef logic [191:0] event_t;

  typedef struct {
    entry_t way [4];
  } bucket_t;

  typedef struct packed {
    logic        hit;
    logic        duplicate;
    logic [47:0] mac;
    logic [17:0] adj;
  } result_t;

  // EVENT KINDS
  localparam int KIND_NONE = 0;
  localparam int KIND_NEW = 1;
  localparam int KIND_MOVE = 2;
  localparam int KIND_DUPLICATE = 3;
  localparam int KIND_STALE = 4;
  localparam int KIND_FULL = 5;
  localparam int KIND_REFRESH = 6;

  localparam int WINDOW_CAP = 2048;

  // An event the table owes for one learn, in learn order per bank
  typedef struct {
    event_t data;
    int     bucket;
    int     version;      // bucket version the learn wrote, -1 when it wrote nothing
    bit     may_be_lost;  // sent to a bank that was reset before the event left
    bit     either;       // owed across a clearing, so its entry may be cleared or kept
    bit     may_drop;     // owed across the clearing of an UPPER_EN set
    bit     gone;         // its entry is cleared whether it acts or is dropped
  } expected_t;

  // A lookup as sampled, with the bucket versions it may see
  typedef struct {
    key_t   key;
    longint sampled;
    int     bank;
    int     bucket;
    int     low;
    int     high;
    bit     alternate;    // the other bank mask may also answer
    int     alt_bank;
    int     alt_bucket;
    int     alt_low;
    int     alt_high;
    bit     miss_ok;
    bit     must_miss;
    bit     resolves;     // settles an entry left uncertain by a switched reset
  } lookup_t;

  typedef struct {
    int bank;
    int bucket;
    int version;
  } seen_t;

  // ENTRY FIELDS
  function automatic key_t entry_key(entry_t e);
    return e[140:0];
  endfunction

  function automatic logic [47:0] entry_mac(entry_t e);
    return e[188:141];
  endfunction

  function automatic logic [17:0] entry_adj(entry_t e);
    return e[206:189];
  endfunction

  function automatic logic [31:0] entry_seq(entry_t e);
    return e[238:207];
  endfunction

  function automatic logic [2:0] entry_count(entry_t e);
    return e[241:239];
  endfunction

  function automatic logic [11:0] entry_start(entry_t e);
    return e[253:242];
  endfunction

  function automatic entry_t make_entry(logic valid, logic duplicate, logic [11:0] start,
                                        logic [2:0] count, logic [31:0] seq, logic [17:0] adj,
                                        logic [47:0] mac, key_t key);
    return {valid, duplicate, start, count, seq, adj, mac, key};
  endfunction

  function automatic entry_t make_learn(key_t key, logic [47:0] mac, logic [17:0] adj,
                                        logic [31:0] seq);
    return {17'h0, seq, adj, mac, key};
  endfunction

  function automatic event_t make_event(int kind, int bank, int bucket, int way, int count,
                                        logic [31:0] seq, key_t key);
    return {kind[2:0], bank[2:0], bucket[7:0], way[1:0], count[2:0], seq, key};
  endfunction

  function automatic string kind_name(int kind);
    case (kind)
      KIND_NEW: return "NEW";
      KIND_MOVE: return "MOVE";
      KIND_DUPLICATE: return "DUPLICATE";
      KIND_STALE: return "STALE";
      KIND_FULL: return "FULL";
      KIND_REFRESH: return "REFRESH";
      default: return "NONE";
    endcase
  endfunction

  function automatic string event_text(event_t e);
    return $sformatf("%s bank %0d bucket %0d way %0d count %0d seq %0d key %h",
                     kind_name(int'(e[191:189])), e[188:186], e[185:178], e[177:176],
                     e[175:173], e[172:141], e[140:0]);
  endfunction

  function automatic string result_text(result_t r);
    if (!r.hit && !r.duplicate && r.mac == 0 && r.adj == 0)
      return "miss";
    return $sformatf("hit %0d dup %0d mac %h adj %h", r.hit, r.duplicate, r.mac, r.adj);
  endfunction

  // TABLE HASH
  // CRC-32C, not reflected, zero start, no final inversion, key fed from bit 140 down.
  function automatic logic [10:0] table_hash(key_t key);
    logic [31:0] crc;
    logic feedback;
    crc = 32'h0;
    for (int i = 140; i >= 0; i--) begin
      feedback = crc[31] ^ key[i];
      crc = {crc[30:0], 1'b0};
      if (feedback)
        crc = crc ^ 32'h1EDC6F41;
    end
    return crc[10:0];
  endfunction

  function automatic int bank_of(key_t key, bit upper_active);
    logic [10:0] hash;
    hash = table_hash(key);
    return upper_active ? int'(hash[10:8]) : int'({1'b0, hash[9:8]});
  endfunction

  function automatic int bucket_of(key_t key);
    logic [10:0] hash;
    hash = table_hash(key);
    return int'(hash[7:0]);
  endfunction

  class hrt_ref_model;

    // CONFIGURATION
    bit          upper_active;
    int unsigned window;
    longint      now;            // tick count without wrap
    bit          strict_aging;   // every closed count must be cleared within aging_limit ticks
    int          aging_limit;

    // TABLE
    entry_t      entries [8][256][4];
    longint      start_tick [8][256][4];
    bucket_t     history [8][256][$];
    int          delivered [8][256];
    int          sweep_version [8][256];
    int          clear_start [8][256];   // first cleared version of the last clearing
    bit          sweep_seen [8];
    bit          uncertain [8][256];
    bit          spanning [8][256];    // a learn owed across the last clearing may be cleared or kept
    bit          clearing_open [8];    // between reg_req and reg_ack of a clearing write
    bit          clearing_drops;       // that write sets UPPER_EN

    // EVENTS AND LOOKUPS
    expected_t   expected [8][$];
    seen_t       seen [key_t];

    // COUNTS
    int          errors;
    int          events_checked;
    int          lookups_checked;
    int          lookup_hits;
    int          learns_taken;
    int          learns_dropped;
    int          learns_in_clearing;
    int          kind_count [7];

    function new();
      bucket_t empty;
      upper_active = 0;
      window = 1800;
      now = 0;
      strict_aging = 0;
      aging_limit = 1024;
      clearing_drops = 0;
      errors = 0;
      events_checked = 0;
      lookups_checked = 0;
      lookup_hits = 0;
      learns_taken = 0;
      learns_dropped = 0;
      learns_in_clearing = 0;
      foreach (kind_count[i])
        kind_count[i] = 0;
      foreach (empty.way[w])
        empty.way[w] = '0;
      for (int b = 0; b < 8; b++) begin
        sweep_seen[b] = 0;
        clearing_open[b] = 0;
        for (int k = 0; k < 256; k++) begin
          for (int w = 0; w < 4; w++) begin
            entries[b][k][w] = '0;
            start_tick[b][k][w] = 0;
          end
          history[b][k].push_back(empty);
          delivered[b][k] = 0;
          sweep_version[b][k] = 0;
          clear_start[b][k] = 0;
          uncertain[b][k] = 0;
          spanning[b][k] = 0;
        end
      end
    endfunction

    function void fail(string message);
      errors++;
      $display("BENCH ERROR: %s", message);
    endfunction

    // HELPERS
    function int effective_window();
      return (window > WINDOW_CAP) ? WINDOW_CAP : int'(window);
    endfunction

    function bit window_closed(int b, int k, int w);
      if (entry_count(entries[b][k][w]) == 0)
        return 1;
      return (now - start_tick[b][k][w]) >= longint'(effective_window());
    endfunction

    function void snapshot(int b, int k);
      bucket_t current;
      for (int w = 0; w < 4; w++)
        current.way[w] = entries[b][k][w];
      history[b][k].push_back(current);
    endfunction

    function int top_version(int b, int k);
      return history[b][k].size() - 1;
    endfunction

    function bit bucket_settled(int b, int k);
      return delivered[b][k] == top_version(b, k) && !uncertain[b][k];
    endfunction

    // A learn transferred before the reg_ack of a write that sets UPPER_EN
    // may have been dropped without an event
    function bit droppable(expected_t item);
      return item.may_drop;
    endfunction

    function int outstanding();
      int total = 0;
      for (int b = 0; b < 8; b++)
        foreach (expected[b][i])
          total += !droppable(expected[b][i]);
      return total;
    endfunction

    function int outstanding_bank(int b);
      int total = 0;
      foreach (expected[b][i])
        total += !droppable(expected[b][i]);
      return total;
    endfunction

    function int uncertain_count();
      int total = 0;
      for (int b = 0; b < 8; b++)
        for (int k = 0; k < 256; k++)
          total += uncertain[b][k];
      return total;
    endfunction

    function result_t result_in(bucket_t bucket, key_t key);
      result_t result;
      result = '0;
      for (int w = 0; w < 4; w++) begin
        if (bucket.way[w][255] && entry_key(bucket.way[w]) == key) begin
          result.hit = 1;
          result.duplicate = bucket.way[w][254];
          result.mac = entry_mac(bucket.way[w]);
          result.adj = entry_adj(bucket.way[w]);
          return result;
        end
      end
      return result;
    endfunction

    function result_t expected_now(key_t key);
      int b = bank_of(key, upper_active);
      int k = bucket_of(key);
      return result_in(history[b][k][top_version(b, k)], key);
    endfunction

    function int find_way(key_t key);
      int b = bank_of(key, upper_active);
      int k = bucket_of(key);
      for (int w = 0; w < 4; w++)
        if (entries[b][k][w][255] && entry_key(entries[b][k][w]) == key)
          return w;
      return -1;
    endfunction

    // LEARN DECISION
    // Applied at the transfer. Learns of one bank act in transfer order, so the
    // entry state here is the one each learn sees in its bank.
    function int learn(entry_t word);
      key_t key;
      logic [47:0] mac;
      logic [17:0] adj;
      logic [31:0] seq;
      int b;
      int k;
      int match;
      int free;
      int kind;
      int count;
      int way;
      entry_t old;
      entry_t updated;
      expected_t item;
      bit written;
      bit early;

      key = word[140:0];
      mac = word[188:141];
      adj = word[206:189];
      seq = word[238:207];
      b = bank_of(key, upper_active);
      k = bucket_of(key);
      early = 0;
      if (clearing_open[b]) begin
        learns_in_clearing++;
        early = check_open_clearing(b, k, key);
      end
      match = -1;
      free = -1;
      for (int w = 3; w >= 0; w--) begin
        if (entries[b][k][w][255] && entry_key(entries[b][k][w]) == key)
          match = w;
        if (!entries[b][k][w][255])
          free = w;
      end

      kind = KIND_NONE;
      count = 0;
      way = 0;
      written = 0;
      updated = '0;
      if (match >= 0) begin
        old = entries[b][k][match];
        way = match;
        if (seq < entry_seq(old)) begin
          kind = KIND_STALE;
          count = window_closed(b, k, match) ? 0 : int'(entry_count(old));
        end else if (seq == entry_seq(old)) begin
          if (mac != entry_mac(old) || adj != entry_adj(old)) begin
            kind = KIND_REFRESH;
            count = window_closed(b, k, match) ? 0 : int'(entry_count(old));
            updated = old;
            updated[188:141] = mac;
            updated[206:189] = adj;
            written = 1;
          end
        end else begin
          updated = old;
          updated[188:141] = mac;
          updated[206:189] = adj;
          updated[238:207] = seq;
          if (window_closed(b, k, match)) begin
            count = 1;
            updated[253:242] = now[11:0];
            start_tick[b][k][match] = now;
          end else begin
            count = int'(entry_count(old)) + 1;
            if (count > 7)
              count = 7;
          end
          updated[241:239] = count[2:0];
          if (count >= 5 && !old[254]) begin
            updated[254] = 1;
            kind = KIND_DUPLICATE;
          end else begin
            kind = KIND_MOVE;
          end
          written = 1;
        end
      end else if (free >= 0) begin
        kind = KIND_NEW;
        way = free;
        updated = make_entry(1'b1, 1'b0, now[11:0], 3'd0, seq, adj, mac, key);
        start_tick[b][k][free] = now;
        written = 1;
      end else begin
        kind = KIND_FULL;
      end

      learns_taken++;
      if (written) begin
        if (early)
          add_before_sweep(b, k, updated);
        entries[b][k][way] = updated;
        snapshot(b, k);
      end
      if (kind != KIND_NONE) begin
        item.data = make_event(kind, b, k, way, count, seq, key);
        item.bucket = k;
        item.version = written ? top_version(b, k) : -1;
        item.may_be_lost = 0;
        item.either = clearing_open[b];
        item.may_drop = clearing_open[b] && clearing_drops;
        item.gone = 0;
        expected[b].push_back(item);
      end
      return kind;
    endfunction

    // EVENT CHECK
    function void check_event(event_t data, longint at_edge);
      int b;
      int found;
      b = int'(data[188:186]);
      found = -1;
      for (int i = 0; i < expected[b].size(); i++) begin
        if (expected[b][i].data == data) begin
          found = i;
          break;
        end
        if (!expected[b][i].may_be_lost && !droppable(expected[b][i]))
          break;
      end
      if (found < 0) begin
        if (expected[b].size() == 0)
          fail($sformatf("edge %0d: unexpected event %s", at_edge, event_text(data)));
        else
          fail($sformatf("edge %0d: event %s, expected %s", at_edge, event_text(data),
                         event_text(expected[b][0].data)));
        return;
      end

      // Skipped learns were lost in a switched reset, written or not, or
      // dropped by the clearing of an UPPER_EN set
      for (int i = found - 1; i >= 0; i--)
        if (expected[b][i].may_be_lost) begin
          if (expected[b][i].version >= 0)
            uncertain[b][expected[b][i].bucket] = 1;
        end else begin
          drop_learn(b, expected[b][i], at_edge);
        end
      if (expected[b][found].either)
        uncertain[b][expected[b][found].bucket] = 1;
      else if (!expected[b][found].gone &&
               expected[b][found].version > delivered[b][expected[b][found].bucket])
        delivered[b][expected[b][found].bucket] = expected[b][found].version;
      kind_count[int'(data[191:189])]++;
      events_checked++;
      for (int i = 0; i <= found; i++)
        void'(expected[b].pop_front());
    endfunction

    // LOOKUPS
    function lookup_t present(key_t key, longint at_edge, bit alternate, bit [7:0] miss_banks,
                              bit [7:0] must_miss_banks);
      lookup_t r;
      r.key = key;
      r.sampled = at_edge;
      r.bank = bank_of(key, upper_active);
      r.bucket = bucket_of(key);
      r.low = delivered[r.bank][r.bucket];
      r.high = top_version(r.bank, r.bucket);
      r.alternate = alternate;
      r.alt_bank = bank_of(key, !upper_active);
      r.alt_bucket = r.bucket;
      r.alt_low = delivered[r.alt_bank][r.alt_bucket];
      r.alt_high = top_version(r.alt_bank, r.alt_bucket);
      r.miss_ok = miss_banks[r.bank] || (alternate && miss_banks[r.alt_bank]);
      r.must_miss = must_miss_banks[r.bank] && (!alternate || must_miss_banks[r.alt_bank]);
      // A lookup while the clearing write is open may find the bucket before
      // or after the sweep whatever the learn did, so it settles nothing.
      r.resolves = uncertain[r.bank][r.bucket] && r.low != r.high && !r.miss_ok &&
                   !r.must_miss && !alternate && !clearing_open[r.bank];
      return r;
    endfunction

    // Finds the oldest version in range that gives this result, at or after
    // the last one this key has seen in the bucket.
    function int match_version(key_t key, int b, int k, int low, int high, result_t got,
                               output int first);
      first = low;
      if (seen.exists(key) && seen[key].bank == b && seen[key].bucket == k &&
          seen[key].version > first)
        first = seen[key].version;
      if (sweep_seen[b] && sweep_version[b][k] > first)
        first = sweep_version[b][k];
      if (first > high)
        first = high;
      for (int v = first; v <= high; v++)
        if (result_in(history[b][k][v], key) == got)
          return v;
      return -1;
    endfunction

    function void note_seen(key_t key, int b, int k, int v, int first, result_t got);
      seen_t s;
      s.bank = b;
      s.bucket = k;
      s.version = v;
      seen[key] = s;

      // A miss caused by a clearing hides every entry of the bank from before it
      if (!got.hit && first < v && v >= clear_start[b][k] && v <= sweep_version[b][k])
        sweep_seen[b] = 1;
    endfunction

    function bit found_before_sweep(key_t key, int b, int k);
      return seen.exists(key) && seen[key].bank == b && seen[key].bucket == k &&
             seen[key].version < sweep_version[b][k] &&
             result_in(history[b][k][seen[key].version], key).hit;
    endfunction

    // A learn owed across a clearing whose entry was found and then missed
    // acted before the sweep, because a kept entry is found from the end of
    // the sweep on. Its bucket stays cleared, and having started it is not
    // dropped.
    function void settle_cleared(int b, int k, key_t key);
      int cleared;
      cleared = sweep_version[b][k];
      if (!spanning[b][k] || top_version(b, k) != cleared + 1 ||
          !result_in(history[b][k][cleared + 1], key).hit)
        return;
      spanning[b][k] = 0;
      foreach (expected[b][i])
        if (expected[b][i].bucket == k && expected[b][i].version == cleared + 1 &&
            expected[b][i].either) begin
          expected[b][i].version = -1;
          expected[b][i].either = 0;
          expected[b][i].may_drop = 0;
          void'(history[b][k].pop_back());
          for (int w = 0; w < 4; w++)
            entries[b][k][w] = history[b][k][cleared].way[w];
          return;
        end
      if (uncertain[b][k])
        resolve(b, k, cleared);
    endfunction

    function bit check_lookup(lookup_t r, result_t got, output string why);
      int v;
      int first;
      bit found_before;
      lookups_checked++;
      if (got.hit)
        lookup_hits++;
      why = "";

      // a version taken back after the sample was never in the bucket
      if (r.high > top_version(r.bank, r.bucket))
        r.high = top_version(r.bank, r.bucket);
      if (r.alt_high > top_version(r.alt_bank, r.alt_bucket))
        r.alt_high = top_version(r.alt_bank, r.alt_bucket);
      if (r.must_miss) begin
        if (got != '0) begin
          why = "a miss";
          return 0;
        end
        return 1;
      end

      v = match_version(r.key, r.bank, r.bucket, r.low, r.high, got, first);
      if (v >= 0) begin
        found_before = !r.miss_ok && !r.alternate && found_before_sweep(r.key, r.bank, r.bucket);
        note_seen(r.key, r.bank, r.bucket, v, first, got);

        // A key found before the sweep and missed after it had its entry swept
        if (found_before && !got.hit && v >= sweep_version[r.bank][r.bucket])
          settle_cleared(r.bank, r.bucket, r.key);
        if (r.resolves && uncertain[r.bank][r.bucket] && !clearing_open[r.bank] &&
            r.low >= sweep_version[r.bank][r.bucket] &&
            result_in(history[r.bank][r.bucket][r.low], r.key) !=
            result_in(history[r.bank][r.bucket][r.high], r.key))
          resolve(r.bank, r.bucket, v);
        return 1;
      end
      if (r.alternate) begin
        v = match_version(r.key, r.alt_bank, r.alt_bucket, r.alt_low, r.alt_high, got, first);
        if (v >= 0)
          return 1;
      end
      if (r.miss_ok && got == '0)
        return 1;

      why = $sformatf("bank %0d bucket %0d versions %0d..%0d: ", r.bank, r.bucket, r.low,
                      r.high);
      for (int i = r.low; i <= r.high; i++)
        why = {why, result_text(result_in(history[r.bank][r.bucket][i], r.key)), "; "};
      if (r.alternate)
        why = {why, $sformatf("or bank %0d: %s", r.alt_bank,
               result_text(result_in(history[r.alt_bank][r.alt_bucket][r.alt_high], r.key)))};
      if (r.miss_ok)
        why = {why, " or a miss"};
      return 0;
    endfunction

    // An uncertain bucket holds either its delivered version or the one
    // after it. The first lookup after the reset settles which.
    function void resolve(int b, int k, int v);
      if (v == top_version(b, k)) begin
        delivered[b][k] = v;
      end else begin
        while (top_version(b, k) > v)
          void'(history[b][k].pop_back());
        for (int w = 0; w < 4; w++)
          entries[b][k][w] = history[b][k][v].way[w];
        delivered[b][k] = v;
      end
      uncertain[b][k] = 0;
      spanning[b][k] = 0;
    endfunction

    // CLEARING
    function void clear_begin(bit [7:0] banks, bit drops);
      clearing_drops = drops;
      for (int b = 0; b < 8; b++) begin
        if (!banks[b])
          continue;
        sweep_seen[b] = 0;
        clearing_open[b] = 1;
        for (int k = 0; k < 256; k++) begin
          for (int w = 0; w < 4; w++)
            entries[b][k][w] = '0;
          snapshot(b, k);
          sweep_version[b][k] = top_version(b, k);
          clear_start[b][k] = sweep_version[b][k];
          uncertain[b][k] = 0;
          spanning[b][k] = 0;
        end
        keep_either(b);
      end
    endfunction

    // A learn still owed when a clearing begins may act before the sweep or
    // after it, on the cleared bucket. Only a NEW in way 0 of a bucket with
    // no other learn owed gives the same event both ways, so the bucket then
    // holds either the cleared version or one with the new entry. When
    // UPPER_EN is set, a learn of a key that the full hash puts in another
    // bank acts before the flushing sweep or is dropped by it, so its bucket
    // stays cleared.
    function void keep_either(int b);
      int k;
      foreach (expected[b][i]) begin
        if (expected[b][i].may_be_lost)
          continue;
        k = expected[b][i].bucket;
        if (int'(expected[b][i].data[191:189]) != KIND_NEW || expected[b][i].data[177:176] != 0 ||
            top_version(b, k) != sweep_version[b][k]) begin
          fail($sformatf("learn owed across a clearing, outcome not predicted: %s",
                         event_text(expected[b][i].data)));
          continue;
        end
        if (clearing_drops && bank_of(expected[b][i].data[140:0], 1) != b) begin
          expected[b][i].gone = 1;
          expected[b][i].either = 0;
          expected[b][i].may_drop = 1;
          continue;
        end
        entries[b][k][0] = history[b][k][expected[b][i].version].way[0];
        snapshot(b, k);
        spanning[b][k] = 1;
        expected[b][i].version = top_version(b, k);
        expected[b][i].either = 1;
        expected[b][i].may_drop |= clearing_drops;
      end
    endfunction

    // A learn transferred while the clearing write is open may also act
    // before the sweep, on the bucket as it was. As above, only a NEW in way
    // 0 both ways is predicted.
    function bit check_open_clearing(int b, int k, key_t key);
      bucket_t previous;
      previous = history[b][k][clear_start[b][k] - 1];
      if (top_version(b, k) != sweep_version[b][k] || previous.way[0][255] ||
          result_in(previous, key).hit) begin
        fail($sformatf("learn of key %h during a clearing of bank %0d, outcome not predicted", key,
                       b));
        return 0;
      end
      return 1;
    endfunction

    // A learn that acts before the sweep is found until the sweep reaches it.
    // Its bucket and a second cleared one go in ahead of the kept version, so
    // that such a hit followed by a miss stays in version order.
    function void add_before_sweep(int b, int k, entry_t e);
      bucket_t found;
      found = history[b][k][clear_start[b][k] - 1];
      found.way[0] = e;
      history[b][k].push_back(found);
      snapshot(b, k);
      sweep_version[b][k] = top_version(b, k);
      spanning[b][k] = 1;
    endfunction

    // A dropped learn wrote nothing, so its bucket goes back to the version
    // before it
    function void drop_learn(int b, expected_t item, longint at_edge);
      int k;
      key_t key;
      k = item.bucket;
      key = item.data[140:0];
      if (item.version < 0)
        return;
      if (item.gone) begin
        if (seen.exists(key) && seen[key].bank == b && seen[key].bucket == k &&
            seen[key].version >= item.version &&
            result_in(history[b][k][seen[key].version], key).hit)
          fail($sformatf("edge %0d: no event for a learn whose entry a lookup has found: %s",
                         at_edge, event_text(item.data)));
        else
          learns_dropped++;
        return;
      end
      if (item.version != top_version(b, k)) begin
        fail($sformatf("edge %0d: dropped learn under later writes of its bucket, outcome not predicted: %s",
                       at_edge, event_text(item.data)));
        return;
      end
      if (seen.exists(key) && seen[key].bank == b && seen[key].bucket == k &&
          seen[key].version >= item.version) begin
        fail($sformatf("edge %0d: no event for a learn whose entry a lookup has found: %s", at_edge,
                       event_text(item.data)));
        return;
      end
      learns_dropped++;
      spanning[b][k] = 0;
      void'(history[b][k].pop_back());
      for (int w = 0; w < 4; w++)
        entries[b][k][w] = history[b][k][top_version(b, k)].way[w];
      if (delivered[b][k] > top_version(b, k))
        delivered[b][k] = top_version(b, k);
    endfunction

    function void clear_acknowledged(bit [7:0] banks);
      for (int b = 0; b < 8; b++)
        if (banks[b]) begin
          clearing_open[b] = 0;
          for (int k = 0; k < 256; k++)
            if (delivered[b][k] < sweep_version[b][k])
              delivered[b][k] = sweep_version[b][k];
        end
    endfunction

    // RESETS
    function void core_reset();
      for (int b = 0; b < 8; b++)
        expected[b].delete();
      clear_begin(8'hFF, 0);
      clear_acknowledged(8'hFF);
      seen.delete();
      upper_active = 0;
      window = 1800;
      now = 0;
    endfunction

    function void switched_reset();
      for (int b = 4; b < 8; b++)
        for (int i = 0; i < expected[b].size(); i++)
          expected[b][i].may_be_lost = 1;
    endfunction

    // Learns of banks 4 to 7 still owed after the reset have been lost
    function void settle_switched();
      for (int b = 4; b < 8; b++) begin
        foreach (expected[b][i]) begin
          if (!expected[b][i].may_be_lost)
            fail($sformatf("event %s still owed after the switched reset settled",
                           event_text(expected[b][i].data)));
          if (expected[b][i].version >= 0)
            uncertain[b][expected[b][i].bucket] = 1;
        end
        expected[b].delete();
      end
    endfunction

    // TABLE OPERATIONS
    function void table_write(int b, int k, int w, entry_t e);
      logic [11:0] age;
      entries[b][k][w] = e;
      age = now[11:0] - entry_start(e);
      start_tick[b][k][w] = now - longint'(age);
      snapshot(b, k);
    endfunction

    function void table_delete(int b, int k, int w);
      entries[b][k][w] = '0;
      snapshot(b, k);
    endfunction

    function void table_done(int b, int k);
      delivered[b][k] = top_version(b, k);
    endfunction

    function bit check_read(int b, int k, int w, entry_t got, output string why);
      entry_t want;
      bit closed;
      longint closed_for;
      want = entries[b][k][w];
      why = "";
      closed = want[255] && entry_count(want) != 0 && window_closed(b, k, w);
      closed_for = now - start_tick[b][k][w] - longint'(effective_window());
      if (got == want) begin
        if (closed && strict_aging && closed_for > longint'(aging_limit)) begin
          why = $sformatf("count cleared by aging, window closed %0d ticks ago", closed_for);
          return 0;
        end
        return 1;
      end
      if (closed) begin
        want[241:239] = 3'd0;
        if (got == want) begin
          entries[b][k][w][241:239] = 3'd0;
          return 1;
        end
      end
      why = $sformatf("%h", entries[b][k][w]);
      return 0;
    endfunction

  endclass

endpackage
