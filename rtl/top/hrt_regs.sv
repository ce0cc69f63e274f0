// Register block: the reg_ port on clk_reg and the register file on clk_core.
module hrt_regs (
  input  logic         clk_reg,
  input  logic         rst_reg_n,          // asynchronous pin
  input  logic         clk_core,
  input  logic         core_rst,           // synchronized core reset, active high
  input  logic         scan_mode,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  output logic         upper_en,
  output logic         upper_en_next,
  output logic         clear_pulse,
  output logic [11:0]  window,
  output logic [31:0]  tick_divider,
  output logic         tick_divider_written,   // with the new value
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

  logic        reg_rst;
  logic        request;
  logic        request_write;
  logic [7:0]  request_addr;
  logic [31:0] request_wdata;
  logic        core_ack;
  logic        core_busy;
  logic        core_blocked;
  logic        access_valid;
  logic        access_write;
  logic [7:0]  access_addr;
  logic [31:0] access_wdata;
  logic        access_done;
  logic [31:0] read_data;
  logic        tick_write_q;
  logic        tick_written_q;

  // CLK_REG RESET
  hrt_reset_sync u_reg_reset_sync (
    .clk       (clk_reg),
    .rst_in_n  (rst_reg_n),
    .scan_mode (scan_mode),
    .rst_out   (reg_rst)
  );

  // CLK_REG SIDE
  hrt_regs_reg_side u_reg_side (
    .clk_reg        (clk_reg),
    .reg_rst        (reg_rst),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .request        (request),
    .request_write  (request_write),
    .request_addr   (request_addr),
    .request_wdata  (request_wdata),
    .core_ack       (core_ack),
    .core_busy      (core_busy),
    .core_blocked   (core_blocked),
    .core_read_data (read_data)
  );

  // CLK_CORE SIDE
  hrt_regs_core_side u_core_side (
    .clk_core      (clk_core),
    .core_rst      (core_rst),
    .request       (request),
    .request_write (request_write),
    .request_addr  (request_addr),
    .request_wdata (request_wdata),
    .core_ack      (core_ack),
    .core_busy     (core_busy),
    .core_blocked  (core_blocked),
    .access_valid  (access_valid),
    .access_write  (access_write),
    .access_addr   (access_addr),
    .access_wdata  (access_wdata),
    .access_done   (access_done)
  );

  // TICK_DIVIDER WRITE
  // A write restarts the tick count even when it leaves the value unchanged. The pulse follows
  // the register file's decode stage, so it comes with the new value.
  localparam logic [7:0] ADDR_TICK_DIVIDER = 8'h04;

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      tick_write_q <= 1'b0;
      tick_written_q <= 1'b0;
    end else begin
      tick_write_q <= access_valid & access_write & (access_addr == ADDR_TICK_DIVIDER);
      tick_written_q <= tick_write_q;
    end
  end

  assign tick_divider_written = tick_written_q;

  // REGISTER FILE
  hrt_regs_file u_file (
    .clk_core        (clk_core),
    .core_rst        (core_rst),
    .access_valid    (access_valid),
    .access_write    (access_write),
    .access_addr     (access_addr),
    .access_wdata    (access_wdata),
    .access_done     (access_done),
    .read_data       (read_data),
    .upper_en        (upper_en),
    .upper_en_next   (upper_en_next),
    .clear_pulse     (clear_pulse),
    .window          (window),
    .tick_divider    (tick_divider),
    .table_start     (table_start),
    .table_op        (table_op),
    .table_bank      (table_bank),
    .table_bucket    (table_bucket),
    .table_way       (table_way),
    .table_wdata     (table_wdata),
    .table_done      (table_done),
    .table_error     (table_error),
    .table_rdata     (table_rdata),
    .status_low      (status_low),
    .sweep_needed    (sweep_needed),
    .tick_now        (tick_now),
    .learn_accepted  (learn_accepted),
    .event_delivered (event_delivered)
  );

endmodule
