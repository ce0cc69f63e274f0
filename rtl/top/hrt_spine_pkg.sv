// Field positions of the spine return word that each segment sends west.
package hrt_spine_pkg;

  // RETURN WORD
  // Each segment ORs its four banks into one word. The per-bank bits sit in lanes of four,
  // which the result path widens to eight at the merge.
  parameter int RET_HIT = 0;
  parameter int RET_DUP = 1;
  parameter int RET_MAC_LO = 2;
  parameter int RET_ADJ_LO = 50;
  parameter int RET_EVT_VALID = 68;
  parameter int RET_EVT_LO = 69;
  parameter int RET_CPU_VALID = 261;
  parameter int RET_CPU_LO = 262;
  parameter int RET_POP_LO = 326;
  parameter int RET_IDLE_LO = 330;
  parameter int RET_SWEEP_DONE_LO = 334;
  parameter int RET_BITS = 338;

endpackage
