// Bank input register at the south edge, with the registered reset.
module hrt_bank_input (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [2:0]   bank_id,
  input  logic         lkp_valid,
  input  logic [7:0]   lkp_bucket,
  input  logic [140:0] lkp_key,
  input  logic         op_valid,
  input  logic [2:0]   op_kind,
  input  logic [7:0]   op_bucket,
  input  logic [1:0]   op_way,
  input  logic [255:0] op_data,
  input  logic         evt_credit,
  input  logic         evt_slot,
  input  logic         tick,
  input  logic [11:0]  tick_now,
  input  logic [11:0]  window,
  output logic         reset,
  output logic [2:0]   bank_id_q,
  output logic         lookup_valid,
  output logic [7:0]   lookup_bucket,
  output logic [140:0] lookup_key,
  output logic         operation_valid,
  output logic [2:0]   operation_kind,
  output logic [7:0]   operation_bucket,
  output logic [1:0]   operation_way,
  output logic [255:0] operation_data,
  output logic         event_credit,
  output logic         event_slot,
  output logic         tick_pulse,
  output logic [11:0]  tick_count,
  output logic [11:0]  window_ticks
);

  logic reset_n_q;

  // RESET
  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  assign reset = !reset_n_q;

  // CONTROL
  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_valid <= 1'b0;
      operation_valid <= 1'b0;
      event_credit <= 1'b0;
      event_slot <= 1'b0;
      tick_pulse <= 1'b0;
    end
    else begin
      lookup_valid <= lkp_valid;
      operation_valid <= op_valid;
      event_credit <= evt_credit;
      event_slot <= evt_slot;
      tick_pulse <= tick;
    end
  end

  // DATA
  always_ff @(posedge clk) begin
    bank_id_q <= bank_id;
    lookup_bucket <= lkp_bucket;
    lookup_key <= lkp_key;
    operation_kind <= op_kind;
    operation_bucket <= op_bucket;
    operation_way <= op_way;
    operation_data <= op_data;
    tick_count <= tick_now;
    window_ticks <= window;
  end

endmodule
