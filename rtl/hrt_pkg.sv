// Shared sizes, field positions and the table hash of the host-route table.
package hrt_pkg;

  // SIZES
  parameter int LEARN_QUEUE_DEPTH = 4;   // learn queue entries per bank (4 to 8)
  parameter int BANKS = 8;
  parameter int WAYS = 4;
  parameter int BUCKETS = 256;
  parameter int KEY_BITS = 141;
  parameter int ENTRY_BITS = 256;
  parameter int EVENT_BITS = 192;
  parameter int EVENT_CREDITS = 2;       // event credits per bank
  parameter int EVENT_QUEUE_DEPTH = 16;
  parameter int LOOKUP_LATENCY = 10;
  parameter int SWITCHED_HOLD_CYCLES = 16;
  parameter int CORE_RECOVERY_CYCLES = 32;

  // ENTRY FIELDS
  parameter int E_VALID = 255;
  parameter int E_DUP = 254;
  parameter int E_WSTART_HI = 253;
  parameter int E_WSTART_LO = 242;
  parameter int E_COUNT_HI = 241;
  parameter int E_COUNT_LO = 239;
  parameter int E_SEQ_HI = 238;
  parameter int E_SEQ_LO = 207;
  parameter int E_ADJ_HI = 206;
  parameter int E_ADJ_LO = 189;
  parameter int E_MAC_HI = 188;
  parameter int E_MAC_LO = 141;
  parameter int E_KEY_HI = 140;
  parameter int E_KEY_LO = 0;

  // EVENT FIELDS
  parameter int V_KIND_HI = 191;
  parameter int V_KIND_LO = 189;
  parameter int V_BANK_HI = 188;
  parameter int V_BANK_LO = 186;
  parameter int V_BUCKET_HI = 185;
  parameter int V_BUCKET_LO = 178;
  parameter int V_WAY_HI = 177;
  parameter int V_WAY_LO = 176;
  parameter int V_COUNT_HI = 175;
  parameter int V_COUNT_LO = 173;
  parameter int V_SEQ_HI = 172;
  parameter int V_SEQ_LO = 141;
  parameter int V_KEY_HI = 140;
  parameter int V_KEY_LO = 0;

  // EVENT KINDS
  parameter logic [2:0] EVT_NEW = 3'd1;
  parameter logic [2:0] EVT_MOVE = 3'd2;
  parameter logic [2:0] EVT_DUPLICATE = 3'd3;
  parameter logic [2:0] EVT_STALE = 3'd4;
  parameter logic [2:0] EVT_FULL = 3'd5;
  parameter logic [2:0] EVT_REFRESH = 3'd6;

  // BANK OPERATION KINDS
  parameter logic [2:0] OP_LEARN = 3'd0;
  parameter logic [2:0] OP_CPU_READ = 3'd1;
  parameter logic [2:0] OP_CPU_WRITE = 3'd2;
  parameter logic [2:0] OP_CPU_DELETE = 3'd3;
  parameter logic [2:0] OP_SWEEP = 3'd4;
  parameter logic [2:0] OP_RESUME = 3'd5;

  // MOBILITY
  parameter int DUPLICATE_MOVES = 5;
  parameter int WINDOW_MAX = 2048;

  // TABLE HASH
  // CRC-32C polynomial, not reflected, zero start, key fed from its top bit down.
  parameter logic [31:0] HASH_POLY = 32'h1EDC6F41;

  function automatic logic [10:0] table_hash(input logic [KEY_BITS-1:0] key);
    logic [31:0] crc;
    logic feedback;
    crc = '0;
    for (int i = KEY_BITS - 1; i >= 0; i--) begin
      feedback = crc[31] ^ key[i];
      crc = {crc[30:0], 1'b0};
      if (feedback)
        crc = crc ^ HASH_POLY;
    end
    return crc[10:0];
  endfunction

endpackage
