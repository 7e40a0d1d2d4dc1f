// The chains of scan_description_block.v with two spare flops of an island between t0_a and t0_b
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
 wire spare_i00_one;
 wire spare_i00_zero;
 wire spare_i00_gclk;
 wire spare_i00_dff_0_qn;
 wire spare_i00_dff_1_qn;

 ICGx1_ASAP7_75t_L clock_gate (.CLK(clk_local),
    .ENA(d),
    .SE(scan_en),
    .GCLK(gclk));
 SDFHx1_ASAP7_75t_L t0_a (.CLK(clk),
    .D(d),
    .SE(scan_en),
    .SI(scan_in[0]),
    .QN(t0_a_qn));
 TIEHIx1_ASAP7_75t_L spare_i00_tiehi (.H(spare_i00_one));
 TIELOx1_ASAP7_75t_L spare_i00_tielo (.L(spare_i00_zero));
 ICGx1_ASAP7_75t_L spare_i00_icg_0 (.CLK(clk),
    .ENA(scan_en),
    .SE(scan_en),
    .GCLK(spare_i00_gclk));
 SDFHx1_ASAP7_75t_L spare_i00_dff_0 (.CLK(spare_i00_gclk),
    .D(spare_i00_zero),
    .SE(scan_en),
    .SI(t0_a_qn),
    .QN(spare_i00_dff_0_qn));
 SDFHx1_ASAP7_75t_L spare_i00_dff_1 (.CLK(spare_i00_gclk),
    .D(spare_i00_zero),
    .SE(scan_en),
    .SI(spare_i00_dff_0_qn),
    .QN(spare_i00_dff_1_qn));
 XOR2x1_ASAP7_75t_L spare_i00_xor2_0 (.A(spare_i00_zero),
    .B(spare_i00_one));
 BUFx2_ASAP7_75t_L scan_buffer (.A(spare_i00_dff_1_qn),
    .Y(t0_buffered));
 SDFHx1_ASAP7_75t_L t0_b (.CLK(clk_local),
    .D(d),
    .SE(scan_en),
    .SI(t0_buffered),
    .QN(t0_b_qn));
 INVx1_ASAP7_75t_L scan_inverter (.A(t0_b_qn),
    .Y(t0_inverted));
 SDFHx1_ASAP7_75t_L t0_c (.CLK(gclk),
    .D(d),
    .SE(scan_en),
    .SI(t0_inverted),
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
