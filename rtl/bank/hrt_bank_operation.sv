// Register of the operation that holds the learn pipeline.
module hrt_bank_operation (
  input  logic         clk,
  input  logic         operation_busy,
  input  logic         cpu_valid,
  input  logic         aging_armed,
  input  logic [2:0]   cpu_kind,
  input  logic [7:0]   cpu_bucket,
  input  logic [1:0]   cpu_way,
  input  logic [255:0] cpu_data,
  input  logic [7:0]   aging_bucket,
  input  logic [1:0]   aging_way,
  input  logic [7:0]   learn_bucket,
  input  logic [238:0] learn_data,
  output logic         is_learn,
  output logic         is_aging,
  output logic         is_cpu,
  output logic         is_write,
  output logic         is_delete,
  output logic [7:0]   bucket,
  output logic [1:0]   way,
  output logic [255:0] data
);

  logic take_aging;
  logic take_learn;

  // The register follows the source that would start next, in the arbiter's order,
  // for as long as no operation is in the pipeline. It then holds from the start
  // cycle to the decision, and its enable does not wait for the start decision.
  assign take_aging = !cpu_valid && aging_armed;
  assign take_learn = !cpu_valid && !aging_armed;

  // KIND
  always_ff @(posedge clk) begin
    if (!operation_busy) begin
      is_learn <= take_learn;
      is_aging <= take_aging;
      is_cpu <= cpu_valid;
      is_write <= cpu_valid && cpu_kind == hrt_pkg::OP_CPU_WRITE;
      is_delete <= cpu_valid && cpu_kind == hrt_pkg::OP_CPU_DELETE;
    end
  end

  // LOCATION
  always_ff @(posedge clk) begin
    if (!operation_busy) begin
      if (cpu_valid) begin
        bucket <= cpu_bucket;
        way <= cpu_way;
      end
      else if (aging_armed) begin
        bucket <= aging_bucket;
        way <= aging_way;
      end
      else begin
        bucket <= learn_bucket;
        way <= 2'd0;
      end
    end
  end

  // DATA
  always_ff @(posedge clk) begin
    if (!operation_busy && cpu_valid) begin
      data[255:239] <= cpu_data[255:239];
    end
  end

  always_ff @(posedge clk) begin
    if (!operation_busy) begin
      if (cpu_valid) begin
        data[238:0] <= cpu_data[238:0];
      end
      else begin
        data[238:0] <= learn_data;
      end
    end
  end

endmodule
