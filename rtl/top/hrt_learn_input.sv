// Learn port: two-entry buffer behind a registered ready, learn hash and the dispatch head.
module hrt_learn_input (
  input  logic           clk,
  input  logic           rst,
  input  logic           scan_mode,
  input  logic           port_open,

  input  logic           lrn_valid,
  output logic           lrn_ready,
  input  logic [255:0]   lrn_data,
  output logic           learn_accepted,

  output logic           head_valid,
  output logic [10:0]    head_hash,
  output logic [238:0]   head_data,      // learn word without its ignored top bits
  input  logic           head_take
);

  logic [238:0] oldest_q;      // next learn for the head
  logic [238:0] newest_q;      // second learn, present only when the buffer is full
  logic [1:0]   count_q;
  logic [1:0]   count_next;
  logic         push;
  logic         pop;
  logic         oldest_load;
  logic         newest_load_next;
  logic         ready_q;
  logic         accepted_q;
  logic         newest_clk;
  logic [10:0]  oldest_hash;

  // BUFFER
  // The oldest learn always sits in the same register, so the hash needs no multiplexer in
  // front of it. A pop from a full buffer moves the newest learn down.
  // The load enables leave lrn_valid out, so that the port reaches only register inputs: a
  // free entry loads the port every cycle that it could take a learn, and holds a learn
  // only once the count covers it.
  assign push = lrn_valid & ready_q;
  assign pop = (count_q != '0) & (~head_valid | head_take);
  assign count_next = count_q + {1'b0, push} - {1'b0, pop};
  assign oldest_load = (ready_q & ((count_q == 2'd0) | ((count_q == 2'd1) & pop))) | (pop & (count_q == 2'd2));

  // The newest entry is free whenever the port is open with one learn held, which is known
  // a cycle ahead. It also loads when that learn leaves in the same cycle, and is then unused.
  assign newest_load_next = ~rst & port_open & (count_next == 2'd1);

  always_ff @(posedge clk) begin
    if (rst) begin
      count_q <= '0;
      ready_q <= 1'b0;
      accepted_q <= 1'b0;
    end else begin
      count_q <= count_next;
      ready_q <= port_open & (count_next != 2'd2);
      accepted_q <= push;
    end
  end

  // The oldest entry and the head load in the cycle in which the dispatch takes the head,
  // so their enables follow head_take and cannot come from a register. They hold through an
  // enable multiplexer: behind a clock gate, whose clock pin sits high in the tree, that
  // enable missed setup (trial tree top-C9).
  always_ff @(posedge clk) begin
    if (oldest_load)
      oldest_q <= (count_q == 2'd2) ? newest_q : lrn_data[238:0];
  end

  hrt_registered_clock_gate u_newest_gate (
    .clk         (clk),
    .enable_next (newest_load_next),
    .test_enable (scan_mode),
    .gated_clk   (newest_clk)
  );

  always_ff @(posedge newest_clk) begin
    newest_q <= lrn_data[238:0];
  end

  assign lrn_ready = ready_q;
  assign learn_accepted = accepted_q;

  // HASH AND HEAD
  always_ff @(posedge clk) begin
    if (rst)
      head_valid <= 1'b0;
    else if (pop)
      head_valid <= 1'b1;
    else if (head_take)
      head_valid <= 1'b0;
  end

  hrt_table_hash u_hash (
    .key  (oldest_q[140:0]),
    .hash (oldest_hash)
  );

  always_ff @(posedge clk) begin
    if (pop) begin
      head_hash <= oldest_hash;
      head_data <= oldest_q;
    end
  end

  logic [16:0] unused_learn_bits;
  assign unused_learn_bits = lrn_data[255:239];

endmodule
