// Simulation model of the 256 x 128 single-port SRAM macro.
module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] memory [256];

  // A write replaces the word. An unknown control or address on an enabled cycle
  // corrupts the whole array, because the real macro gives no guarantee then.
  always_ff @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b1 && !$isunknown(addr_in)) begin
      memory[addr_in] <= wd_in;
    end
    else if (ce_in !== 1'b0 && ($isunknown(ce_in) || $isunknown(we_in) || $isunknown(addr_in))) begin
      for (int i = 0; i < 256; i++) begin
        memory[i] <= 'x;
      end
    end
  end

  // Read data are valid only in the cycle after a read. A write or an idle cycle
  // leaves the output unknown, so a capture at the wrong time shows up as X.
  always_ff @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b0 && !$isunknown(addr_in)) begin
      rd_out <= memory[addr_in];
    end
    else begin
      rd_out <= 'x;
    end
  end

endmodule
