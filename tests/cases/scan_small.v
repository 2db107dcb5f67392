module hempstead_wde (clk, rst_n, reg_clk, reg_rst_n, scan_en, scan_in, scan_out);
  input clk;
  input rst_n;
  input reg_clk;
  input reg_rst_n;
  input scan_en;
  input [2:0] scan_in;
  output [2:0] scan_out;

  wire clk_root;
  wire gated_clk;
  wire reg_clk_buffered;
  wire gate_enable;
  wire function_a;
  wire function_b;
  wire n0_1;
  wire n0_2;
  wire n0_3;
  wire n0_4;
  wire n0_5;
  wire n0_6;
  wire n0_7;
  wire n0_8;
  wire n1_1;
  wire n1_2;
  wire n1_3;
  wire n2_1;
  wire n2_2;
  wire n2_3;
  wire n2_4;

  // clock network
  BUFx4_ASAP7_75t_L clkbuf_root (.A(clk), .Y(clk_root));
  ICGx1_ASAP7_75t_L \u_walker.u_slot_gate.u_cell  (.CLK(clk_root), .ENA(gate_enable), .SE(scan_en), .GCLK(gated_clk));
  BUFx2_ASAP7_75t_SL clkbuf_reg (.A(reg_clk), .Y(reg_clk_buffered));

  // functional logic between the flops
  NAND2xp5_ASAP7_75t_L function_nand (.A(n0_6), .B(n1_2), .Y(function_a));
  NOR2xp33_ASAP7_75t_SL function_nor (.A(n2_3), .B(rst_n), .Y(function_b));
  INVx1_ASAP7_75t_L enable_inverter (.A(n2_4), .Y(gate_enable));

  // chain 0: reg_clk flops, lock-up latch, clk flops
  BUFx2_ASAP7_75t_L scan_in_buffer_0 (.A(scan_in[0]), .Y(n0_1));
  SDFHx1_ASAP7_75t_L \u_reg_if.held_addr[0]  (.CLK(reg_clk_buffered), .D(function_a), .SE(scan_en), .SI(n0_1), .QN(n0_2));
  SDFHx2_ASAP7_75t_SL \u_reg_rst_sync.stage[0]  (.CLK(reg_clk), .D(reg_rst_n), .SE(scan_en), .SI(n0_2), .QN(n0_3));
  SDFHx1_ASAP7_75t_L \u_reg_rst_sync.stage[1]  (.CLK(reg_clk), .D(n0_3), .SE(scan_en), .SI(n0_3), .QN(n0_4));
  DLLx1_ASAP7_75t_L scan_lockup_0 (.CLK(reg_clk), .D(n0_4), .Q(n0_5));
  SDFHx1_ASAP7_75t_L \u_walker.slot_state[0]  (.CLK(clk_root), .D(function_b), .SE(scan_en), .SI(n0_5), .QN(n0_6));
  INVx1_ASAP7_75t_L scan_inverter_0 (.A(n0_6), .Y(n0_7));
  SDFHx3_ASAP7_75t_L \u_walker.slot_state[1]  (.CLK(gated_clk), .D(n0_6), .SE(scan_en), .SI(n0_7), .QN(n0_8));
  assign scan_out[0] = n0_8;

  // chain 1: clk flops, one behind the clock gate
  SDFHx1_ASAP7_75t_L \u_frame_pick.credit[0]  (.CLK(clk_root), .D(function_a), .SE(scan_en), .SI(scan_in[1]), .QN(n1_1));
  SDFHx1_ASAP7_75t_SL \u_frame_pick.credit[1]  (.CLK(gated_clk), .D(n1_1), .SE(scan_en), .SI(n1_1), .QN(n1_2));
  SDFHx1_ASAP7_75t_L \u_frame_pick.credit[2]  (.CLK(clk), .D(function_b), .SE(scan_en), .SI(n1_2), .QN(n1_3));
  BUFx2_ASAP7_75t_L scan_out_buffer_1 (.A(n1_3), .Y(scan_out[1]));

  // chain 2: a synchronizer inside the chain, never at its end
  INVx2_ASAP7_75t_L scan_in_inverter_2 (.A(scan_in[2]), .Y(n2_1));
  SDFHx1_ASAP7_75t_L \u_reg_if.u_request_sync.stage[0]  (.CLK(clk_root), .D(reg_rst_n), .SE(scan_en), .SI(n2_1), .QN(n2_2));
  SDFHx1_ASAP7_75t_L \u_reg_if.u_request_sync.stage[1]  (.CLK(clk_root), .D(n2_2), .SE(scan_en), .SI(n2_2), .QN(n2_3));
  SDFHx1_ASAP7_75t_L \u_walker.gate_request  (.CLK(clk), .D(function_a), .SE(scan_en), .SI(n2_3), .QN(n2_4));
  HB1xp67_ASAP7_75t_L scan_out_buffer_2 (.A(n2_4), .Y(scan_out[2]));
endmodule
