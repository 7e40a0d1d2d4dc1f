// The three chains of scan_description_block.v after a metal change that puts a spare flop
// behind a multiplexer of spare gates between t0_b and t0_c
module scan_description_leaf (clk,
    scan_en,
    d,
    scan_in,
    scan_out);
 input clk;
 input scan_en;
 input d;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire clk_leaf;
 wire l0_a_qn;
 wire l0_b_qn;
 wire l0_c_qn;
 wire l1_a_qn;
 wire l1_b_qn;

 SDFHx1_ASAP7_75t_L l0_a (.CLK(clk_leaf),
    .D(d),
    .SE(scan_en),
    .SI(scan_in[0]),
    .QN(l0_a_qn));
 SDFHx1_ASAP7_75t_L l0_b (.CLK(clk_leaf),
    .D(l0_a_qn),
    .SE(scan_en),
    .SI(l0_a_qn),
    .QN(l0_b_qn));
 SDFHx1_ASAP7_75t_L l0_c (.CLK(clk_leaf),
    .D(d),
    .SE(scan_en),
    .SI(l0_b_qn),
    .QN(l0_c_qn));
 SDFHx1_ASAP7_75t_L l1_a (.CLK(clk_leaf),
    .D(d),
    .SE(scan_en),
    .SI(scan_in[1]),
    .QN(l1_a_qn));
 SDFHx1_ASAP7_75t_L l1_b (.CLK(clk_leaf),
    .D(l1_a_qn),
    .SE(scan_en),
    .SI(l1_a_qn),
    .QN(l1_b_qn));
 assign clk_leaf = clk;
 assign scan_out[0] = l0_c_qn;
 assign scan_out[1] = l1_b_qn;
endmodule

module scan_description_top (clk,
    scan_en,
    d,
    scan_in,
    scan_out);
 input clk;
 input scan_en;
 input d;
 input [2:0] scan_in;
 output [2:0] scan_out;

 wire clk_local;
 wire gclk;
 wire t0_a_qn;
 wire t0_buffered;
 wire t0_b_qn;
 wire t0_inverted;
 wire t0_c_qn;
 wire c0_out;
 wire c1_out;
 wire t1_a_qn;
 wire scan_en_buffered;
 wire eco_enable;
 wire eco_select_n;
 wire eco_d;
 wire eco_q;
 wire spare_i00_one;
 wire spare_i00_zero;

 ICGx1_ASAP7_75t_L clock_gate (.CLK(clk_local),
    .ENA(d),
    .SE(scan_en),
    .GCLK(gclk));
 SDFHx1_ASAP7_75t_L t0_a (.CLK(clk),
    .D(d),
    .SE(scan_en),
    .SI(scan_in[0]),
    .QN(t0_a_qn));
 BUFx2_ASAP7_75t_L scan_buffer (.A(t0_a_qn),
    .Y(t0_buffered));
 SDFHx1_ASAP7_75t_L t0_b (.CLK(clk_local),
    .D(d),
    .SE(scan_en),
    .SI(t0_buffered),
    .QN(t0_b_qn));
 INVx1_ASAP7_75t_L scan_inverter (.A(t0_b_qn),
    .Y(t0_inverted));
 BUFx2_ASAP7_75t_L scan_en_buffer (.A(scan_en),
    .Y(scan_en_buffered));
 TIEHIx1_ASAP7_75t_L spare_i00_tiehi (.H(spare_i00_one));
 TIELOx1_ASAP7_75t_L spare_i00_tielo (.L(spare_i00_zero));
 NOR2x1_ASAP7_75t_L spare_i00_nor2_0 (.A(t0_c_qn),
    .B(scan_en_buffered),
    .Y(eco_enable));
 AOI22x1_ASAP7_75t_L spare_i00_aoi22_0 (.A1(eco_enable),
    .A2(d),
    .B1(t0_inverted),
    .B2(scan_en_buffered),
    .Y(eco_select_n));
 INVx2_ASAP7_75t_L spare_i00_inv_0 (.A(eco_select_n),
    .Y(eco_d));
 DFFHQNx1_ASAP7_75t_L spare_i00_dff_0 (.CLK(clk_local),
    .D(eco_d),
    .QN(eco_q));
 DFFHQNx1_ASAP7_75t_L spare_i00_dff_1 (.CLK(spare_i00_zero),
    .D(spare_i00_zero));
 XOR2x1_ASAP7_75t_L spare_i00_xor2_0 (.A(spare_i00_zero),
    .B(spare_i00_zero));
 SDFHx1_ASAP7_75t_L t0_c (.CLK(gclk),
    .D(eco_q),
    .SE(scan_en),
    .SI(eco_q),
    .QN(t0_c_qn));
 scan_description_leaf u_leaf (.clk(clk_local),
    .scan_en(scan_en),
    .d(d),
    .scan_in({scan_in[2],
    scan_in[1]}),
    .scan_out({c1_out,
    c0_out}));
 SDFHx1_ASAP7_75t_L t1_a (.CLK(gclk),
    .D(c0_out),
    .SE(scan_en),
    .SI(c0_out),
    .QN(t1_a_qn));
 assign clk_local = clk;
 assign scan_out[0] = t0_c_qn;
 assign scan_out[1] = t1_a_qn;
 assign scan_out[2] = c1_out;
endmodule
