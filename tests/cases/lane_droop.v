module lane_case (clk, a, b, q);
  input clk;
  input a;
  input b;
  output q;
  wire a_q;
  wire b_q;
  wire product;
  wire product_q;
  wire spare;
  DFF_T \reg_a  (.CLK(clk), .D(a), .QN(a_q));
  DFF_T \reg_b  (.CLK(clk), .D(b), .QN(b_q));
  XOR_T \u_lane[0].mul  (.A(a_q), .B(b_q), .Y(product));
  DFF_T \u_lane[0].product  (.CLK(clk), .D(product), .QN(product_q));
  INV_T \out  (.A(product_q), .Y(q));
  INV_T \spare  (.A(a), .Y(spare));
endmodule
