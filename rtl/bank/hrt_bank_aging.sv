// Aging walker, one operation for every bucket and way in each round of 1,024 ticks.
module hrt_bank_aging (
  input  logic        clk,
  input  logic        reset,
  input  logic        tick,
  input  logic [9:0]  tick_position,    // ticks since the core reset, less one, mod 1024
  input  logic        start,
  input  logic        done,
  input  logic        sweep_done,
  input  logic        sweep_busy,       // a sweep waits or runs
  input  logic        sweep_running,    // a sweep starts or runs
  input  logic        resume,
  input  logic [12:0] resume_ticks,
  output logic        resuming,         // the round after a RESUME, no learn starts
  output logic [12:0] outage,
  output logic        armed,
  output logic        busy,
  output logic [7:0]  bucket,
  output logic [1:0]  way
);

  logic [9:0]  pointer;
  logic [9:0]  target;
  logic        synced;
  logic        running;
  logic        behind;
  logic [10:0] round_left;
  logic        round_open;                // no reset, kept through a switched reset
  logic [13:0] outage_sum;

  assign busy = armed || running || resuming;
  assign bucket = pointer[9:2];
  assign way = pointer[1:0];

  // POSITIONS
  // Each tick names the position that the walk owes (ticks since the core reset, less one,
  // mod 1024). The walker visits positions in turn until it has caught up, so an operation
  // held past its tick delays the walk but skips nothing.
  assign behind = resuming || (synced && pointer != target + 10'd1);

  // RESUME ROUND
  // A switched reset with the upper half in use stops the walk for as long as it is held,
  // so the ages of the entries may have wrapped. The RESUME that follows it starts a round
  // over every position, from the pointer, in which the decision also closes each window
  // that the ticks of the reset show to have wrapped. The end of a sweep ends the round,
  // because the table is then empty.
  always_ff @(posedge clk) begin
    if (reset || sweep_done)
      round_left <= '0;
    else if (resume)
      round_left <= 11'd1024;
    else if (done && resuming)
      round_left <= round_left - 11'd1;
  end

  // A switched reset that cuts a round short leaves positions that it has not judged. No
  // learn or CPU write has started since the first of the resets, so every entry is at least
  // as old as all their ticks together, and the next round takes their sum, up to 4,096.
  // The top sends RESUME only to a bank that has been swept since power-up, so round_open
  // is known whenever a RESUME reads it.
  always_ff @(posedge clk) begin
    if (sweep_done)
      round_open <= 1'b0;
    else if (resume)
      round_open <= 1'b1;
    else if (done && round_left == 11'd1)
      round_open <= 1'b0;
  end

  assign outage_sum = {1'b0, outage} + {1'b0, resume_ticks};

  always_ff @(posedge clk) begin
    if (resume) begin
      if (!round_open)
        outage <= resume_ticks;
      else if (outage_sum >= 14'd4096)
        outage <= 13'd4096;
      else
        outage <= outage_sum[12:0];
    end
  end

  assign resuming = round_left != '0;

  // The top holds back ticks while a sweep is owed, so the end of a sweep also takes the
  // position of the last tick as the target.
  always_ff @(posedge clk) begin
    if (reset) begin
      synced <= 1'b0;
      target <= '0;
    end
    else if (tick || sweep_done) begin
      target <= tick_position;
      synced <= synced || tick;
    end
  end

  // The pointer has no reset. A switched reset with the upper half in use keeps the entries,
  // so the walk goes on after it from where it stood and catches up over the ticks that
  // passed during the reset. Every other reset is followed by a sweep, which empties the
  // table, and the walk starts again there at the position of the next tick.
  always_ff @(posedge clk) begin
    if (sweep_done)
      pointer <= tick_position + 10'd1;
    else if (done && !reset)
      pointer <= pointer + 10'd1;
  end

  // ARM AND RUN
  // Nothing is armed while a sweep waits or runs. The sweep empties the table anyway, and an
  // operation armed under it would visit the position that its end gives the pointer, after
  // which the walk would owe a whole round. The round after a RESUME goes on while a sweep
  // waits, because the sweep can wait for a CPU write that waits for the round.
  always_ff @(posedge clk) begin
    if (reset) begin
      armed <= 1'b0;
      running <= 1'b0;
    end
    else begin
      if (start) begin
        armed <= 1'b0;
      end
      else if (behind && !armed && !running && !(resuming ? sweep_running : sweep_busy)) begin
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

endmodule
