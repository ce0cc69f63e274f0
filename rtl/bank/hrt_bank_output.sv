// Bank output register for lookup results and status.
module hrt_bank_output (
  input  logic        clk,
  input  logic        reset,
  input  logic        result_hit,
  input  logic        result_duplicate,
  input  logic [47:0] result_mac,
  input  logic [17:0] result_adj,
  input  logic        learn_pop,
  input  logic        bank_idle,
  output logic        res_hit,
  output logic        res_duplicate,
  output logic [47:0] res_mac,
  output logic [17:0] res_adj,
  output logic        lrn_pop,
  output logic        idle
);

  // CONTROL
  always_ff @(posedge clk) begin
    if (reset) begin
      res_hit <= 1'b0;
      lrn_pop <= 1'b0;
      idle <= 1'b0;
    end
    else begin
      res_hit <= result_hit;
      lrn_pop <= learn_pop;
      idle <= bank_idle;
    end
  end

  // RESULT DATA
  always_ff @(posedge clk) begin
    if (result_hit) begin
      res_duplicate <= result_duplicate;
      res_mac <= result_mac;
      res_adj <= result_adj;
    end
    else begin
      res_duplicate <= 1'b0;
      res_mac <= '0;
      res_adj <= '0;
    end
  end

endmodule
