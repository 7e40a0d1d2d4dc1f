// ===================================================================
// clock_gates_used_spares.v : gated flops beside spare flops in use
// ===================================================================
module clock_gates_used_spares (clk, enable, scan_en, d, q, q_free);
  input clk;
  input enable;
  input scan_en;
  input [11:0] d;
  output [11:0] q;
  output q_free;
  wire gated;
  wire gated_leaf;
  wire spare_i00_one;
  wire spare_i00_zero;
  ICGx1_ASAP7_75t_L u_gate (.CLK(clk), .ENA(enable), .SE(scan_en), .GCLK(gated));
  BUFx4_ASAP7_75t_R clkbuf_leaf_0 (.A(gated), .Y(gated_leaf));
  DFFHQNx1_ASAP7_75t_L \q_reg[0] (.CLK(gated), .D(d[0]), .QN(q[0]));
  DFFHQNx1_ASAP7_75t_L \q_reg[1] (.CLK(gated), .D(d[1]), .QN(q[1]));
  DFFHQNx1_ASAP7_75t_L \q_reg[2] (.CLK(gated), .D(d[2]), .QN(q[2]));
  DFFHQNx1_ASAP7_75t_L \q_reg[3] (.CLK(gated), .D(d[3]), .QN(q[3]));
  DFFHQNx1_ASAP7_75t_L \q_reg[4] (.CLK(gated), .D(d[4]), .QN(q[4]));
  DFFHQNx1_ASAP7_75t_L \q_reg[5] (.CLK(gated), .D(d[5]), .QN(q[5]));
  DFFHQNx1_ASAP7_75t_L \q_reg[6] (.CLK(gated), .D(d[6]), .QN(q[6]));
  DFFHQNx1_ASAP7_75t_L \q_reg[7] (.CLK(gated), .D(d[7]), .QN(q[7]));
  DFFHQNx1_ASAP7_75t_L \q_reg[8] (.CLK(gated), .D(d[8]), .QN(q[8]));
  DFFHQNx1_ASAP7_75t_L \q_reg[9] (.CLK(gated), .D(d[9]), .QN(q[9]));
  DFFHQNx1_ASAP7_75t_L \q_reg[10] (.CLK(gated), .D(d[10]), .QN(q[10]));
  TIEHIx1_ASAP7_75t_L spare_i00_tiehi (.H(spare_i00_one));
  TIELOx1_ASAP7_75t_L spare_i00_tielo (.L(spare_i00_zero));
  DFFHQNx1_ASAP7_75t_L spare_i00_dff_0 (.CLK(gated_leaf), .D(d[11]), .QN(q[11]));
  DFFHQNx1_ASAP7_75t_L spare_i00_dff_1 (.CLK(clk), .D(d[11]), .QN(q_free));
  DFFHQNx1_ASAP7_75t_L spare_i00_dff_2 (.CLK(spare_i00_zero), .D(spare_i00_zero), .QN());
  DFFHQNx1_ASAP7_75t_L spare_i00_dff_3 (.CLK(spare_i00_zero), .D(spare_i00_one));
endmodule
