// Clearing sweep, one zero write to every bucket of all eight SRAMs.
module hrt_bank_sweep (
  input  logic       clk,
  input  logic       reset,
  input  logic       start,
  output logic       active,
  output logic [7:0] bucket,
  output logic       sweep_done
);

  // POINTER
  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
      bucket <= 8'd0;
    end
    else if (start) begin
      active <= 1'b1;
      bucket <= 8'd0;
    end
    else if (active) begin
      active <= bucket != 8'hFF;
      bucket <= bucket + 8'd1;
    end
  end

  // DONE PULSE
  always_ff @(posedge clk) begin
    if (reset) begin
      sweep_done <= 1'b0;
    end
    else begin
      sweep_done <= active && !start && bucket == 8'hFF;
    end
  end

endmodule
