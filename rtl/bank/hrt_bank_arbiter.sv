// SRAM port arbiter of the bank, with the start rule and the read tags.
module hrt_bank_arbiter (
  input  logic       clk,
  input  logic       reset,
  input  logic       sweep_start,
  input  logic       sweep_active,
  input  logic [7:0] sweep_bucket,
  input  logic       lookup_valid,
  input  logic [7:0] lookup_bucket,
  input  logic       copy_hit,
  input  logic       pending_valid,
  input  logic [7:0] pending_bucket,
  input  logic [1:0] pending_way,
  input  logic       cpu_valid,
  input  logic [7:0] cpu_bucket,
  input  logic       aging_armed,
  input  logic [7:0] aging_bucket,
  input  logic       learn_valid,
  input  logic [7:0] learn_bucket,
  input  logic       credit_available,
  output logic [3:0] sram_enable,
  output logic       sram_write,
  output logic [7:0] sram_address,
  output logic       lookup_read,
  output logic       drain,
  output logic       start_cpu,
  output logic       start_aging,
  output logic       start_learn,
  output logic       operation_busy,
  output logic [3:0] capture_sram,
  output logic       operation_q1,
  output logic       operation_q2,
  output logic       operation_q3,
  output logic       lookup_q2,
  output logic       copy_q2,
  output logic [3:0] forward_q1
);

  logic       lookup_served;
  logic       lookup_copy;
  logic       start_allowed;
  logic       start_any;
  logic       forward;
  logic       lookup_q1;
  logic       copy_q1;

  // GRANTS
  // Priority: sweep write, lookup read, drain, CPU slot, aging, learn. A lookup
  // answered from the copy leaves the SRAMs to the others.
  assign lookup_served = lookup_valid && !sweep_active && !reset;
  assign lookup_copy = lookup_served && copy_hit;
  assign lookup_read = lookup_served && !copy_hit;
  assign drain = pending_valid && !sweep_active && !lookup_read;

  // START RULE
  // An operation reads only when the pending register is empty and the previous
  // operation has decided, so its decision can always load the pending register.
  assign operation_busy = operation_q1 || operation_q2 || operation_q3;
  assign start_allowed = !sweep_start && !sweep_active && !lookup_read && !pending_valid && !operation_busy;
  assign start_cpu = start_allowed && cpu_valid;
  assign start_aging = start_allowed && !cpu_valid && aging_armed;
  assign start_learn = start_allowed && !cpu_valid && !aging_armed && learn_valid && credit_available;
  assign start_any = start_cpu || start_aging || start_learn;

  // SRAM CONTROL
  always_comb begin
    if (sweep_active) begin
      sram_address = sweep_bucket;
    end
    else if (lookup_read) begin
      sram_address = lookup_bucket;
    end
    else if (pending_valid) begin
      sram_address = pending_bucket;
    end
    else if (cpu_valid) begin
      sram_address = cpu_bucket;
    end
    else if (aging_armed) begin
      sram_address = aging_bucket;
    end
    else begin
      sram_address = learn_bucket;
    end
  end

  // A pending write is drained in the first reset cycle, because the entry may already
  // have been reported written and the SRAMs keep their contents over the reset.
  always_comb begin
    if (reset) begin
      if (drain) begin
        sram_enable = 4'b0001 << pending_way;
      end
      else begin
        sram_enable = 4'b0000;
      end
    end
    else if (sweep_active || lookup_read || start_any) begin
      sram_enable = 4'b1111;
    end
    else if (drain) begin
      sram_enable = 4'b0001 << pending_way;
    end
    else begin
      sram_enable = 4'b0000;
    end
  end

  assign sram_write = drain || (sweep_active && !reset);

  // FORWARD AT READ TIME
  // Only SRAM lookup reads can find their bucket pending. An operation reads with the
  // pending register empty, and a copy hit reads a copy that already holds the entry.
  assign forward = lookup_read && pending_valid && pending_bucket == lookup_bucket;

  // READ TAGS
  always_ff @(posedge clk) begin
    if (reset) begin
      capture_sram <= 4'b0000;
      lookup_q1 <= 1'b0;
      lookup_q2 <= 1'b0;
      copy_q1 <= 1'b0;
      copy_q2 <= 1'b0;
      operation_q1 <= 1'b0;
      operation_q2 <= 1'b0;
      operation_q3 <= 1'b0;
      forward_q1 <= 4'b0000;
    end
    else begin
      capture_sram <= sram_write ? 4'b0000 : sram_enable;
      lookup_q1 <= lookup_read;
      lookup_q2 <= lookup_q1;
      copy_q1 <= lookup_copy;
      copy_q2 <= copy_q1;
      operation_q1 <= start_any;
      operation_q2 <= operation_q1;
      operation_q3 <= operation_q2;
      forward_q1 <= forward ? 4'b0001 << pending_way : 4'b0000;
    end
  end

endmodule
