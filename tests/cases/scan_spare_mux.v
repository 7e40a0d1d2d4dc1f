// Two scan chains, the first through a spare flop in use behind a scan multiplexer of spare gates
module scan_spare_mux (clk, scan_en, d, hold, scan_in, scan_out);
 input clk;
 input scan_en;
 input d;
 input hold;
 input [1:0] scan_in;
 output [1:0] scan_out;
 wire a0;
 wire eco_enable;
 wire eco_select_n;
 wire eco_d;
 wire eco_q;
 wire scan_en_buffered;
 wire spare_i00_one;
 wire spare_i00_zero;

 BUFx2_ASAP7_75t_R scan_en_buffer (.A(scan_en), .Y(scan_en_buffered));
 SDFHx1_ASAP7_75t_L a_reg0 (.CLK(clk), .D(d), .SE(scan_en_buffered), .SI(scan_in[0]), .QN(a0));
 SDFHx1_ASAP7_75t_L a_reg1 (.CLK(clk), .D(a0), .SE(scan_en_buffered), .SI(eco_q), .QN(scan_out[0]));
 SDFHx1_ASAP7_75t_L b_reg0 (.CLK(clk), .D(eco_q), .SE(scan_en_buffered), .SI(scan_in[1]), .QN(scan_out[1]));
 TIEHIx1_ASAP7_75t_L spare_i00_tiehi (.H(spare_i00_one));
 TIELOx1_ASAP7_75t_L spare_i00_tielo (.L(spare_i00_zero));
 NOR2x1_ASAP7_75t_L spare_i00_nor2_0 (.A(hold), .B(scan_en_buffered), .Y(eco_enable));
 AOI22x1_ASAP7_75t_L spare_i00_aoi22_0 (.A1(eco_enable), .A2(d), .B1(a0), .B2(scan_en_buffered), .Y(eco_select_n));
 INVx2_ASAP7_75t_L spare_i00_inv_0 (.A(eco_select_n), .Y(eco_d));
 DFFHQNx1_ASAP7_75t_L spare_i00_dff_0 (.CLK(clk), .D(eco_d), .QN(eco_q));
 DFFHQNx1_ASAP7_75t_L spare_i00_dff_1 (.CLK(spare_i00_zero), .D(spare_i00_zero));
 NAND2x1_ASAP7_75t_L spare_i00_nand2_0 (.A(spare_i00_one), .B(spare_i00_one));
endmodule
