// Tag of the lookup copy and the strobes that keep its data current.
module hrt_bank_copy (
  input  logic       clk,
  input  logic       reset,
  input  logic       sweep_start,
  input  logic       lookup_read,
  input  logic [7:0] lookup_bucket,
  input  logic       pending_valid,
  input  logic [7:0] pending_bucket,
  input  logic [1:0] pending_way,
  output logic       hit,
  output logic       fill,
  output logic [3:0] update
);

  logic       tag_valid;
  logic [7:0] tag_bucket;
  logic       pending_hit;

  // TAG
  // The tag is written at the end of the SRAM read and the data one cycle later, so
  // a copy hit takes its data from the copy in step with the SRAM path. Taking the
  // SWEEP op clears the tag ahead of a read in the same cycle.
  always_ff @(posedge clk) begin
    if (reset) begin
      tag_valid <= 1'b0;
    end
    else if (sweep_start) begin
      tag_valid <= 1'b0;
    end
    else if (lookup_read) begin
      tag_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_read) begin
      tag_bucket <= lookup_bucket;
    end
  end

  assign hit = tag_valid && tag_bucket == lookup_bucket;

  // FILL
  always_ff @(posedge clk) begin
    if (reset) begin
      fill <= 1'b0;
    end
    else begin
      fill <= lookup_read;
    end
  end

  // PENDING UPDATE
  // The copy takes the pending entry in every cycle that the register is valid for the
  // tagged bucket, not only when it drains, so the update does not wait for the
  // arbiter. A lookup answered from the copy is compared on it one cycle later and so
  // sees exactly the entries valid in its own cycle. The update wins over a fill in the
  // same cycle, because the pending entry is newer than the read that fills the copy.
  assign pending_hit = pending_valid && tag_valid && tag_bucket == pending_bucket;
  assign update = pending_hit ? 4'b0001 << pending_way : 4'b0000;

endmodule
