// Serializer of the CPU response, four 64-bit beats of the entry.
module hrt_bank_cpu_response (
  input  logic         clk,
  input  logic         reset,
  input  logic         start,
  input  logic [255:0] entry,
  output logic         busy,
  output logic         cpu_valid,
  output logic [63:0]  cpu_data
);

  logic       active;
  logic [1:0] beat;
  logic [1:0] beat_select;
  logic       send;

  // The entry register holds still for the four cycles from start, because the next
  // operation can read no earlier than the cycle after start and loads the entry
  // register two cycles after its read.
  assign send = start || active;
  assign beat_select = start ? 2'd0 : beat;

  // BEAT COUNTER
  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
      beat <= 2'd0;
    end
    else if (start) begin
      active <= 1'b1;
      beat <= 2'd1;
    end
    else if (active) begin
      active <= beat != 2'd3;
      beat <= beat + 2'd1;
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      cpu_valid <= 1'b0;
    end
    else begin
      cpu_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    cpu_data <= send ? entry[64*beat_select +: 64] : 64'd0;
  end

  assign busy = active;

endmodule
