// Reset synchronizer from an asynchronous active-low pin to a synchronous active-high reset.
module hrt_reset_sync (
  input  logic clk,
  input  logic rst_in_n,   // asynchronous pin
  input  logic scan_mode,
  output logic rst_out
);

  logic sync_stage1_q;
  logic sync_stage2_q;

  // Both edges of the pin are synchronized, so assertion also takes two cycles.
  always_ff @(posedge clk) begin
    sync_stage1_q <= ~rst_in_n;
    sync_stage2_q <= sync_stage1_q;
  end

  // In test the pin drives the reset directly, so scan shift and capture control it.
  assign rst_out = scan_mode ? ~rst_in_n : sync_stage2_q;

endmodule
