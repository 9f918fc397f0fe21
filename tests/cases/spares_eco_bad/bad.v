module spare_case (a,
    b,
    clk,
    scan_en,
    y,
    scan_in,
    scan_out);
 input a;
 input b;
 input clk;
 input scan_en;
 output y;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire net1;
 wire net2;
 wire net3;
 wire net4;
 wire clknet_0_clk;
 wire clknet_leaf_0_clk;
 wire clknet_leaf_1_clk;
 wire clk_lite;
 wire clknet_lite_0;
 wire \u_clock_div/_01_ ;
 wire \u_core/gated_clk ;
 wire \u_core/func_d ;
 wire \u_core/count_qn ;
 wire \u_core/state_qn ;
 wire spare_g0_lo;
 wire spare_g0_qn;
 wire spare_g1_lo;
 wire spare_g1_qn0;
 wire spare_g1_qn1;
 wire spare_lite_lo;
 wire spare_lite_qn0;
 wire spare_lite_qn1;
 wire eco_n;
 wire eco_d;
 wire eco_value;
 wire eco_lite_d;
 wire eco_one;
 wire eco_hold;
 wire eco_lite_spare;

 BUFx2_ASAP7_75t_R input1 (.A(a),
    .Y(net1));
 BUFx2_ASAP7_75t_R input2 (.A(scan_en),
    .Y(net2));
 BUFx2_ASAP7_75t_R output4 (.A(net4),
    .Y(scan_out[0]));
 BUFx4_ASAP7_75t_R clkbuf_0_clk (.A(clk),
    .Y(clknet_0_clk));
 BUFx2_ASAP7_75t_R clkbuf_leaf_0_clk (.A(clknet_0_clk),
    .Y(clknet_leaf_0_clk));
 BUFx2_ASAP7_75t_R clkbuf_leaf_1_clk (.A(clknet_0_clk),
    .Y(clknet_leaf_1_clk));
 BUFx2_ASAP7_75t_R clkbuf_lite_0 (.A(clk_lite),
    .Y(clknet_lite_0));
 BUFx2_ASAP7_75t_R hold1 (.A(\u_core/count_qn ),
    .Y(net3));
 ICGx2_ASAP7_75t_R \u_clock_div/u_gate/u_icg  (.ENA(\u_clock_div/_01_ ),
    .GCLK(clk_lite),
    .SE(net2),
    .CLK(clknet_0_clk));
 NAND2x1_ASAP7_75t_R \u_clock_div/_03_  (.A(net1),
    .B(b),
    .Y(\u_clock_div/_01_ ));
 ICGx1_ASAP7_75t_R \u_core/u_gate/u_icg  (.ENA(net1),
    .GCLK(\u_core/gated_clk ),
    .SE(net2),
    .CLK(clknet_leaf_0_clk));
 NAND2x1_ASAP7_75t_R \u_core/_01_  (.A(net1),
    .B(b),
    .Y(\u_core/func_d ));
 INVx2_ASAP7_75t_R \u_core/_02_  (.A(eco_value),
    .Y(y));
 SDFHx1_ASAP7_75t_R \u_core/count_reg  (.CLK(clknet_leaf_0_clk),
    .D(\u_core/func_d ),
    .QN(\u_core/count_qn ),
    .SE(net2),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_R \u_core/state_reg  (.CLK(\u_core/gated_clk ),
    .D(\u_core/count_qn ),
    .QN(\u_core/state_qn ),
    .SE(net2),
    .SI(spare_lite_qn1));
 spare_case_block u_block (.clk(clknet_leaf_1_clk),
    .scan_en(net2),
    .scan_in(spare_g1_qn1),
    .scan_out(net4));
 TIELOx1_ASAP7_75t_L spare_g0_tielo_0 (.L(spare_g0_lo));
 TIEHIx1_ASAP7_75t_L spare_g0_tiehi_0 (.H());
 INVx2_ASAP7_75t_L spare_g0_inv_0 (.A(eco_n),
    .Y(eco_d));
 NAND2x1_ASAP7_75t_L spare_g0_nand2_0 (.A(net1),
    .B(\u_core/count_qn ),
    .Y(eco_n));
 AOI22x1_ASAP7_75t_L spare_g0_aoi22_0 (.A1(spare_g0_lo),
    .A2(spare_g0_lo),
    .B1(spare_g0_lo),
    .B2(spare_g0_lo),
    .Y());
 AO22x1_ASAP7_75t_L spare_g0_mux_0 (.A1(\u_core/func_d ),
    .A2(\u_core/func_d ),
    .B1(spare_g0_qn),
    .B2(spare_g0_lo),
    .Y(eco_value));
 SDFHx1_ASAP7_75t_L spare_g0_ff_0 (.CLK(clknet_leaf_0_clk),
    .D(eco_d),
    .QN(spare_g0_qn),
    .SE(net2),
    .SI(spare_g0_lo));
 TIELOx1_ASAP7_75t_L spare_g1_tielo_0 (.L(spare_g1_lo));
 TIEHIx1_ASAP7_75t_L spare_g1_tiehi_0 (.H(eco_one));
 BUFx2_ASAP7_75t_L spare_g1_buf_0 (.A(net1),
    .Y());
 INVx2_ASAP7_75t_L spare_g1_inv_0 (.A(spare_g1_lo),
    .Y());
 NOR2x1_ASAP7_75t_L spare_g1_nor2_0 (.A(spare_g1_lo),
    .B(spare_g1_lo),
    .Y());
 OAI21x1_ASAP7_75t_L spare_g1_oai21_0 (.A1(eco_one),
    .A2(net1),
    .B(b),
    .Y(eco_hold));
 SDFHx1_ASAP7_75t_L spare_g1_ff_0 (.CLK(clknet_leaf_1_clk),
    .D(eco_hold),
    .QN(spare_g1_qn0),
    .SE(net2),
    .SI(net3));
 SDFHx1_ASAP7_75t_L spare_g1_ff_1 (.CLK(clknet_leaf_1_clk),
    .D(spare_g1_lo),
    .QN(spare_g1_qn1),
    .SE(net2),
    .SI(spare_g1_qn0));
 TIELOx1_ASAP7_75t_L spare_lite_tielo_0 (.L(spare_lite_lo));
 NAND2x1_ASAP7_75t_L spare_lite_nand2_0 (.A(b),
    .B(spare_lite_qn0),
    .Y(eco_lite_spare));
 OAI22x1_ASAP7_75t_L spare_lite_oai22_0 (.A1(spare_lite_lo),
    .A2(spare_lite_lo),
    .B1(spare_lite_lo),
    .B2(spare_lite_lo),
    .Y());
 AOI21x1_ASAP7_75t_L spare_lite_aoi21_0 (.A1(spare_lite_lo),
    .A2(spare_lite_lo),
    .B(spare_lite_lo),
    .Y());
 SDFHx1_ASAP7_75t_L spare_lite_fflite_0 (.CLK(clknet_leaf_1_clk),
    .D(\u_core/func_d ),
    .QN(spare_lite_qn0),
    .SE(net2),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_L spare_lite_fflite_1 (.CLK(clknet_lite_0),
    .D(spare_lite_lo),
    .QN(spare_lite_qn1),
    .SE(net2),
    .SI(spare_lite_qn0));
 SDFHx1_ASAP7_75t_L spare_lite_ff_0 (.CLK(clknet_leaf_1_clk),
    .D(spare_lite_lo),
    .QN(scan_out[1]),
    .SE(net2),
    .SI(\u_core/state_qn ));
endmodule
