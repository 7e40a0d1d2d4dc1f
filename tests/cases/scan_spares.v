// Two scan chains through the scan flops of a spare-cell island, clocked by the island's clock gate
module scan_spares (clk, scan_en, d, scan_in, scan_out);
 input clk;
 input scan_en;
 input d;
 input [1:0] scan_in;
 output [1:0] scan_out;
 wire a0;
 wire s0;
 wire s1;
 wire spare_i00_one;
 wire spare_i00_zero;
 wire spare_i00_gclk;

 SDFHx1_ASAP7_75t_L a_reg0 (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[0]), .QN(a0));
 SDFHx1_ASAP7_75t_L a_reg1 (.CLK(clk), .D(a0), .SE(scan_en), .SI(s0), .QN(scan_out[0]));
 SDFHx1_ASAP7_75t_L b_reg0 (.CLK(clk), .D(d), .SE(scan_en), .SI(s1), .QN(scan_out[1]));
 TIEHIx1_ASAP7_75t_L spare_i00_tiehi (.H(spare_i00_one));
 TIELOx1_ASAP7_75t_L spare_i00_tielo (.L(spare_i00_zero));
 INVx2_ASAP7_75t_L spare_i00_inv_0 (.A(spare_i00_zero), .Y());
 BUFx2_ASAP7_75t_L spare_i00_buf_0 (.A(spare_i00_zero));
 NAND2x1_ASAP7_75t_L spare_i00_nand2_0 (.A(spare_i00_one), .B(spare_i00_one));
 NOR2x1_ASAP7_75t_L spare_i00_nor2_0 (.A(spare_i00_zero), .B(spare_i00_zero));
 AOI22x1_ASAP7_75t_L spare_i00_aoi22_0 (.A1(spare_i00_one), .A2(spare_i00_one), .B1(spare_i00_one), .B2(spare_i00_one));
 OAI22x1_ASAP7_75t_L spare_i00_oai22_0 (.A1(spare_i00_zero), .A2(spare_i00_zero), .B1(spare_i00_zero), .B2(spare_i00_zero));
 XOR2x1_ASAP7_75t_L spare_i00_xor2_0 (.A(spare_i00_zero), .B(spare_i00_zero));
 ICGx1_ASAP7_75t_L spare_i00_icg_0 (.CLK(clk), .ENA(scan_en), .SE(scan_en), .GCLK(spare_i00_gclk));
 SDFHx1_ASAP7_75t_L spare_i00_dff_0 (.CLK(spare_i00_gclk), .D(spare_i00_zero), .SE(scan_en), .SI(a0), .QN(s0));
 SDFHx1_ASAP7_75t_L spare_i00_dff_1 (.CLK(spare_i00_gclk), .D(spare_i00_zero), .SE(scan_en), .SI(scan_in[1]), .QN(s1));
endmodule
