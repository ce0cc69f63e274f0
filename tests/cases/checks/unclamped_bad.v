// Top netlist with one switched net that reaches VDD logic past the clamps and one clamp enabled by a pin.
module hrt_top (clk_core, rst_core_n, pwr_clamp, scan_mode, scan_in, scan_out, pwr_drained);
  input clk_core;
  input rst_core_n;
  input pwr_clamp;
  input scan_mode;
  input [10:0] scan_in;
  output [10:0] scan_out;
  output pwr_drained;

  wire clk_sw;
  wire core_rst;
  wire clamp_stage1_n;
  wire clamp_stage2_n;
  wire clamp_active;
  wire clamp_n;
  wire far_switched_0;
  wire far_switched_1;
  wire far_0;
  wire far_1;
  wire seg_hi_scan;
  wire idle_4;
  wire idle_5;
  wire low;
  wire [3:0] chain_4;
  wire [3:0] chain_5;
  wire [3:0] chain_6;
  wire [3:0] chain_7;

  // CLOCK AND RESET
  BUFx2_ASAP7_75t_R \u_sw_clock_gate/u_icg  (.A(clk_core), .Y(clk_sw));
  INVx1_ASAP7_75t_R \u_core_rst_sync/invert  (.A(rst_core_n), .Y(core_rst));

  // CLAMP SYNCHRONIZER
  DFFHQNx1_ASAP7_75t_R \u_clamp_sync/stage1  (.CLK(clk_core), .D(pwr_clamp), .QN(clamp_stage1_n));
  DFFHQNx1_ASAP7_75t_R \u_clamp_sync/stage2  (.CLK(clk_core), .D(clamp_stage1_n), .QN(clamp_stage2_n));
  INVx1_ASAP7_75t_R \u_clamp_sync/out  (.A(clamp_stage2_n), .Y(clamp_active));
  INVx3_ASAP7_75t_R clamp_invert (.A(clamp_active), .Y(clamp_n));

  // SWITCHED SEGMENT
  DFFHQNx1_ASAP7_75t_R \u_seg_hi/r1_0  (.CLK(clk_sw), .D(idle_5), .QN(far_switched_0));
  DFFHQNx1_ASAP7_75t_R \u_seg_hi/r1_1  (.CLK(clk_sw), .D(core_rst), .QN(far_switched_1));
  TIELOx1_ASAP7_75t_R \u_seg_hi/scan_tie  (.L(seg_hi_scan));

  // SWITCHED BANKS
  hrt_bank u_bank_4 (.clk(clk_sw), .rst_n(rst_core_n), .idle(idle_4), .scan_in(scan_in[7:4]), .scan_out(chain_4));
  hrt_bank u_bank_5 (.clk(clk_sw), .rst_n(rst_core_n), .idle(idle_5), .scan_in(chain_4), .scan_out(chain_5));
  hrt_bank u_bank_6 (.clk(clk_sw), .rst_n(rst_core_n), .scan_in(chain_5), .scan_out(chain_6));
  hrt_bank u_bank_7 (.clk(clk_sw), .rst_n(rst_core_n), .scan_in(chain_6), .scan_out(chain_7));

  // CLAMPS
  AND2x2_ASAP7_75t_R \u_clamp/g_bit[0].u_and  (.A(far_switched_0), .B(clamp_n), .Y(far_0));
  AND2x2_ASAP7_75t_R \u_clamp/g_bit[1].u_and  (.A(far_switched_1), .B(scan_mode), .Y(far_1));
  AND2x2_ASAP7_75t_R \u_clamp/g_bit[2].u_and  (.A(chain_7[0]), .B(clamp_n), .Y(scan_out[4]));
  AND2x2_ASAP7_75t_R \u_clamp/g_bit[3].u_and  (.A(chain_7[1]), .B(clamp_n), .Y(scan_out[5]));
  AND2x2_ASAP7_75t_R \u_clamp/g_bit[4].u_and  (.A(chain_7[2]), .B(clamp_n), .Y(scan_out[6]));
  AND2x2_ASAP7_75t_R \u_clamp/g_bit[5].u_and  (.A(chain_7[3]), .B(clamp_n), .Y(scan_out[7]));
  AND2x2_ASAP7_75t_R \u_clamp/g_bit[6].u_and  (.A(seg_hi_scan), .B(clamp_n), .Y(scan_out[9]));

  // VDD LOGIC
  DFFHQNx1_ASAP7_75t_R \u_result/r0f_0  (.CLK(clk_core), .D(far_0), .QN(scan_out[0]));
  DFFHQNx1_ASAP7_75t_R \u_result/r0f_1  (.CLK(clk_core), .D(far_1), .QN(scan_out[1]));
  AND2x2_ASAP7_75t_R \u_power/drained  (.A(idle_4), .B(core_rst), .Y(pwr_drained));
  TIELOx1_ASAP7_75t_R tie_low (.L(low));
  BUFx2_ASAP7_75t_R \scan_out_2  (.A(low), .Y(scan_out[2]));
  BUFx2_ASAP7_75t_R \scan_out_3  (.A(low), .Y(scan_out[3]));
  BUFx2_ASAP7_75t_R \scan_out_8  (.A(low), .Y(scan_out[8]));
  BUFx2_ASAP7_75t_R \scan_out_10  (.A(low), .Y(scan_out[10]));
endmodule
