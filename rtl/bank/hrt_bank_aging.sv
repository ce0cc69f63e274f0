// Aging walker, one armed operation per tick over every bucket and way.
module hrt_bank_aging (
  input  logic       clk,
  input  logic       reset,
  input  logic       tick,
  input  logic [9:0] tick_position,     // ticks since the core reset, less one, mod 1024
  input  logic       start,
  input  logic       done,
  output logic       armed,
  output logic       busy,
  output logic [7:0] bucket,
  output logic [1:0] way
);

  logic [9:0] pointer;
  logic       running;

  assign busy = armed || running;
  assign bucket = pointer[9:2];
  assign way = pointer[1:0];

  // ARM AND RUN
  always_ff @(posedge clk) begin
    if (reset) begin
      armed <= 1'b0;
      running <= 1'b0;
    end
    else begin
      if (start) begin
        armed <= 1'b0;
      end
      else if (tick && !busy) begin
        armed <= 1'b1;
      end
      if (start) begin
        running <= 1'b1;
      end
      else if (done) begin
        running <= 1'b0;
      end
    end
  end

  // POSITION
  // Each tick arms the position that the tick count names, so the walk keeps its period
  // through a switched reset of the bank and the ticks that pass while it is held.
  always_ff @(posedge clk) begin
    if (reset) begin
      pointer <= '0;
    end
    else if (tick && !busy) begin
      pointer <= tick_position;
    end
  end

endmodule
