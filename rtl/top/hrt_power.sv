// Sweep and power control: upper-half mode, drain detection, sweep flags, switched clock and reset, tick.
module hrt_power (
  input  logic          clk,
  input  logic          rst,                  // core reset
  input  logic          sw_pin_rst,           // synchronized switched-reset pin
  input  logic          scan_mode,

  // CONFIGURATION
  input  logic          upper_en,
  input  logic          upper_en_next,        // the value upper_en takes at the next edge
  input  logic          clear_pulse,
  input  logic [31:0]   tick_divider,
  input  logic          tick_divider_written,
  input  logic [11:0]   window,

  // BANK STATE
  input  logic [7:0]    bank_idle,
  input  logic [7:0]    bank_sweep_done,
  input  logic [7:0]    learn_credit_full,    // with this cycle's pops, before its dispatch
  input  logic [7:0]    table_outstanding,    // after this cycle's dispatch

  // DISPATCH CONTROL
  output logic          upper_active,         // bank mask 111
  output logic          learn_open,
  output logic          learn_port_open,      // for the registered lrn_ready
  output logic          upper_credit_open,
  output logic [7:0]    bank_in_use,
  output logic [7:0]    table_hold,
  output logic [7:0]    sweep_command,        // one-hot, takes the next op slot
  output logic          sweep_flush,          // with sweep_command: drop learns still queued
  output logic          upper_drained,        // the drain of banks 4 to 7 for power-down is complete
  output logic [7:0]    sweep_hold,           // no event credits: a sweep is due or sent
  output logic          slot_all_banks,       // the event slot turns over eight banks
  output logic [7:0]    lookup_blocked,       // lookups dropped at the spine head
  output logic          resume_command,       // RESUME, takes the next op slot after a sweep
  output logic [3:0]    resume_banks,         // banks 4 to 7 that get it
  output logic [12:0]   resume_ticks,         // ticks of the switched reset, up to 4,096

  // SWITCHED DOMAIN
  output logic          sw_rst,
  output logic          sw_clock_run,         // for the switched segment's gate registers, with the pin
  output logic          pwr_drained,

  // SPINE HEAD
  output logic [1:0]    head_tick,            // banks 0 to 3, banks 4 to 7
  output logic [11:0]   head_tick_now,
  output logic [11:0]   head_window,

  // STATUS
  output logic [7:0]    sweep_needed,
  output logic [7:0]    status_low,
  output logic [11:0]   tick_now
);

  typedef enum logic [2:0] {
    UPPER_OFF  = 3'd0,
    UP_DRAIN   = 3'd1,
    UP_SWEEP   = 3'd2,
    UPPER_ON   = 3'd3,
    DOWN_DRAIN = 3'd4
  } mode_t;

  // The switched clock runs on after the mask drops banks 4 to 7, so that R1 is flushed to
  // zeros before it stops. A stopped R1 would otherwise feed its last word west every cycle.
  localparam int CLOCK_TAIL_CYCLES = 12;

  mode_t        mode_q;
  mode_t        mode_next;
  logic         mode_settled_q;
  logic         transition;
  logic [7:0]   sweep_scope;
  logic [7:0]   sweep_set;
  logic [7:0]   sweep_needed_q;
  logic [7:0]   sweep_needed_next;
  logic [7:0]   sweep_armed_q;
  logic [7:0]   sweep_sent_q;
  logic [7:0]   sweep_stale_q;
  logic [7:0]   sweep_allowed;
  logic [7:0]   sweep_candidate;
  logic [7:0]   sweep_pick;
  logic [7:0]   sweep_active;
  logic [7:0]   sweep_command_q;
  logic [7:0]   drained_q;
  logic [7:0]   quiet_q;
  logic [3:0]   upper_idle_q;
  logic         sweep_flush_q;
  logic         sweep_busy;

  logic         sw_source;
  logic         hold_active;
  logic [4:0]   hold_count_q;
  logic         sw_rst_next;
  logic         sw_rst_q;
  logic [3:0]   tail_count_q;
  logic [3:0]   tail_count_next;
  logic         sw_clock_run_next;
  logic         sw_clock_run_q;
  logic         sw_clock_enable_q;
  logic         pwr_drained_q;

  logic [31:0]  tick_divider_used;
  logic [31:0]  tick_divider_q;
  logic         tick_enabled_q;
  logic         tick_restart_q;
  logic [31:0]  tick_count_q;
  logic [31:0]  tick_count_next;
  logic         tick_due;
  logic [1:0]   tick_q;
  logic [11:0]  tick_now_q;
  logic [11:0]  window_q;

  logic         sw_rst_seen_q;
  logic [12:0]  outage_q;
  logic         resume_owed_q;
  logic         resume_due;
  logic [3:0]   resume_settle_q;

  // SWITCHED RESET
  // Core reset or the pin, then a hold of SWITCHED_HOLD_CYCLES with the clock running so that
  // the synchronous resets of the switched domain act.
  assign sw_source = rst | sw_pin_rst;

  always_ff @(posedge clk) begin
    if (sw_source)
      hold_count_q <= 5'(hrt_pkg::SWITCHED_HOLD_CYCLES);
    else if (hold_count_q != '0)
      hold_count_q <= hold_count_q - 1'b1;
  end

  assign hold_active = ~sw_source & (hold_count_q != '0);
  assign sw_rst_next = sw_source | hold_active;

  always_ff @(posedge clk) begin
    sw_rst_q <= sw_rst_next;
  end

  // In test the reset pins reach the switched domain directly.
  assign sw_rst = scan_mode ? sw_source : sw_rst_q;

  // MODE
  assign upper_active = (mode_q == UP_SWEEP) | (mode_q == UPPER_ON) | (mode_q == DOWN_DRAIN);
  assign transition = (mode_q == UP_DRAIN) | (mode_q == UP_SWEEP) | (mode_q == DOWN_DRAIN);

  // UPPER_EN is looked at only in UPPER_OFF and UPPER_ON, so every transition runs to its end.
  always_comb begin
    mode_next = mode_q;
    case (mode_q)
      UPPER_OFF:
        if (upper_en)
          mode_next = UP_DRAIN;
      UP_DRAIN:
        if (mode_settled_q && &quiet_q && &upper_idle_q)
          mode_next = UP_SWEEP;
      UP_SWEEP:
        if (sweep_needed_q == '0)
          mode_next = UPPER_ON;
      UPPER_ON:
        if (!upper_en)
          mode_next = DOWN_DRAIN;
      DOWN_DRAIN:
        if (mode_settled_q && &drained_q[7:4])
          mode_next = UPPER_OFF;
      default:
        mode_next = UPPER_OFF;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mode_q <= UPPER_OFF;
      mode_settled_q <= 1'b0;
    end else begin
      mode_q <= mode_next;
      mode_settled_q <= mode_next == mode_q;
    end
  end

  // DRAIN DETECTION
  // A bank is drained when its idle bit and its full learn credits come from the same return
  // word, with no CPU operation or sweep in it. The credits miss the learn dispatched in the
  // cycle before, so a drain counts only from the second cycle after dispatch has stopped
  // (mode_settled_q, sweep_armed_q). Dispatch has stopped, so it cannot change back.
  always_ff @(posedge clk) begin
    if (rst)
      drained_q <= '0;
    else
      drained_q <= bank_idle & learn_credit_full & ~table_outstanding & ~sweep_active
                   & {{4{~sw_rst_q & ~resume_due & (resume_settle_q == '0)}}, 4'hF};
  end

  // A sweep and the upper-half clearing need no drain of the learn queues, because the bank
  // starts its sweep only once its started operations are done and its queued learns wait for
  // event credits. A drain would wait for evt_ready. Banks 4 to 7 hold no learns in UP_DRAIN,
  // and their idle bit shows that the power-up sequence has released their reset and clamp.
  always_ff @(posedge clk) begin
    if (rst) begin
      quiet_q <= '0;
      upper_idle_q <= '0;
    end else begin
      quiet_q <= ~table_outstanding & ~sweep_active & {{4{~sw_rst_q}}, 4'hF};
      upper_idle_q <= bank_idle[7:4] & {4{~sw_rst_q}};
    end
  end

  // SWEEP FLAGS
  assign sweep_scope = {{4{upper_active}}, 4'hF};

  always_comb begin
    sweep_set = '0;
    if (clear_pulse)
      sweep_set = sweep_scope;
    // Entries learned with four banks hash elsewhere with eight, so every bank is flagged as
    // soon as UPPER_EN is taken. The flags are then in force before the mask widens.
    if (mode_q == UPPER_OFF && mode_next == UP_DRAIN)
      sweep_set = 8'hFF;
    if (mode_q == DOWN_DRAIN && mode_next == UPPER_OFF)
      sweep_set = sweep_set | 8'hF0;
  end

  // A flag set again while its bank's sweep is under way survives that sweep's done, so
  // that the upper-half clearing repeats a CLEAR sweep with the flush bit.
  assign sweep_needed_next = (sweep_needed_q & ~(bank_sweep_done & sweep_sent_q & ~sweep_stale_q)) | sweep_set;

  always_ff @(posedge clk) begin
    if (rst)
      sweep_needed_q <= 8'hFF;
    else
      sweep_needed_q <= sweep_needed_next;
  end

  // SWEEP COMMANDS
  // One sweep is sent per cycle, to the lowest flagged bank that is drained and in use.
  assign sweep_allowed[3:0] = {4{mode_q != UP_DRAIN}};
  assign sweep_allowed[7:4] = {4{((mode_q == UP_SWEEP) | (mode_q == UPPER_ON)) & ~sw_rst_q}};
  assign sweep_candidate = sweep_needed_q & sweep_armed_q & ~sweep_sent_q & quiet_q & sweep_allowed;
  assign sweep_pick = sweep_candidate & (~sweep_candidate + 1'b1);
  assign sweep_active = sweep_sent_q | sweep_pick;

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_armed_q <= '0;
      sweep_stale_q <= '0;
      sweep_command_q <= '0;
      sweep_flush_q <= 1'b0;
      sweep_sent_q <= '0;
    end else begin
      sweep_armed_q <= sweep_needed_q;
      sweep_command_q <= sweep_pick;
      sweep_flush_q <= mode_q == UP_SWEEP;
      sweep_sent_q <= (sweep_sent_q | sweep_pick) & ~bank_sweep_done & {{4{~sw_rst_q}}, 4'hF};
      sweep_stale_q <= (sweep_stale_q | (sweep_set & (sweep_sent_q | sweep_pick))) & ~bank_sweep_done
                       & {{4{~sw_rst_q}}, 4'hF};
    end
  end

  assign sweep_command = sweep_command_q;
  assign sweep_flush = sweep_flush_q;

  // A flagged bank that may not be swept yet keeps getting event credits, so that the learns
  // of a drain for power-down finish. The flag is in force a cycle before the SWEEP is sent.
  assign sweep_hold = sweep_needed_q & (sweep_allowed | sweep_sent_q);
  assign upper_drained = (mode_q == DOWN_DRAIN) & (mode_next == UPPER_OFF);

  // Banks 0 to 3 can hold four event credits until their sweep in UP_SWEEP, so the slot
  // turns over them alone until then. Banks 4 to 7 have no events before UPPER_ON.
  assign slot_all_banks = (mode_q == UPPER_ON) | (mode_q == DOWN_DRAIN);
  assign sweep_needed = sweep_needed_q;
  assign sweep_busy = |(sweep_needed_q & sweep_scope);

  // OUTAGE
  // The ticks that pass while the switched reset is held are counted, up to 4,096. When the
  // reset ends in UPPER_ON, each of banks 4 to 7 that owes no sweep gets the count in a RESUME
  // ahead of any learn and closes by it every window that began before the reset. A window that
  // began before the reset is at least that old, so a 12-bit age below the count has wrapped.
  // A bank that owes a sweep is emptied by it, and in the other modes banks 4 to 7 take no
  // learn before their next sweep.
  assign resume_banks = {4{mode_q == UPPER_ON}} & ~sweep_needed_q[7:4];
  assign resume_due = (resume_owed_q | (sw_rst_seen_q & ~sw_rst_q)) & |resume_banks;
  assign resume_command = resume_due & ~|sweep_command_q;
  assign resume_ticks = outage_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      sw_rst_seen_q <= 1'b0;
      outage_q <= '0;
      resume_owed_q <= 1'b0;
    end else begin
      sw_rst_seen_q <= sw_rst_q;
      if (sw_rst_q) begin
        if (tick_due & ~outage_q[12])
          outage_q <= outage_q + 1'b1;
      end
      else if (~resume_due) begin
        outage_q <= '0;
      end
      resume_owed_q <= resume_due & ~resume_command;
    end
  end

  // The banks report idle between the end of their reset and the arrival of the RESUME, and
  // their idle bit reaches the top some cycles later, so banks 4 to 7 do not count as drained
  // until the RESUME's round has shown in their idle bits.
  always_ff @(posedge clk) begin
    if (rst)
      resume_settle_q <= '0;
    else if (resume_due)
      resume_settle_q <= 4'd12;
    else if (resume_settle_q != '0)
      resume_settle_q <= resume_settle_q - 1'b1;
  end

  // DISPATCH CONTROL
  assign learn_open = ~sweep_busy & ~transition & ~(upper_active & sw_rst_q) & ~resume_due;

  // The port closes a cycle ahead of dispatch, because lrn_ready is registered and no learn may
  // be taken once the switched reset has been synchronized.
  assign learn_port_open = learn_open & ~(upper_active & sw_rst_next);
  assign upper_credit_open = (mode_q != UPPER_OFF) & ~sw_rst_q;
  assign bank_in_use = {{4{((mode_q == UP_SWEEP) | (mode_q == UPPER_ON)) & ~sw_rst_q}}, 4'hF};
  assign lookup_blocked = sweep_needed_q | {{4{sw_rst_q}}, 4'h0};
  assign table_hold = {8{mode_q == UP_DRAIN || mode_q == UP_SWEEP}} | {{4{mode_q == DOWN_DRAIN}}, 4'h0} | sweep_needed_q;

  // SWITCHED CLOCK
  // In UPPER_OFF the clock runs only for the core reset, the hold and the tail. In every mode it stops while the
  // synchronized pin holds the switched reset, because VDD_SW may then be off. The domain is then
  // frozen until the hold, whose first edge registers the banks' reset.
  always_comb begin
    tail_count_next = tail_count_q;
    if (mode_q != UPPER_OFF && mode_next == UPPER_OFF)
      tail_count_next = 4'(CLOCK_TAIL_CYCLES);
    else if (tail_count_q != '0)
      tail_count_next = tail_count_q - 1'b1;
  end

  // The run term is computed a cycle ahead from the next values of the registers that it reads,
  // because its register sits in the clamp area and feeds the five gate registers, up to 520 um
  // east, in one cycle. The gates add the pin there. The core reset is synchronized in the west
  // block, too far for that cycle, so the clock runs on through a core reset while the pin allows.
  // The term is dropped while this synchronizer shows the pin, because the gates' own synchronizer
  // may show it up to two edges later and would then open a gate after pwr_drained (RV-11).
  assign sw_clock_run_next = (((mode_next != UPPER_OFF) & ~rst) | upper_en_next | ((tail_count_next > 4'd1) & ~rst)
                              | sw_source | (hold_count_q > 5'd1)) & ~sw_pin_rst;

  always_ff @(posedge clk) begin
    sw_clock_run_q <= sw_clock_run_next;
  end

  assign sw_clock_run = sw_clock_run_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      tail_count_q <= '0;
      pwr_drained_q <= 1'b0;
    end else begin
      tail_count_q <= tail_count_next;
      pwr_drained_q <= (mode_q == UPPER_OFF) & ~sw_clock_enable_q;
    end
  end

  // The same enable as the gate registers load, for pwr_drained.
  always_ff @(posedge clk) begin
    sw_clock_enable_q <= sw_clock_run_q & ~sw_pin_rst;
  end

  assign pwr_drained = pwr_drained_q;

  // TICK
  // The count runs from 1 to the divider, so the terminal count is an equality compare. A new
  // divider restarts the count one cycle after it is taken, so the count never passes it.
  for (genvar index = 0; index < 32; index++) begin : g_tick_increment
    assign tick_count_next[index] = tick_count_q[index] ^ (&(tick_count_q | ~32'((64'(1) << index) - 1)));
  end

  // Dividers of 1 to 7 act as 8, so that an aging operation and its drain fit between ticks.
  // No tick goes to a segment while one of its banks waits for a sweep. The walk pointer has
  // no reset and is set at the end of the bank's sweep, so it is never used unknown.
  assign tick_divider_used = ((tick_divider != '0) & (tick_divider[31:3] == '0)) ? 32'd8 : tick_divider;

  assign tick_due = tick_enabled_q & (tick_count_q == tick_divider_q) & ~tick_restart_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      tick_divider_q <= '0;
      tick_enabled_q <= 1'b0;
      tick_restart_q <= 1'b0;
      tick_count_q <= 32'd1;
      tick_q <= '0;
      tick_now_q <= '0;
    end else begin
      tick_divider_q <= tick_divider_used;
      tick_enabled_q <= tick_divider_used != '0;
      tick_restart_q <= tick_divider_written | (tick_divider_used != tick_divider_q);
      tick_q <= {2{tick_due}} & ~{|sweep_needed_q[7:4], |sweep_needed_q[3:0]};
      if (tick_due | tick_restart_q)
        tick_count_q <= 32'd1;
      else if (tick_enabled_q)
        tick_count_q <= tick_count_next;
      if (tick_due)
        tick_now_q <= tick_now_q + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    window_q <= window;
  end

  assign head_tick = tick_q;
  assign head_tick_now = tick_now_q;
  assign head_window = window_q;
  assign tick_now = tick_now_q;

  // STATUS
  assign status_low = {3'b000, sw_rst_q, pwr_drained_q, sweep_busy, transition, upper_active};

endmodule
