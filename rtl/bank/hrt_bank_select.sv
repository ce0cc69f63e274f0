// Way selection after the key compares, the lookup result and the first decision register.
module hrt_bank_select (
  input  logic             clk,
  input  logic [140:0]     lookup_key,
  input  logic             operation_q1,
  input  logic [140:0]     operation_key,
  output logic [127:0]     compare_key_low,
  output logic [12:0]      next_key_high,
  output logic [140:0]     copy_key,
  input  logic [3:0][255:0] entries,
  input  logic [3:0]       match,
  input  logic [3:0][255:0] copy_entries,
  input  logic [3:0]       copy_match,
  input  logic             lookup_q2,
  input  logic             copy_q2,
  input  logic             operation_q2,
  input  logic             select_by_way,
  input  logic [1:0]       operation_way,
  output logic             result_hit,
  output logic             result_duplicate,
  output logic [47:0]      result_mac,
  output logic [17:0]      result_adj,
  output logic [255:0]     decision_entry,
  output logic             decision_hit,
  output logic             decision_full,
  output logic [1:0]       decision_way
);

  logic [140:0] key_q1;
  logic [140:0] next_key;
  logic [3:0]   valid;
  logic [3:0]   lowest_match;
  logic [1:0]   match_way;
  logic [1:0]   free_way;
  logic         hit;
  logic         by_way;
  logic [3:0]   select;
  logic [3:0]   select_key;
  logic [255:0] selected;
  logic [1:0]   way;
  logic [3:0][66:0] copy_fields;
  logic [3:0]   copy_match_q;
  logic [3:0][66:0] copy_fields_q;
  logic [3:0]   copy_lowest;
  logic [66:0]  copy_selected;
  logic         copy_hit;

  // KEY ALIGNMENT
  // The compare key follows the read data, taken from the lookup pipeline or from the
  // operation register one cycle before the compare. The ways compare the high word's
  // key bits in that cycle, so they take them before the register.
  assign next_key = operation_q1 ? operation_key : key_q1;
  assign next_key_high = next_key[140:128];

  always_ff @(posedge clk) begin
    key_q1 <= lookup_key;
    compare_key_low <= next_key[127:0];
  end

  assign copy_key = key_q1;

  // WAY CHOICE
  assign valid[0] = entries[0][hrt_pkg::E_VALID];
  assign valid[1] = entries[1][hrt_pkg::E_VALID];
  assign valid[2] = entries[2][hrt_pkg::E_VALID];
  assign valid[3] = entries[3][hrt_pkg::E_VALID];
  assign hit = match != 4'b0000;
  assign lowest_match = match & ~(match << 1) & ~(match << 2) & ~(match << 3);

  always_comb begin
    if (match[0]) begin
      match_way = 2'd0;
    end
    else if (match[1]) begin
      match_way = 2'd1;
    end
    else if (match[2]) begin
      match_way = 2'd2;
    end
    else begin
      match_way = 2'd3;
    end
  end

  always_comb begin
    if (!valid[0]) begin
      free_way = 2'd0;
    end
    else if (!valid[1]) begin
      free_way = 2'd1;
    end
    else if (!valid[2]) begin
      free_way = 2'd2;
    end
    else begin
      free_way = 2'd3;
    end
  end

  // ENTRY SELECT
  // CPU and aging operations name their way. Learns and lookups take the lowest
  // matching way, and a learn that misses needs only the index of the lowest free way.
  // The key bits are used only by CPU and aging operations, so they are selected by
  // the named way alone and stay off the compare path.
  assign by_way = operation_q2 && select_by_way;
  assign select = by_way ? 4'b0001 << operation_way : lowest_match;
  assign select_key = 4'b0001 << operation_way;
  assign selected[255:141] = (entries[0][255:141] & {115{select[0]}})
                           | (entries[1][255:141] & {115{select[1]}})
                           | (entries[2][255:141] & {115{select[2]}})
                           | (entries[3][255:141] & {115{select[3]}});
  assign selected[140:0] = (entries[0][140:0] & {141{select_key[0]}})
                         | (entries[1][140:0] & {141{select_key[1]}})
                         | (entries[2][140:0] & {141{select_key[2]}})
                         | (entries[3][140:0] & {141{select_key[3]}});

  always_comb begin
    if (by_way) begin
      way = operation_way;
    end
    else if (hit) begin
      way = match_way;
    end
    else begin
      way = free_way;
    end
  end

  // COPY RESULT
  // Lookups answered from the copy are compared one cycle early. The match and the
  // result fields of all four ways wait here, and the way is chosen in the result
  // cycle, because the compare's key bits sit in both channels and the fields in
  // channel B: compare and choice in one cycle missed setup at SS (run bank-S3).
  assign copy_fields[0] = {copy_entries[0][hrt_pkg::E_DUP], copy_entries[0][hrt_pkg::E_ADJ_HI:hrt_pkg::E_MAC_LO]};
  assign copy_fields[1] = {copy_entries[1][hrt_pkg::E_DUP], copy_entries[1][hrt_pkg::E_ADJ_HI:hrt_pkg::E_MAC_LO]};
  assign copy_fields[2] = {copy_entries[2][hrt_pkg::E_DUP], copy_entries[2][hrt_pkg::E_ADJ_HI:hrt_pkg::E_MAC_LO]};
  assign copy_fields[3] = {copy_entries[3][hrt_pkg::E_DUP], copy_entries[3][hrt_pkg::E_ADJ_HI:hrt_pkg::E_MAC_LO]};

  always_ff @(posedge clk) begin
    copy_match_q <= copy_match;
    copy_fields_q <= copy_fields;
  end

  assign copy_hit = copy_match_q != 4'b0000;
  assign copy_lowest = copy_match_q & ~(copy_match_q << 1) & ~(copy_match_q << 2) & ~(copy_match_q << 3);
  assign copy_selected = (copy_fields_q[0] & {67{copy_lowest[0]}})
                       | (copy_fields_q[1] & {67{copy_lowest[1]}})
                       | (copy_fields_q[2] & {67{copy_lowest[2]}})
                       | (copy_fields_q[3] & {67{copy_lowest[3]}});

  // LOOKUP RESULT
  assign result_hit = (lookup_q2 && hit) || (copy_q2 && copy_hit);
  assign result_duplicate = copy_q2 ? copy_selected[66] : selected[hrt_pkg::E_DUP];
  assign result_mac = copy_q2 ? copy_selected[47:0] : selected[hrt_pkg::E_MAC_HI:hrt_pkg::E_MAC_LO];
  assign result_adj = copy_q2 ? copy_selected[65:48] : selected[hrt_pkg::E_ADJ_HI:hrt_pkg::E_ADJ_LO];

  // FIRST DECISION REGISTER
  always_ff @(posedge clk) begin
    if (operation_q2) begin
      decision_entry <= selected;
      decision_hit <= hit;
      decision_full <= !hit && valid == 4'b1111;
      decision_way <= way;
    end
  end

endmodule
