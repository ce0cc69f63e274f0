// Event queue on VDD: written from the merged return word, read at the evt_ port.
module hrt_event_queue (
  input  logic           clk,
  input  logic           rst,
  input  logic           scan_mode,

  input  logic           push,
  input  logic [191:0]   push_data,

  output logic           evt_valid,
  input  logic           evt_ready,
  output logic [191:0]   evt_data,

  output logic           pop,             // one cycle after the transfer
  output logic [2:0]     pop_bank
);

  // The output register is one of the queue's entries. Event credits bound the events in
  // flight to EVENT_QUEUE_DEPTH, so the array never overflows and needs no full check.
  localparam int ENTRIES = hrt_pkg::EVENT_QUEUE_DEPTH - 1;

  logic [ENTRIES-1:0][191:0] entry_q;
  logic [ENTRIES-1:0] write_select_q;    // one-hot
  logic [ENTRIES-1:0] read_select_q;     // one-hot
  logic [191:0] head_data;
  logic [3:0]   count_q;
  logic         out_free;
  logic         load;
  logic         transfer;
  logic         pop_q;
  logic [2:0]   pop_bank_q;

  assign transfer = evt_valid & evt_ready;
  assign out_free = ~evt_valid | evt_ready;
  assign load = out_free & (count_q != '0);

  // ARRAY
  // The pointers are one-hot, so that no decoder sits in front of the wide read multiplexer.
  always_ff @(posedge clk) begin
    if (rst) begin
      write_select_q <= ENTRIES'(1);
      read_select_q <= ENTRIES'(1);
      count_q <= '0;
    end else begin
      if (push)
        write_select_q <= {write_select_q[ENTRIES-2:0], write_select_q[ENTRIES-1]};
      if (load)
        read_select_q <= {read_select_q[ENTRIES-2:0], read_select_q[ENTRIES-1]};
      count_q <= count_q + {3'd0, push} - {3'd0, load};
    end
  end

  // Each entry loads on its own gated clock, which saves an enable multiplexer per bit.
  for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
    logic entry_clk;

    hrt_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push & write_select_q[index]),
      .test_enable (scan_mode),
      .gated_clk   (entry_clk)
    );

    logic [191:0] data_q;

    always_ff @(posedge entry_clk) begin
      data_q <= push_data;
    end

    assign entry_q[index] = data_q;
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (rst)
      evt_valid <= 1'b0;
    else if (out_free)
      evt_valid <= count_q != '0;
  end

  always_comb begin
    head_data = '0;
    for (int index = 0; index < ENTRIES; index++)
      head_data = head_data | (entry_q[index] & {192{read_select_q[index]}});
  end

  // The word is reset, unlike the other data registers, so the port shows no
  // unknown value between reset and the first event.
  always_ff @(posedge clk) begin
    if (rst)
      evt_data <= '0;
    else if (load)
      evt_data <= head_data;
  end

  // POP
  always_ff @(posedge clk) begin
    if (rst)
      pop_q <= 1'b0;
    else
      pop_q <= transfer;
  end

  always_ff @(posedge clk) begin
    pop_bank_q <= evt_data[hrt_pkg::V_BANK_HI:hrt_pkg::V_BANK_LO];
  end

  assign pop = pop_q;
  assign pop_bank = pop_bank_q;

endmodule
