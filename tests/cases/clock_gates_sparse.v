// ===================================================================
// clock_gates_sparse.v : two of ten flops behind a clock gate
// ===================================================================
module clock_gates_sparse (clk, enable, scan_en, d, q);
  input clk;
  input enable;
  input scan_en;
  input [9:0] d;
  output [9:0] q;
  wire gated;
  wire gated_buffered;
  ICGx1_ASAP7_75t_L u_gate (
    .CLK(clk),
    .ENA(enable),
    .SE(scan_en),
    .GCLK(gated)
  );
  BUFx2_ASAP7_75t_L u_clock_buffer (
    .A(gated),
    .Y(gated_buffered)
  );
  DFFHQNx1_ASAP7_75t_L \q_reg[0] (.CLK(gated), .D(d[0]), .QN(q[0]));
  DFFHQNx1_ASAP7_75t_L \q_reg[1] (.CLK(gated_buffered), .D(d[1]), .QN(q[1]));
  DFFHQNx1_ASAP7_75t_L \q_reg[2] (.CLK(clk), .D(d[2]), .QN(q[2]));
  DFFHQNx1_ASAP7_75t_L \q_reg[3] (.CLK(clk), .D(d[3]), .QN(q[3]));
  DFFHQNx1_ASAP7_75t_L \q_reg[4] (.CLK(clk), .D(d[4]), .QN(q[4]));
  DFFHQNx1_ASAP7_75t_L \q_reg[5] (.CLK(clk), .D(d[5]), .QN(q[5]));
  DFFHQNx1_ASAP7_75t_L \q_reg[6] (.CLK(clk), .D(d[6]), .QN(q[6]));
  DFFHQNx1_ASAP7_75t_L \q_reg[7] (.CLK(clk), .D(d[7]), .QN(q[7]));
  DFFHQNx1_ASAP7_75t_L \q_reg[8] (.CLK(clk), .D(d[8]), .QN(q[8]));
  DFFHQNx1_ASAP7_75t_L \q_reg[9] (.CLK(clk), .D(d[9]), .QN(q[9]));
endmodule
