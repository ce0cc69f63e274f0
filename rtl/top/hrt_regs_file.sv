// Configuration, status and table-access registers on clk_core.
module hrt_regs_file (
  input  logic         clk_core,
  input  logic         core_rst,
  input  logic         access_valid,       // one cycle
  input  logic         access_write,       // held until the next access
  input  logic [7:0]   access_addr,
  input  logic [31:0]  access_wdata,
  output logic         access_done,        // one cycle, with read_data
  output logic [31:0]  read_data,          // held until the next access
  output logic         upper_en,
  output logic         upper_en_next,      // the value upper_en takes at the next edge
  output logic         clear_pulse,
  output logic [11:0]  window,
  output logic [31:0]  tick_divider,
  output logic         table_start,
  output logic [1:0]   table_op,
  output logic [2:0]   table_bank,
  output logic [7:0]   table_bucket,
  output logic [1:0]   table_way,
  output logic [255:0] table_wdata,
  input  logic         table_done,
  input  logic         table_error,
  input  logic [255:0] table_rdata,
  input  logic [7:0]   status_low,
  input  logic [7:0]   sweep_needed,
  input  logic [11:0]  tick_now,
  input  logic         learn_accepted,
  input  logic         event_delivered
);

  // ADDRESS MAP
  localparam int ADDR_ID = 'h00;
  localparam int ADDR_CONTROL = 'h01;
  localparam int ADDR_STATUS = 'h02;
  localparam int ADDR_WINDOW = 'h03;
  localparam int ADDR_TICK_DIVIDER = 'h04;
  localparam int ADDR_TICK_COUNT = 'h05;
  localparam int ADDR_TABLE_CONTROL = 'h06;
  localparam int ADDR_TABLE_DATA_FIRST = 'h08;
  localparam int ADDR_LEARN_COUNT = 'h10;
  localparam int ADDR_EVENT_COUNT = 'h11;

  // RESET VALUES
  localparam logic [31:0] ID_VALUE = 32'h4852_5401;
  localparam logic [11:0] WINDOW_RESET = 12'd1800;
  localparam logic [31:0] TICK_DIVIDER_RESET = 32'd110_000_000;

  localparam logic [1:0] TABLE_OP_READ = 2'd0;

  localparam int SOURCES = 18;               // readable addresses 0x00 to 0x11

  logic               write_strobe;
  logic [SOURCES-1:0] address_match;
  logic               decode_valid_q;
  logic [SOURCES-1:0] decode_select_q;
  logic               control_write;
  logic               window_write;
  logic               tick_divider_write;
  logic               table_control_write;
  logic [7:0]         table_data_write;
  logic               table_start_next;
  logic               table_read_done;
  logic [31:0]        read_value;
  logic               access_done_q;

  logic               upper_en_q;
  logic               clear_pulse_q;
  logic [11:0]        window_q;
  logic [31:0]        tick_divider_q;
  logic               table_start_q;
  logic [1:0]         table_op_q;
  logic [2:0]         table_bank_q;
  logic [7:0]         table_bucket_q;
  logic [1:0]         table_way_q;
  logic               table_error_q;
  logic               table_busy_q;
  logic [7:0][31:0]   table_data_q;
  logic [15:0]        learn_count_low_q;
  logic [15:0]        learn_count_high_q;
  logic               learn_carry_q;
  logic [15:0]        learn_low_snapshot_q;
  logic [15:0]        event_count_low_q;
  logic [15:0]        event_count_high_q;
  logic               event_carry_q;
  logic [15:0]        event_low_snapshot_q;
  logic [31:0]        read_data_q;
  logic [31:0]        read_reset_value;
  logic               core_rst_q;

  // ADDRESS DECODE
  // The address is decoded into a registered one-hot select a cycle ahead of the access,
  // because the write enables fan out to more than 300 flops.
  always_comb begin
    for (int index = 0; index < SOURCES; index++)
      address_match[index] = (access_addr == 8'(index));
  end

  always_ff @(posedge clk_core) begin
    if (core_rst)
      decode_valid_q <= 1'b0;
    else
      decode_valid_q <= access_valid;
  end

  always_ff @(posedge clk_core) begin
    if (access_valid)
      decode_select_q <= address_match;
  end

  // WRITE STROBES
  assign write_strobe = decode_valid_q & access_write;
  assign control_write = write_strobe & decode_select_q[ADDR_CONTROL];
  assign window_write = write_strobe & decode_select_q[ADDR_WINDOW];
  assign tick_divider_write = write_strobe & decode_select_q[ADDR_TICK_DIVIDER];
  assign table_control_write = write_strobe & decode_select_q[ADDR_TABLE_CONTROL];

  always_comb begin
    for (int word = 0; word < 8; word++)
      table_data_write[word] = write_strobe & decode_select_q[ADDR_TABLE_DATA_FIRST + word] & ~table_busy_q;
  end

  // CONFIGURATION
  assign upper_en_next = core_rst ? 1'b0 : control_write ? access_wdata[0] : upper_en_q;

  always_ff @(posedge clk_core) begin
    upper_en_q <= upper_en_next;
  end

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      clear_pulse_q <= 1'b0;
      window_q <= WINDOW_RESET;
      tick_divider_q <= TICK_DIVIDER_RESET;
    end else begin
      clear_pulse_q <= control_write & access_wdata[1];
      if (window_write)
        window_q <= access_wdata[11:0];
      if (tick_divider_write)
        tick_divider_q <= access_wdata;
    end
  end

  // TABLE ACCESS
  // A write to TABLE_CONTROL while an operation is busy is dropped as a whole, so the
  // operation fields stay stable until table_done.
  assign table_start_next = table_control_write & ~table_busy_q;
  assign table_read_done = table_done & ~table_error & (table_op_q == TABLE_OP_READ);

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      table_start_q <= 1'b0;
      table_op_q <= '0;
      table_bank_q <= '0;
      table_bucket_q <= '0;
      table_way_q <= '0;
      table_error_q <= 1'b0;
      table_busy_q <= 1'b0;
    end else begin
      table_start_q <= table_start_next;
      if (table_start_next) begin
        table_op_q <= access_wdata[1:0];
        table_bank_q <= access_wdata[4:2];
        table_bucket_q <= access_wdata[12:5];
        table_way_q <= access_wdata[14:13];
        table_error_q <= 1'b0;
        table_busy_q <= 1'b1;
      end else if (table_done) begin
        table_error_q <= table_error;
        table_busy_q <= 1'b0;
      end
    end
  end

  // Read data of a finishing operation takes priority over a register write in the same
  // cycle. A read that ends with an error read nothing, or lost some of its beats to the
  // switched reset, so it leaves the words as they were.
  always_ff @(posedge clk_core) begin
    for (int word = 0; word < 8; word++) begin
      if (core_rst)
        table_data_q[word] <= '0;
      else if (table_read_done)
        table_data_q[word] <= table_rdata[32*word +: 32];
      else if (table_data_write[word])
        table_data_q[word] <= access_wdata;
    end
  end

  // ACTIVITY COUNTERS
  // Each counter is split into 16-bit halves with a registered carry, for timing. The upper half
  // then lags the lower by one cycle, so a read takes the lower half in the cycle that the access
  // starts and the upper half a cycle later. The pair is then the exact count of one cycle.
  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      learn_count_low_q <= '0;
      learn_carry_q <= 1'b0;
      learn_count_high_q <= '0;
      event_count_low_q <= '0;
      event_carry_q <= 1'b0;
      event_count_high_q <= '0;
    end else begin
      if (learn_accepted)
        learn_count_low_q <= learn_count_low_q + 1'b1;
      learn_carry_q <= learn_accepted & (&learn_count_low_q);
      if (learn_carry_q)
        learn_count_high_q <= learn_count_high_q + 1'b1;
      if (event_delivered)
        event_count_low_q <= event_count_low_q + 1'b1;
      event_carry_q <= event_delivered & (&event_count_low_q);
      if (event_carry_q)
        event_count_high_q <= event_count_high_q + 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (access_valid) begin
      learn_low_snapshot_q <= learn_count_low_q;
      event_low_snapshot_q <= event_count_low_q;
    end
  end

  // READ MUX
  always_comb begin
    read_value = '0;
    for (int word = 0; word < 8; word++) begin
      if (decode_select_q[ADDR_TABLE_DATA_FIRST + word])
        read_value = read_value | table_data_q[word];
    end
    if (decode_select_q[ADDR_ID])
      read_value = read_value | ID_VALUE;
    if (decode_select_q[ADDR_CONTROL])
      read_value = read_value | {31'd0, upper_en_q};
    if (decode_select_q[ADDR_STATUS])
      read_value = read_value | {16'd0, sweep_needed, status_low};
    if (decode_select_q[ADDR_WINDOW])
      read_value = read_value | {20'd0, window_q};
    if (decode_select_q[ADDR_TICK_DIVIDER])
      read_value = read_value | tick_divider_q;
    if (decode_select_q[ADDR_TICK_COUNT])
      read_value = read_value | {20'd0, tick_now};
    if (decode_select_q[ADDR_TABLE_CONTROL])
      read_value = read_value | {table_busy_q, table_error_q, 15'd0, table_way_q, table_bucket_q, table_bank_q, table_op_q};
    if (decode_select_q[ADDR_LEARN_COUNT])
      read_value = read_value | {learn_count_high_q, learn_low_snapshot_q};
    if (decode_select_q[ADDR_EVENT_COUNT])
      read_value = read_value | {event_count_high_q, event_low_snapshot_q};
  end

  // RESET VALUE OF THE SELECTED REGISTER
  // The clk_reg side can still complete an access that was acknowledged just before a core
  // reset, so the first reset cycle loads the read data register with the value that the
  // selected register takes in the reset. It changes only at that edge, and is stable by
  // edge A + 3. STATUS reads 0x0000FF14 while the core reset is held.
  always_comb begin
    read_reset_value = '0;
    if (decode_select_q[ADDR_ID])
      read_reset_value = read_reset_value | ID_VALUE;
    if (decode_select_q[ADDR_STATUS])
      read_reset_value = read_reset_value | 32'h0000_FF14;
    if (decode_select_q[ADDR_WINDOW])
      read_reset_value = read_reset_value | {20'd0, WINDOW_RESET};
    if (decode_select_q[ADDR_TICK_DIVIDER])
      read_reset_value = read_reset_value | TICK_DIVIDER_RESET;
  end

  always_ff @(posedge clk_core) begin
    core_rst_q <= core_rst;
  end

  // A write returns zero read data.
  always_ff @(posedge clk_core) begin
    if (core_rst && !core_rst_q)
      read_data_q <= access_write ? '0 : read_reset_value;
    else if (decode_valid_q)
      read_data_q <= access_write ? '0 : read_value;
  end

  always_ff @(posedge clk_core) begin
    if (core_rst)
      access_done_q <= 1'b0;
    else
      access_done_q <= decode_valid_q;
  end

  // OUTPUTS
  assign access_done = access_done_q;
  assign read_data = read_data_q;
  assign upper_en = upper_en_q;
  assign clear_pulse = clear_pulse_q;
  assign window = window_q;
  assign tick_divider = tick_divider_q;
  assign table_start = table_start_q;
  assign table_op = table_op_q;
  assign table_bank = table_bank_q;
  assign table_bucket = table_bucket_q;
  assign table_way = table_way_q;
  assign table_wdata = table_data_q;

endmodule
