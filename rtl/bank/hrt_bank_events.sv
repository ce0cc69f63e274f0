// Event credits, the two-entry event buffer and the event output register.
module hrt_bank_events
  import hrt_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic [2:0]   bank_id,
  input  logic         credit,
  input  logic         take_credit,
  input  logic         return_credit,
  input  logic         drop_credits,
  input  logic         slot,
  input  logic         decide,
  input  logic         push,
  input  logic [2:0]   push_kind,
  input  logic [7:0]   push_bucket,
  input  logic [1:0]   push_way,
  input  logic [2:0]   push_count,
  input  logic [31:0]  push_sequence,
  input  logic [140:0] push_key,
  output logic         credit_available,
  output logic         empty,
  output logic         evt_valid,
  output logic [191:0] evt_data
);

  logic [2:0]            credits;
  logic [EVENT_BITS-1:0] word;
  logic [EVENT_BITS-1:0] store [2];
  logic [EVENT_BITS-1:0] head;
  logic                  write_pointer;
  logic                  read_pointer;
  logic [1:0]            count;
  logic                  slot_d1;
  logic                  slot_d2;
  logic                  send;
  logic                  accept;

  // CREDITS
  // The top grants at most four, and every credit stays tied to one learn or one
  // event until it returns. Unused credits are dropped when a sweep starts, and the
  // top then counts only the events it holds.
  always_ff @(posedge clk) begin
    if (reset) begin
      credits <= 3'd0;
    end
    else if (drop_credits) begin
      credits <= 3'd0;
    end
    else begin
      credits <= credits + 3'(credit) + 3'(return_credit) - 3'(take_credit);
    end
  end
  assign credit_available = credits != 3'd0;

  // BUFFER
  // Two entries hold every event. With two credits the bank has at most two events, and
  // with four its slot comes every fourth cycle while its learns decide five or more
  // cycles apart, because each waits for the previous one's pending write.
  assign accept = push && count != 2'd2;
  assign empty = count == 2'd0;
  assign head = store[read_pointer];

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= 2'd0;
    end
    else begin
      if (accept) begin
        write_pointer <= !write_pointer;
      end
      if (send) begin
        read_pointer <= !read_pointer;
      end
      count <= count + 2'(accept) - 2'(send);
    end
  end

  always_comb begin
    word[V_KIND_HI:V_KIND_LO] = push_kind;
    word[V_BANK_HI:V_BANK_LO] = bank_id;
    word[V_BUCKET_HI:V_BUCKET_LO] = push_bucket;
    word[V_WAY_HI:V_WAY_LO] = push_way;
    word[V_COUNT_HI:V_COUNT_LO] = push_count;
    word[V_SEQ_HI:V_SEQ_LO] = push_sequence;
    word[V_KEY_HI:V_KEY_LO] = push_key;
  end

  // The free entry is written at every learn decision and kept only when the learn
  // makes an event, so that the late outcome does not enable 192 flip-flops.
  always_ff @(posedge clk) begin
    if (decide) begin
      store[write_pointer] <= word;
    end
  end

  // SLOT DELAY
  // The slot is used two cycles after it reaches the input register, so that the
  // event leaves in the output register three cycles after it, like a lookup result.
  always_ff @(posedge clk) begin
    if (reset) begin
      slot_d1 <= 1'b0;
      slot_d2 <= 1'b0;
    end
    else begin
      slot_d1 <= slot;
      slot_d2 <= slot_d1;
    end
  end

  assign send = slot_d2 && !empty;

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      evt_valid <= 1'b0;
    end
    else begin
      evt_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      evt_data <= head;
    end
    else begin
      evt_data <= '0;
    end
  end

endmodule
