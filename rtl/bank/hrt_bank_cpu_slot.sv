// One-entry slot for a CPU table operation, served ahead of aging and learns.
module hrt_bank_cpu_slot (
  input  logic         clk,
  input  logic         reset,
  input  logic         load,
  input  logic [2:0]   load_kind,
  input  logic [7:0]   load_bucket,
  input  logic [1:0]   load_way,
  input  logic [255:0] load_data,
  input  logic         start,
  output logic         valid,
  output logic [2:0]   kind,
  output logic [7:0]   bucket,
  output logic [1:0]   way,
  output logic [255:0] data
);

  // STATE
  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= 1'b0;
    end
    else if (load) begin
      valid <= 1'b1;
    end
    else if (start) begin
      valid <= 1'b0;
    end
  end

  // OPERATION
  // An empty slot follows the input register, so the load decode does not enable the
  // 256 data flip-flops.
  always_ff @(posedge clk) begin
    if (!valid) begin
      kind <= load_kind;
      bucket <= load_bucket;
      way <= load_way;
      data <= load_data;
    end
  end

endmodule
