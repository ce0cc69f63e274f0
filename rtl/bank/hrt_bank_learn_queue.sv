// Learn queue of the bank, a ring of flip-flop entries.
module hrt_bank_learn_queue #(
  parameter int DEPTH = hrt_pkg::LEARN_QUEUE_DEPTH,
  parameter int WIDTH = hrt_pkg::E_SEQ_HI + 1
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             push,
  input  logic [7:0]       push_bucket,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [7:0]       head_bucket,
  output logic [WIDTH-1:0] head_data
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam logic [POINTER_BITS-1:0] LAST = POINTER_BITS'(DEPTH - 1);

  logic [7:0]              bucket_store [DEPTH];
  logic [WIDTH-1:0]        data_store [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;
  logic                    full;
  logic                    accept;
  logic                    take;

  assign full = count == (POINTER_BITS + 1)'(DEPTH);
  assign accept = push && !full;
  assign take = pop && head_valid;

  // POINTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end
    else begin
      if (accept) begin
        write_pointer <= (write_pointer == LAST) ? '0 : write_pointer + 1'b1;
      end
      if (take) begin
        read_pointer <= (read_pointer == LAST) ? '0 : read_pointer + 1'b1;
      end
      count <= count + (POINTER_BITS + 1)'(accept) - (POINTER_BITS + 1)'(take);
    end
  end

  // ENTRIES
  // The free entry at the write pointer follows the input register, and a push only
  // moves the pointer past it.
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (!full && write_pointer == POINTER_BITS'(i)) begin
        bucket_store[i] <= push_bucket;
        data_store[i] <= push_data;
      end
    end
  end

  // HEAD
  assign head_valid = count != '0;
  assign head_bucket = bucket_store[read_pointer];
  assign head_data = data_store[read_pointer];

endmodule
