// Pending-write register, drained into its way when the SRAMs are free.
module hrt_bank_pending (
  input  logic         clk,
  input  logic         reset,
  input  logic         sweep_active,
  input  logic         decide,
  input  logic         load,
  input  logic [7:0]   load_bucket,
  input  logic [1:0]   load_way,
  input  logic [255:0] load_data,
  input  logic         drain,
  output logic         valid,
  output logic [7:0]   bucket,
  output logic [1:0]   way,
  output logic [255:0] data,
  output logic [255:0] write_data
);

  // VALID
  // A drain clears only the valid bit. The data stay for the forward of reads made
  // before the drain, and the start rule keeps them for at least four more cycles.
  // A valid entry drains in the first reset cycle, so clearing the bit there loses
  // nothing. A sweep starts only with the register empty and no operation in flight.
  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= 1'b0;
    end
    else if (load) begin
      valid <= 1'b1;
    end
    else if (drain) begin
      valid <= 1'b0;
    end
  end

  // ENTRY
  // The entry is taken at every decision and made valid only by a write. No forward
  // or drain can still need the old entry then, because an operation starts only
  // after the previous drain.
  always_ff @(posedge clk) begin
    if (decide) begin
      bucket <= load_bucket;
      way <= load_way;
      data <= load_data;
    end
  end

  // SRAM WRITE DATA
  assign write_data = sweep_active ? 256'd0 : data;

endmodule
