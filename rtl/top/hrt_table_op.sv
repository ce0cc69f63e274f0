// CPU table operation: one outstanding, sent ahead of learns, response beats collected for the registers.
module hrt_table_op (
  input  logic           clk,
  input  logic           rst,
  input  logic           scan_mode,
  input  logic           sw_rst,

  // REGISTER BLOCK
  input  logic           table_start,
  input  logic [1:0]     table_op,
  input  logic [2:0]     table_bank,
  output logic           table_done,
  output logic           table_error,
  output logic [255:0]   table_rdata,

  // DISPATCH
  input  logic [7:0]     bank_in_use,
  input  logic [7:0]     table_hold,
  output logic           request,
  output logic [2:0]     request_kind,
  input  logic           grant,
  output logic [7:0]     outstanding_next,   // one-hot bank, including this cycle's grant

  // RESPONSE
  input  logic           cpu_valid,
  input  logic [63:0]    cpu_data
);

  logic         pending_q;
  logic         pending_next;
  logic         request_q;
  logic         outstanding_q;
  logic [1:0]   beat_count_q;
  logic         done_q;
  logic         error_q;
  logic [255:0] rdata_q;
  logic         refused;
  logic         lost;
  logic         beat;
  logic         last_beat;
  logic         still_outstanding;
  logic         rdata_clk;

  // REQUEST
  // Op code 3 is not defined and ends with an error like a bank that is not in use. The request
  // is registered to keep the bank state out of the dispatch decision. A hold or a switched reset
  // that starts in the cycle of a grant is harmless, because drain detection sees the operation
  // as outstanding and the reset ends it with an error.
  assign refused = pending_q & ~request_q & ((table_op == 2'd3) | ~bank_in_use[table_bank]);
  assign pending_next = (pending_q & ~grant & ~refused) | table_start;
  assign request_kind = {1'b0, table_op} + 3'd1;
  assign request = request_q;

  // RESPONSE
  // Beats count only while an operation is out, so a beat left over from one lost to the
  // switched reset is dropped.
  assign lost = outstanding_q & table_bank[2] & sw_rst;
  assign beat = outstanding_q & cpu_valid;
  assign last_beat = beat & (beat_count_q == 2'd3);
  assign still_outstanding = (outstanding_q & ~last_beat & ~lost) | grant;
  assign outstanding_next = still_outstanding ? (8'b1 << table_bank) : 8'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_q <= 1'b0;
      request_q <= 1'b0;
      outstanding_q <= 1'b0;
      beat_count_q <= '0;
      done_q <= 1'b0;
      error_q <= 1'b0;
    end else begin
      pending_q <= pending_next;
      request_q <= pending_q & ~grant & ~refused & ~table_hold[table_bank];
      outstanding_q <= still_outstanding;
      if (grant)
        beat_count_q <= '0;
      else if (beat)
        beat_count_q <= beat_count_q + 1'b1;
      done_q <= refused | lost | last_beat;
      error_q <= refused | lost;
    end
  end

  hrt_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (beat),
    .test_enable (scan_mode),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    rdata_q <= {cpu_data, rdata_q[255:64]};
  end

  assign table_done = done_q;
  assign table_error = error_q;
  assign table_rdata = rdata_q;

endmodule
