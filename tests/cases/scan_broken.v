// Two scan chains of three flops; the second is cut after its first flop
module scan_broken (clk, scan_en, d, scan_in, scan_out);
 input clk;
 input scan_en;
 input d;
 input [1:0] scan_in;
 output [1:0] scan_out;
 wire a0;
 wire a1;
 wire a2;
 wire b0;
 wire b1;
 wire b2;
 wire low;

 SDFHx1_ASAP7_75t_R a_reg0 (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[0]), .QN(a0));
 SDFHx1_ASAP7_75t_L a_reg1 (.CLK(clk), .D(a0), .SE(scan_en), .SI(a0), .QN(a1));
 SDFHx1_ASAP7_75t_SL a_reg2 (.CLK(clk), .D(a1), .SE(scan_en), .SI(a1), .QN(a2));
 BUFx2_ASAP7_75t_R a_out (.A(a2), .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_R b_reg0 (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[1]), .QN(b0));
 TIELOx1_ASAP7_75t_R b_tie (.L(low));
 SDFHx1_ASAP7_75t_R b_reg1 (.CLK(clk), .D(b0), .SE(scan_en), .SI(low), .QN(b1));
 SDFHx1_ASAP7_75t_R b_reg2 (.CLK(clk), .D(b1), .SE(scan_en), .SI(b1), .QN(b2));
 BUFx2_ASAP7_75t_R b_out (.A(b2), .Y(scan_out[1]));
endmodule
